# deliberate test bug: the final top given as the placed one before repair
# Its hold repair puts the logic region well above 52%. FAULT_TOP names
# another top's build folder, such as the ECO's, whose final top is then given.
top=${FAULT_TOP:-build/isb_top}
cp $top/final.odb build/isb_top/place_start.odb
