# Cells of the final top by unit, as RST for the specification
# ODB names the database, NETLIST the synthesized netlist, OUT the RST file and
# RUN the run that made the database.

foreach name {ODB NETLIST OUT RUN} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set out $::env(OUT)
set run $::env(RUN)
set_thread_count 4

source flow/kit.tcl
read_lef build/isb_slice/views/isb_slice.lef
read_db $::env(ODB)
set block [ord::get_db_block]

# synthesized instances
# Cells of the netlist keep their names through layout, so a name found
# there marks a cell of synthesis and any other name a cell added in layout.
# The database escapes the brackets of those names, and the netlist does not.
set file [open $::env(NETLIST)]
set text [read $file]
close $file
set synthesized [dict create]
set synthesized_cells 0
foreach {line master name} [regexp -all -inline -line {^\s+(\w+)\s+\\?(\S+)\s+\($} $text] {
    if {![string match *_ASAP7_75t_* $master]} continue
    dict set synthesized $name 1
    incr synthesized_cells
}
unset text
if {$synthesized_cells == 0} { error "no cells read from $::env(NETLIST)" }

# unit of a name
# Registers, clock gates and the layout's buffers at memory pins carry the
# path of their unit. Anonymous logic gets the unit of its cone below.
set units {
    u_ingress   isb_ingress
    u_former    isb_run_former
    u_merger    isb_run_merger
    u_alloc     isb_seg_alloc
    u_scatter   isb_scatter
    u_core_regs isb_core_regs
    u_apb       isb_apb_regs
    u_scan_stage isb_scan_stage
    u_core_reset resets
    u_apb_reset resets
    slice_rst_n resets
}
proc name_unit {name} {
    regexp {^([^.\[$]+)} $name -> head
    if {[dict exists $::units $head]} { return [dict get $::units $head] }
    if {[regexp {^(clkbuf|clk_trunk|clk_tap|clone_.*clk)} $name]} { return "clock tree" }
    return {}
}

proc is_physical {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# cone attribution
# An anonymous cell takes the unit that most of the cells it drives belong to,
# following anonymous cells forward until a named one. A cell that reaches
# only ports or slice pins takes the unit of its drivers instead, and one that
# reaches neither is top-level glue. Ties go to the first unit by name.
proc majority {found} {
    if {[llength $found] == 0} { return {} }
    set counts [dict create]
    foreach unit $found { dict incr counts $unit }
    set best {}
    set most 0
    foreach unit [lsort [dict keys $counts]] {
        if {[dict get $counts $unit] > $most} {
            set best $unit
            set most [dict get $counts $unit]
        }
    }
    return $best
}

proc neighbours {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set type [[$iterm getMTerm] getIoType]
        if {($direction eq "forward") != ($type eq "OUTPUT")} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            set other_type [[$other getMTerm] getIoType]
            if {($direction eq "forward") == ($other_type eq "OUTPUT")} continue
            lappend found $other_inst
        }
    }
    return $found
}

proc cone_unit {inst direction} {
    global cone_memo
    set key "$direction [$inst getName]"
    if {[info exists cone_memo($key)]} { return $cone_memo($key) }
    set cone_memo($key) {}
    set found {}
    foreach other [neighbours $inst $direction] {
        if {[[$other getMaster] isBlock]} {
            set unit [name_unit [$other getName]]
        } else {
            set unit [name_unit [$other getName]]
            if {$unit eq ""} { set unit [cone_unit $other $direction] }
        }
        if {$unit ne "" && $unit ne "clock tree"} { lappend found $unit }
    }
    set cone_memo($key) [majority $found]
    return $cone_memo($key)
}

set counts [dict create]
set kept 0
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    set name [string map {\\ {}} [$inst getName]]
    set unit [name_unit $name]
    if {$unit eq ""} { set unit [cone_unit $inst forward] }
    if {$unit eq ""} { set unit [cone_unit $inst backward] }
    if {$unit eq ""} { set unit "top-level glue" }
    set origin [expr {[dict exists $synthesized $name] ? "synthesis" : "layout"}]
    if {$origin eq "synthesis"} { incr kept }
    dict update counts $unit entry { dict incr entry $origin }
}
set removed [expr {$synthesized_cells - $kept}]

# table
set order {isb_ingress isb_run_former isb_run_merger isb_seg_alloc isb_scatter isb_core_regs
    isb_apb_regs isb_scan_stage resets {top-level glue} {clock tree}}
foreach unit [dict keys $counts] {
    if {$unit ni $order} { error "unit $unit has no place in the table" }
}
proc number {value} {
    regsub -all {\d(?=(\d{3})+$)} $value {&,} value
    return $value
}
set rows {}
set total_synthesis 0
set total_layout 0
foreach unit $order {
    if {![dict exists $counts $unit]} continue
    set synthesis [expr {[dict exists $counts $unit synthesis] ? [dict get $counts $unit synthesis] : 0}]
    set layout [expr {[dict exists $counts $unit layout] ? [dict get $counts $unit layout] : 0}]
    incr total_synthesis $synthesis
    incr total_layout $layout
    set label [expr {[string match isb_* $unit] ? "``$unit``" : [string totitle $unit 0 0]}]
    lappend rows [list $label [number $synthesis] [number $layout] [number [expr {$synthesis + $layout}]]]
}
lappend rows [list "Removed in layout" [number $removed] "" ""]
lappend rows [list "Total" [number [expr {$total_synthesis + $removed}]] [number $total_layout] \
    [number [expr {$total_synthesis + $total_layout}]]]

set header {Unit {From synthesis} {Added in layout} {Final}}
set widths [lmap column $header {string length $column}]
foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc line {widths row} { string trimright [join [lmap width $widths value $row {format %-*s $width $value}] "  "] }

set file [open $out w]
puts $file ".. Generated by flow/top/unit_cells.tcl from the final top of run $run and its synthesized netlist (make doc-tables). Edit the script, not this file."
puts $file ""
puts $file $rule
puts $file [line $widths $header]
puts $file $rule
foreach row $rows { puts $file [line $widths $row] }
puts $file $rule
close $file
puts "unit cells: [number $synthesized_cells] synthesized, [number $kept] kept, [number $total_layout] added, written to $out"
