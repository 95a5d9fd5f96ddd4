name,figure,value
forestay_rbp,bench_cycles_per_tile,256
forestay_rbp,bench_latency_cycles,24
forestay_rbp,cell_area_um2,17966.6
forestay_rbp,core_area_um2,46847.2
forestay_rbp,die_area_um2,47514.8
forestay_rbp,excepted_endpoints,1534
forestay_rbp,exceptions,10
forestay_rbp,hold_slack_ns,0.00836
forestay_rbp,max_delays_ns,0.7407
forestay_rbp,period_ns,0.7407
forestay_rbp,power_mw,280.179
forestay_rbp,setup_slack_ns,0.009982
forestay_rbp,synth_cells,69749
forestay_rbp,timed_endpoints,118531
forestay_rbp,wire_length_um,781582
