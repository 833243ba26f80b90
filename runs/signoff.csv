name,figure,value
ccu,bench_hit_latency_max,11
ccu,bench_hits_per_cycle,3.977
ccu,bench_hits_per_cycle_raw,3.709
ccu,cell_area_um2,5341.86
ccu,core_area_um2,73651.9
ccu,die_area_um2,73863.5
ccu,excepted_endpoints,700
ccu,exceptions,11
ccu,hold_slack_ns,0.001897
ccu,max_delays_ns,1
ccu,period_ns,1
ccu,power_mw,230.809
ccu,setup_slack_ns,0.007557
ccu,synth_cells,22996
ccu,timed_endpoints,31934
ccu,wire_length_um,692226
ccu_bank,bench_hit_latency_max,11
ccu_bank,bench_hits_per_cycle,3.977
ccu_bank,bench_hits_per_cycle_raw,3.709
ccu_bank,cell_area_um2,1838.1
ccu_bank,core_area_um2,6477.02
ccu_bank,die_area_um2,7203.45
ccu_bank,excepted_endpoints,0
ccu_bank,exceptions,2
ccu_bank,hold_slack_ns,0.004056
ccu_bank,period_ns,1
ccu_bank,power_mw,45.525
ccu_bank,setup_slack_ns,0.001684
ccu_bank,synth_cells,10619
ccu_bank,timed_endpoints,9860
ccu_bank,wire_length_um,107107
ccu_miss,bench_hit_latency_max,11
ccu_miss,bench_hits_per_cycle,3.977
ccu_miss,bench_hits_per_cycle_raw,3.709
ccu_miss,cell_area_um2,2742.03
ccu_miss,core_area_um2,5579.47
ccu_miss,die_area_um2,6266.02
ccu_miss,excepted_endpoints,0
ccu_miss,exceptions,2
ccu_miss,hold_slack_ns,0.002596
ccu_miss,period_ns,1
ccu_miss,power_mw,26.0515
ccu_miss,setup_slack_ns,0.033484
ccu_miss,synth_cells,19575
ccu_miss,timed_endpoints,9256
ccu_miss,wire_length_um,167427
