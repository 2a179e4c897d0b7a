# ECO 1: the new logic, taken from the patched top's synthesized netlist
# Writes ECO_CONES, a Tcl file of the new registers and clock gates, the
# combinational cells of every changed and new cone, the pins that the
# changed cones drive, and what each cone's edge nets come from.

source flow/eco1/settings.tcl
source flow/kit.tcl
read_lef $slice_lef
read_verilog $eco_netlist
link_design isb_top
set block [ord::get_db_block]

# changed and new logic by the equivalence run
set changed {}
set new {}
set resting_expected -1
foreach line [split [string trim [read_file $eco_changed]] \n] {
    if {[string match #* $line]} continue
    lassign $line kind name
    switch -- $kind {
        register - gate { lappend changed $name }
        new { lappend new $name }
        resting { set resting_expected $name }
        default { error "cones: $eco_changed holds '$line', which the ECO cannot take" }
    }
}
if {$resting_expected < 0} { error "cones: $eco_changed gives no count of points resting on new registers" }

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

# the data input of a register or clock gate
proc data_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst findITerm ENA] }
    if {[string match DFF* $master]} { return [$inst findITerm D] }
    error "cones: [$inst getName] ($master) is neither a flop nor a clock gate"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "cones: $name is not in the patched netlist" }
    return $inst
}

# fan-in cone of a net up to registers, gates, macros and ports
proc cone {net cells_var sources_var} {
    upvar $cells_var cells $sources_var sources
    set todo [list $net]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] == 0} { error "cones: net [$net getName] has no driver" }
            dict set sources [$net getName] [list port [[lindex [$net getBTerms] 0] getName]]
            continue
        }
        set inst [$driver getInst]
        if {[sequential $inst]} {
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "BLOCK"} {
                dict set sources [$net getName] [list pin [$inst getName] [[$driver getMTerm] getName]]
            } else {
                dict set sources [$net getName] [list register [$inst getName] [[$driver getMTerm] getName]]
            }
            continue
        }
        if {[dict exists $cells [$inst getName]]} continue
        dict set cells [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend todo [$iterm getNet] }
        }
    }
}

# points resting on new registers
# A register or gate whose cone reaches a new register cannot be compared
# with the release, so it counts as changed. Their number must equal the
# equivalence run's count.
set new_names [dict create]
foreach name $new { dict set new_names $name 1 }
set resting {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[dict exists $new_names $name] || [lsearch -exact $changed $name] >= 0} continue
    if {![regexp {^(DFF|ICG)} [[$inst getMaster] getName]]} continue
    set cells [dict create]
    set sources [dict create]
    cone [[data_pin $inst] getNet] cells sources
    dict for {net source} $sources {
        if {[lindex $source 0] eq "register" && [dict exists $new_names [plain_name [lindex $source 1]]]} {
            lappend resting $name
            break
        }
    }
}
if {[llength $resting] != $resting_expected} {
    error "cones: [llength $resting] registers rest on new ones, the equivalence run counted $resting_expected"
}
set changed [concat $changed $resting]

# cones of the changed and new logic
set cells [dict create]
set sources [dict create]
set endpoints {}
foreach name $changed {
    set pin [data_pin [find_inst $name]]
    cone [$pin getNet] cells sources
    lappend endpoints [list $name [[$pin getMTerm] getName] [[$pin getNet] getName]]
}
set registers {}
foreach name $new {
    set inst [find_inst $name]
    cone [[data_pin $inst] getNet] cells sources
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach pin {SE CLK} {
            set net [[$inst findITerm $pin] getNet]
            if {[$net getFirstOutput] eq "NULL"} {
                dict set sources [$net getName] [list port [[lindex [$net getBTerms] 0] getName]]
            } else {
                cone $net cells sources
            }
        }
    }
    lappend registers $inst
}

proc connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    return $pins
}

set out [open $eco_cones.part w]
puts $out "# generated by flow/eco1/cones.tcl from $eco_netlist and $eco_changed"
puts $out "set eco_registers \{"
foreach inst $registers { puts $out "    [list [list [$inst getName] [[$inst getMaster] getName] [connections $inst]]]" }
puts $out "\}"
puts $out "set eco_cells \{"
dict for {name inst} $cells { puts $out "    [list [list $name [[$inst getMaster] getName] [connections $inst]]]" }
puts $out "\}"
puts $out "set eco_endpoints \{"
foreach endpoint $endpoints { puts $out "    [list $endpoint]" }
puts $out "\}"
puts $out "set eco_sources \{"
dict for {net source} $sources { puts $out "    [list [list $net {*}$source]]" }
puts $out "\}"
close $out
file rename -force $eco_cones.part $eco_cones
puts "cones: [llength $changed] changed registers and gates ([llength $resting] resting on new registers), [llength $registers] new, [dict size $cells] cells, [dict size $sources] edge nets"
