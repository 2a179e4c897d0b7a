# Top floorplan: the fixed west region, slices in a row, channels and pins

source flow/top/settings.tcl
source flow/kit.tcl
read_lef $slice_lef
read_liberty $slice_lib
read_verilog $netlist
link_design $design
read_sdc $sdc
set_dont_use $dont_use
source flow/rules.tcl

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# placement grid for blocks
# A slice placed on a multiple of every vertical layer's pitch in x and every
# horizontal layer's pitch in y keeps its pins on the top's tracks.
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
proc lcm_of {values} {
    set result 1
    foreach value $values { set result [expr {$result * $value / [gcd $result $value]}] }
    return $result
}
set vertical_pitches {}
set horizontal_pitches {}
foreach name {M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "VERTICAL"} {
        lappend vertical_pitches [$layer getPitch]
    } else {
        lappend horizontal_pitches [$layer getPitch]
    }
}
set x_step [um [lcm_of $vertical_pitches]]
set y_step [um [lcm_of $horizontal_pitches]]

# instances by kind
# The channel's pipeline registers are u_scatter's u_channel instances; they
# are placed under the slices and left out of the west region's area.
set slices {}
set buffers {}
set channel_insts {}
set cell_area 0.0
set channel_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "isb_slice"} { lappend slices $inst; continue }
    if {$name eq "fakeregfile_128x64"} { lappend buffers $inst; continue }
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(.)$} $name -> drive vt]} {
        set name SDFHx${drive}_ASAP7_75t_$vt
        set width [um [[$db findMaster $name] getWidth]]
    }
    if {$name in $padded_masters} {
        set width [expr {$width + 2 * $site_width}]
    }
    if {[string match {u_scatter.g_stream*.u_channel.*} [$inst getName]]} {
        lappend channel_insts $inst
        set channel_area [expr {$channel_area + $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set slices [lsort -command $by_name $slices]
set buffers [lsort -command $by_name $buffers]
if {[llength $slices] != 4 || [llength $buffers] != 4} {
    error "expected four slices and four chunk buffers, found [llength $slices] and [llength $buffers]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set buffer_area [expr {4 * $buffer_width * $buffer_height}]

# south channel
# Its height comes from the wires that cross its west end on M4 and M6.
set tracks_per_um 0.0
foreach name {M4 M6} {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [[$tech findLayer $name] getPitch]]}]
}
set channel_height [expr {$channel_wires / ($channel_track_share * $tracks_per_um)}]

# die
set core_llx $core_margin
set core_lly [snap_up $core_margin $row_height]
set slice_y [snap_up [expr {$core_lly + $channel_height}] $y_step]
set core_ury [expr {$core_lly + [snap_up [expr {$slice_y + $slice_height + $north_margin - $core_lly}] $row_height]}]
set core_height [expr {$core_ury - $core_lly}]
set first_slice_x [snap_up [expr {$core_llx + $west_region_width}] $x_step]
set slice_xs {}
for {set k 0} {$k < 4} {incr k} {
    lappend slice_xs [snap_up [expr {$first_slice_x + $k * ($slice_width + $slice_gap)}] $x_step]
}
set core_urx [expr {[lindex $slice_xs end] + $slice_width}]
set core_urx [expr {$core_llx + [snap_up [expr {$core_urx - $core_llx}] $site_width]}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_lly}]
puts [format "cells %.0f um2 west, %.0f um2 channel, buffers %.0f um2" $cell_area $channel_area $buffer_area]
puts [format "die %.2f x %.2f um, west region %.2f um wide, channel %.2f um high" \
    $die_urx $die_ury [expr {$first_slice_x - $core_llx}] [expr {$slice_y - $core_lly}]]
puts [format "west region utilization %.1f%% (setting %.0f%%)" \
    [expr {100 * ($cell_area + $buffer_area) / (($first_slice_x - $core_llx) * $core_height)}] [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
source flow/top/held_tracks.tcl
source flow/rules.tcl

# slices
# All four stand in R0 in a row east of the west region, slice 0 westmost,
# with the south channel under them and their raster pins under the north edge.
foreach inst $slices x $slice_xs {
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "%s at %.3f %.3f" [$inst getName] $x $slice_y]
}

# channels between slices
# Only wires and the clock risers use them, and their short rows would get
# no taps, so they take no cells.
for {set k 0} {$k < 3} {incr k} {
    set x1 [expr {[lindex $slice_xs $k] + $slice_width}]
    set x2 [lindex $slice_xs [expr {$k + 1}]]
    create_blockage -region [list $x1 $slice_y $x2 [expr {$slice_y + $slice_height}]]
}

# chunk buffers
# The four buffers stand along the north edge of the west region in data-flow
# order, run buffers first. Their pins are on the west edge, which gets a soft
# keep-out wide enough for the hold buffers of their inputs. All four keep
# one phase to the held M7 tracks, so one set of straps fits each.
set buffer_step [um [lcm_of [list [expr {round($x_step * $dbu)}] $held_step]]]
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set hold_buffer_area [expr {[um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]
set buffer_pitch [expr {($first_slice_x - $core_llx) / 4}]
set buffer_y [expr {floor(($core_ury - $buffer_height) / $y_step + 1e-9) * $y_step}]
set index 0
foreach inst $buffers {
    set x [expr {$core_llx + ($index + 0.5) * $buffer_pitch}]
    set x [snap_up [expr {$x - $buffer_width / 2}] $buffer_step]
    place_macro -macro_name [$inst getName] -location [list $x $buffer_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM

    set inputs 0
    foreach mterm [$buffer_master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr inputs }
    }
    set keepout [expr {$macro_halo + 5 * $inputs * $hold_buffer_area / ($buffer_height * 0.5)}]
    set keepout [snap_up $keepout $site_width]
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($keepout * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
    $blockage setSoft
    puts [format "%s at %.3f %.3f, %d inputs, pin-side keepout %.2f um" \
        [$inst getName] $x $buffer_y $inputs $keepout]
    incr index
}

# pins
# clk_core enters at the southwest corner on M6, level with the channel that
# carries the trunk east.
set channel_mid [expr {($core_lly + $slice_y) / 2}]
place_pin -pin_name clk_core -layer M6 -location [list 0 $channel_mid] -force_to_die_boundary

# Each raster pin stands on the north edge right above its slice pin, on the
# same layer and track.
foreach inst $slices x $slice_xs k {0 1 2 3} {
    foreach mterm [$slice_master getMTerms] {
        set name [$mterm getName]
        if {![string match ras_* $name]} continue
        set pin_box [$mterm getBBox]
        set pin_x [expr {$x + [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        place_pin -pin_name ras${k}[string range $name 3 end] -layer $layer \
            -location [list $pin_x $die_ury] -force_to_die_boundary
    }
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
set west [port_names {rec_* psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr
    pclk rst_core_n presetn scan_en test_mode scan_in[*] scan_out[*]}]

# The pin placer put them on the west edge in release 1.2, with pclk moved
# onto M6, the trunk's layer, and the chip's wiring and the abstract follow
# those places, so they are read back from its table.
source flow/fixed_pins.tcl
place_listed_pins flow/top/pins.txt $west

write_db $build/floorplan.odb
