# Hold repair on the routed top
# The trim moves the taps by some picoseconds after routing, and flat timing
# then found a scan input's hold short by 0.6 ps at FF. Hold is repaired once
# more on the extracted wires; new cells are legalized with the others held,
# and only the nets whose pins were added or moved are routed again.

set_dont_use $dont_use
source flow/top/held_tracks.tcl
source flow/rules.tcl
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Cells in place are locked around the legalization, so that only new
# cells move.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# nets to route again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, [dict size $touched] nets routed again"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/eco_drc.rpt \
    -verbose 1
