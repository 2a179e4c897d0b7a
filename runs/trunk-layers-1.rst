trunk-layers-1: straight via stacks on the clock trunk at both levels
=====================================================================

The ``trunk_layers`` item of the product rules check failed on the routed slice
(slice-route-7) and the routed top (top-route-8) on short lower-layer pieces where
the router lands a trunk net's via stack on a cell pin:

::

    FAIL trunk_layers: 22 pieces below M5 outside via stacks, 0.009 to 0.231 um, 1.9 um in all
      clknet_5_7__f_clk_core M4 0.231 um at 23.145 136.224; clknet_leaf_13_clk_core M2 0.198 um ...
    FAIL trunk_layers: 274 pieces below M6 outside via stacks, 0.000 to 0.220 um, 9.7 um in all
      clknet_leaf_16_clk_core M5 0.220 um at 59.328 44.420; pclk M4 0.192 um at 0.000 72.336; ...

Classes
-------

Each failing piece was traced to its pin, the vias around it and the track grids of
M1 to M7 by short router scripts on the routed databases.

In the slice, eight pieces sit at six pins that lie under or within 0.072 um of a
VSS strap on M5 (clkbuf_leaf_57_clk_core/A at x 23.157 under the strap at 23.172 to
23.292), so the stack steps on M4, or on M2, to the first free M5 track. Six are
links on M2 and M3 between a driver and a load that abut in one row
(clkbuf_4_5_0_clk_core/Y and clkbuf_5_7__f_clk_core/A, 0.057 um apart). Five are M3
and M4 stubs of a stack that the router moved one M3 track off the pin, and three are
M4 steps to an M5 track two or three pitches away with no strap near.

At the top, 170 of the 274 pieces are on M5, 153 of them beside the pin: the M5
column, or the M5 metal between the M4 and M6 tracks, misses the pin's shapes by a
few nanometres. 64 of those are at ICG CLK pins, whose thin M2 bar and short M1 bits
leave little room. The rest are steps on M3 and M4 to the next free track, M2 links
between abutting pads and risers of the spliced trunk
(clk_trunk_pad_clk_trunk_riser2_1/Y and clk_trunk_riser2/A), and the pclk port, whose
M4 pin at the die edge the router leaves on M4 for 0.192 um.

The router takes its own access point on the pin and puts each via on the nearest
usable track of the next layer. The M3 (0.036 um), M5 (0.048 um) and M2, M4 and M6
grids do not line up over a pin, so the stack moves by a track here and there, and
each step leaves a lower piece that the rule counts. A supply strap over the pin
pushes the step further, and two pins of one net side by side are simply joined on
M2. The router also adds min-area patches over the last 12 nm of the metal's end,
which count as pieces of their own where they miss the pin.

Fix
---

``flow/trunk_layers.tcl`` now holds the trunk search once (``trunk_nets``), used by
both route stages, and two steps of the route stage.

* ``clear_trunk_pins`` runs after the last legalization before detailed routing. A
  trunk cell whose pin has no free straight stack, sits within 0.5 um of another pin
  of its net, or would leave a patch beside the pin moves along its row by up to 16
  sites and is held there (FIRM). 30 cells moved in the slice and 107 at the top.
* ``draw_trunk_stacks`` draws a stack from an M1 shape of every trunk pin to the lowest
  trunk layer just before detailed routing, each via on the crossing of its two
  layers' tracks and every lower piece over the pin within one pitch plus the via
  enclosure, clear of supplies, blockages and the other stacks. 146 of 148 pins got
  one in the slice and 352 of 373 at the top.

The request for the trunk layers is the layout tool's own command, so it now sits in
the hook ``tools/net_layers.tcl``. The rule and its allowance in ``checks/rules.tcl``
are unchanged.

Results
-------

Three layouts were built at each level with ``make slice-final slice-gds slice-views``
and ``make top-final top-gds``, against slice-route-7 and top-route-8 before. The top
was rebuilt from its floorplan each time on the new slice views.

================================  ==============  ==============  ==============  ==============
Figure                            before          stacks          moves           patch-safe
                                                  (5704499)       (a2881e4)       (ef0d643)
