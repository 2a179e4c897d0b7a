# Constraints of isb_top for one mode (SIGNOFF_MODE), as the routed hierarchy holds them

proc give_up {message} {
    puts "mode constraints: $message"
    exit 1
}

# All three corners are loaded, so that the port budgets' reference register
# lies near the mean arrival at every corner.
set corners {slow typical fast}
source checks/flat_design.tcl

set mode $::env(SIGNOFF_MODE)
set views build/views
if {[info exists ::env(VIEW_DIR)]} { set views $::env(VIEW_DIR) }
file mkdir $views
write_sdc -digits 4 $views/isb_top_$mode.sdc
