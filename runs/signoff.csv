name,figure,value
forestay_rbp,bench_cycles_per_tile,256
forestay_rbp,bench_latency_cycles,24
forestay_rbp,cell_area_um2,17472.4
forestay_rbp,core_area_um2,46847.2
forestay_rbp,die_area_um2,47514.8
forestay_rbp,excepted_endpoints,1534
forestay_rbp,exceptions,10
forestay_rbp,hold_slack_ns,0.007204
forestay_rbp,max_delays_ns,0.7407
forestay_rbp,period_ns,0.7407
forestay_rbp,power_mw,277.319
forestay_rbp,setup_slack_ns,0.019357
forestay_rbp,standard_cell_power_mw,64.7717
forestay_rbp,synth_cells,69749
forestay_rbp,timed_endpoints,117961
forestay_rbp,wire_length_um,762858
