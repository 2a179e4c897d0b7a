# Upper links between trunk via stacks
# A pin whose stack lands on an M6 track that the net's other stacks cannot
# reach is joined by the router on a lower layer, since the kit allows no M7
# jog of a single M6 pitch (two V6 cuts 0.064 um apart keep 0.032 um against
# the cut spacing of 0.034). With trunk_upper_links set, the ECO draws the
# link itself for a pin that holds a piece in two rounds: a path on the lowest
# and next trunk layer (M6 and M7 at the top) from the pin's landing to one of
# the three nearest landings within 20 um of other pins of the net, every jog
# at least two tracks long, kept clear of the other nets' wires, the supply
# straps, the held tracks and macro shapes. Against the wires of other nets it
# keeps the layer's spacing, 0.040 um end to end and at a corner, and 0.050 um
# between a line end on the next track and any part of the link, the reach of
# the kit's end-of-line keep-out on M6, so that neither side's keep-out is
# entered. The landings of the net's stacks get their minimum-area metal drawn
# as well, which the router would otherwise add in its first pass and then
# route the net again from scratch. The router keeps a link that breaks no
# rule; the trunk rule's check after the round judges the result.

proc link_box_gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    list [expr {max($bx1 - $ax2, $ax1 - $bx2)}] [expr {max($by1 - $ay2, $ay1 - $by2)}]
}

proc link_inside {window x1 y1 x2 y2} {
    lassign $window wx1 wy1 wx2 wy2
    expr {$x2 > $wx1 && $x1 < $wx2 && $y2 > $wy1 && $y1 < $wy2}
}

# Shapes on the link layers (and the layers of the stacks below) of the grid,
# the blockages and every signal net, as {layer box owner}, gathered once for
# a call of draw_upper_links into link_cached, since walking every net's
# wires again for each window took about a minute at the top.
proc link_cache {layers} {
    set block [ord::get_db_block]
    set cache {}
    set top_level [tcl::mathfunc::max {*}[lmap name $layers {[[ord::get_db_tech] findLayer $name] getRoutingLevel}]]
    foreach shape [concat [lmap item [supply_shapes $top_level] {lappend item supply}] \
        [lmap item [obstruction_shapes $top_level] {lappend item blockage}]] {
        if {[lindex $shape 0] in $layers} { lappend cache $shape }
    }
    foreach other [$block getNets] {
        if {[$other getSigType] in {POWER GROUND}} continue
        link_cache_net $other $layers cache
    }
    set ::link_cached $cache
}

proc link_cache_net {net layers cache_name} {
    upvar $cache_name cache
    foreach item [wire_shapes $net] {
        lassign $item layer kind x1 y1 x2 y2
        if {$layer in $layers} { lappend cache [list $layer [list $x1 $y1 $x2 $y2] $net] }
    }
}

# Shapes inside a window of every net but the given one: those of link_cached
# and the cells' pins and obstructions.
proc link_shapes {net window layers} {
    lassign $window wx1 wy1 wx2 wy2
    set block [ord::get_db_block]
    set found {}
    foreach shape $::link_cached {
        lassign $shape layer box owner
        if {$owner ne $net && [link_inside $window {*}$box]} { lappend found $shape }
    }
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMax] <= $wx1 || [$bbox xMin] >= $wx2 || [$bbox yMax] <= $wy1 || [$bbox yMin] >= $wy2} continue
        set transform [$inst getTransform]
        set shapes [[$inst getMaster] getObstructions]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net} continue
            foreach mpin [[$iterm getMTerm] getMPins] { lappend shapes {*}[$mpin getGeometry] }
        }
        foreach shape $shapes {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $layers} continue
            lassign [placed_box $transform $shape] x1 y1 x2 y2
            if {[link_inside $window $x1 $y1 $x2 $y2]} { lappend found [list [$layer getName] [list $x1 $y1 $x2 $y2] [$inst getName]] }
        }
    }
    return $found
}

# The spacing of a net's non-default rule on a layer, 0 without one. The
# clock tree's nets carry one with twice the spacing, and the router moves a
# drawn link that keeps only the layer's spacing from such a net.
proc ndr_spacing {net layer} {
    if {![string match *dbNet* $net]} { return 0 }
    if {![info exists ::link_ndr]} { set ::link_ndr [dict create] }
    set key "$net,[$layer getName]"
    if {![dict exists $::link_ndr $key]} {
        set spacing 0
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            foreach layer_rule [$rule getLayerRules] {
                if {[$layer_rule getLayer] eq $layer} { set spacing [$layer_rule getSpacing] }
            }
        }
        dict set ::link_ndr $key $spacing
    }
    dict get $::link_ndr $key
}

