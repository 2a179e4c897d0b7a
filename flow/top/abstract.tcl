# LEF abstract of isb_top, open on the held M7 tracks

# VIEW_DB, VIEW_DIR and VIEW_WORK name another routed top and its folders
set database build/isb_top/final.odb
if {[info exists ::env(VIEW_DB)]} { set database $::env(VIEW_DB) }
set views build/views
if {[info exists ::env(VIEW_DIR)]} { set views $::env(VIEW_DIR) }
set work build/isb_top/views
if {[info exists ::env(VIEW_WORK)]} { set work $::env(VIEW_WORK) }

source flow/kit.tcl
read_lef $::env(SLICE_LEF)
read_db $database
source flow/top/held_tracks.tcl

file mkdir $work $views
write_abstract_lef -bloat_occupied_layers $work/isb_top.bloated.lef

# M7 strips between the held tracks
# Each held track keeps a gap of its own width plus M7's spacing on both
# sides, because a chip router keeps that spacing to an obstruction. Only a
# wire on the held track itself then fits, and every other M7 track stays
# covered.
set gap_half [expr {$half_width + [$m7 getSpacing]}]
set edges [list [$die xMin]]
foreach x [lsort -integer $held_tracks] {
    lappend edges [expr {max($x - $gap_half, [$die xMin])}] [expr {min($x + $gap_half, [$die xMax])}]
}
lappend edges [$die xMax]
set strips {}
foreach {left right} $edges {
    if {$right > $left} {
        lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
            [expr {double([$die yMin]) / $dbu}] [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
}

# The bloated abstract covers M7 with one rectangle over the outline, which
# is replaced by the strips. The strips are wider than 0.033 um, so a router
# would keep the kit's wide-metal spacing (0.072 um) from them and find no
# held track usable. DESIGNRULEWIDTH has them spaced as minimum-width metal,
# which every M7 shape of the block is (check-abstract holds that).
set source [open $work/isb_top.bloated.lef]
set lines [split [read $source] \n]
close $source
set at [lsearch -regexp $lines {^\s*LAYER M7 ;}]
if {$at < 0 || ![regexp {^\s*RECT\s} [lindex $lines $at+1]] || [regexp {^\s*RECT\s} [lindex $lines $at+2]]} {
    puts "abstract: no single M7 obstruction in $work/isb_top.bloated.lef"
    exit 1
}
set rule_width [format %.3f [expr {double([$m7 getWidth]) / $dbu}]]
set lines [lreplace $lines $at $at+1 "    LAYER M7 DESIGNRULEWIDTH $rule_width ;" {*}$strips]
set abstract [open $views/isb_top.lef.part w]
puts -nonewline $abstract [join $lines \n]
close $abstract
file rename -force $views/isb_top.lef.part $views/isb_top.lef
puts [format "abstract: %d held tracks open on M7 in %d strips, gaps of %.3f um" \
    [llength $held_tracks] [llength $strips] [expr {2.0 * $gap_half / $dbu}]]
