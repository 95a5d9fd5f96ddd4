run,commit,stage,sort_window,synth_cells,placed_cells,wns_ps,tns_ns,hold_ps,overflow,drc,core_area_um2,record,cells_added,nets_rerouted,check_slack_before_ps,check_slack_after_ps
r01,1e9c43b,synthesis,32,96979,,-241,-77.7,,,,,r01_trial_synthesis.rst,,,,
r02,1e9c43b,synthesis,16,70952,,-144,-57.5,,,,,r01_trial_synthesis.rst,,,,
r03-A,185a1d6,placement,32,,135567,-413,,,,,,r03_first_layout.rst,,,,
r03-B,185a1d6,placement,32,,136615,-25.2,-0.134,,,,,r03_first_layout.rst,,,,
r03-C,185a1d6,placement,32,,128815,-15.5,-0.016,,,,,r03_first_layout.rst,,,,
r03-D,772604a,placement,16,69844,96103,-9.9,-0.010,22.5,,,46994,r03_first_layout.rst,,,,
r03-D,772604a,detail_route,16,69844,116457,-50.1,-0.050,-37.8,0,10,46994,r03_first_layout.rst,,,,
r04-A,c837f39,cts,16,,106201,-26.6,-0.192,-4.3,,,46994,r04_clock_tree_and_closure.rst,,,,
r04-B,c837f39,detail_route,16,,108077,-8.2,-0.022,-11.6,1,6,46994,r04_clock_tree_and_closure.rst,,,,
r04-C,c837f39,detail_route,16,,109450,-18.4,-0.018,-8.6,0,0,46994,r04_clock_tree_and_closure.rst,,,,
r04-D,c837f39,detail_route,16,,108382,-19.1,-0.019,-8.7,0,0,46994,r04_clock_tree_and_closure.rst,,,,
r04-E,3a0110c,detail_route,16,,108539,-19.4,-0.019,-10.5,19,0,46994,r04_clock_tree_and_closure.rst,,,,
so1,3a0110c,signoff,16,69749,108539,0.0,0.0,-77.2,0,0,46847,so1_signoff.rst,,,,
r05,uncommitted,detail_route,16,69773,107822,-55.3,-0.205,1.3,26,32,46847,r05_modes_grid_and_ports.rst,,,,
r06,uncommitted,detail_route,16,69773,106809,-7.9,-0.010,-17.1,5,0,46847,r05_modes_grid_and_ports.rst,,,,
r07,uncommitted,placement,16,69773,100389,-53.9,-4.501,17.4,,,46847,r05_modes_grid_and_ports.rst,,,,
r08,67f3ba5,detail_route,16,69773,106368,0.8,0.0,9.3,35,0,46847,r05_modes_grid_and_ports.rst,,,,
so2,67f3ba5,signoff,16,69749,106368,10.3,0.0,8.6,0,0,46847,so2_signoff.rst,,,,
r09-A,uncommitted,global_route,16,69749,110219,-31.1,-0.488,10.0,2,,46847,r09_outline_channels_clock_leaves.rst,,,,
r09,42a6c18,detail_route,16,69749,107215,-0.3,-0.0003,8.7,1,0,46847,r09_outline_channels_clock_leaves.rst,,,,
so3,6d0d48c,signoff,16,69749,107215,2.5,0.0,8.7,0,0,46847,so3_signoff.rst,,,,
r10-C,uncommitted,detail_route,16,69749,107194,-9.3,-0.0095,9.0,3,0,46847,r10_grid_clock_layers_margin.rst,,,,
r10-D,uncommitted,detail_route,16,69749,106307,4.5,0.0,8.4,8,0,46847,r10_grid_clock_layers_margin.rst,,,,
r10,7e45401,detail_route,16,69749,106257,3.6,0.0,8.7,4,0,46847,r10_grid_clock_layers_margin.rst,,,,
so4,f67f831,signoff,16,69749,106257,10.0,0.0,8.4,0,0,46847,so4_signoff.rst,,,,
so5,e8cd8af,signoff,16,69749,106257,10.0,0.0,8.4,0,0,46847,so5_signoff.rst,,,,
so6,e8cd8af,release,16,69749,106257,10.0,0.0,8.4,0,0,46847,so6_release.rst,,,,
r11-16,4d051f0,placement,16,69749,94796,24.1,0.0,17.6,,,46847,r11_size_estimate.rst,,,,
r11-32,4d051f0,placement,32,101954,136791,-7.3,-0.0237,18.7,,,56777,r11_size_estimate.rst,,,,
r12-A,uncommitted,global_route,16,69749,100572,3.2,0.0,10.0,1,,46847,r12_area_recovery.rst,,,,
r12-B,uncommitted,cts,16,69749,99280,3.9,0.0,10.0,,,46847,r12_area_recovery.rst,,,,
r12-J,uncommitted,global_route,16,69749,98312,1.6,0.0,8.0,11,,46847,r12_area_recovery.rst,,,,
r12-K,uncommitted,detail_route,16,69749,96269,2.9,0.0,7.5,12,0,46847,r12_area_recovery.rst,,,,
r12,c7f2551,detail_route,16,69749,96250,2.8,0.0,7.3,12,0,46847,r12_area_recovery.rst,,,,
so7,12449d3,signoff,16,69749,96250,11.0,0.0,6.7,12,0,46847,so7_signoff.rst,,,,
r13-A,uncommitted,global_route,16,69749,96004,1.6,0.0,7.3,11,,46847,r13_drop_clock_power.rst,,,,
r13-B,uncommitted,detail_route,16,69749,97357,2.6,0.0,3.3,6,0,46847,r13_drop_clock_power.rst,,,,
r13-C,uncommitted,global_route,16,69749,97311,0.5,0.0,8.1,,,46847,r13_drop_clock_power.rst,,,,
r13-D,uncommitted,global_route,16,69749,97850,-0.4,-0.0004,8.1,13,,46847,r13_drop_clock_power.rst,,,,
r13-E,uncommitted,detail_route,16,69749,97699,4.0,0.0,7.5,2,0,46847,r13_drop_clock_power.rst,,,,
r13-F,uncommitted,global_route,16,69749,99156,-41.9,-3.1104,8.0,,,46847,r13_drop_clock_power.rst,,,,
r13-size-16,55aa553,placement,16,69749,87784,-24.0,-0.6508,17.3,,,46847,r11_size_estimate.rst,,,,
r13-size-32,55aa553,placement,32,101954,126081,6.0,0.0,24.2,,,56777,r11_size_estimate.rst,,,,
r13,55aa553,detail_route,16,69749,97699,4.0,0.0,7.5,2,0,46847,r13_drop_clock_power.rst,,,,
so8,55aa553,signoff,16,69749,97699,4.2,0.0,7.2,2,0,46847,so8_signoff.rst,,,,
r14-A,uncommitted,detail_route,16,69749,97699,4.0,0.0,7.5,2,0,46847,r14_surplus_hold.rst,,,,
r14-B,uncommitted,detail_route,16,69749,97697,4.0,0.0,7.6,2,0,46847,r14_surplus_hold.rst,,,,
r14,ac86e85,detail_route,16,69749,97681,4.0,0.0,7.5,3,0,46847,r14_surplus_hold.rst,,,,
so9,ac86e85,signoff,16,69749,97681,19.4,0.0,7.2,3,0,46847,so9_signoff.rst,,,,
eco1-A,uncommitted,eco_route,16,69837,97753,-251.2,-65.7,7.5,,0,46847,eco1_layout.rst,72,465,34.9,-251.2
eco1-B,uncommitted,eco_edit,16,69837,,,,,,,46847,eco1_layout.rst,,,34.9,-140.1
eco1-C,uncommitted,eco_edit,16,69837,,,,,,,46847,eco1_layout.rst,,,34.9,-51.3
eco1-D,uncommitted,eco_edit,16,69837,,,,,,,46847,eco1_layout.rst,,,34.9,-28.2
eco1-E,uncommitted,eco_route,16,69837,97869,-23.8,-0.1,3.9,,0,46847,eco1_layout.rst,188,874,34.9,-23.8
eco1-F,uncommitted,eco_route,16,69837,97868,-0.5,-0.001,7.5,,0,46847,eco1_layout.rst,187,878,34.9,-0.5
eco1-G,020a249,eco_route,16,69837,97884,3.9,0.0,7.5,,0,46847,eco1_layout.rst,203,899,34.9,9.5
eco1-H,8ee766d,eco_route,16,69837,97890,3.9,0.0,7.5,,0,46847,eco1_layout.rst,209,677,34.9,8.1
so10,f5da438,signoff,16,69813,97890,15.8,0.0,7.2,,0,46847,so10_signoff.rst,209,628,,
t0,uncommitted,placement,16,70216,87755,-32.2,-1.7798,19.9,,,46847,t1_trial_689.rst,,,,
t1,64cf1fa,placement,16,68739,87506,-9.5,-0.061,24.6,,,46847,t1_trial_689.rst,,,,
t1,64cf1fa,cts,16,68739,94965,-59.2,-13.6301,8.0,,,46847,t1_trial_689.rst,,,,
t1,64cf1fa,global_route,16,68739,97089,-87.2,-16.9145,8.0,1,,46847,t1_trial_689.rst,,,,
t1,64cf1fa,detail_route,16,68739,,-60.8,,,,0,46847,t1_trial_689.rst,,,,
t2,uncommitted,detail_route,16,,98665,-52.9,-0.8088,7.7,15,0,46847,t1_trial_689.rst,,,,
b1,fd95265,placement,16,68689,87492,4.1,0.0,25.0,,,46847,t1_trial_689.rst,,,,
b1,fd95265,cts,16,68689,94849,-52.9,-0.3755,8.0,,,46847,t1_trial_689.rst,,,,
b1,fd95265,detail_route,16,68689,97560,-54.2,-0.0542,7.1,,0,46847,t1_trial_689.rst,,,,
b2-A,uncommitted,placement,16,68689,91261,-84.0,-0.084,24.6,,,46847,t1_trial_689.rst,,,,
b2,1d09efa,placement,16,68689,86149,-18.1,-0.0308,25.7,,,46847,t1_trial_689.rst,,,,
b2,1d09efa,detail_route,16,68689,98623,-41.0,-0.041,7.0,2,0,46847,t1_trial_689.rst,,,,
b3,7bd0702,global_route,16,68689,97170,-154.5,-3.3627,8.0,1,,46847,t1_trial_689.rst,,,,
b4,uncommitted,placement,16,68689,88886,-81.4,-0.0814,25.5,,,46847,t1_trial_689.rst,,,,
b6,uncommitted,cts,16,68689,97265,-49.4,-0.0578,7.7,,,46847,t1_trial_689.rst,,,,
b7,uncommitted,placement,16,68689,88562,3.6,0.0,15.8,,,46847,t1_trial_689.rst,,,,
b8,uncommitted,global_route,16,68689,100522,-263.6,-20.3508,-6.3,,,46847,t1_trial_689.rst,,,,
b10,uncommitted,global_route,16,68689,95924,-71.9,-1.5017,8.1,,,46847,t1_trial_689.rst,,,,
b11,a7ec3a2,placement,16,68689,87261,3.5,0.0,24.4,,,46847,t1_trial_689.rst,,,,
b11,a7ec3a2,cts,16,68689,94963,-54.0,-0.1177,7.8,,,46847,t1_trial_689.rst,,,,
b11,a7ec3a2,global_route,16,68689,97379,-54.5,-0.0545,6.1,1,,46847,t1_trial_689.rst,,,,
b11,a7ec3a2,detail_route,16,68689,97623,-52.5,-0.0525,6.9,1,0,46847,t1_trial_689.rst,,,,
b12,uncommitted,eco,16,68689,97622,-43.0,-0.043,6.9,,0,46847,b12_port_eco.rst,-1,3,3.3,13.0
b13,e266e5b,eco,16,68689,97623,-50.5,-0.0505,6.9,,0,46847,b12_port_eco.rst,0,4,3.3,5.3
b14,d8e819a,eco,16,68919,96920,-51.3,-0.0513,7.4,1,0,46847,b14_crossing.rst,0,4,,4.97
