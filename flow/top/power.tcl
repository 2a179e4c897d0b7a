# Top taps and power grid

source flow/top/settings.tcl
source flow/kit.tcl
read_lef $slice_lef
read_liberty $slice_lib
read_db $build/scan.odb
read_sdc $sdc

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $short_row

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions off the held tracks
# Every stack through M7 stands on the centre line of its M5 or M9 strap, so
# those straps are centred midway between two held M7 tracks.
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set held_step [expr {4 * $track_step}]
set gap_centre [expr {$track_origin + $held_step / 2}]
set strap_width 0.12
proc strap_offset {origin} {
    # centre line of the first strap at or after the grid's origin that lies midway between held tracks
    set step $::held_step
    set first [expr {$::gap_centre + $step * int(ceil(double($origin - $::gap_centre) / $step))}]
    return [expr {double($first - $origin) / $::dbu}]
}
set core [$block getCoreArea]
set core_offset [strap_offset [$core xMin]]

# M8 sets
# Each M8 set is a VSS and a VDD strap side by side. The sets are spread
# evenly from the middle of the south channel to the middle of the north
# margin, so that both strips, whose rails reach the mesh only there, get a
# strap of each net.
set slice_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "isb_slice"} { set slice_box [$inst getBBox]; break }
}
set channel_middle [expr {([um [$core yMin]] + [um [$slice_box yMin]]) / 2}]
set margin_middle [expr {([um [$slice_box yMax]] + [um [$core yMax]]) / 2}]
set set_count [expr {round(($margin_middle - $channel_middle) / $top_strap_pitch)}]
set set_pitch [expr {($margin_middle - $channel_middle) / $set_count}]
set set_pitch [expr {round($set_pitch * $dbu / 2) * 2.0 / $dbu}]
set set_height [expr {2 * $top_strap_width + $top_strap_gap}]
set set_offset [expr {$channel_middle - $set_height / 2 - [um [$core yMin]]}]
puts [format "M8 sets every %.3f um from %.3f um" $set_pitch $set_offset]

# core grid
# Rails on M1 and M2, M5 straps north-south, and the top's own mesh of M8
# east-west and M9 north-south over the whole die, slices included.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing [expr {$rail_strap_pitch / 2 - $strap_width}] \
    -pitch $rail_strap_pitch -offset $core_offset
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_gap \
    -pitch $set_pitch -offset $set_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $top_strap_pitch \
    -offset [strap_offset [$core xMin]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# A full M5 to M8 stack under an M8 strap would cover every M6 track of the
# strap's height, and in the south channel those carry the fill streams, so
# the stacks keep to two rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# chunk buffers
# Their supply pins run east-west on M4 across the whole macro. Each gets
# its own M5 straps, placed like the core's, which rise to M8.
set buffer_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend buffer_insts $inst }
}
set buffer_phase {}
foreach inst $buffer_insts {
    lappend buffer_phase [strap_offset [[$inst getBBox] xMin]]
}
if {[llength [lsort -unique $buffer_phase]] != 1} {
    error "chunk buffers stand at different phases of the held tracks: $buffer_phase"
}
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid buffers -layer M5 -width $strap_width -spacing [expr {1.28 - $strap_width}] \
    -pitch 2.56 -offset [lindex $buffer_phase 0]
add_pdn_connect -grid buffers -layers {M4 M5}
# Over the buffers no channel wires compete for M6, so their stacks get
# twice the rows, as many as keep the M6 pad under its largest height
# (M6.W.2, 0.64 um).
add_pdn_connect -grid buffers -layers {M5 M8} -cut_pitch 0.078 -max_rows [expr {2 * $stack_rows}]

pdngen -failed_via_report $reports/power_failed_vias.rpt

