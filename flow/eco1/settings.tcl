# ECO 1 settings, on top of the release's top settings

source flow/top/settings.tcl

# The ECO starts from the release's routed top and never writes it.
set start_db build/isb_top/final.odb
set start_spef build/isb_top/final.spef
set build build/isb_top_eco1
set reports $build/reports
file mkdir $reports

set eco_netlist $build/synth/isb_top.v
set eco_changed $build/diff/changed.txt
set eco_cones $build/cones.tcl
set eco_prefix eco1_

# partners
# Each new counter takes the place, clock nets and scan neighbours of the
# ENTRIES counter of the same port.
set eco_partner_map {g_stalls g_entries u_stalls u_entries}

# A new register's clock pin must land in the release's flat window of
# clk_core pins at SS, 381.3 to 437.6 ps, and under the clock slew limit,
# before it is routed. The constraints derate late clock paths by 5%.
array set clock_window_ps {min 381.0 max 438.0}
set clock_slew_ps 60.0
set clock_derate 1.05

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Names in the database escape the brackets that the netlist's escaped
# identifiers hold.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc plain_name {name} { string map {\\ {}} $name }
