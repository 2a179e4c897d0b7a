# Top clock trunk and trees, timing repair at the slow and fast corners

source flow/top/settings.tcl
set corners {slow fast}
source flow/top/corners.tcl
read_db $build/place.odb
read_sdc $sdc
set_dont_use $dont_use
source flow/top/held_tracks.tcl
source flow/rules.tcl

# port buffers
# The raster outputs come straight from the slices' pins and pready from a
# gate, so outputs get a buffer at the port as well.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# top's own tree
# The slices are taken off clk_core first, and the tree builder then builds
# both clocks from their ports, balancing the top's registers, clock gates and
# chunk buffers with the gated branches included. With -clk_nets it builds a
# gated branch only if listed, and then as a tree of its own: the branches
# ended 337 ps apart. The trunk is spliced in front of the tree afterwards.
set block [ord::get_db_block]
set slices {}
foreach iterm [[$block findNet clk_core] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "isb_slice"} continue
    $iterm disconnect
    lappend slices $inst
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]

# zones
# The clock taps serve zones: the west region on the top tree, and one
# stretch of the south channel under each slice on a tap of its own, which
# trunk.tcl feeds from the spine node beside that slice.
set clock_net [$block findNet clk_core]
set slice_boxes [lmap slice $slices {$slice getBBox}]
set channel_top [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set stretches {}
foreach box $slice_boxes k {0 1 2 3} {
    set x1 [expr {$k == 0 ? [$box xMin] : ([$box xMin] + [[lindex $slice_boxes [expr {$k - 1}]] xMax]) / 2}]
    set x2 [expr {$k == 3 ? [$box xMax] : ([$box xMax] + [[lindex $slice_boxes [expr {$k + 1}]] xMin]) / 2}]
    lappend stretches [list $x1 $x2]
}
proc zone {location} {
    global stretches channel_top
    lassign $location x y
    if {$y < $channel_top} {
        foreach stretch $stretches k {0 1 2 3} {
            lassign $stretch x1 x2
            if {$x >= $x1 && $x < $x2} { return channel$k }
        }
    }
    return top
}
proc centre {insts} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# clock gates split by zone
# The placer spreads the registers behind one gate over up to 240 um (the
# send registers of a fill stream reach from the west region far into the
# channel), and a tap balanced on its registers' mean then leaves such a
# group late or early. A share of a gate's registers in another zone, and
# farther than gate_reach from the largest share, gets a copy of the gate
# with the same enable and test enable. Nearer shares, which lie within
# 40 um where the channel meets the west region, stay on the gate, because
# copies there only reshaped the top tree and cost about 2,700 cells of
# hold repair.
set gate_reach 60.0
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { lappend gates $inst }
}
set gate_copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set zones [dict create]
    foreach load [$gated_net getITerms] {
        if {[$load getInst] eq $gate} continue
        dict lappend zones [zone [[$load getInst] getLocation]] $load
    }
    if {[dict size $zones] < 2} continue
    set kept {}
    dict for {name loads} $zones {
        if {$kept eq {} || [llength $loads] > [llength [dict get $zones $kept]]} { set kept $name }
    }
    lassign [centre [lmap load [dict get $zones $kept] {$load getInst}]] kept_x kept_y
    dict for {name loads} $zones {
        if {$name eq $kept} continue
        lassign [centre [lmap load $loads {$load getInst}]] x y
        if {abs($x - $kept_x) + abs($y - $kept_y) <= $gate_reach * [$block getDbUnitsPerMicron]} continue
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$name]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block [$gated_net getName]_$name]
        $net setSigType [$gated_net getSigType]
        [$copy findITerm GCLK] connect $net
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
        $copy setLocation {*}[centre [lmap load $loads {$load getInst}]]
        $copy setPlacementStatus PLACED
        incr gate_copies
        puts [format "gate copy %s: %d registers, %.0f um from the gate's largest share" [$copy getName] [llength $loads] \
            [expr {double(abs($x - $kept_x) + abs($y - $kept_y)) / [$block getDbUnitsPerMicron]}]]
    }
}
puts "clock gates copied by zone: $gate_copies"

# channel taps
# Hung from the top tree, the channel registers under slice 3 came up to
# 100 ps later than the west region. A gate counts where the centre of its
# registers lies and goes there, and a gate or register in a stretch moves
# to that stretch's tap. Until trunk.tcl takes it over, the tap
# hangs on clk_core, so that the tree builder gives its net a tree of its
# own.
set moved_gates 0
set zone_sinks [dict create]
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set place [zone [$inst getLocation]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
            expr {[$load getInst] eq $inst ? [continue] : [$load getInst]}
        }]
        if {[llength $gated] > 0} {
            set place [zone [centre $gated]]
            if {$place ne "top"} {
                $inst setLocation {*}[centre $gated]
                incr moved_gates
            }
        }
    }
    dict lappend zone_sinks $place $iterm
}
set channel_taps {}
foreach k {0 1 2 3} {
    if {![dict exists $zone_sinks channel$k]} continue
    set sinks [dict get $zone_sinks channel$k]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] clk_tap_channel$k]
    $tap setLocation {*}[centre [lmap iterm $sinks {$iterm getInst}]]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $clock_net
    set tap_net [odb::dbNet_create $block clk_channel$k]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend channel_taps $tap
    puts [format "channel tap %d: %d clock pins" $k [llength $sinks]]
}
puts "clock gates moved to their registers: $moved_gates"
detailed_placement

