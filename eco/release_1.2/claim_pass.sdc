# Budget of the staging-claim patch, in ps from the clock edge at the
# registers: flop outputs come early, the reset and the held heads later, and
# the claim registers' old next states last, so that they pass one gate only.
create_clock -name core_clk -period 1000
set_input_delay 200 -clock core_clk [all_inputs]
set_input_delay 600 -clock core_clk [get_ports {rst head_held*}]
set_input_delay 930 -clock core_clk [get_ports {claim_valid_next claim_domain_next* claim_last_next*}]
set_output_delay 0 -clock core_clk [all_outputs]
