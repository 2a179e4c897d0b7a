# deliberate test bug: the abstract as the router writes it, before its M7
# obstruction is cut open over the held tracks
# FAULT_TOP and FAULT_VIEWS name another top's build and views folders.
top=${FAULT_TOP:-build/isb_top}
views=${FAULT_VIEWS:-build/views}
cp $top/views/isb_top.bloated.lef $views/isb_top.lef
