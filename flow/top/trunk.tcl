# clk_core trunk from the southwest corner to the slices and the top's tree
# A root buffer next to the port drives a spine of buffers east along the
# south channel, one spine node in the channel west of each slice. Each node
# feeds a riser buffer whose net climbs on M7 to the slice's clock pin at
# mid-height of its west edge. The root also feeds the tap driver of the
# tree that the tree builder has already built for the top's own registers.
# balance.tcl pads the branches afterwards.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc new_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $inst
}
proc output_net {inst} { [$inst findITerm Y] getNet }

# The channel taps come off the top's tree, and any tree buffer left
# without a load goes with them.
foreach tap $channel_taps {
    set input [$tap findITerm A]
    set net [$input getNet]
    $input disconnect
    while {[llength [$net getITerms]] == 1 && [$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# The port's loads are now the roots of the top's tree.
set port_net [$block findNet clk_core]
set tree_roots [$port_net getITerms]
foreach iterm $tree_roots { $iterm disconnect }

# positions
# The spine runs at the height of the port, in the middle of the channel.
# Each node stands in the channel column west of its slice, the first one at
# the east edge of the west region.
set port_box [[$block findBTerm clk_core] getBBox]
set spine_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set node_x [lmap slice $slices {expr {double([[$slice getBBox] xMin]) / $dbu - $riser_inset}}]

# root and spine
set root [new_buffer $trunk_buffer clk_trunk_root $trunk_port_gap $spine_y $port_net]
set spine {}
set previous [output_net $root]
foreach x $node_x k {0 1 2 3} {
    set node [new_buffer $trunk_buffer clk_trunk_spine$k $x $spine_y $previous]
    lappend spine $node
    set previous [output_net $node]
}

# risers
# The riser buffer stands one row north of its spine node and drives the
# slice's clock pin alone.
set risers {}
foreach node $spine x $node_x slice $slices k {0 1 2 3} {
    set riser [new_buffer $trunk_buffer clk_trunk_riser$k $x [expr {$spine_y + $row_step}] [output_net $node]]
    [$slice findITerm clk_core] connect [output_net $riser]
    lappend risers $riser
}

# tap of the top's tree
# Its driver stands where the tree's roots are, so the pads in front of it
# run from the port towards them.
set xs [lmap iterm $tree_roots {lindex [[$iterm getInst] getLocation] 0}]
set ys [lmap iterm $tree_roots {lindex [[$iterm getInst] getLocation] 1}]
set tap_x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
set tap_y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
set tap [new_buffer $tap_buffer clk_tap_top $tap_x $tap_y [output_net $root]]
foreach iterm $tree_roots { $iterm connect [output_net $tap] }
set taps [list $tap]
puts [format "top tree: %d roots, tap at %.1f %.1f um" [llength $tree_roots] $tap_x $tap_y]

# channel taps, each from the spine node beside its slice
foreach tap $channel_taps {
    regexp {(\d+)$} [$tap getName] -> k
    [$tap findITerm A] connect [output_net [lindex $spine $k]]
    lappend taps $tap
}

set trunk_insts [concat [list $root] $spine $risers]
set trunk_nets [concat [list $port_net] [lmap inst $trunk_insts {output_net $inst}]]
source tools/net_layers.tcl
keep_net_layers $clock_layers [get_nets [lmap net $trunk_nets {$net getName}]]