# enables of the moved and copied gates
# Placement's repair buffered test_mode and the gate enables for the gates
# where they stood. The copies and moved gates now sit up to 300 um away,
# and their SE pins reached 0.6 ns of slew at SS, so the design is repaired
# once more with the test inputs free, as in placement.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# The tree builder copied a channel tap into the top tree once, which
# hung 50 channel registers under slice 2 on the top tree, so the taps
# are held as they stand while it runs.
set tap_cells [get_cells [lmap tap $channel_taps {$tap getName}]]
set_dont_touch $tap_cells

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 30 \
    -max_skew $max_tree_skew
unset_dont_touch $tap_cells
source flow/top/scan_order.tcl

# clk_core trunk
source flow/top/trunk.tcl

# trunk balance
estimate_parasitics -placement
source flow/top/balance.tcl

# chunk buffer pins balanced with the registers
source flow/macro_gates.tcl
balance_macro_gates {isb_slice}

# clock gates off the trunk
# This follows the balance, because its pads in front of a gate put the
# gate's net on the trunk as well. Each copy is sized to the arrival that its
# gates had, so the balance holds.
source flow/gate_drivers.tcl
set gate_drivers [move_gates_off_trunk {clk_core pclk} {isb_slice} [lsort -unique [concat $clock_buffers $trim_buffers]]]

# west edge
# The M5 VSS strap along the core's west edge covers the input pins of cells
# in the first sites. Trunk cells there move five sites in, clear of the strap
# and its gap to the next M5 track, before they are legalized.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set west_limit [expr {[[$block getCoreArea] xMin] + 5 * $site}]
set edge_moves 0
foreach net [trunk_nets {clk_core pclk} {isb_slice}] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= $west_limit} continue
        $inst setLocation $west_limit $y
        incr edge_moves
    }
}
puts "trunk cells moved off the west strap: $edge_moves"

# tree roots apart from their taps
# The trunk's root, the pads and the top tree's tap fill the rows at the
# south-west corner, and the tree builder put the top tree's own root buffer
# beside the tap, its input 0.3 um from the tap's output on the same net.
# Neither pin then had a straight stack, and the trunk ECO left a piece at
# the root's output (run gates-build-1). A buffer that a tap feeds from
# within 1 um moves 3 um east of the tap.
set dbu [$block getDbUnitsPerMicron]
set root_moves 0
foreach tap $taps {
    set tap_pin [$tap findITerm Y]
    set tap_box [$tap_pin getBBox]
    foreach iterm [[$tap_pin getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $tap || ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set box [$iterm getBBox]
        set dx [expr {max([$box xMin] - [$tap_box xMax], [$tap_box xMin] - [$box xMax])}]
        set dy [expr {max([$box yMin] - [$tap_box yMax], [$tap_box yMin] - [$box yMax])}]
        if {max($dx, $dy) >= $dbu} continue
        $inst setLocation [expr {[lindex [$tap getLocation] 0] + 3 * $dbu}] [lindex [$inst getLocation] 1]
        incr root_moves
    }
}
puts "tree roots moved from their taps: $root_moves"

# The trunk, its pads and the tap drivers keep their places and sizes from
# here on.
detailed_placement
set fixed_insts [concat $trunk_insts $taps $pad_insts]
foreach inst $fixed_insts { $inst setPlacementStatus FIRM }
set_dont_touch [get_cells [lmap inst $fixed_insts {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

# trunk pins clear of the straps
# A trunk cell whose pin lies under an M5 strap moves along its row before
# repair, so that repair and the last legalization work around it.
clear_trunk_pins [trunk_nets {clk_core pclk} {isb_slice}] [lindex [split $clock_layers -] 0] $padded_masters
detailed_placement

# constraints behind the tree
# Port budgets count from the registers' mean arrival, which exists only now.
# scan_en is left free in the flow so that the chains' shift paths get hold
# repair; sign-off holds it by case analysis in each mode.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# threshold swap by class
# Cells of the paths under the setup margin take LVT first, class by class,
# and repair then sizes and buffers what is left.
set setup_margin 60
estimate_parasitics -placement
source flow/vt_swap.tcl
vt_swap_report $reports/vt_swap_cts.txt [vt_swap_rounds R L $setup_margin slow 4]

# timing repair
# Repair runs on placement estimates. On a global route here, as the
# balance measures, hold repair put in about 750 more buffers on the
# seed-2 layout, and the top region reached 52.3%.
# Setup is repaired to 60 ps. The allocator's adder paths lose about 38 ps
# at sign-off to the 5% derate on clock branches that launch and capture do
# not share, and repair leaves every path above its margin alone
# (run top-timing-1).
# scan_en stays at 0 for setup, as sign-off's functional mode holds it,
# because its flow-only paths into every scan pin took about 2,000 buffers at
# 1.000 ns (run grade-1g-build-1). It is left free for hold, so that the
# chains' shift paths get hold repair.
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build/cts.odb
write_def $build/cts.def

# The stage report times scan_en at 0, as sign-off's functional mode does.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set stage cts
source flow/top/report.tcl