# A box of the net is free on its layer when every other shape keeps the
# spacing across the tracks, 0.040 um end to end and at a corner (0.072 um
# from shapes wider than a wire), and no line end of another shape on the
# next track lies within reach (0.050 um) of the box along the tracks. Where
# the linked net (link_net, when set) or the other shape's net has a
# non-default rule, its spacing holds in every direction where it is larger.
proc link_box_free {layer box shapes {reach 50}} {
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch [$layer getPitch]
    set width [$layer getWidth]
    set own 0
    if {$::link_net ne ""} { set own [ndr_spacing $::link_net $layer] }
    lassign $box x1 y1 x2 y2
    foreach shape [dict get $shapes [$layer getName]] {
        lassign $shape other owner
        lassign [link_box_gap $box $other] dx dy
        lassign $other ox1 oy1 ox2 oy2
        if {!$horizontal} { lassign [list $dy $dx] dx dy }
        # dx along the tracks, dy across them
        if {$dx < 0 && $dy < 0} { return 0 }
        set ndr [expr {$::link_net eq "" ? 0 : max($own, [ndr_spacing $owner $layer])}]
        set spacing [expr {max([$layer getSpacing], $ndr)}]
        set wide [expr {min($ox2 - $ox1, $oy2 - $oy1) > $width}]
        set gap [expr {max($wide ? 72 : 40, $ndr)}]
        if {$dy < 0 && $dx < $gap} { return 0 }
        if {$dx < 0 && $dy < ($wide ? max(72, $ndr) : $spacing)} { return 0 }
        if {$dx >= 0 && $dy >= 0 && hypot($dx, $dy) < $gap} { return 0 }
        if {$dy >= 0 && $dy < $pitch} {
            set ends [if {$horizontal} {list $ox1 $ox2} else {list $oy1 $oy2}]
            set low [expr {($horizontal ? $x1 : $y1) - $reach}]
            set high [expr {($horizontal ? $x2 : $y2) + $reach}]
            foreach end $ends { if {$end >= $low && $end <= $high} { return 0 } }
        }
    }
    return 1
}

proc link_union {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]
}

proc link_area_ok {layer box} {
    lassign $box x1 y1 x2 y2
    expr {double($x2 - $x1) * ($y2 - $y1) >= [$layer getArea]}
}

