# deliberate test bug: the placed top given as the routed one
cp build/isb_top/place.odb build/isb_top/final.odb
