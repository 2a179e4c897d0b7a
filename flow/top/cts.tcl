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

# channel taps
# The channel registers under slice 3 stand 400 um east of the top tree's
# root. Hung from that tree they came up to 100 ps later than the west
# region. The registers of each stretch under a slice get a tap of their
# own, which trunk.tcl feeds from the spine node beside that slice. Until
# then the tap hangs on clk_core, so that the tree builder gives its net a
# tree of its own.
# A clock gate counts where its registers stand, and goes to their centre,
# since one in the west region clocked send registers 100 um east in the
# channel from the top tree.
set clock_net [$block findNet clk_core]
set slice_boxes [lmap slice $slices {$slice getBBox}]
set channel_top [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set sink_places [dict create]
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set place [$inst getLocation]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
            expr {[$load getInst] eq $inst ? [continue] : [[$load getInst] getLocation]}
        }]
        if {[llength $gated] > 0} {
            set place [list [expr {[tcl::mathop::+ {*}[lmap xy $gated {lindex $xy 0}]] / [llength $gated]}] \
                [expr {[tcl::mathop::+ {*}[lmap xy $gated {lindex $xy 1}]] / [llength $gated]}]]
        }
    }
    dict set sink_places $iterm $place
}
set channel_taps {}
set moved_gates 0
foreach box $slice_boxes k {0 1 2 3} {
    set x1 [expr {$k == 0 ? [$box xMin] : ([$box xMin] + [[lindex $slice_boxes [expr {$k - 1}]] xMax]) / 2}]
    set x2 [expr {$k == 3 ? [$box xMax] : ([$box xMax] + [[lindex $slice_boxes [expr {$k + 1}]] xMin]) / 2}]
    set sinks {}
    dict for {iterm place} $sink_places {
        lassign $place x y
        if {$y < $channel_top && $x >= $x1 && $x < $x2} {
            lappend sinks $iterm
            set inst [$iterm getInst]
            if {[$inst getLocation] ne $place} {
                $inst setLocation {*}$place
                incr moved_gates
            }
        }
    }
    if {[llength $sinks] == 0} continue
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] clk_tap_channel$k]
    $tap setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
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

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 30 \
    -max_skew $max_tree_skew

# clk_core trunk
source flow/top/trunk.tcl

# trunk balance
estimate_parasitics -placement
source flow/top/balance.tcl

# The trunk, its pads and the tap drivers keep their places and sizes from
# here on.
detailed_placement
set fixed_insts [concat $trunk_insts $taps $pad_insts]
foreach inst $fixed_insts { $inst setPlacementStatus FIRM }
set_dont_touch [get_cells [lmap inst $fixed_insts {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

# constraints behind the tree
# Port budgets count from the registers' mean arrival, which exists only now.
# scan_en is left free in the flow so that the chains' shift paths get hold
# repair; sign-off holds it by case analysis in each mode.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# timing repair
set setup_margin 10
set hold_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build/cts.odb
write_def $build/cts.def

estimate_parasitics -placement
set stage cts
source flow/top/report.tcl
