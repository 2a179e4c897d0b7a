# deliberate test bug: one padded cell moved a site west against its neighbour

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# padded masters, five or more signal pins
set padded [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
        }
        if {$signals >= 5} { dict set padded [$master getName] 1 }
    }
}

# rows without fill and decaps
set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match -nocase {DECAP*} [$master getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# first padded cell one free site east of its neighbour
set moved ""
dict for {y cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x_min x_max inst
        if {$previous ne "" && [dict exists $padded [[$inst getMaster] getName]] && $x_min - [lindex $previous 1] == $site} {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x - $site}] $y
            set moved $inst
            break
        }
        set previous $cell
    }
    if {$moved ne ""} break
}
if {$moved eq ""} { error "no padded cell one site from its neighbour" }

write_db $::env(FAULT_DB)
puts "fault: [$moved getName] ([[$moved getMaster] getName]) moved one site west"
