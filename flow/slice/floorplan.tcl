# Slice floorplan: the fixed core, macros and pins

source flow/slice/settings.tcl
source flow/kit.tcl
read_verilog $netlist
link_design $design
read_sdc $sdc
set_dont_use $dont_use
source flow/rules.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# core size
# Flops count as their scan twins and padded cells with their two free sites,
# since both come after this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(.)$} $name -> drive vt]} {
        set name SDFHx${drive}_ASAP7_75t_$vt
        set width [expr {double([[[ord::get_db] findMaster $name] getWidth]) / $dbu}]
    }
    if {$name in $padded_masters} {
        set width [expr {$width + 2 * $site_width}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}
lassign $core_size core_width core_height

# A macro column must fit the core height with its gaps.
set column_height 0.0
foreach master_name {fakeram7_256x34 fakeram_256x64 fakeram_256x64} {
    set master [[ord::get_db] findMaster $master_name]
    set column_height [expr {$column_height + double([$master getHeight]) / $dbu + $macro_gap}]
}
if {$core_height < $column_height} {
    set core_height [expr {ceil($column_height / $row_height) * $row_height}]
}
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%% (setting %.0f%%)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $utilization}]]

set core_llx $core_margin
set core_lly [expr {round($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_lly}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
# Banks stand in two columns on the west and east edges with their pins
# toward the centre, each column with a cursor table at its south end.
proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set banks [macros_of $block fakeram_256x64]
set cursors [macros_of $block fakeram7_256x34]
if {[llength $banks] != 4 || [llength $cursors] != 2} {
    error "expected four banks and two cursor tables, found [llength $banks] and [llength $cursors]"
}
set columns [list \
    west [list MY [lindex $cursors 0] [lindex $banks 0] [lindex $banks 1]] \
    east [list R0 [lindex $cursors 1] [lindex $banks 2] [lindex $banks 3]]]

# The pin side of each macro gets a soft blockage wide enough for the hold
# buffers of its inputs. Global placement keeps logic out, while repair may
# still legalize buffers into it.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]

foreach {side column} $columns {
    set orient [lindex $column 0]
    set y $core_lly
    foreach inst [lrange $column 1 end] {
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set x [expr {$side eq "west" ? $core_llx : $core_urx - $width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM

        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} { incr inputs }
        }
        set keepout [expr {$macro_halo + $hold_buffers_per_pin * $inputs * $buffer_area / ($height * $halo_row_share)}]
        set keepout [expr {ceil($keepout / $site_width) * $site_width}]
        set box [$inst getBBox]
        if {$side eq "west"} {
            set x1 [$box xMax]
            set x2 [expr {$x1 + round($keepout * $dbu)}]
        } else {
            set x2 [$box xMin]
            set x1 [expr {$x2 - round($keepout * $dbu)}]
        }
        set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
        $blockage setSoft
        puts [format "%s %s at %.2f %.2f, %d inputs, pin-side keepout %.2f um" \
            [$inst getName] $orient $x $y $inputs $keepout]

        set y [expr {ceil(($y + $height + $macro_gap) / $row_height) * $row_height}]
    }
}

# pins
# The clock enters at mid-height on the west edge on M6, where the top's
# riser in the channel meets it. Inputs from the top's channel and the scan
# wires use the south edge, and the raster port faces north.
set mid_y [expr {$die_ury / 2}]
place_pin -pin_name clk_core -layer M6 -location [list 0 $mid_y] -force_to_die_boundary

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
set south [port_names {rst_core_n scan_en test_mode scan_in[*] scan_out[*] fill_valid fill_data[*] fill_credit bat_free[*]}]
set north [port_names {ras_valid ras_entry[*] ras_tile[*] ras_last ras_ready}]

# The pin placer put them on the middle three fifths of each edge in release
# 1.2, and the top's wiring and the abstract follow those places, so they are
# read back from its table.
source flow/fixed_pins.tcl
place_listed_pins flow/slice/pins.txt [concat $south $north]

write_db $build/floorplan.odb