# straps over the raster pins
# Each top raster pin stands right above its slice pin on the same M5 track,
# so a north margin M5 strap on that track would block the only straight
# way in. Every grid shape of such a strap's column above the pin goes: the
# strap, its vias and the patches of its via stacks. The rails and the M8
# straps stay.
set m5 [$tech findLayer M5]
set clearance [expr {[$m5 getSpacing] + [$m5 getWidth]}]
set pin_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "isb_slice"} continue
    lassign [$inst getLocation] origin_x origin_y
    foreach mterm [[$inst getMaster] getMTerms] {
        if {![string match ras_* [$mterm getName]]} continue
        set box [$mterm getBBox]
        lappend pin_spans [list [expr {[$box xMin] + $origin_x - $clearance}] [expr {[$box xMax] + $origin_x + $clearance}] \
            [expr {[$box yMin] + $origin_y}]]
    }
}
set columns {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m5} continue
            foreach span $pin_spans {
                lassign $span x1 x2 pin_y
                if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $pin_y} {
                    lappend columns [list [$shape xMin] [$shape xMax] $pin_y]
                    break
                }
            }
        }
    }
}
set kept_layers [lmap name {M1 M2 M8 M9} {$tech findLayer $name}]
set cut_shapes 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] in $kept_layers} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            foreach column $columns {
                lassign $column x1 x2 pin_y
                if {$x >= $x1 && $x <= $x2 && $y > $pin_y} {
                    odb::dbSBox_destroy $shape
                    incr cut_shapes
                    break
                }
            }
        }
    }
}
puts "north margin M5 strap columns over raster pins: [llength $columns], $cut_shapes shapes"

# straps under the slices' south pins
# A channel M5 strap that runs up to a slice's south pin, or beside it within
# its spacing to a wire on the pin's track, leaves the router only an M6 via
# on the pin, whose pad reaches into the slice. Such straps stop short of the
# slice's edge, vias included, so that the last stretch into every pin is
# free on M5. A strap is wide metal, which the kit keeps 0.072 um from a
# wire, so the reach is two M5 pitches on each side of the pin.
set south_depth [expr {round(1.0 * $dbu)}]
set south_clearance [expr {2 * [$m5 getPitch]}]
set south_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "isb_slice"} continue
    lassign [$inst getLocation] origin_x origin_y
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m5 || [$box yMin] > 0} continue
                lappend south_spans [list [expr {[$box xMin] + $origin_x - $south_clearance}] \
                    [expr {[$box xMax] + $origin_x + $south_clearance}] $origin_y]
            }
        }
    }
}
set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            foreach span $south_spans {
                lassign $span x1 x2 edge_y
                if {[$shape xMax] < $x1 || [$shape xMin] > $x2 || [$shape yMax] > $edge_y || [$shape yMax] <= $edge_y - $south_depth} continue
                if {[$shape isVia]} {
                    odb::dbSBox_destroy $shape
                } elseif {[$shape getTechLayer] eq $m5} {
                    odb::dbSBox_create $swire $m5 [$shape xMin] [$shape yMin] [$shape xMax] [expr {$edge_y - $south_depth}] STRIPE
                    odb::dbSBox_destroy $shape
                    incr trimmed
                } elseif {[$shape getTechLayer] ni $kept_layers} {
                    odb::dbSBox_destroy $shape
                }
                break
            }
        }
    }
}
puts "channel M5 straps stopped short of slice pins: $trimmed"

