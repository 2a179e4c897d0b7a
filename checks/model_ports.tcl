# Worst setup and hold slack at every record, raster and APB port, from a model or the flat design
# MODEL_SIDE is model (MODEL names the Liberty file) or flat (the inputs of
# flat_design.tcl). The slacks go to PORTS as one line a port.

proc give_up {message} {
    puts "FAIL read: $message"
    puts "model ports: 0 passed, 1 failed"
    exit 1
}

foreach name {MODEL_SIDE SIGNOFF_MODE CORNER PORTS} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set side $::env(MODEL_SIDE)
set corner $::env(CORNER)
set_thread_count 4

if {$side eq "flat"} {
    set ::env(FLAT_SDC) checks/model_ports.sdc
    set corners [list $corner]
    source checks/flat_design.tcl
} elseif {$side eq "model"} {
    if {![info exists ::env(MODEL)] || ![file readable $::env(MODEL)]} { give_up "no readable MODEL" }
    if {[catch {read_liberty $::env(MODEL)} message]} { give_up "model: $message" }
    set cell [lindex [get_lib_cells */isb_top] 0]
    if {$cell eq ""} { give_up "no cell isb_top in $::env(MODEL)" }

    # A wrapper with the model's ports holds one instance of it.
    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $name -> name bit
        dict set widths $name [expr {max([dict exists $widths $name] ? [dict get $widths $name] : 0, $bit + 1)}]
        dict set directions $name [get_property $pin direction]
    }
    set wrapper [file rootname $::env(PORTS)].wrapper.v
    set out [open $wrapper w]
    puts $out "module isb_top_wrapper ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $out "  [dict get $directions $name] $range$name;"
    }
    puts $out "  isb_top u_block ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
    puts $out "endmodule"
    close $out
    if {[catch {
        read_verilog $wrapper
        link_design isb_top_wrapper
        read_sdc checks/model_ports.sdc
    } message]} { give_up "wrapper: $message" }
} else {
    give_up "MODEL_SIDE is $side, not model or flat"
}

# slack at each port
set ports [get_ports {rec_* ras*_* psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}]
set out [open $::env(PORTS) w]
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set slacks {}
    foreach side_of_check {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $side_of_check -group_path_count 1 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $side_of_check -group_path_count 1 -endpoint_path_count 1]
        }
        lappend slacks [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $out "$name $direction [join $slacks { }]"
}
close $out
puts "model ports: [llength $ports] ports of the $side side written to $::env(PORTS)"
