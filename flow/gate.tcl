# Placement gate: constraints, macros and supplies of a placed level
# GATE_SETTINGS names the level's settings, GATE_DB the database to judge.

source $::env(GATE_SETTINGS)
source flow/kit.tcl
read_db $::env(GATE_DB)
read_sdc $sdc
set faults 0

# constraints
# The log is searched by the Makefile for objects that a constraint named and
# the timer did not find, because read_sdc only warns about them.
set setup_report $reports/gate_setup.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
    puts "gate: check_setup reports gaps, see $setup_report"
    incr faults
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![string match *FIRM* [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]]} {
        puts "gate: macro $name is not fixed ([$inst getPlacementStatus])"
        incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "gate: macro $name lies outside the die"
        incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        puts "gate: macro $name is off the manufacturing grid"
        incr faults
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} { continue }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "gate: macros [$first getName] and [$second getName] overlap"
            incr faults
        }
    }
}
puts "gate: [llength $macros] macros checked"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} { continue }
        if {[$iterm getNet] eq "NULL"} {
            if {$unconnected < 10} {
                puts "gate: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    puts "gate: $unconnected supply pins unconnected"
    incr faults
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "gate: grid of $net: $message"
        incr faults
    }
}

# placement
if {[catch {check_placement -verbose} message]} {
    puts "gate: check_placement: $message"
    incr faults
}

if {$faults > 0} {
    puts "gate: FAIL with $faults faults"
    exit 1
}
puts "gate: PASS"
