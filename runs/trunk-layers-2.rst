trunk-layers-2: the clock trunk's lower pieces by class, at both levels
=======================================================================

The ``trunk_layers`` item of ``make check-rules-slice`` and ``make check-rules-top``
still failed on the release layout after the drawn via stacks and cell moves of
``runs/trunk-layers-1.rst``. This run takes the failing pieces class by class and
removes their causes in the layout flow: the ``pclk`` port, trunk cells under a
supply strap, and clock gates on trunk nets. It is judged with the corrected rule of
``checks/rules.tcl`` (``checks/README.rst``, "Product rules"), in which a via's
landing and the metal that the kit's minimum area forces on it belong to the stack.

The layout before is commit 871d7a6, rebuilt here on four threads. It gives the
release layout's figures to the last digit (91 pieces under the old rule, flat setup
+77.8 ps, skew 52.1 ps), so the release databases serve as its record. The settings
had raised every layout stage to eight threads whatever the command line gave, and
871d7a6 keeps them to it. The layout after is commit 68d1fba, built with
``make THREADS=4 slice-gds slice-views top-gds`` and checked after the merge of the
corrected rule. Commit 539008d changes comments only, and the layout rebuilt on it
gives the same figures.

Classes on the layout before
----------------------------

Each piece was traced to the pins, supply shapes and cells around it on the final
databases. Under the corrected rule the slice has 2 pieces and the top 29:

======================================  =====  ====
Class                                   Slice  Top
======================================  =====  ====
Clock port on a lower layer             0      1
Pin under an M5 strap, stack steps      1      7
Clock gate's CLK pin on a trunk net     0      8
Abutting trunk cells joined on M2       0      2
Stack rebuilt by the router, other      1      11
======================================  =====  ====

::

    FAIL trunk_layers: 29 pieces below M6 outside via stacks, 0 off the pins, 0.022 to 0.203 um, 3.1 um in all
      pclk M4 0.203 um at 0.000 72.336; clk_trunk_pad_clk_trunk_riser1_1_out M4 0.196 um at 185.317 10.320;
      clknet_leaf_25_clk_core M5 0.191 um at 54.000 27.157; ...

Clock ports
-----------

The pin placer put ``pclk`` on M4 with the other west-edge pins, and a port gets no
drawn stack, so the router left 0.203 um of M4 at the die edge. The top floorplan now
moves ``pclk`` to M6 in its pin plan, right after the pin placer, onto the nearest M6
track that keeps the placer's four tracks from every other M6 pin. Placement, the
tree and everything after it see the pin on M6 from the start::

    pclk on M6 at 72.656 um, placed on M4 at 72.348 um

``clk_core`` was already on M6 at the top, and the slice's ``clk_core`` pin is on M6,
a trunk layer of the slice, so neither changed. The port class is gone.

Trunk cells under a strap
-------------------------

A trunk pin under an M5 strap has no straight stack, and the stack steps on M4 to
the first free M5 track. At the top the M5 VSS strap along the core's west edge
(1.108 to 1.228 um) covered the A pins of ``clk_tap_top``, ``clkbuf_0_clk_core`` and
``clkbuf_leaf_1_pclk`` in the second site of their rows. In the slice
``clkbuf_4_7_0_clk_core/A`` sat under a VSS strap, and the route stage's cell moves
found no place for it within 16 sites. Two things held the move back. The stack test
counted the pins of the placed cells that the moved cell would cover, although the
legalizer pushes those cells aside. And two sites east, where its A pin clears the
strap, its Y pin comes within 0.5 um of its load (0.414 um).

The clock stage of both levels now clears the trunk pins before repair and the last
legalization, so that repair and the legalizer work around the moved cells, which
are held (FIRM). At the top, trunk cells in the first five sites of a row move east
of the west strap first. The move ignores the shapes of the placed cells under the
moved cell, and its fallback keeps 0.25 um instead of 0.5 um from the net's other
pins, which kept the pins apart on M2 on both levels here. The route stage repeats the move as
before::

    slice  trunk cells moved to clear their pins: 30, left without a stack: 0
    top    trunk cells moved off the west strap: 2
           trunk cells moved to clear their pins: 151, left without a stack: 4

In the slice every trunk pin now gets a drawn stack (135 of 135). At the top one
strap piece is left, at ``clk_gate_pad_u_scatter_g_stream_2_u_queue_g_slot_9_u_gate_u_icg_1/A``,
a balance pad that is held with the trunk and found no free place (M4, 0.124 um).

Clock gates on trunk nets
-------------------------

