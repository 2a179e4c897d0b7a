name,figure,value
isb_slice,bench_max_tile_start_cycles,16
isb_slice,bench_pass_cycles_2048,2125
isb_slice,bench_tile_start_cycles,16
isb_slice,cell_area_um2,3962.83
isb_slice,core_area_um2,16167.5
isb_slice,die_area_um2,16740.9
isb_slice,excepted_endpoints,0
isb_slice,exceptions,2
isb_slice,hold_slack_ns,0.005216
isb_slice,period_ns,1.111
isb_slice,power_mw,34.6568
isb_slice,setup_slack_ns,0.101314
isb_slice,synth_cells,20337
isb_slice,timed_endpoints,25052
isb_slice,wire_length_um,162714
