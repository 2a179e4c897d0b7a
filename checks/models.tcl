# Port slacks of each timing model against the flat design, within a tolerance
# Argument: the folder with flat_MODE_CORNER.txt and model_MODE_CORNER.txt
# from model_ports.tcl.

set tolerance 5.0
set check_name models
source checks/verdict.tcl

# {port {direction setup hold}} from one side's file
proc read_slacks {path} {
    if {![file readable $path]} { give_up "cannot read $path" }
    set source [open $path]
    set slacks [dict create]
    foreach line [split [string trim [read $source]] \n] {
        if {[llength $line] != 4} { give_up "$path: cannot read '$line'" }
        lassign $line port direction setup hold
        foreach value [list $setup $hold] {
            if {$value ne "none" && ![string is double -strict $value]} { give_up "$path: cannot read '$line'" }
        }
        dict set slacks $port [list $direction $setup $hold]
    }
    close $source
    if {[dict size $slacks] == 0} { give_up "$path holds no ports" }
    return $slacks
}

set folder [lindex $argv 0]
foreach mode {func shift} {
    foreach corner {slow fast} {
        set flat [read_slacks $folder/flat_${mode}_$corner.txt]
        set model [read_slacks $folder/model_${mode}_$corner.txt]
        if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
            give_up "the ports of the model and the flat design differ in $mode at $corner"
        }

        # Inputs give setup and hold. At an output the setup and hold slacks
        # measure the latest and earliest clock-to-output.
        set worst [dict create setup {0 -} hold {0 -} clock_to_output {0 -}]
        set misses [dict create setup {} hold {} clock_to_output {}]
        set untimed {}
        set compared 0
        dict for {port flat_entry} $flat {
            lassign $flat_entry direction flat_setup flat_hold
            lassign [dict get $model $port] model_direction model_setup model_hold
            if {$direction ne $model_direction} { give_up "$port is $direction in the flat design and $model_direction in the model" }
            foreach check {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
                set item [expr {$direction eq "input" ? $check : "clock_to_output"}]
                set end [expr {$direction eq "input" ? $check : [dict get {setup latest hold earliest} $check]}]
                if {$flat_value eq "none" || $model_value eq "none"} {
                    if {$flat_value ne $model_value} {
                        dict lappend misses $item "$port $end untimed on one side only (flat $flat_value, model $model_value)"
                    } else {
                        lappend untimed $port
                    }
                    continue
                }
                incr compared
                set gap [expr {$model_value - $flat_value}]
                if {abs($gap) > abs([lindex [dict get $worst $item] 0])} { dict set worst $item [list $gap "$port $end"] }
                if {abs($gap) > $tolerance} {
                    dict lappend misses $item [format "%s %s model %.2f flat %.2f ps" $port $end $model_value $flat_value]
                }
            }
        }
        if {$compared == 0} { give_up "no timed port in $mode at $corner" }
        set untimed [lsort -unique $untimed]
        foreach item {setup hold clock_to_output} {
            lassign [dict get $worst $item] gap where
            set detail [format "worst model - flat %+.2f ps (%s), tolerance %.1f ps" $gap $where $tolerance]
            if {$item eq "setup" && [llength $untimed] > 0} { append detail ", untimed on both sides: [join $untimed {, }]" }
            set item_misses [dict get $misses $item]
            if {[llength $item_misses] > 0} {
                append detail ", [llength $item_misses] misses: [join [lrange $item_misses 0 4] {; }]"
            }
            verdict $item/$mode/$corner [expr {[llength $item_misses] == 0}] $detail
        }
    }
}

puts "models: $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
