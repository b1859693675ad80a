name,figure,value
vmou,bench_alloc_per_kcycle,1000
vmou,bench_blocked_domain_stall_cycles,0
vmou,bench_claim_replay_bound_cycles,19
vmou,bench_claim_replay_wait_cycles,12
vmou,bench_claim_turn_claims,7
vmou,bench_completions_per_kcycle,2000
vmou,bench_cycles,3351
vmou,bench_hold_release_cycles,3
vmou,bench_max_replays_per_op,16
vmou,bench_max_staging_wait_cycles,203
vmou,bench_snoop_ack_cycles,4
vmou,bench_snoops_per_kcycle,2000
vmou,bench_window_end_ns,3072
vmou,bench_window_start_ns,772
vmou,cell_area_um2,7597.59
vmou,core_area_um2,19083.6
vmou,die_area_um2,19706.3
vmou,excepted_endpoints,1377
vmou,exceptions,11
vmou,hold_slack_ns,0.01016
vmou,max_delays_ns,16.149
vmou,period_ns,1.149
vmou,power_mw,46.5306
vmou,setup_slack_ns,0.052416
vmou,synth_cells,40696
vmou,timed_endpoints,39316
vmou,wire_length_um,404145
vmou_eco,bench_alloc_per_kcycle,1000
vmou_eco,bench_blocked_domain_stall_cycles,0
vmou_eco,bench_claim_replay_bound_cycles,19
vmou_eco,bench_claim_replay_wait_cycles,12
vmou_eco,bench_claim_turn_claims,7
vmou_eco,bench_completions_per_kcycle,2000
vmou_eco,bench_cycles,3351
vmou_eco,bench_hold_release_cycles,3
vmou_eco,bench_max_replays_per_op,16
vmou_eco,bench_max_staging_wait_cycles,203
vmou_eco,bench_snoop_ack_cycles,4
vmou_eco,bench_snoops_per_kcycle,2000
vmou_eco,bench_window_end_ns,3072
vmou_eco,bench_window_start_ns,772
vmou_eco,cell_area_um2,7597.16
vmou_eco,core_area_um2,19083.6
vmou_eco,die_area_um2,19706.3
vmou_eco,excepted_endpoints,1377
vmou_eco,exceptions,11
vmou_eco,hold_slack_ns,0.010165
vmou_eco,max_delays_ns,16.1
vmou_eco,period_ns,1.1
vmou_eco,power_mw,48.1544
vmou_eco,setup_slack_ns,0.028977
vmou_eco,synth_cells,40696
vmou_eco,timed_endpoints,39316
vmou_eco,wire_length_um,404213