# The cheapest path from landing from to landing to on the lower link layer
# (horizontal) with jogs on the upper one (vertical), as a list of points
# that alternate between the two layers, or "".
proc link_search {from to land_via lower upper shapes margin} {
    set tech [ord::get_db_tech]
    set jog_via [$tech findVia "VIA[string index [$lower getName] 1][string index [$upper getName] 1]"]
    lassign $from fx fy
    lassign $to tx ty
    set xs [stack_tracks $upper [expr {min($fx, $tx) - $margin}] [expr {max($fx, $tx) + $margin}]]
    set ys [stack_tracks $lower [expr {min($fy, $ty) - $margin}] [expr {max($fy, $ty) + $margin}]]
    set jfrom [lsearch -exact $ys $fy]
    set jto [lsearch -exact $ys $ty]
    if {$jfrom < 0 || $jto < 0} { return "" }
    set from_metal [via_metal $land_via $lower $fx $fy]
    set to_metal [via_metal $land_via $lower $tx $ty]
    set via_cost 200

    # a straight link on one track
    if {$jfrom == $jto} {
        set box [link_union $from_metal $to_metal]
        if {[link_box_free $lower $box $shapes]} { return [list $from $to] }
    }

    # states i,j,layer: a jog via at (xs(i), ys(j)) whose next segment runs
    # on the given layer
    set cost [dict create]
    set back [dict create]
    set open {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
        set x [lindex $xs $i]
        set box [link_union $from_metal [via_metal $jog_via $lower $x $fy]]
        if {![link_area_ok $lower $box] || ![link_box_free $lower $box $shapes]} continue
        set c [expr {abs($x - $fx) + $via_cost}]
        dict set cost "$i,$jfrom,upper" $c
        dict set back "$i,$jfrom,upper" start
        lappend open [list $c $i $jfrom upper]
    }
    # The search stops after 4,000 states and keeps the best path found by
    # then: a pin with no path spent minutes on every track of the grid. The
    # links of run grade-1g-build-2 came out the same with the stop.
    set done [dict create]
    set best ""
    set best_cost 1e18
    set states 0
    while {[llength $open] > 0 && [incr states] <= 4000} {
        set open [lsort -real -index 0 $open]
        set open [lassign $open head]
        lassign $head c i j layer
        set key "$i,$j,$layer"
        if {[dict exists $done $key] || $c >= $best_cost} continue
        dict set done $key 1
        set x [lindex $xs $i]
        set y [lindex $ys $j]
        if {$layer eq "upper"} {
            set here [via_metal $jog_via $upper $x $y]
            foreach step {1 -1} {
                for {set k [expr {$j + $step}]} {$k >= 0 && $k < [llength $ys]} {incr k $step} {
                    set y2 [lindex $ys $k]
                    set box [link_union $here [via_metal $jog_via $upper $x $y2]]
                    if {![link_box_free $upper $box $shapes]} break
                    if {abs($k - $j) < 2} continue
                    set next "$i,$k,lower"
                    set c2 [expr {$c + abs($y2 - $y) + $via_cost}]
                    if {![dict exists $cost $next] || $c2 < [dict get $cost $next]} {
                        dict set cost $next $c2
                        dict set back $next $key
                        lappend open [list $c2 $i $k lower]
                    }
                }
            }
        } else {
            set here [via_metal $jog_via $lower $x $y]
            if {$j == $jto} {
                set box [link_union $here $to_metal]
                if {[link_area_ok $lower $box] && [link_box_free $lower $box $shapes]} {
                    set c2 [expr {$c + abs($tx - $x)}]
                    if {$c2 < $best_cost} {
                        set best_cost $c2
                        set best $key
                    }
                }
            }
            foreach step {1 -1} {
                for {set k [expr {$i + $step}]} {$k >= 0 && $k < [llength $xs]} {incr k $step} {
                    set x2 [lindex $xs $k]
                    set box [link_union $here [via_metal $jog_via $lower $x2 $y]]
                    if {![link_box_free $lower $box $shapes]} break
                    if {abs($k - $i) < 2} continue
                    set next "$k,$j,upper"
                    set c2 [expr {$c + abs($x2 - $x) + $via_cost}]
                    if {![dict exists $cost $next] || $c2 < [dict get $cost $next]} {
                        dict set cost $next $c2
                        dict set back $next $key
                        lappend open [list $c2 $k $j upper]
                    }
                }
            }
        }
    }
    if {$best eq ""} { return "" }
    set points [list $to]
    for {set key $best} {$key ne "start"} {set key [dict get $back $key]} {
        lassign [split $key ,] i j layer
        set points [linsert $points 0 [list [lindex $xs $i] [lindex $ys $j]]]
    }
    linsert $points 0 $from
}

# The minimum-area metal of a stack's landings below the top of the stack,
# as {layer box} patches: a landing short of the layer's minimum area grows
# along the layer's direction, up or right where that side is free and down
# or left otherwise, to the area plus 1 nm. Against the other nets it keeps
# the link's rules with a reach of one pitch for line ends. The count of
# landings that found no free side goes into the variable named by missed.
proc stack_patches {points shapes missed} {
    global stack_layers stack_vias
    upvar $missed unplaced
    set unplaced 0
    set patches {}
    for {set index 1} {$index < [llength $points]} {incr index} {
        set layer [lindex $stack_layers $index]
        if {![dict exists $shapes [$layer getName]]} continue
        set below [via_metal [lindex $stack_vias [expr {$index - 1}]] $layer {*}[lindex $points [expr {$index - 1}]]]
        set above [via_metal [lindex $stack_vias $index] $layer {*}[lindex $points $index]]
        set piece [link_union $below $above]
        set width [$layer getWidth]
        set along [expr {[$layer getDirection] eq "HORIZONTAL" ? 0 : 1}]
        set across [expr {1 - $along}]
        set thick [expr {[lindex $piece [expr {$across + 2}]] - [lindex $piece $across]}]
        set need [expr {int(ceil(double([$layer getArea]) / $thick)) + 1}]
        set short [expr {$need - ([lindex $piece [expr {$along + 2}]] - [lindex $piece $along])}]
        if {$short <= 0} continue
        set placed 0
        foreach side {2 0} {
            set patch $piece
            if {$side == 2} {
                lset patch $along [lindex $piece [expr {$along + 2}]]
                lset patch [expr {$along + 2}] [expr {[lindex $piece [expr {$along + 2}]] + $short}]
            } else {
                lset patch [expr {$along + 2}] [lindex $piece $along]
                lset patch $along [expr {[lindex $piece $along] - $short}]
            }
            if {![link_box_free $layer [link_union $piece $patch] $shapes [$layer getPitch]]} continue
            lappend patches [list $layer $patch [lindex $points $index]]
            set placed 1
            break
        }
        if {!$placed} { incr unplaced }
    }
    return $patches
}

