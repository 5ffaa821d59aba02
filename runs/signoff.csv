name,figure,value
tfu,bench_hit_latency_cycles,9
tfu,bench_quads_per_cycle,1.875
tfu,cell_area_um2,8182.69
tfu,core_area_um2,166372
tfu,die_area_um2,170491
tfu,excepted_endpoints,677
tfu,exceptions,16
tfu,hold_slack_ns,0.007073
tfu,max_delays_ns,0.937
tfu,period_ns,0.937
tfu,power_mw,298.577
tfu,setup_slack_ns,0.039022
tfu,synth_cells,29430
tfu,timed_endpoints,57026
tfu,wire_length_um,1.13068e+06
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
tfu_bank_eco,bench_hit_latency_cycles,9
tfu_bank_eco,bench_quads_per_cycle,1.875
tfu_bank_eco,cell_area_um2,3944.08
tfu_bank_eco,core_area_um2,11326.9
tfu_bank_eco,die_area_um2,14743.9
tfu_bank_eco,excepted_endpoints,0
tfu_bank_eco,exceptions,0
tfu_bank_eco,hold_slack_ns,0.007343
tfu_bank_eco,period_ns,0.937
tfu_bank_eco,power_mw,34.8231
tfu_bank_eco,setup_slack_ns,0.047654
tfu_bank_eco,synth_cells,17464
tfu_bank_eco,timed_endpoints,36768
tfu_bank_eco,wire_length_um,172713
tfu_eco,bench_hit_latency_cycles,9
tfu_eco,bench_quads_per_cycle,1.875
tfu_eco,cell_area_um2,8245.81
tfu_eco,core_area_um2,166372
tfu_eco,die_area_um2,170491
tfu_eco,excepted_endpoints,677
tfu_eco,exceptions,16
tfu_eco,hold_slack_ns,0.010031
tfu_eco,max_delays_ns,0.937
tfu_eco,period_ns,0.937
tfu_eco,power_mw,299.417
tfu_eco,setup_slack_ns,0.036388
tfu_eco,synth_cells,29430
tfu_eco,timed_endpoints,57026
tfu_eco,wire_length_um,1.13175e+06
