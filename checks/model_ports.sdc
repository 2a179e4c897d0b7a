# Plain port timing of isb_top for the model check, the same for the model and the flat design

set shift [expr {$::env(SIGNOFF_MODE) eq "shift"}]

# clocks
create_clock -name clk_core -period [expr {$shift ? 10000 : 1000}] [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]

# test controls
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$::env(MODEL_SIDE) eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# ports at the clock edge
set_load 10 [all_outputs]
set core_in [get_ports {rec_valid rec_data[*] rec_last ras*_ready}]
set core_out [get_ports {rec_ready ras*_valid ras*_entry[*] ras*_tile[*] ras*_last}]
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay 0 -clock clk_core $core_in
set_output_delay 0 -clock clk_core $core_out
set_input_delay 0 -clock pclk $apb_in
set_output_delay 0 -clock pclk $apb_out
