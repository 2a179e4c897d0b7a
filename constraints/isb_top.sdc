# Isbergues-BIN top, modes func and shift (SIGNOFF_MODE)

if {![info exists SIGNOFF_MODE]} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set SIGNOFF_MODE $::env(SIGNOFF_MODE)
    } else {
        set SIGNOFF_MODE func
    }
}
set shift [expr {$SIGNOFF_MODE eq "shift"}]

# clk_core
set period [expr {$shift ? 10000 : 1000}]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# clock crossings
# The APB and core domains are asynchronous and meet only in two-flop
# synchronizers and the request data that the handshake holds, so each
# crossing is bounded to one core cycle and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The chunk buffers have a typical view only, so their arcs carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# test controls
# Scan shift holds both test controls high, and the functional mode holds them low.
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# resets
# Both reset pins are asynchronous and, outside test mode, reach only the first
# stages of their two-flop synchronizers, so those paths are bounded to one
# core cycle instead of budgeted, and have no hold check. Everything after a
# synchronizer, the port gates on rec_ready, ras*_valid and pready among it,
# is timed in the synchronizer's own clock.
set reset_ports [get_ports {rst_core_n presetn}]
set register_pins [concat [all_registers -data_pins] [all_registers -async_pins]]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to $register_pins
set_false_path -hold -from $reset_ports

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# record and raster ports
set core_in [get_ports {rec_valid rec_data[*] rec_last ras*_ready}]
set core_out [get_ports {rec_ready ras*_valid ras*_entry[*] ras*_tile[*] ras*_last}]
set_input_delay {*}$core_outside -max [expr {$shift ? 5000 : 445}] $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max [expr {$shift ? 5000 : 500}] $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# APB
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# scan
# Chain 3 is the APB domain's own, so its ports count from pclk.
set core_chains {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set scan_core_in [get_ports [concat scan_en test_mode [lmap bit $core_chains {string cat scan_in\[$bit\]}]]]
set scan_core_out [get_ports [lmap bit $core_chains {string cat scan_out\[$bit\]}]]
set_input_delay {*}$core_outside -max [expr {$shift ? 5000 : 445}] $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max [expr {$shift ? 5000 : 500}] $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$apb_outside -max [expr {$shift ? 5000 : 445}] [get_ports {scan_in[3]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_outside -max [expr {$shift ? 5000 : 500}] [get_ports {scan_out[3]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[3]}]
