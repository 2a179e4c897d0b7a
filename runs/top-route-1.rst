top-route-1 and top-route-2: the top's clock trunk, routing and GDS
===================================================================

The top was taken from its synthesis through placement, clock trunk and trees,
routing, finish and GDS on the routed slice's abstract and its three timing views
(slice-route-6, each view written in a session with one corner loaded).

The clk_core trunk is built by ``flow/top/trunk.tcl``: a root buffer at the port, one
spine buffer in the south channel west of each slice and a riser buffer that drives
the slice's mid-height clock pin on M7. ``flow/top/balance.tcl`` pads the risers until
the four slice pins see the same arrival, and pads the tap of the top's own tree until
its registers' mean arrival lies midway between the slice's shortest and longest
internal clock paths, which the slice's view gives. The finish stage trims the last pad
of each chain on extracted parasitics.

In top-route-1 only the spliced trunk had the M6 and M7 rule. The product rules check
then found 144.7 um of lower trunk wire in 417 pieces (up to 16.7 um on M4), all on the
upper levels of the tree builder's trees for the top's own registers. top-route-2 gives
every net that feeds a tree buffer or a slice's clock pin the trunk layers (60 nets of
clk_core and pclk), commit 1047f39.

==================================  ==============  ==============
Figure (flow, finish stage)         top-route-1     top-route-2
==================================  ==============  ==============
Setup WNS at SS                     +49.6 ps        +58.9 ps
Hold WNS at FF                      +9.1 ps         +8.8 ps
Flat insertion at SS (both levels)  368 to 431 ps   368 to 434 ps
Flat skew at SS                     62.2 ps         66.4 ps
Slice clock pins at SS              198.5 to 201.9  198.9 to 201.9
Global route overflow (edges)       2               1
Router violations                   0               0
Cells (no fill)                     42,049          41,954
Lower trunk wire outside stacks     144.7 um        7.8 um
==================================  ==============  ==============

The own checks on top-route-2 (``make layout-checks``): flat timing passes in both
modes at all three corners (setup +61.3 ps at SS, hold +8.2 ps at FF in func),
insertion 430.5 ps and skew 62.2 ps over 34,698 clk_core pins of both levels, SLVT 0%,
top region utilization 50.3%, channels 8.03 um. The trunk rule still fails on 229 jogs
of at most 0.21 um beside via stacks, which the README lists as open.

Placement itself ended at -49.5 ps at SS once the chains were stitched and the routed
slice's views replaced the placed slice's; the tree stage recovered it (+15.7 ps).
