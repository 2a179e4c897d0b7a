# deliberate test bug: the ENA pin of one gate copy moved to another gate's enable

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# copies and their gates, as clock tree stage names them
set copies {}
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend gates $inst
    if {[regexp {^(.*)_(channel[0-3]|top)$} [$inst getName] -> original_name zone]} {
        set original [$block findInst $original_name]
        if {$original ne "NULL"} { lappend copies [list $inst $original] }
    }
}
# A layout whose clock stage copied no gate gets a copy of its first gate,
# named as the clock stage names one and on the gate's own clock, enable and
# test nets, so that the fault below has a copy to damage. The copy drives no
# register.
if {[llength $copies] == 0 && [llength $gates] > 0} {
    set original [lindex $gates 0]
    set copy [odb::dbInst_create $block [$original getMaster] "[$original getName]_top"]
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect [odb::dbNet_create $block "[$original getName]_top_gclk"]
    lappend copies [list $copy $original]
    lappend gates $copy
}
if {[llength $copies] == 0} { error "no gate copies" }

# another gate with an enable net of its own
lassign [lindex $copies 0] copy original
set own [[$original findITerm ENA] getNet]
set other ""
foreach gate $gates {
    set net [[$gate findITerm ENA] getNet]
    if {$net ne "NULL" && $net ne $own && $net ne [[$copy findITerm ENA] getNet]} {
        set other $gate
        break
    }
}
if {$other eq ""} { error "no other enable" }

set pin [$copy findITerm ENA]
$pin disconnect
$pin connect [[$other findITerm ENA] getNet]

write_db $::env(FAULT_DB)
puts "fault: [$copy getName] ENA on the enable of [$other getName]"
