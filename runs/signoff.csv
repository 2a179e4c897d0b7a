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
isb_top,bench_max_tile_start_cycles,16
isb_top,bench_pass_cycles_2048,2125
isb_top,bench_tile_start_cycles,16
isb_top,cell_area_um2,6787.88
isb_top,core_area_um2,95906.2
isb_top,die_area_um2,97408.4
isb_top,excepted_endpoints,43380
isb_top,exceptions,8
isb_top,hold_slack_ns,0.010564
isb_top,max_delays_ns,1.111
isb_top,period_ns,1.111
isb_top,power_mw,177.097
isb_top,setup_slack_ns,0.086285
isb_top,synth_cells,31384
isb_top,timed_endpoints,44580
isb_top,wire_length_um,318943