================================  ==============  ==============  ==============  ==============
Slice trunk pieces, longest       22, 0.231 um    15, 0.237 um    2, 0.123 um     3, 0.075 um
Slice trunk length in all         1.9 um          1.5 um          0.2 um          0.2 um
Top trunk pieces, longest         274, 0.220 um   123, 0.243 um   92, 0.268 um    91, 0.192 um
Top trunk length in all           9.7 um          4.2 um          2.8 um          2.7 um
held_tracks, padding              PASS, PASS      PASS, PASS      PASS, PASS      PASS, PASS
Router violations, slice / top    0 / 0           0 / 0           0 / 0           0 / 0
Global route overflow, slice      1 edge          1 edge          1 edge          1 edge
Global route overflow, top        3 (0 channel)   3 (2 channel)   6 (1 channel)   10 (3 channel)
Slice setup / hold, finish        +104.7 / +10.4  +105.5 / +10.0  +104.6 / +10.3  +105.9 / +10.2
Top setup / hold, finish          +26.2 / +12.0   +57.3 / +14.8   +23.0 / +12.1   +32.7 / +14.8
Flat setup / hold (func)          +26.2 / +10.4   +57.3 / +10.0   +23.0 / +10.3   +48.5 / +9.5
Flat skew at SS                   68.1 ps         75.2 ps         66.9 ps         69.2 ps
================================  ==============  ==============  ==============  ==============

Setup is read at SS and hold at FF, in ps. The overflow counts gcell edges over the
adjusted capacity in the congestion report of the first global route, all with free
tracks. The slice's first global route is the one of slice-route-7, whose row in
``runs.csv`` gives 0 from the router's final table. On the last build
``check-flat-timing`` passes in both modes at all corners, ``check-clock-tree`` passes
(insertion 448.5 ps, skew 69.2 ps) and ``check-cell-mix`` passes (SLVT 0%, top region
51.1%, channels 7.92 to 8.50 um).

What is still open
------------------

The rule still fails at both levels. In the slice the three pieces left are an M4
step at a pin under a VSS strap where no free site was found
(clkbuf_4_7_0_clk_core/A), a stack that the router rebuilt one M5 track aside, and a
patch that makes an M4 piece 0.060 um long against its 0.059. At the top, 61 of the 91
are router patches on M5 of at most 0.045 um beside the pin, 41 of them at ICG CLK
pins. Where the M4 and M6 tracks fall in an ICG's row, the metal between them cannot
keep both its ends over the pin, and the router moves the upper via or patches the
wrong end. The pclk port is not given a stack (only cell pins are), so its 0.192 um
piece stays.

The top's global route overflow rose from 3 to 10 edges (3 in the south channel). The
first global route runs before either trunk step, and the route stage as it was
before this work gives the same 10 edges on the last top database, so the figure
follows the top's placement and tree, which were rebuilt on each new set of slice
views. It was not brought back to 3.

Sign-off
--------

The routing and DRC checks of the sign-off command were run once on each final
level (``signoff run signoff/isb_slice.toml --only routing,drc`` and the same for
``isb_top``). Both pass, with the deck run on the windows that it draws:

::

    isb_slice  PASS  routing      6 of 6 items passed, 272 s
               PASS  drc          3 of 3 items passed, 306 s
                       note: the deck ran on 40 of the die's 198 windows; --seed draws others
    isb_top    PASS  routing      6 of 6 items passed, 363 s
               PASS  drc          3 of 3 items passed, 1482 s
                       note: the deck ran on 208 of the die's 1040 windows; --seed draws others

Scan shift through the chains, the four-state run, the slice's and the top's timing
checks in the sign-off command and the whole sign-off of either level were not run on
this layout.

Attempt four: the pclk port, the west edge and the clock gates
--------------------------------------------------------------

This attempt went after the classes that the via stacks and the cell moves could not
reach. It started from the branch's current layout, on which ``check-rules-top`` gave:

::

    FAIL trunk_layers: 91 pieces below M6 outside via stacks, 0.000 to 0.192 um, 3.2 um in all
      pclk M4 0.192 um at 0.000 72.336; ... clk_tap_top_out M4 0.123 um at 1.221 9.888;
      clknet_0_pclk M4 0.123 um at 1.221 63.360

