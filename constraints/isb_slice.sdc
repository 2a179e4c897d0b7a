# Isbergues-BIN slice, modes func and shift (SIGNOFF_MODE)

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

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their arcs carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# test controls
# Scan shift holds both test controls high, and the functional mode holds them low.
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# raster port
# The raster pins face the top's own raster ports across a short wire, so the
# top's 500 ps output budget grows by 60 ps for that wire and the valid gate.
# The ready input keeps 320 ps for the slice's own part, setup included,
# because the top's fixed chain of three buffers takes about 88 ps of the
# 445 ps input budget's remainder and the raster registers are clocked about
# 65 ps before the mean arrival: 1000 - 33 - 65 - 320 = 582 ps.
set raster_in [get_ports ras_ready]
set raster_out [get_ports {ras_valid ras_entry[*] ras_tile[*] ras_last}]
set_input_delay {*}$outside -max [expr {$shift ? 5500 : $period - 33 - 65 - 320}] $raster_in
set_input_delay {*}$outside -min 0 $raster_in
set_output_delay {*}$outside -max [expr {$shift ? 5500 : 560}] $raster_out
set_output_delay {*}$outside -min 0 $raster_out

# fill stream, half release and reset
# These run between a register of the top's channel pipeline and a register
# right behind the slice pin. Each level takes half the cycle, so the channel
# wire and its repeaters belong to the top's half.
set channel_in [get_ports {fill_valid fill_data[*] rst_core_n}]
set channel_out [get_ports {fill_credit bat_free[*]}]
set_input_delay {*}$outside -max [expr {$period / 2}] $channel_in
set_input_delay {*}$outside -min 0 $channel_in
set_output_delay {*}$outside -max [expr {$period / 2}] $channel_out
set_output_delay {*}$outside -min 0 $channel_out

# scan
# Scan wires run from the top's pins to the slice unregistered, so in shift
# they keep the top's 5000 ps and 500 ps of channel wire.
set scan_in_ports [get_ports {scan_in[*] scan_en test_mode}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {$shift ? 5500 : $period / 2}] $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max [expr {$shift ? 5500 : $period / 2}] $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports
