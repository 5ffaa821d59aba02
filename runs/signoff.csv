name,figure,value
tfu,bench_hit_latency_cycles,9
tfu,bench_quads_per_cycle,1.875
tfu,cell_area_um2,7305.82
tfu,core_area_um2,166372
tfu,die_area_um2,170491
tfu,excepted_endpoints,549
tfu,exceptions,16
tfu,hold_slack_ns,0.007312
tfu,max_delays_ns,0.937
tfu,period_ns,0.937
tfu,power_mw,297.628
tfu,setup_slack_ns,0.003358
tfu,synth_cells,29604
tfu,timed_endpoints,57022
tfu,wire_length_um,1.15118e+06
tfu_bank,bench_hit_latency_cycles,9
tfu_bank,bench_quads_per_cycle,1.875
tfu_bank,cell_area_um2,3711.63
tfu_bank,core_area_um2,11326.9
tfu_bank,die_area_um2,14743.9
tfu_bank,excepted_endpoints,0
tfu_bank,exceptions,0
tfu_bank,hold_slack_ns,0.004421
tfu_bank,period_ns,0.937
tfu_bank,power_mw,34.7671
tfu_bank,setup_slack_ns,0.042
tfu_bank,synth_cells,17464
tfu_bank,timed_endpoints,36768
tfu_bank,wire_length_um,175820
tfu_bank_eco,bench_hit_latency_cycles,9
tfu_bank_eco,bench_quads_per_cycle,1.875
tfu_bank_eco,cell_area_um2,3711.7
tfu_bank_eco,core_area_um2,11326.9
tfu_bank_eco,die_area_um2,14743.9
tfu_bank_eco,excepted_endpoints,0
tfu_bank_eco,exceptions,0
tfu_bank_eco,hold_slack_ns,0.00364
tfu_bank_eco,period_ns,0.937
tfu_bank_eco,power_mw,34.8151
tfu_bank_eco,setup_slack_ns,0.038667
tfu_bank_eco,synth_cells,17464
tfu_bank_eco,timed_endpoints,36768
tfu_bank_eco,wire_length_um,175888
tfu_bank_split,bench_hit_latency_cycles,9
tfu_bank_split,bench_quads_per_cycle,1.875
tfu_bank_split,cell_area_um2,3723.88
tfu_bank_split,core_area_um2,12473.8
tfu_bank_split,die_area_um2,12860.9
tfu_bank_split,excepted_endpoints,0
tfu_bank_split,exceptions,0
tfu_bank_split,hold_slack_ns,0.001127
tfu_bank_split,period_ns,0.937
tfu_bank_split,power_mw,41.0361
tfu_bank_split,setup_slack_ns,0.030932
tfu_bank_split,synth_cells,17177
tfu_bank_split,timed_endpoints,36808
tfu_bank_split,wire_length_um,169195
tfu_eco,bench_hit_latency_cycles,9
tfu_eco,bench_quads_per_cycle,1.875
tfu_eco,cell_area_um2,7305.88
tfu_eco,core_area_um2,166372
tfu_eco,die_area_um2,170491
tfu_eco,excepted_endpoints,549
tfu_eco,exceptions,16
tfu_eco,hold_slack_ns,0.007153
tfu_eco,max_delays_ns,0.937
tfu_eco,period_ns,0.937
tfu_eco,power_mw,298.384
tfu_eco,setup_slack_ns,0.001123
tfu_eco,synth_cells,29604
tfu_eco,timed_endpoints,57022
tfu_eco,wire_length_um,1.15118e+06
tfu_split,bench_hit_latency_cycles,9
tfu_split,bench_quads_per_cycle,1.875
tfu_split,cell_area_um2,7505.83
tfu_split,core_area_um2,148303
tfu_split,die_area_um2,152179
tfu_split,excepted_endpoints,549
tfu_split,exceptions,16
tfu_split,hold_slack_ns,0.00681
tfu_split,max_delays_ns,0.937
tfu_split,period_ns,0.937
tfu_split,power_mw,349.197
tfu_split,setup_slack_ns,0.038077
tfu_split,synth_cells,29702
tfu_split,timed_endpoints,57022
tfu_split,wire_length_um,1.12269e+06
