# deliberate test bug: the final top given as the placed one before repair
# Its hold repair puts the logic region well above 52%.
cp build/isb_top/final.odb build/isb_top/place_start.odb
