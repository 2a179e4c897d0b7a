slice-trunk-1: clock trunk layers in the slice
==============================================

``check-rules-slice`` failed the trunk-layer rule on the routed slice (run
slice-route-5): 96 pieces of trunk wire below M5 outside via stacks, up to 5.65 um
long and 83.9 um in all, for example ``clknet_leaf_8_clk_core`` on M4 for 5.65 um.
The tree's clock layer range (``set_routing_layers -clock M5-M6``) guides the global
router, but the detailed router still jogged on M2 to M4 between via stacks.

``flow/trunk_layers.tcl`` now walks the trunk from ``clk_core`` through the tree's
buffers and inverters and gives its 24 nets M5 to M6 as a routing rule of their own
(``set_net_routing -layers``), before global routing. The same CTS database was routed
again in a scratch folder with the rule added.

=======================================  ==============  ==============
Figure                                   slice-route-5   with the rule
=======================================  ==============  ==============
Trunk pieces below M5 outside stacks     96              29
Longest piece                            5.65 um         0.27 um
Length in all                            83.9 um         2.8 um
Router violations                        0               0
=======================================  ==============  ==============

The 29 pieces left are jogs of 0.01 to 0.27 um on M4 next to buffer pins, where a
stack steps between the M4 and M5 track grids. They are longer than the check's
via-stack allowance (one M4 pitch plus the via enclosure, 0.059 um), so the rule
still fails and stays open with this figure.
