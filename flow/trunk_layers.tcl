# Clock trunk layers
# The trunk runs from the clock port through the tree's buffers and inverters.
# Its nets get the trunk layers as a routing rule of their own, because the
# clock layer range of set_routing_layers still lets the detailed router jog
# on lower layers between via stacks.
set trunk_nets {}
set pending [list [[ord::get_db_block] findNet clk_core]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set feeds_buffer 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
        set feeds_buffer 1
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$feeds_buffer} { lappend trunk_nets [$net getName] }
}
puts "clock trunk nets on $clock_layers: [llength $trunk_nets]"
set_net_routing -layers $clock_layers [get_nets $trunk_nets]
