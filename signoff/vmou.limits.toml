# VMOU limits, from the specification

kind = "block"
kit  = "asap7"

# Planned size: about 50,000 cells. The size check allows 1.5 times this
# in the synthesized netlist, buffers and ties aside.
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM macro is assumed to draw 1.2 mW
[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_64x64  = 1.2

# Clocks by mode; setup uncertainty is 3% of the period
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.149
uncertainty_ns = [0.008, 0.0345]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# North: snoop interface, 65% of whichever period applies
[[timing.port]]
name       = "sn_*"
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# West: intake from vector issue
[[timing.port]]
name       = "vi_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# West: commit
[[timing.port]]
name       = "cm_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# South: LSU issue, completion, replay and domain hold
[[timing.port]]
name       = "ls_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# East: register port on cfg_clk
[[timing.port]]
name       = "rg_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# Scan ports in shift
[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# Every other port, clocks and resets included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput of the sustained workload
[[goal]]
figure = "bench_alloc_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_completions_per_kcycle"
min    = 2000

[[goal]]
figure = "bench_snoops_per_kcycle"
min    = 2000

# Latencies over every run
[[goal]]
figure = "bench_max_snoop_ack_cycles"
max    = 5

[[goal]]
figure = "bench_max_hold_release_cycles"
max    = 4

# Outline, fixed at RTL freeze: 47% starting utilization of the frozen
# netlist (8,971 um2 of cells and macros at the floorplan) needs a core of
# about 19,090 um2 at 1.7:1, a die of about 19,710 um2 with its margin. The
# band allows about 46.7% to 47.3% at the floorplan; it is not for growing
# the outline to ease routing or timing.
[[goal]]
figure = "die_area_um2"
min    = 19600
max    = 19820
