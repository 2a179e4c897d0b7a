Slice placement on the first RTL
================================

This was the first run of the slice from its synthesized netlist through
global placement, with the SS libraries, 5% derates, 33 ps of setup
uncertainty and ideal clocks. It settled the floorplan size and showed that
the slice meets the cycle before the clock tree, by a small margin.

Floorplan
---------

The netlist has 9,221 flops, all mapped to ``DFFHQNx*`` and swapped for
``SDFHx*`` after the floorplan, and 130 clock gates. Counting each flop as
its scan twin and each cell with five or more signal pins with its two
padding sites, the cells take about 6,420 um2 against the plan's 4,000.
At 47% with the macros (3,559 um2) the core comes out at 111.8 x 190.1 um,
against the plan's 98 x 166 um. Global placement then reported::

    [INFO DPL-0009] Utilization: 45.6%
    [INFO GPL-1019] Final overflow: 0.0985

Timing
------

The first run missed by 17 ps on a single endpoint. The path starts at the
root node of the merge tree (``u_tree.u_subtree.u_node.arrived0``) and runs
through the tile sequencer's remaining-count arithmetic, a ripple of ten
``FAx1`` carry stages, into ``u_tile_seq.tile_left[11]``::

    _52848_/CON (FAx1_ASAP7_75t_L) .. _52894_/CON (FAx1_ASAP7_75t_L)
    1061.5   data arrival time
     -17.2   slack (VIOLATED)

The RTL changed before the next run (tile sequencer and leaves among
others), and the same flow on the new netlist met with 36.9 ps. The worst paths are now
inside the leaf FIFOs (``leaf[12].u_leaf.slot[0][17]`` to ``slot[0][14]``,
about 20 gates, with a 17-pin enable net).

A third run on the same netlist stitched the four scan chains after global
placement (2,314 flops each). The short links from each flop's output to the
next scan input cut the ideal hold slack, and the new loads cost 6 ps of
setup.

==============  ==========  ==========  ===============
Figure          First RTL   Second RTL  Chains stitched
==============  ==========  ==========  ===============
Cells           32,440      33,395      33,395
Setup WNS       -17.2 ps    36.9 ps     31.1 ps
Setup TNS       -17.2 ps    0.0 ps      0.0 ps
Hold (ideal)    39.2 ps     37.3 ps     11.8 ps
Utilization     45.6%       45.7%       45.7%
==============  ==========  ==========  ===============

Not checked
-----------

The clock tree, routing and the fast corner were not run, so setup will
lose the tree's skew and hold is only the ideal-clock figure. The chain
order was not simulated. The core grid leaves 110 ``PDN-0110`` warnings on one M5 strap at
the pin edge of the west banks, where the strap only touches the ends of
their M4 supply pins. The RTL was still changing between the two runs.
