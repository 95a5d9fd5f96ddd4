name,figure,value
forestay_rbp,bench_cycles_per_tile,256
forestay_rbp,bench_latency_cycles,24
forestay_rbp,cell_area_um2,17645
forestay_rbp,core_area_um2,46847.2
forestay_rbp,die_area_um2,47514.8
forestay_rbp,excepted_endpoints,1746
forestay_rbp,exceptions,10
forestay_rbp,hold_slack_ns,0.00716
forestay_rbp,max_delays_ns,0.7407
forestay_rbp,period_ns,0.7407
forestay_rbp,power_mw,278.923
forestay_rbp,setup_slack_ns,0.056066
forestay_rbp,standard_cell_power_mw,66.3554
forestay_rbp,synth_cells,68895
forestay_rbp,timed_endpoints,118427
forestay_rbp,wire_length_um,821566
forestay_rbp_1450,bench_cycles_per_tile,256
forestay_rbp_1450,bench_latency_cycles,24
forestay_rbp_1450,cell_area_um2,17645
forestay_rbp_1450,core_area_um2,46847.2
forestay_rbp_1450,die_area_um2,47514.8
forestay_rbp_1450,excepted_endpoints,1746
forestay_rbp_1450,exceptions,10
forestay_rbp_1450,hold_slack_ns,0.00716
forestay_rbp_1450,max_delays_ns,0.6896
forestay_rbp_1450,period_ns,0.6896
forestay_rbp_1450,power_mw,299.398
forestay_rbp_1450,setup_slack_ns,0.004966
forestay_rbp_1450,standard_cell_power_mw,71.0939
forestay_rbp_1450,synth_cells,68895
forestay_rbp_1450,timed_endpoints,118427
forestay_rbp_1450,wire_length_um,821566
forestay_rbp_eco1,bench_cycles_per_tile,256
forestay_rbp_eco1,bench_latency_cycles,24
forestay_rbp_eco1,cell_area_um2,17502.7
forestay_rbp_eco1,core_area_um2,46847.2
forestay_rbp_eco1,die_area_um2,47514.8
forestay_rbp_eco1,excepted_endpoints,1534
forestay_rbp_eco1,exceptions,10
forestay_rbp_eco1,hold_slack_ns,0.007205
forestay_rbp_eco1,max_delays_ns,0.7407
forestay_rbp_eco1,period_ns,0.7407
forestay_rbp_eco1,power_mw,277.57
forestay_rbp_eco1,setup_slack_ns,0.015825
forestay_rbp_eco1,standard_cell_power_mw,65.0221
forestay_rbp_eco1,synth_cells,69813
forestay_rbp_eco1,timed_endpoints,117961
forestay_rbp_eco1,wire_length_um,766314
