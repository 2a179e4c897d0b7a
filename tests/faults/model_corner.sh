# deliberate test bug: the SS model of func given as the FF one
cp build/views/isb_top_func_slow.lib build/views/isb_top_func_fast.lib
