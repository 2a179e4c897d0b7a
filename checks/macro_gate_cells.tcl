# Memory clock gates and the clock buffers between each gate and its pin,
# one line a cell with its box, for the DRC window lookup

set platform $::env(FLOW_HOME)/platforms/asap7
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
source flow/macro_gates.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
set count 0
foreach iterm [macro_clock_pins {isb_slice}] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    while {[set source [$net getFirstOutput]] ne "NULL"} {
        set cell [$source getInst]
        set box [$cell getBBox]
        puts $out [format "cell %s %s %.3f %.3f %.3f %.3f" [string map {" " _} $pin] [$cell getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        incr count
        if {![string match BUF* [[$cell getMaster] getName]]} break
        set net [[$cell findITerm A] getNet]
    }
    if {$source eq "NULL" || ![string match ICG* [[[$source getInst] getMaster] getName]]} {
        error "$pin: no clock gate in front of it"
    }
}
close $out
puts "memory clock gate cells: $count, written to $::env(OUT)"
