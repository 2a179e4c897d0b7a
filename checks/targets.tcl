# Floorplan and scan targets of the placed slice and its flow settings
# ODB names the database (default build/isb_slice/place.odb) and SETTINGS the
# flow's settings (default flow/slice/settings.tcl).

set odb build/isb_slice/place.odb
if {[info exists ::env(ODB)]} { set odb $::env(ODB) }
set settings flow/slice/settings.tcl
if {[info exists ::env(SETTINGS)]} { set settings $::env(SETTINGS) }

set check_name targets
source checks/verdict.tcl

# inputs
foreach input [list $settings $odb] {
    if {![file readable $input]} { give_up "cannot read $input" }
}
if {[catch {source $settings} message]} { give_up "settings: $message" }
set_thread_count 4
if {[catch {source flow/kit.tcl; read_db $odb} message]} { give_up "database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $odb" }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

# utilization
# As sign-off counts it: placed cells, taps and macros over the core, with
# fill and decaps left out. The floorplan sizes the core with the padding
# counted as area, which this figure leaves out, so the placed slice sits
# one or two points under the setting.
set utilization_target 0.47
set utilization_margin 0.02
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match -nocase {DECAP*} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set measured [expr {$used / $core_area}]
verdict utilization_setting [expr {$utilization == $utilization_target}] \
    "settings give $utilization, target $utilization_target"
verdict utilization [expr {abs($measured - $utilization_target) <= $utilization_margin}] \
    [format "%.1f%% of %.0f um2 core, target %.0f%% +/- %.0f" [expr {100 * $measured}] \
        [expr {$core_area / $dbu / $dbu}] [expr {100 * $utilization_target}] [expr {100 * $utilization_margin}]]

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set columns [dict create west {} east {}]
foreach macro $macros {
    set box [$macro getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle_x ? "west" : "east"}]
    dict lappend columns $side $macro
}

set problems {}
set expected_orient [dict create west MY east R0]
dict for {side column} $columns {
    set cursors 0
    set banks 0
    foreach macro $column {
        set name [[$macro getMaster] getName]
        if {$name eq "fakeram7_256x34"} { incr cursors }
        if {$name eq "fakeram_256x64"} { incr banks }
        if {[$macro getOrient] ne [dict get $expected_orient $side]} {
            lappend problems "[$macro getName] is [$macro getOrient] in the $side column"
        }
    }
    if {$cursors != 1 || $banks != 2} {
        lappend problems "$side column holds $cursors cursor tables and $banks banks"
    }
    set lowest [lindex [lsort -command {apply {{a b} {
        expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
    }}} $column] 0]
    if {$lowest ne "" && [[$lowest getMaster] getName] ne "fakeram7_256x34"} {
        lappend problems "south end of the $side column is [$lowest getName]"
    }
}
verdict macro_orientation [expr {[llength $macros] == 6 && $problems eq ""}] \
    [expr {$problems eq "" ? "[llength $macros] macros, west MY, east R0, cursor tables south" : [join $problems "; "]}]

# macro keep-outs
# Each macro needs a placement blockage on its pin side (east of the west
# column, west of the east column) over its full height, at least one halo wide.
set problems {}
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set west [expr {[lsearch -exact [dict get $columns west] $macro] >= 0}]
    set edge [expr {$west ? [$box xMax] : [$box xMin]}]
    set found 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} continue
        if {$west && [$area xMin] <= $edge && [$area xMax] - $edge >= $halo} { set found 1 }
        if {!$west && [$area xMax] >= $edge && $edge - [$area xMin] >= $halo} { set found 1 }
    }
    if {!$found} { lappend problems "[$macro getName] has no keep-out on its pin side" }
}
verdict macro_keepouts [expr {[llength $macros] > 0 && $problems eq ""}] \
    [expr {$problems eq "" ? "[llength $macros] macros with pin-side keep-outs of at least $macro_halo um" : [join $problems "; "]}]

# pin sides
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set pin_rules {
    clk_core west
    rst_core_n south scan_en south test_mode south scan_in* south scan_out* south
    fill_* south bat_free* south
    ras_* north
}
set problems {}
set placed_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $pin_rules {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend problems "$name has no pin shape"
        continue
    }
    set side [side_of $bterm]
    if {$wanted eq ""} {
        lappend problems "$name has no side rule"
    } elseif {$side ne $wanted} {
        lappend problems "$name is on the $side side, not $wanted"
    }
    incr placed_pins
}
set clock [$block findBTerm clk_core]
if {$clock eq "NULL"} {
    lappend problems "no clk_core pin"
} else {
    set box [$clock getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    if {abs($pin_y - $middle_y) > $dbu} {
        lappend problems "clk_core at y [um $pin_y] um, mid-height is [um $middle_y] um"
    }
}
verdict pin_sides [expr {$problems eq ""}] \
    [expr {$problems eq "" ? "$placed_pins pins, clk_core west at mid-height" : [join [lrange $problems 0 9] "; "]}]

# routing layers
set problems {}
proc layer_range {text} {
    if {![regexp {^M(\d)-M(\d)$} $text -> low high]} { return {} }
    list $low $high
}
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set range [layer_range $value]
    if {$range eq ""} {
        lappend problems "$name is $value, not read"
    } elseif {[lindex $range 0] < 1 || [lindex $range 1] > 6} {
        lappend problems "$name $value leaves M1-M6"
    }
}
if {$clock_layers ne "M5-M6"} { lappend problems "clock layers are $clock_layers, not M5-M6" }
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {![regexp {^M[1-6]$} $layer]} { lappend problems "[$bterm getName] has a pin on $layer" }
        }
    }
}
foreach wire_net [$block getNets] {
    if {[$wire_net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$wire_net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
            lappend problems "[$wire_net getName] is routed on [$layer getName]"
            break
        }
    }
}
verdict routing_layers [expr {$problems eq ""}] \
    [expr {$problems eq "" ? "signal $signal_layers, clock $clock_layers, pins and wires within M1-M6" : [join [lrange $problems 0 9] "; "]}]