The tree builder hangs a gate's CLK pin on the net of the next level's buffers where
that balances the gated branch, and the net is then a trunk net with the gate's thin
pin on it. On the layout before, 53 ICG CLK pins sat on 18 trunk nets at the top and
20 on 7 in the slice (counted with the flow's trunk search, ``trunk_nets``). The
balance adds more, because its pads in front of a gate make the gate's net drive a
buffer.

``flow/gate_drivers.tcl`` hands the gates of each such net to a copy of the net's
driver, fed from the driver's input and placed beside it, so the new net feeds gates
alone. The copy and then the driver take the buffer size whose arrival at their loads
comes closest to the one before. The slice does this right after its tree, and the
top right after the balance, so that the pads are in place and the balance holds::

    clock gates moved off the trunk: 7 driver copies, 0 nets without a buffer driver
    clock gates moved off the trunk: 21 driver copies, 0 nets without a buffer driver
    clkbuf_leaf_18_clk_core_gates: 4 clock gates on BUFx12f_ASAP7_75t_L at 336.8 ps (338.5 before),
      driver BUFx6f_ASAP7_75t_L at 335.8 ps (337.2 before)

Both levels now have no gate pin on a trunk net, and the gate class is gone.

Abutting cells and rebuilt stacks
---------------------------------

No M2 link between abutting trunk cells is left at the top, where the cell moves
now keep a net's pins at least 0.25 um apart. What is left is mostly the router's
own work on stacks that were drawn. Of the 13 pieces at the top, 8 are M5 runs of
0.08 to 0.25 um at drawn stacks. On the two we traced, the router ran its M6 wire on
a track of its own and joined the stack's M5 landing to it on M5. At
``clkbuf_2_0__f_clk_channel0/A`` the drawn landing is at y = 16.62 um and the M6
wire at 16.40 um (0.247 um of M5), and at ``clkbuf_4_1__f_clk_core/A`` they are
0.21 um apart under an M8 VSS strap. Four are M3 pieces of 0.03 to 0.09 um at
pins, one of them at ``clkbuf_0_clk_core/Y``, which got no drawn stack, and one is
the strap piece above.

The slice's three pieces are the router's work too. Two are M4 steps of 0.082 and
0.083 um against the allowance of 0.081 um. At the one we traced
(``clkbuf_leaf_6_clk_core_gates/A``) the router stretched the short M4 step to the
kit's minimum area on the side away from the stack. The third is an M2 piece of
0.055 um against 0.051 um at ``clkbuf_2_4__f_clk_core/A``.

Commits
-------

=========  ==============================================================
Commit     Change
=========  ==============================================================
871d7a6    Layout stages keep to the command line's thread count
7fddfa5    ``pclk`` on M6 in the top floorplan's pin plan
0ecd2b5    Clock gates of trunk nets moved to driver copies, both levels
13256ec    Trunk pins cleared of the M5 straps at the clock stage
68d1fba    The finish stage's trim leaves the tap driver copies out
=========  ==============================================================

Results
-------

The slice was rebuilt from its clock stage and the top from its floorplan, since the
slice's views changed. Setup is read at SS and hold at FF, in ps.

====================================  ==================  ==================
Figure                                before (871d7a6)    after (68d1fba)
====================================  ==================  ==================
Slice trunk pieces, longest           2, 0.094 um         3, 0.083 um
Slice pieces under the old rule       3                   3
Top trunk pieces, longest             29, 0.203 um        13, 0.247 um
Top trunk length in all               3.1 um              1.6 um
Top pieces under the old rule         91                  53
Top trunk nets                        91                  133
ICG CLK pins on trunk nets            20 slice, 53 top    0, 0
held_tracks, padding                  PASS, PASS          PASS, PASS
Router violations, slice / top        0 / 0               0 / 0
Global route overflow, slice          2 edges             1 edge
Global route overflow, top            8 (6 channel)       5 (2 channel)
Slice setup / hold, finish            +105.9 / +10.2      +85.5 / +10.6
Top setup / hold, finish              +83.7 / +14.4       +81.1 / +14.6
Flat setup / hold (func)              +77.8 / +10.2       +74.6 / +10.6
Flat setup / hold (shift)             +279.3 / +10.2      +279.5 / +10.6
Flat skew / insertion, clk_core       52.1 / 421.8        53.4 / 423.0
Flat skew / insertion, pclk           14.6 / 123.9        16.0 / 107.1
Slice core utilization                47.0%               47.0%
Top region utilization                51.4%               52.1% (FAIL)
Top cells, final                      44,559              45,534
Top hold buffers, final               5,822               7,309
====================================  ==================  ==================

At the top the overflow counts gcell edges over the adjusted capacity in the first
global route, all with free tracks. In the slice it is the last round's line of the
first global route. ``check-clock-tree``, ``check-flat-timing`` (both modes,
all corners) and ``check-gate-copies`` pass. The trunk nets of the top grew because
the balance put 46 pads in front of early gated clusters on this placement, where it
put 2 before, and each pad's input net drives a buffer.

What failed or is still open
----------------------------

The top region reaches 52.1% against the limit of 52% of ``check-cell-mix``. The
final top has 7,309 hold buffers against 5,822. The clock stage's hold repair on
placement estimates puts in 2,597 against 1,889. The finish stage's repair on the
extracted wires found no endpoint under the 10 ps margin before and padded the
narrowly met ones with 164 buffers. Now it finds 4 under the margin and puts in
2,387, most of them at scan inputs (814 at ``u_scatter.g_stream``, 464 at
``u_merger.leaf``) and at ``u_ingress.entry`` (473). The registers of
``u_ingress.entry`` are clocked 10 ps later than before (434.1 against 423.8 ps on
average at SS).

To see where the growth comes from, the top was built again from the same placement
without this run's steps in the clock stage, and with the driver copies and the
west-edge step but without the clock stage's move off the straps. The route stage
was the committed one in both. The hold figures are the buffers of the clock stage's
repair and of the finish stage's repair:

==========================================  ============  ============  ======  ======
Top layout                                  clock stage   finish        region  pieces
==========================================  ============  ============  ======  ======
Before (871d7a6, release placement)         1,889         164           51.4%   29
New placement, no own clock steps           2,424         2,194         52.1%   22
New placement, copies and west edge         2,588         2,246         52.0%   not read
New placement, all steps (68d1fba)          2,597         2,387         52.1%   13
All steps, ``pclk`` left on M4              1,771         1,696         51.2%   12
==========================================  ============  ============  ======  ======

The growth comes with the new placement, which the pin move and the new slice views
bring. Without any of this run's clock steps the top region is at 52.1% as well, and
the finish stage's repair pads 2,274 narrowly met endpoints. On that placement the
tree builder left 46 gated clusters early by 13 to 20 ps (2 before), which the
balance padded up to the top tree's mean. The driver copies add about 160 hold
buffers at the clock stage, although each copy meets its gates' mean arrival to
within about 3 ps, and the move off the straps adds 9. The copies themselves take
about 4 um2. The copies-only layout reads 52.0% but is still over the limit.

The last row is the whole flow of 68d1fba without the pin move of 7fddfa5, built
from the floorplan on the same slice views. Its placement gives 24 cluster pads, the
region comes to 51.2%, and it keeps 12 pieces, the ``pclk`` port's 0.203 um of M4
and 11 of the router's. Its flat skew is 58.2 ps and its flat setup and hold in
``func`` +75.5 and +10.6 ps. So the region's figure follows the placement that a
small change of the pin plan draws, as it did in attempt four of
``runs/trunk-layers-1.rst`` (52.6% and 52.7% with ``pclk`` moved in the floorplan),
and a margin of 0.6 points is not enough to absorb that. We did not bring the
region back under 52% with ``pclk`` on M6. Either the changes of the top's hold
repair win the 0.1 point back, or 7fddfa5 is left out and the port class stays open.

Both levels still fail the trunk rule, on the rebuilt stacks above and one strap
piece at the top. The slice's worst setup fell from +105.9 to +85.5 ps on a path
between two merge leaves whose launch clock comes 34 ps after its capture clock.
It passes with margin, and the flat setup is still set by the top.

Four other ways were tried and dropped:

* Marking every gate as a leaf of the tree builder (run A0). The gated branches got
  no tree of their own, and the slice's insertion rose from 224 to 644 ps with a
  skew of 172 ps.
* The driver copies ahead of the balance at the top (run A). The copies of the
  channel tap drivers took their gates out of the taps' branches, which the balance
  then did not pad, and the flat skew of ``clk_core`` reached 257.9 ps. That layout
  gave 61 pieces under the old rule and a top region of 52.9%.
* Drawing the stacks as fixed wires (run C, route stage only). The router reported
  40 faults on fixed wire and left 25 pieces instead of 13.
* Drawing the top's stacks on up to M7 (run E, route stage only, on the same clock
  stage). The routed top had 29 pieces instead of 13.

``check-abstract`` (6 and 2 items) and ``check-models`` (12 items, within 1.21 ps of
flat timing) pass on the views of this layout. The sign-off command, the scan shift
checks and ``doc-tables`` were not run on it. ``doc/integration.rst`` (Clocks) and
the pin table of ``doc/integration_pins.rst`` still describe release-1.0, with
``pclk`` on M4 at 72.348 um.
