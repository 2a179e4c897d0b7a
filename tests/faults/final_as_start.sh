# deliberate test bug: the final top given as the placed one
# Its hold repair puts the logic region well above 52%.
cp build/isb_top/final.odb build/isb_top/place.odb
