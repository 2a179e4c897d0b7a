# deliberate test bug: the abstract as the router writes it, before its M7
# obstruction is cut open over the held tracks
cp build/isb_top/views/isb_top.bloated.lef build/views/isb_top.lef
