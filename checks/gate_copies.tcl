# Copies of the top's clock gates against their originals
# ODB names the final top database.

set check_name {gate copies}
source checks/verdict.tcl

if {![info exists ::env(ODB)]} { give_up "ODB is not set" }
if {![file readable $::env(ODB)]} { give_up "cannot read $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $::env(ODB)" }

# source of a pin
# Buffers are passed through, so a repair buffer on the enable leaves the
# source unchanged. Inverters are passed through on clock pins only, and
# counted.
proc source_of {iterm through_inverters} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inversions]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list none [$net getName] $inversions] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_inverters && [regexp {^INV} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
    }
    return [list none unconnected $inversions]
}

# registers behind a gate, through its buffers
proc sinks_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            incr count [sinks_of [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr count
        }
    }
    return $count
}

# copies
# cts.tcl names a copy after its gate and the zone of its registers.
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![regexp {^(.*)_(channel[0-3]|top)$} [$inst getName] -> original_name zone]} continue
    set original [$block findInst $original_name]
    if {$original eq "NULL"} continue
    incr copies
    set name [$inst getName]
    if {[[$original getMaster] getName] ne [[$inst getMaster] getName]} {
        verdict master 0 "$name is [[$inst getMaster] getName], its gate [[$original getMaster] getName]"
        continue
    }
    foreach pin {ENA SE} {
        set copy_source [source_of [$inst findITerm $pin] 0]
        set gate_source [source_of [$original findITerm $pin] 0]
        verdict $pin [expr {$copy_source eq $gate_source && [lindex $copy_source 0] ne "none"}] \
            "$name from [lrange $copy_source 0 1], its gate from [lrange $gate_source 0 1]"
    }
    set copy_clock [source_of [$inst findITerm CLK] 1]
    set gate_clock [source_of [$original findITerm CLK] 1]
    set same_clock [expr {[lrange $copy_clock 0 1] eq [lrange $gate_clock 0 1]
        && [lindex $copy_clock 2] % 2 == [lindex $gate_clock 2] % 2 && [lindex $copy_clock 0] eq "port"}]
    verdict CLK $same_clock "$name from $copy_clock, its gate from $gate_clock (source, inversions)"
    set sinks [sinks_of [[$inst findITerm GCLK] getNet]]
    verdict GCLK [expr {$sinks > 0}] "$name clocks $sinks registers"
}
puts "gate copies found: $copies"
puts "gate copies: $passed passed, $failed failed"
exit [expr {$failed > 0}]