The pin placer had put ``pclk`` on M4, and a port has no drawn stack, so the router
left 0.192 um of M4 at the die edge. The three M4 pieces at x = 1.221 um belong to
cells in the second site of their rows (``clk_tap_top``, ``clkbuf_0_clk_core`` and
``clkbuf_leaf_1_pclk``), whose A pins at x = 1.206 to 1.262 um lie under the M5 VSS
strap along the core's west edge (1.108 to 1.228 um). Their stacks step east on M4
to the first free M5 track at 1.344 um. The moves of the route stage did not clear
them (``clk_tap_top`` and ``clkbuf_0_clk_core`` were left without a stack), because
the trunk root and the pads beside them are held.

53 ICG CLK pins sat on 15 trunk nets. None of them came from the balance pads: the
tree builder itself hangs clock gates on the same nets as the buffers of the next
level (``clknet_leaf_25_clk_core`` fed 8 gates and one buffer), and the tap drivers of
the channel feed a few gates next to their tree's root buffer.

Fix
~~~

The clock stage now moves ``pclk`` to the nearest M6 track that keeps the pin
placer's four tracks from the other M6 pins, at 72.656 um. This happens after
placement, because a port moved in the floorplan changed the placement and the tree
(132 and 110 trunk nets instead of 91 on the two layouts built that way, both with
the gate copies below, and both over the utilization limit at 52.6% and 52.7%).
After the balance, every cell on a trunk net that stands in the first five sites of
its row is moved east of the strap before it is legalized.

We also tried to take the clock gates off the trunk (ce86d42). Each trunk net with
gates handed them to a copy of its driver, fed from the driver's input, and the copy
and the driver were then sized back to the arrivals they had. That layout took 25
more pieces away, but hold repair grew and the top region reached 52.1% against the
limit of 52%, so the copies were taken out again (93cc933). Note that the message
of ce86d42 reads as a revert although that commit adds the copies.

Results
~~~~~~~

Both layouts were built with ``make top-gds`` on the slice views of the branch, which
did not change. The checks are ``check-rules-top``, ``check-flat-timing``,
``check-clock-tree`` and ``check-cell-mix``.

================================  ==============  ==============  ==============
Figure                            before          kept            gate copies
                                                  (48e1bd1)       (ce86d42)
================================  ==============  ==============  ==============
Top trunk pieces, longest         91, 0.192 um    72, 0.180 um    47, 0.256 um
Top trunk length in all           3.2 um          2.2 um          2.2 um
Pieces at ICG CLK pins            not counted     39              none on trunk
held_tracks, padding              PASS, PASS      PASS, PASS      PASS, PASS
Router violations                 0               0               0
Global route overflow, top        not read        6 (1 channel)   5 (2 channel)
Flat setup (func, SS)             +77.8 ps        +35.4 ps        +63.2 ps
Flat hold (func, FF)              +10.2 ps        +10.2 ps        passes
Flat skew / insertion at SS       52.1 / 421.8    51.5 / 422.4    53.2 / 429.6
Top region utilization            51.4%           51.3%           52.1% (FAIL)
================================  ==============  ==============  ==============

Skew and insertion are in ps. The kept layout has no piece at the ``pclk`` port and
none at x = 1.221 um. Its longest piece is an M4 step at a pad of the riser of
slice 1 (``clk_trunk_pad_clk_trunk_riser1_1_out`` at 185.328 10.320), and 39 of its
72 pieces are still at ICG CLK pins, 35 of them router patches on M5.

What is still open
~~~~~~~~~~~~~~~~~~

The rule still fails at both levels. The slice was not changed in this attempt, and
``check-rules-slice`` gives the same three pieces (0.060 to 0.075 um). The flat
setup slack of the kept layout is 42 ps below the one before, at the ``ras3_ready``
input into the raster skid registers of ``u_slice3`` (+35.2 ps), a path that neither
change touches. Every change before routing moves the top's repair, and we could not
tell in one layout how much of the loss that is. It still passes with margin, but the
loss is real on this layout. The gate copies were measured once, on one layout, and
the flat hold at FF of that layout was not written down beyond its pass. The sign-off
command, the scan checks and ``doc-tables`` for ``doc/unit_cells.rst`` were not run
on the kept layout. The pin table in ``doc/integration_pins.rst`` was regenerated
from it.

The release layout does not carry attempt four. On its one layout flat setup fell from
+77.8 to +35.4 ps, on a raster ready path into ``u_slice3`` that neither change
touches, and the rule fails there too (72 pieces against 91). We kept the layout with
the larger setup margin, so the clock stage's ``pclk`` move and west-edge step are
taken out again, and ``pclk`` stays on M4.
