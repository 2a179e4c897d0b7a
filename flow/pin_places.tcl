# Pin places of a routed level, as the floorplans read them back:
# one line a pin with its layer and box in microns

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set out [open $::env(OUT) w]
puts $out "# Written by flow/pin_places.tcl from $::env(SOURCE)"
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "[$bterm getName] has [llength $bpins] pins; one pin of one box is expected"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    puts $out [format "%s %s %.4f %.4f %.4f %.4f" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    incr count
}
close $out
puts "pins written: $count"
