# Scan flops in place of plain ones
# Each DFFHQN becomes the SDFH of the same drive and Vt. Both have only QN, so
# the functional pins map one to one. SE goes to scan_en, and SI stays on the
# flop's own QN until the chains are stitched after placement.

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set plain {}
# Flops that already sit on a chain's data path, such as the top's scan pin
# registers, stay plain.
if {![info exists scan_plain]} { set scan_plain {} }
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx\d_ASAP7_75t_.$} [[$inst getMaster] getName]]} { continue }
    set kept 0
    foreach pattern $scan_plain {
        if {[string match $pattern [$inst getName]]} { set kept 1 }
    }
    if {!$kept} { lappend plain $inst }
}
foreach inst $plain {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(.)$} [[$inst getMaster] getName] -> drive vt
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan flops swapped in: $swapped"

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set listed 0
    foreach pattern $scan_plain {
        if {[string match $pattern [$inst getName]]} { set listed 1 }
    }
    if {[regexp {^(DFF|DHL|DLL)} $master] && !$listed} {
        puts "no scan twin: [$inst getName] ($master)"
        incr left
    }
}
puts "flops without a scan twin: $left"