# slice stacks
# pdngen widens a stack's M7 pad to the height of the slice's M6 strap, which
# covers a held track, so the slices are joined here. Under every M9 strap of a net, each
# M7 track midway between two held tracks gets a stack of single cuts down to
# the slice's M6 strap of that net, with M7 and M8 pads of the layers' least
# area, unless an M8 strap of the other net is in the way. Where an M8 strap
# of the same net lies over the crossing, pdngen's own M8 to M9 vias are
# already there, so the stack ends on that strap.
set slice_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "isb_slice"} { lappend slice_insts $inst }
}
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set via89 [$tech findVia VIA89]
set m7_pad [expr {round(0.036 * $dbu)}]
set m8_pad [expr {round(0.1 * $dbu)}]
set m8_keepout [expr {round(0.1 * $dbu)}]
set slice_stacks 0
foreach net_name {VDD VSS} other {VSS VDD} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
                lappend straps [list [$shape xMin] [$shape xMax]]
            }
        }
    }
    set blocked {}
    foreach swire [[$block findNet $other] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m8} {
                lappend blocked [list [$shape yMin] [$shape yMax]]
            }
        }
    }
    set own {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m8} {
                lappend own [list [$shape yMin] [$shape yMax]]
            }
        }
    }
    set stack_wire [odb::dbSWire_create $net ROUTED]
    foreach inst $slice_insts {
        lassign [$inst getLocation] origin_x origin_y
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                set x1 [expr {[$box xMin] + $origin_x}]
                set x2 [expr {[$box xMax] + $origin_x}]
                set y [expr {([$box yMin] + [$box yMax]) / 2 + $origin_y}]
                set clear 1
                foreach span $blocked {
                    lassign $span y1 y2
                    if {$y + $m8_keepout > $y1 && $y - $m8_keepout < $y2} { set clear 0; break }
                }
                if {!$clear} continue
                set vias [list $via67 $via78 $via89]
                foreach span $own {
                    lassign $span y1 y2
                    if {$y + $m8_keepout > $y1 && $y - $m8_keepout < $y2} {
                        set vias [expr {$y - $m8_keepout >= $y1 && $y + $m8_keepout <= $y2 ? [list $via67 $via78] : {}}]
                        break
                    }
                }
                if {[llength $vias] == 0} continue
                foreach strap $straps {
                    lassign $strap strap_x1 strap_x2
                    set low [expr {max($x1, $strap_x1) + $m8_pad}]
                    set high [expr {min($x2, $strap_x2) - $m8_pad}]
                    set x [expr {$gap_centre + $held_step * int(ceil(double($low - $gap_centre) / $held_step))}]
                    for {} {$x <= $high} {incr x $held_step} {
                        foreach via $vias {
                            odb::dbSBox_create $stack_wire $via $x $y STRIPE
                        }
                        odb::dbSBox_create $stack_wire $m7 [expr {$x - [$m7 getWidth] / 2}] [expr {$y - $m7_pad}] \
                            [expr {$x + [$m7 getWidth] / 2}] [expr {$y + $m7_pad}] STRIPE
                        if {[llength $vias] == 3} {
                            odb::dbSBox_create $stack_wire $m8 [expr {$x - $m8_pad}] [expr {$y - [$m8 getWidth] / 2}] \
                                [expr {$x + $m8_pad}] [expr {$y + [$m8 getWidth] / 2}] STRIPE
                        }
                        incr slice_stacks
                    }
                }
            }
        }
    }
}
puts "slice stacks: $slice_stacks"

# grid shapes against the held tracks
source flow/top/held_tracks.tcl

set clearance [expr {[$m7 getSpacing] + [$m7 getWidth] / 2}]
set held_x [lsort -integer $held_tracks]
set stacks 0
set on_held 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} { set via [$shape getTechVia] }
                set via_box [$via getBBox]
                set dx [expr {([$shape xMin] + [$shape xMax] - [$via_box xMin] - [$via_box xMax]) / 2}]
                set boxes {}
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m7} { lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box xMax] + $dx}]] }
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                set boxes [list [list [$shape xMin] [$shape xMax]]]
            } else {
                continue
            }
            foreach box $boxes {
                lassign $box x1 x2
                incr stacks
                set k [expr {int(floor(double($x1 - [lindex $held_x 0]) / $held_step))}]
                foreach index [list $k [expr {$k + 1}]] {
                    set x [expr {[lindex $held_x 0] + $index * $held_step}]
                    if {$x2 > $x - $clearance && $x1 < $x + $clearance} {
                        if {$on_held < 6} { puts "touch [expr {$x1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {[$shape yMin] / 1000.0}] held [expr {$x / 1000.0}] [expr {[$shape isVia] ? [$via getName] : {wire}}]" }
                        incr on_held
                        break
                    }
                }
            }
        }
    }
}
puts "grid M7 shapes: $stacks, on or too near a held track: $on_held"
if {$on_held > 0} { error "$on_held grid shapes on M7 touch held tracks" }

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/power.odb
