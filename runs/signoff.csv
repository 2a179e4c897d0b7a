name,figure,value
isb_slice,bench_max_tile_start_cycles,19
isb_slice,bench_pass_cycles_2048,2128
isb_slice,bench_tile_start_cycles,19
isb_slice,cell_area_um2,4283.65
isb_slice,core_area_um2,16793.8
isb_slice,die_area_um2,17378.2
isb_slice,excepted_endpoints,0
isb_slice,exceptions,2
isb_slice,hold_slack_ns,0.008851
isb_slice,period_ns,1
isb_slice,power_mw,22.0088
isb_slice,setup_slack_ns,0.058889
isb_slice,synth_cells,22162
isb_slice,timed_endpoints,27176
isb_slice,wire_length_um,177536
isb_top,bench_max_tile_start_cycles,19
isb_top,bench_pass_cycles_2048,2128
isb_top,bench_tile_start_cycles,19
isb_top,cell_area_um2,6766.58
isb_top,core_area_um2,98781.5
isb_top,die_area_um2,100305
isb_top,excepted_endpoints,22064
isb_top,exceptions,8
isb_top,hold_slack_ns,0.016859
isb_top,max_delays_ns,1
isb_top,period_ns,1
isb_top,power_mw,115.51
isb_top,setup_slack_ns,0.080183
isb_top,synth_cells,32896
isb_top,timed_endpoints,45130
isb_top,wire_length_um,322451
isb_top_eco1,bench_max_tile_start_cycles,17
isb_top_eco1,bench_pass_cycles_2048,2128
isb_top_eco1,bench_tile_start_cycles,17
isb_top_eco1,cell_area_um2,6712.03
isb_top_eco1,core_area_um2,98781.5
isb_top_eco1,die_area_um2,100305
isb_top_eco1,excepted_endpoints,43908
isb_top_eco1,exceptions,8
isb_top_eco1,hold_slack_ns,0.003385
isb_top_eco1,max_delays_ns,1
isb_top_eco1,period_ns,1
isb_top_eco1,power_mw,188.687
isb_top_eco1,setup_slack_ns,0.064901
isb_top_eco1,synth_cells,32268
isb_top_eco1,timed_endpoints,45116
isb_top_eco1,wire_length_um,350290
