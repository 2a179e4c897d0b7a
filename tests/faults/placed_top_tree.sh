# deliberate test bug: the placed top's netlist and parasitics stand in for
# the final top with its tree
# They are written from the placed database, which needs no layout run.
# FAULT_TOP names another top's build folder, such as the ECO's.
top=${FAULT_TOP:-build/isb_top}
make -s build/checks/flat/isb_top_place.v TOP_PLACED=build/isb_top/place.odb
cp build/checks/flat/isb_top_place.v $top/final.v
cp build/checks/flat/isb_top_place.spef $top/final.spef
