# =============================================================================
# interfaces.sdc
# Derates, port budgets and crossings of the VMOU block
# =============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.
# The mode file sets core_period, cfg_period, scan_en_free and timed_interfaces
# before this file.

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets are shares of the port clock's period, counted from the mean clock
# arrival at the registers once the tree is built. Each interface has its
# budget in the modes whose mode file names it in timed_interfaces.
source /opt/signoff/sdc.tcl
set core    [at_mean_arrival core_clk]
set cfg     [at_mean_arrival cfg_clk]
set periods [dict create core_clk $core_period cfg_clk $cfg_period]

#   interface  clock     share  ports
set interface_table {
    north      core_clk  0.65   {sn_*}
    intake     core_clk  0.40   {vi_*}
    commit     core_clk  0.50   {cm_*}
    lsu        core_clk  0.45   {ls_*}
    register   cfg_clk   0.50   {rg_*}
    scan       core_clk  0.50   {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    scan       cfg_clk   0.50   {scan_in[8] scan_out[8]}
}

foreach {interface clock share patterns} $interface_table {
    set inputs  {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set period  [dict get $periods $clock]
    set arrival [at_mean_arrival $clock]

    if {$interface in $timed_interfaces} {
        set budget [expr {$share * $period}]
        if {[llength $inputs] > 0} {
            set_input_delay {*}$arrival -max $budget $inputs
            set_input_delay {*}$arrival -min 0 $inputs
        }
        if {[llength $outputs] > 0} {
            set_output_delay {*}$arrival -max $budget $outputs
            set_output_delay {*}$arrival -min 0 $outputs
        }
        continue
    }

    # This mode gives the interface no budget (the functional ports in shift,
    # the scan ports in functional mode), so its ports are held to one period
    # of their clock as quiet ports, and keep their hold checks.
    if {[llength $inputs] > 0} {
        set_input_delay {*}$arrival 0 $inputs
        # Quiet input: bounded to one period, not budgeted
        set_max_delay $period -ignore_clock_latency -from $inputs
    }
    if {[llength $outputs] > 0} {
        set_output_delay {*}$arrival 0 $outputs
        # Quiet output: bounded to one period, not budgeted
        set_max_delay $period -ignore_clock_latency -to $outputs
    }
}

# Left free in layout only, where it switches with the clock edge at the port
# and has the whole cycle to spread over its tree
if {$scan_en_free} {
    set_input_delay {*}$core 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Register port crossing
# -----------------------------------------------------------------------------

# The request is a level through a two-flop synchronizer into core_clk, and the
# address, write flag and data it qualifies are held stable until the
# acknowledge, so only their skew against the request needs a bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Hold between the asynchronous clocks has no meaning on this crossing
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The acknowledge returns through a two-flop synchronizer into cfg_clk, with the
# read data held stable behind it, so these paths also need only a skew bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold between the asynchronous clocks has no meaning on this crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Reset pins, timed from their own clock's edge
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$cfg  0 [get_ports cfg_rst_n]

# Both resets are asserted asynchronously and released through a synchronizer,
# so each pin gets a bound of one period of its own clock in place of a clocked
# budget. The bound covers the release at the synchronizers' clear pins
# (recovery), and the paths that force valid, ready and acknowledge outputs
# low, where the output delay counts against it as on a clocked path. Through
# a synchronizer's clear to its output it only limits how fast an assertion
# spreads. Whether anything samples that assertion unsafely is no timing
# question: every element that it reaches is reset by it or is a
# synchronizer's first stage, which make reset-crossings checks.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $cfg_period  -ignore_clock_latency -from [get_ports cfg_rst_n]
# An asynchronous assertion has no hold requirement against either clock
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
