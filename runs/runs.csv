run,commit,stage,sort_window,synth_cells,placed_cells,wns_ps,tns_ns,hold_ps,overflow,drc,core_area_um2,record
r01,1e9c43b,synthesis,32,96979,,-241,-77.7,,,,,r01_trial_synthesis.rst
r02,1e9c43b,synthesis,16,70952,,-144,-57.5,,,,,r01_trial_synthesis.rst
