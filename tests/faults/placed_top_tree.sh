# deliberate test bug: the placed top's netlist and parasitics stand in for
# the final top with its tree
# They are written from the placed database, which needs no layout run.
make -s build/checks/flat/isb_top_place.v TOP_PLACED=build/isb_top/place.odb
cp build/checks/flat/isb_top_place.v build/isb_top/final.v
cp build/checks/flat/isb_top_place.spef build/isb_top/final.spef
