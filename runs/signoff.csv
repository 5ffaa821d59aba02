name,figure,value
tfu,bench_hit_latency_cycles,9
tfu,bench_quads_per_cycle,1.875
tfu,cell_area_um2,8120.37
tfu,core_area_um2,166372
tfu,die_area_um2,170491
tfu,excepted_endpoints,677
tfu,exceptions,16
tfu,hold_slack_ns,0.007147
tfu,max_delays_ns,0.937
tfu,period_ns,0.937
tfu,power_mw,298.489
tfu,setup_slack_ns,0.027215
tfu,synth_cells,29430
tfu,timed_endpoints,57026
tfu,wire_length_um,1.12353e+06
tfu_bank,bench_hit_latency_cycles,9
tfu_bank,bench_quads_per_cycle,1.875
tfu_bank,cell_area_um2,3902.02
tfu_bank,core_area_um2,11326.9
tfu_bank,die_area_um2,14743.9
tfu_bank,excepted_endpoints,0
tfu_bank,exceptions,0
tfu_bank,hold_slack_ns,0.00449
tfu_bank,period_ns,0.937
tfu_bank,power_mw,34.7727
tfu_bank,setup_slack_ns,0.050823
tfu_bank,synth_cells,17464
tfu_bank,timed_endpoints,36768
tfu_bank,wire_length_um,172449