# padding
# A cell with five or more signal pins keeps one free site on each side, so
# its neighbours in the row stand at least one site away.
set site [expr {round(0.054 * $dbu)}]
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
        }
        if {$signals >= 5} { dict set padded [$master getName] 1 }
    }
}
set rows [dict create]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$inst isPlaced]} { incr unplaced; continue }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
}
set problems {}
set padded_cells 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set previous {}
    foreach cell $cells {
        lassign $cell x_min x_max is_padded name
        if {$is_padded} { incr padded_cells }
        if {$previous ne ""} {
            lassign $previous left_min left_max left_padded left_name
            set gap [expr {$x_min - $left_max}]
            if {($is_padded || $left_padded) && $gap < $site} {
                lappend problems "$left_name and $name [um $gap] um apart"
            }
        }
        set previous $cell
    }
}
if {$unplaced > 0} { lappend problems "$unplaced cells are not placed" }
verdict padding [expr {$padded_cells > 0 && $problems eq ""}] \
    [expr {$problems eq "" ? "$padded_cells padded cells clear by a site on each side" : "[llength $problems] misses: [join [lrange $problems 0 4] {; }]"}]

# scan chains
# A chain runs from scan_in[k] to scan_out[k] through scan flops, with only
# buffers and inverters between them.
proc is_repeater {master_name} {
    regexp {^(BUF|HB|INV)} $master_name
}
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[is_repeater $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
    }
    return $found
}

# The root of a clock pin, back through repeaters and clock gates.
set clock_roots [dict create]
proc clock_root {net} {
    global clock_roots
    if {[dict exists $clock_roots $net]} { return [dict get $clock_roots $net] }
    set root "unclocked"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root eq "unclocked"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set input ""
            if {[string match ICG* $master]} {
                set input [$inst findITerm CLK]
            } elseif {[is_repeater $master]} {
                set input [$inst findITerm A]
            }
            if {$input ne "" && $input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
            }
        }
    }
    dict set clock_roots $net $root
    return $root
}

set problems {}
set flops {}
set exempt {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(S?DFF|SDF|DHL|DLL|ASYNC)} $master]} continue
    if {[string match SDFH* $master]} {
        lappend flops $inst
    } elseif {[string match {*reset*} [$inst getName]]} {
        lappend exempt $inst
    } else {
        lappend problems "[$inst getName] ($master) has no scan twin"
    }
}

set scan_enable [$block findNet scan_en]
set enabled [dict create]
if {$scan_enable eq "NULL"} {
    lappend problems "no scan_en net"
} else {
    set pending [list $scan_enable]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                dict set enabled $inst 1
            }
        }
    }
}

set on_chain [dict create]
set lengths {}
set chains 0
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    incr chains
    set net [$bterm getNet]
    set length 0
    set domains [dict create]
    set ending ""
    while {$net ne "NULL" && $net ne ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            if {[llength $loads] == 0} {
                set ending "no scan input follows flop $length"
            } else {
                set names [lmap load $loads {
                    expr {[string match *dbBTerm* $load] ? [$load getName] : [[$load getInst] getName]}
                }]
                set ending "flop $length feeds [join $names {, }]"
            }
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set ending [$load getName]
            break
        }
        set flop [$load getInst]
        if {[dict exists $on_chain $flop]} {
            set ending "it loops back to [$flop getName]"
            break
        }
        dict set on_chain $flop $chain
        incr length
        set clock_pin [$flop findITerm CLK]
        dict set domains [clock_root [$clock_pin getNet]] 1
        set net [[$flop findITerm QN] getNet]
    }
    if {$ending ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]: $ending"
    }
    if {[dict size $domains] != 1 || [dict keys $domains] eq "unclocked"} {
        lappend problems "chain $chain spans clocks [dict keys $domains]"
    }
    lappend lengths "$chain:$length/[join [dict keys $domains] ,]"
}
set off_chain 0
set not_enabled 0
foreach flop $flops {
    if {![dict exists $on_chain $flop]} { incr off_chain }
    if {![dict exists $enabled $flop]} { incr not_enabled }
}
if {$chains != 4} { lappend problems "$chains chains, not 4" }
if {$off_chain > 0} { lappend problems "$off_chain scan flops on no chain" }
if {$not_enabled > 0} { lappend problems "$not_enabled scan flops without scan_en" }
verdict scan_chains [expr {[llength $flops] > 0 && $problems eq ""}] \
    [expr {$problems eq "" ? "[llength $flops] flops on $chains chains (chain:length/clock [join $lengths { }]), [llength $exempt] reset synchronizer flops off chain" : [join [lrange $problems 0 9] "; "]}]

puts "targets: $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