# Draws links for the given trunk pins, whose stacks draw_trunk_stacks has
# just drawn, and returns the pins that got one.
# Each drawn link's box (dbu) is kept in trunk_link_boxes, after its name.
proc draw_upper_links {iterms lower_name upper_name} {
    global stack_layers stack_vias
    set tech [ord::get_db_tech]
    set lower [$tech findLayer $lower_name]
    set upper [$tech findLayer $upper_name]
    set land_via [lindex $stack_vias end]
    set layers [lmap layer $stack_layers {$layer getName}]
    lappend layers $upper_name
    link_cache $layers
    set ::link_net {}
    set linked {}
    foreach iterm $iterms {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {![dict exists $::trunk_drawn_stacks $iterm]} {
            puts "  upper link: $name has no stack"
            continue
        }
        set from [lindex [dict get $::trunk_drawn_stacks $iterm] end]
        # other landings of the net, nearest first
        set targets {}
        dict for {other points} $::trunk_drawn_stacks {
            if {$other eq $iterm || [$other getNet] ne $net} continue
            lassign [lindex $points end] x y
            lappend targets [list [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}] $other $points]
        }
        # The search's grid spans both landings and grows with their
        # distance, and one to a landing far along the trunk ran for over ten
        # minutes without an end, so only the three nearest landings within
        # 20 um are tried.
        set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
        set path ""
        foreach target [lrange [lsort -integer -index 0 $targets] 0 2] {
            if {[lindex $target 0] > $reach} break
            lassign $target distance other points
            set to [lindex $points end]
            set margin 1500
            lassign $from fx fy
            lassign $to tx ty
            set window [list [expr {min($fx, $tx) - $margin - 500}] [expr {min($fy, $ty) - $margin - 500}] \
                [expr {max($fx, $tx) + $margin + 500}] [expr {max($fy, $ty) + $margin + 500}]]
            set shapes [dict create]
            foreach layer $layers { dict set shapes $layer {} }
            foreach shape [link_shapes $net $window $layers] {
                lassign $shape layer box owner
                dict lappend shapes $layer [list $box $owner]
            }
            set ::link_net $net
            set path [link_search $from $to $land_via $lower $upper $shapes $margin]
            set ::link_net {}
            if {$path eq ""} continue
            # A landing whose patch finds no free side is left to the router's
            # own patch. The router may then route the net again from scratch,
            # as it does with no link at all.
            set patches {}
            set unpatched 0
            foreach stack [list [dict get $::trunk_drawn_stacks $iterm] $points] {
                lappend patches {*}[stack_patches $stack $shapes missed]
                incr unpatched $missed
            }
            break
        }
        if {$path eq ""} {
            puts "  upper link: $name found no path"
            continue
        }
        set jog_via [$tech findVia "VIA[string index $lower_name 1][string index $upper_name 1]"]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        foreach patch $patches {
            lassign $patch layer box point
            lassign $point px py
            lassign $box x1 y1 x2 y2
            $encoder newPath $layer ROUTED
            $encoder addPoint $px $py
            $encoder addRect [expr {$x1 - $px}] [expr {$y1 - $py}] [expr {$x2 - $px}] [expr {$y2 - $py}]
        }
        $encoder newPath $lower ROUTED
        lassign [lindex $path 0] x y
        $encoder addPoint $x $y
        foreach point [lrange $path 1 end-1] {
            $encoder addPoint {*}$point
            $encoder addTechVia $jog_via
        }
        $encoder addPoint {*}[lindex $path end]
        $encoder end
        lappend linked $name
        link_cache_net $net $layers ::link_cached
        set xs [lmap point $path {lindex $point 0}]
        set ys [lmap point $path {lindex $point 1}]
        lappend ::trunk_link_boxes [list $name [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        puts "  upper link: $name, [expr {[llength $path] - 2}] jog vias, [llength $patches] landing patches, $unpatched landings left to the router's patches, [join [lmap p $path {format (%.3f,%.3f) [expr {[lindex $p 0] / 1000.0}] [expr {[lindex $p 1] / 1000.0}]}] { }]"
    }
    return $linked
}
