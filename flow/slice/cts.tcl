# Slice clock tree, timing repair at the slow and fast corners

source flow/slice/settings.tcl
set corners {slow fast}
source flow/slice/corners.tcl
read_db $build/place.odb
read_sdc $sdc
set_dont_use $dont_use
source flow/rules.tcl

# input buffers
# Some inputs still reach logic straight from the pin after placement, and
# every input that switches needs a buffer of its own there.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# clock tree
# LVT buffers only, to keep the insertion inside the slice within its 300 ps at SS.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 30

# memory clocks
# The tree builder hangs each memory's wrapper gate on a branch of the
# register tree. The walk back from every memory clock pin may pass clock
# buffers and that one gate, and must end on the clock port's net, so a
# memory clocked behind any other gate stops the stage.
source flow/macro_gates.tcl
set block [ord::get_db_block]
foreach iterm [macro_clock_pins {}] {
    set root [$iterm getNet]
    set path {}
    set gates 0
    while {[set source [$root getFirstOutput]] ne "NULL"} {
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {$master in $clock_buffers} {
            set root [[$cell findITerm A] getNet]
        } elseif {$gates == 0 && [own_gate $iterm $cell]} {
            set root [[$cell findITerm CLK] getNet]
            incr gates
        } else {
            break
        }
        lappend path "[$cell getName] $master"
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts "$pin: [join $path {, }], root [$root getName]"
    if {$gates != 1 || [$root getName] ne "clk_core"} {
        error "$pin is clocked behind [$root getName], not through its own gate from clk_core"
    }
}

# memory pins balanced with the registers
balance_macro_gates {}

# clock gates off the trunk
source flow/trunk_layers.tcl
source flow/gate_drivers.tcl
move_gates_off_trunk clk_core {} $clock_buffers
detailed_placement

# trunk pins clear of the straps
# A trunk cell whose pin lies under an M5 strap moves along its row before
# repair, so that repair and the last legalization work around it.
clear_trunk_pins [trunk_nets clk_core {}] [lindex [split $clock_layers -] 0] $padded_masters
detailed_placement

# constraints behind the tree
# Port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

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
source flow/slice/report.tcl
