# deliberate test bug: the placed top given as the routed one
# FAULT_TOP names another top's build folder, such as the ECO's.
top=${FAULT_TOP:-build/isb_top}
cp build/isb_top/place.odb $top/final.odb
