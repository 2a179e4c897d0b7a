name,figure,value
isb_slice,bench_max_tile_start_cycles,16
isb_slice,bench_pass_cycles_2048,2125
isb_slice,bench_tile_start_cycles,16
isb_slice,cell_area_um2,4280.03
isb_slice,core_area_um2,16793.8
isb_slice,die_area_um2,17378.2
isb_slice,excepted_endpoints,0
isb_slice,exceptions,2
isb_slice,hold_slack_ns,0.010345
isb_slice,period_ns,1.111
isb_slice,power_mw,34.9229
isb_slice,setup_slack_ns,0.09428
isb_slice,synth_cells,21933
isb_slice,timed_endpoints,27164
isb_slice,wire_length_um,172868
isb_top,bench_max_tile_start_cycles,16
isb_top,bench_pass_cycles_2048,2125
isb_top,bench_tile_start_cycles,16
isb_top,cell_area_um2,6557.15
isb_top,core_area_um2,98781.5
isb_top,die_area_um2,100305
isb_top,excepted_endpoints,43380
isb_top,exceptions,8
isb_top,hold_slack_ns,0.01409
isb_top,max_delays_ns,1.111
isb_top,period_ns,1.111
isb_top,power_mw,178.154
isb_top,setup_slack_ns,0.076391
isb_top,synth_cells,31384
isb_top,timed_endpoints,44584
isb_top,wire_length_um,319029
