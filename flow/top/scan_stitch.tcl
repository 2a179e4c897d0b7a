# Top scan chains stitched by placement
# Three clk_core chains on scan_in[2:0] and one pclk chain on scan_in[3]. The
# scan flops of each domain are taken in horizontal bands, west to east and
# back, and the clk_core run is cut into three equal chains. SDFH has only QN,
# so every link inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]

# clock domain of a flop
# The clock pin's net is followed back through clock gates and buffers to
# its port.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    return {}
}

set domains [dict create clk_core {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst]
    if {![dict exists $domains $domain]} { error "[$inst getName] has no clk_core or pclk clock" }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    dict lappend domains $domain [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

# synchronizers
# Each synchronizer's second stage follows its first on the chain, so that no
# chain ends on a first stage, whose output would then reach a scan port.
proc chain_order {entries} {
    set order {}
    set followers {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
        set inst [lindex $entry 2]
        set name [$inst getName]
        if {[regexp {^(.*_sync)\.stage2\$} $name -> sync]} {
            dict set followers $sync $inst
        }
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
        set inst [lindex $entry 2]
        set name [$inst getName]
        if {[regexp {^(.*_sync)\.stage2\$} $name]} continue
        lappend order $inst
        if {[regexp {^(.*_sync)\.stage1\$} $name -> sync]} {
            lappend order [dict get $followers $sync]
        }
    }
    return $order
}

proc stitch {chain flops} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }
    if {[regexp {_sync\.stage1\$} [[lindex $flops end] getName]]} {
        error "scan chain $chain ends on a synchronizer's first stage"
    }

    # The port buffer that held the output low now takes the chain's end.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts "scan chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# clk_core chains 0 to 2
set core_order [chain_order [dict get $domains clk_core]]
set core_chains 3
set length [expr {([llength $core_order] + $core_chains - 1) / $core_chains}]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set last [expr {min($first + $length, [llength $core_order]) - 1}]
    if {[regexp {_sync\.stage1\$} [[lindex $core_order $last] getName]]} { incr last }
    stitch $chain [lrange $core_order $first $last]
    set first [expr {$last + 1}]
}

# pclk chain 3
stitch 3 [chain_order [dict get $domains pclk]]
