# deliberate test bug: the SS model of func given as the FF one
# FAULT_VIEWS names another views folder, such as the ECO's.
views=${FAULT_VIEWS:-build/views}
cp $views/isb_top_func_slow.lib $views/isb_top_func_fast.lib
