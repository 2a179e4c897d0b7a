# Top scan chains reordered by clock leaf behind the tree

set block [ord::get_db_block]

proc buffer_cell {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# scan inputs and ports behind a net, through repair buffers
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[buffer_cell $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return $found
}

# clock gate that a leaf hangs on, or the leaf itself where it has none
proc leaf_group {leaf} {
    set net $leaf
    for {set depth 0} {$depth < 30} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} { return [$source getName] }
        if {![buffer_cell $source] || [string match clk_tap_* [$source getName]]} break
        set net [[$source findITerm A] getNet]
    }
    return [$leaf getName]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# keyed register lists by the mean rank of their registers, the lists with
# the head first and those with the tail last
proc ranked {items rank head tail} {
    set ranked {}
    foreach {key members} $items {
        set mean [expr {double([tcl::mathop::+ {*}[lmap flop $members {dict get $rank $flop}]]) / [llength $members]}]
        if {$head in $members} {
            set mean 0
        } elseif {$tail in $members} {
            set mean [expr {[dict size $rank] + 1}]
        }
        lappend ranked [list $mean $key $members]
    }
    lsort -real -index 0 $ranked
}

# items (name location payload) in nearest-neighbour order from a point
proc nearest_order {items from} {
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance [distance $from [lindex $items 0 1]]
        for {set i 1} {$i < [llength $items]} {incr i} {
            set d [distance $from [lindex $items $i 1]]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set item [lindex $items $best]
        lappend order $item
        set from [lindex $item 1]
        set items [lreplace $items $best $best]
    }
    return $order
}

# nets left without loads lose the buffers that drove them
proc drop_unloaded {names} {
    set block [ord::get_db_block]
    set dropped 0
    while {[llength $names] > 0} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads [lsearch -all -not [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]
        if {[llength $loads] > 0} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![buffer_cell $inst] || [$inst isDoNotTouch]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr dropped
        if {$input ne "NULL"} { lappend names [$input getName] }
    }
    return $dropped
}

# Placement stitched the chains in bands before there was a tree, and two of
# every three hops joined registers on different clock gates. A hop has no
# logic, so the skew between the two branches decides its hold, and each
# repair stage padded such hops again. Each chain keeps its ports, its ends,
# its registers and its clock, and only the order between the ends changes:
# the registers of one leaf follow each other, nearest first, and so do the
# leaves of one clock gate.
set dropped_buffers 0
foreach chain {0 1 2 3} {
    # chain as stitched
    set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set net $head_net
    set head {}
    while {1} {
        set next [lsearch -inline -index 0 [scan_loads $net] flop]
        if {$next eq {}} break
        set flop [lindex $next 1]
        if {$flop eq $head} { error "scan chain $chain closes on itself" }
        if {$head eq {}} { set head $flop }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set first_net [[$head findITerm SI] getNet]

    # The buffer on the way to scan_out takes the new last register.
    set tail_input {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![buffer_cell [$iterm getInst]]} continue
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact -index 1 [scan_loads $output] "scan_out\[$chain\]"] >= 0} {
            set tail_input $iterm
        }
    }
    if {$tail_input eq {}} { error "scan chain $chain does not reach scan_out\[$chain\]" }

    # A synchronizer's second stage stays right behind its first.
    set firsts [dict create]
    set seconds [dict create]
    foreach flop $flops {
        if {[regexp {^(.*_sync)\.stage1\$} [$flop getName] -> sync]} { dict set firsts $sync $flop }
        if {[regexp {^(.*_sync)\.stage2\$} [$flop getName] -> sync]} { dict set seconds $sync $flop }
    }
    set followers [dict filter $seconds script {sync flop} {dict exists $firsts $sync}]
    set leaves [dict create]
    set rank [dict create]
    set index 0
    foreach flop $flops {
        dict set rank $flop [incr index]
        if {[regexp {^(.*_sync)\.stage2\$} [$flop getName] -> sync] && [dict exists $followers $sync]} continue
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set tail [lindex $flops end]
    if {[regexp {^(.*_sync)\.stage2\$} [$tail getName] -> sync] && [dict exists $followers $sync]} {
        set tail [dict get $firsts $sync]
    }

    # new order
    # Groups (the leaves of one clock gate, or a leaf without one) and the
    # leaves in a group go by the mean of their registers' places in the
    # stitched chain, so the chain still runs the placement bands from port
    # to port. Those holding the chain's first and last registers go first
    # and last, and these registers stay the chain's ends.
    set head_group [leaf_group [[$head findITerm CLK] getNet]]
    set groups [dict create]
    dict for {leaf members} $leaves {
        set group [leaf_group [$block findNet $leaf]]
        if {$head in $members && $tail in $members} {
            dict lappend groups $group:last [list $leaf:last [list $tail]]
            set members [lsearch -all -inline -not -exact $members $tail]
        } elseif {$tail in $members && $group eq $head_group} {
            set group $group:last
        }
        dict lappend groups $group [list $leaf $members]
    }
    set group_items {}
    dict for {group entries} $groups {
        lappend group_items $group [concat {*}[lmap entry $entries {lindex $entry 1}]]
    }
    set order {}
    set from [$head getLocation]
    foreach group_item [ranked $group_items $rank $head $tail] {
        set leaf_items [concat {*}[dict get $groups [lindex $group_item 1]]]
        foreach leaf_item [ranked $leaf_items $rank $head $tail] {
            set members [lindex $leaf_item 2]
            set last {}
            if {$head in $members} {
                lappend order $head
                set members [lsearch -all -inline -not -exact $members $head]
            }
            if {$tail in $members} {
                set last $tail
                set members [lsearch -all -inline -not -exact $members $tail]
            }
            set flop_items [lmap flop $members {list [$flop getName] [$flop getLocation] $flop}]
            set members [lmap item [nearest_order $flop_items $from] {lindex $item 2}]
            if {$last ne {}} { lappend members $last }
            foreach flop $members {
                lappend order $flop
                set from [$flop getLocation]
            }
        }
    }
    set order [concat {*}[lmap flop $order {
        if {[regexp {^(.*_sync)\.stage1\$} [$flop getName] -> sync] && [dict exists $followers $sync]} {
            list $flop [dict get $followers $sync]
        } else {
            list $flop
        }
    }]]
    if {[llength $order] != [llength $flops]} {
        error "scan chain $chain: [llength $order] flops reordered out of [llength $flops]"
    }
    if {[lindex $order 0] ne [lindex $flops 0] || [lindex $order end] ne [lindex $flops end]} {
        error "scan chain $chain lost its end registers in the new order"
    }

    # restitch
    set released {}
    set previous $first_net
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        lappend released [[$scan_input getNet] getName]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    lappend released [[$tail_input getNet] getName]
    $tail_input disconnect
    $tail_input connect $previous
    incr dropped_buffers [drop_unloaded [lsort -unique $released]]

    set hops 0
    set same_leaf 0
    set same_gate 0
    set previous_leaf {}
    foreach flop $order {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous_leaf ne {}} {
            incr hops
            if {$leaf eq $previous_leaf} {
                incr same_leaf
            } elseif {[leaf_group $leaf] eq [leaf_group $previous_leaf]} {
                incr same_gate
            }
        }
        set previous_leaf $leaf
    }
    puts "scan order $chain: [llength $order] flops, of $hops hops $same_leaf on one leaf and $same_gate more on one gate"
}
puts "scan order: $dropped_buffers buffers without loads removed"
