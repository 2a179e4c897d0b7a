# Two nets routed across the top's abstract in a small chip, on M6 and M7
# ABSTRACT names the abstract and WORK a scratch folder. One net enters on a
# held track and one on the track between two held ones, so the second can
# cross only by a jog to a held track outside the block.

set check_name {abstract route}
source checks/verdict.tcl

foreach name {ABSTRACT WORK} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
if {![file readable $::env(ABSTRACT)]} { give_up "cannot read $::env(ABSTRACT)" }
set work $::env(WORK)
file mkdir $work
set_thread_count 4

# chip
set chip [open $work/chip.v w]
puts $chip "module chip (held_in, held_out, between_in, between_out);
  input held_in, between_in;
  output held_out, between_out;
  assign held_out = held_in;
  assign between_out = between_in;
  isb_top u_block ();
endmodule"
close $chip

set platform $::env(FLOW_HOME)/platforms/asap7
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $::env(ABSTRACT)
    read_verilog $work/chip.v
    link_design chip
} message]} { give_up "chip: $message" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[$block findInst u_block] getMaster]
proc um {value} { expr {double($value) / $::dbu} }

# The die is as wide as the block, so that no net can pass beside it, with
# 20 um above and below for jogs on M6.
set margin 20.0
set width [um [$master getWidth]]
set height [expr {[um [$master getHeight]] + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 5.0 $width [expr {$height - 5.0}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set inst [$block findInst u_block]
$inst setOrigin 0 [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM

# held track 1,000 (x 256.016 um) and the track two beyond it
set m7 [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set held_x [expr {$track_origin + 4000 * $track_step}]
set between_x [expr {$held_x + 2 * $track_step}]
foreach {net x} [list held $held_x between $between_x] {
    place_pin -pin_name ${net}_in -layer M7 -location [list [um $x] 0.032] -pin_size {0.032 0.064}
    place_pin -pin_name ${net}_out -layer M7 -location [list [um $x] [expr {$height - 0.032}]] -pin_size {0.032 0.064}
}

set_routing_layers -signal M6-M7
if {[catch {
    global_route -allow_congestion
    detailed_route -droute_end_iter 5 -output_drc $work/drc.rpt
} message]} { give_up "routing: $message" }

# violations
set violations 0
if {[file exists $work/drc.rpt]} {
    set report [open $work/drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
}
verdict route_clean [expr {$violations == 0}] "$violations router violations"

# M7 over the block
set bottom [expr {round($margin * $dbu)}]
set top [expr {$bottom + [$master getHeight]}]
set step [expr {4 * $track_step}]
set problems {}
set crossings {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net {held between} {
    set wire [[[$block findBTerm ${net}_in] getNet] getWire]
    if {$wire eq "NULL"} { lappend problems "$net is not routed"; continue }
    set crossed 0
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
        if {[$shape yMax] <= $bottom || [$shape yMin] >= $top} continue
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set k [expr {($centre - $track_origin) / double($track_step)}]
        if {$k != round($k) || int(round($k)) % 4 != 0} {
            lappend problems [format "%s on M7 at x %.3f over the block, not a held track" $net [um $centre]]
        } elseif {[$shape yMin] <= $bottom && [$shape yMax] >= $top} {
            set crossed 1
            lappend crossings [format "%s on held track %d (x %.3f)" $net [expr {int(round($k)) / 4}] [um $centre]]
        }
    }
    if {!$crossed} { lappend problems "$net does not cross the block on one M7 wire" }
}
verdict route_tracks [expr {[llength $problems] == 0}] \
    [expr {$problems eq "" ? [join $crossings ", "] : [join $problems "; "]}]

puts "abstract route: $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
