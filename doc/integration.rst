Isbergues-BIN integration notes
===============================

Isbergues-BIN is a hard block of 511.002 x 196.29 um (core 508.842 x 194.13 um,
run signoff-top-12) in ASAP7. It contains the top ``isb_top`` with its four chunk
buffers and four copies of the slice ``isb_slice``, and runs at 1 GHz on
``clk_core`` (the product's faster grade, release 1.2), with the APB registers on
``pclk``. The function and the register map
are in :doc:`plan` and :doc:`interface`. This note gives what the chip needs to place,
supply, clock, test and time the block.

Every figure names the run that made it. Release 1.6's power, drop, clock, scan
and model figures are in its section below (run release-1.6, sign-off runs
signoff-top-16 and signoff-slice-19); the sections of earlier releases keep their
own runs' figures. The pins, the abstract and the held tracks are the same in
releases 1.2 to 1.6, and their figures come from run release-1.2, as do the other
layout figures that this note names with that run. A few figures of the views come
from run views-1.

Release 1.6
-----------

Release 1.6 is release 1.5 with one defect of its APB side mended (:doc:`plan`,
Release 1.6). The top is built again from RTL on the same outline, and the slice is
release 1.5's, with the same netlist, layout and views. For the chip nothing moves:
the abstract ``isb_top.lef`` is byte-identical to release 1.5's, and so are the pins,
the supply straps and the held M7 tracks. One change concerns the chip. An APB
master that is reset with ``presetn`` may leave its access as the pin falls, and the
block then executes none of the fields that the master leaves on the idle bus. The
top's GDS, netlist, SPEF, timing models and mode SDCs are new.

=========================  ===========  ===========  ==================
Power at TT, workload      Release 1.6  Release 1.5  Run (release 1.6)
=========================  ===========  ===========  ==================
Block (the top's figure)   115.5 mW     115.2 mW     signoff-top-16
One slice                  22.01 mW     22.01 mW     signoff-slice-19
=========================  ===========  ===========  ==================

The static drop is 1.077% at the top and 0.199% in a slice, against the budgets of
1.6% and 0.4%. The clock tree's insertion delay is 363.8 to 427.5 ps at SS over every
register and all 32 memory clock pins of both levels, with 63.6 ps of skew, and the
mean arrival at the top's registers is 395.9 ps at SS and 238.9 ps at FF
(``check-clock-tree`` and signoff-top-16). The scan chains hold 37,001 scan flops in
all, as in release 1.5 (``check-scan-top``).

The models of release 1.6 against release 1.5's (run release-1.5's views), new less
old in ps, largest change of each interface over its pins and both modes, from
``checks/liberty_arcs.py``:

==========  ====================  =========  =========  =========  ======================
Interface   Arcs                  SS         TT         FF         Pin of the SS change
==========  ====================  =========  =========  =========  ======================
record      clock to output       +49.6      +52.2      +56.4      ``rec_ready``
record      setup                 +70.2      +50.1      +31.1      ``rec_valid``
record      hold                  -86.4      -48.4      -29.1      ``rec_valid``
raster      clock to output       +110.8     +64.2      +39.8      ``ras0_entry[6]``
raster      setup                 +6.5       +3.6       +2.1       ``ras0_ready``
raster      hold                  -40.3      -19.9      +4.1       ``ras1_ready``
APB         clock to output       +78.1      +41.7      +28.9      ``prdata[4]``
APB         setup                 -33.7      -27.4      -22.1      ``psel``
APB         hold                  +32.8      +26.2      +21.5      ``psel``
resets      setup                 +209.7     +161.1     +132.9     ``rst_core_n``
test        clock to output       +62.5      +44.0      +34.2      ``scan_out[0]``
test        setup                 +89.5      +38.6      -20.2      ``scan_in[19]``
test        hold                  -74.1      -28.0      +20.3      ``scan_in[8]``
clocks      minimum period        +0.4       +1.6       +2.5       ``pclk``
clocks      clock tree            +22.6      +14.6      +10.7      ``pclk``
==========  ====================  =========  =========  =========  ======================

Every arc of release 1.5 is there and none is new. Some tables of ``rec_ready``,
``ras0_valid`` and ``pready`` have another size, so they are not compared. The block
still meets every port budget at every
corner (signoff-top-16), and the models agree with flat timing within 0.77 ps
(``check-models`` on release-1.6, tolerance 5 ps).

Release 1.5
-----------

Release 1.5 is release 1.4 with five defects mended in its RTL and constraints
(:doc:`plan`, Release 1.5), rebuilt from RTL on the same outline. For the chip
nothing moves: the abstract ``isb_top.lef`` is byte-identical to release 1.4's, and
so are the pins, the supply straps and the held M7 tracks. Two changes concern the
chip. The resets now take effect at the third edge of their clock after the pin
falls, so a transfer at the first two edges still completes (`Resets`_), and the
block no longer has a path from a reset pin to ``rec_ready``, ``ras{k}_valid`` or
``pready``. The GDS, netlists, SPEFs, timing models and mode SDCs are new.

=========================  ===========  ===========  ==================
Power at TT, workload      Release 1.5  Release 1.4  Run (release 1.5)
=========================  ===========  ===========  ==================
Block (the top's figure)   115.2 mW     115.8 mW     signoff-top-14
One slice                  22.01 mW     22.10 mW     signoff-slice-17
=========================  ===========  ===========  ==================

The static drop is 0.993% at the top and 0.199% in a slice, against the
budgets of 1.6% and 0.4%. The clock tree's insertion delay is 370.6 to 431.0 ps at SS
over every register and all 32 memory clock pins of both levels, with 60.3 ps of
skew, and the mean arrival at the top's registers is 404.2 ps at SS and 237.5 ps at
FF (``check-clock-tree`` and signoff-top-14). The scan chains hold 37,001 scan flops
in all, as in release 1.4 (``check-scan-top``), since the reset synchronizers, now
plain flops, stay off the chains.

The models of release 1.5 against release 1.4's (both rebuilt here, release 1.4
from commit 1644dea), new less old in ps, largest change of each interface over its
pins and both modes, from ``checks/liberty_arcs.py``:

==========  ====================  =========  =========  =========  ======================
Interface   Arcs                  SS         TT         FF         Pin of the SS change
==========  ====================  =========  =========  =========  ======================
record      clock to output       new table  -143.3     -121.1     ``rec_ready``
record      setup                 -164.8     -111.4     -73.7      ``rec_valid``
record      hold                  +72.3      +47.0      +29.9      ``rec_valid``
raster      clock to output       -151.4     -89.7      -58.8      ``ras0_entry[9]``
raster      setup                 +13.7      +14.1      +14.4      ``ras2_ready``
raster      hold                  +30.8      -14.7      -14.4      ``ras0_ready``
APB         clock to output       -193.3     -134.0     -57.2      ``pready``
APB         setup                 +47.6      +36.1      +28.3      ``psel``
APB         hold                  -44.3      -34.0      -26.8      ``psel``
resets      setup                 -724.3     -508.9     -398.0     ``rst_core_n``
test        clock to output       -57.1      -32.5      -44.0      ``scan_out[3]``
test        setup                 +82.4      +50.6      +33.7      ``scan_in[16]``
test        hold                  -73.9      -45.9      -31.2      ``scan_in[16]``
clocks      minimum period        +65.5      +42.7      +30.2      ``pclk``
clocks      clock tree            -22.7      -17.2      -13.5      ``pclk``
==========  ====================  =========  =========  =========  ======================

The ``func`` models no longer hold the combinational arcs from ``rst_core_n`` to
``rec_ready`` and ``ras0_valid`` to ``ras3_valid``, nor from ``presetn`` to
``pready``, nor a setup arc of ``rst_core_n`` to ``pclk``; the reset pins' setup arcs
now end at the synchronizers' first stages. ``rec_ready``'s clock-to-output tables at
SS have another size, so they are not compared. The block still meets every port
budget at every corner (signoff-top-14), and the models agree with flat timing
within 1.05 ps (``check-models`` on release-1.5, tolerance 5 ps).

Release 1.4
-----------

Release 1.4 has release 1.3's function, ports and register map, and gates the clock
of every SRAM macro inside the block, so that a macro is clocked only in the cycles
in which it is accessed (:doc:`plan`, Release 1.4). Both levels were rebuilt from
RTL on the same outline. For the chip nothing moves: the pins, their order and
shapes, the supply straps and the held M7 tracks are release 1.3's, and the
abstract ``isb_top.lef`` is byte-identical to release 1.3's (and release 1.2's),
because both floorplans place their pins from tables of release 1.2's places. The
pin table below therefore holds for all three releases.

The GDS, netlists, SPEFs, timing models and mode SDCs are new. The models hold no
power data, as before, so the chip should take the block's power from this table,
at TT on the workload testbench, with the macros' fixed power of the limits
included (3 mW a 256 x 64 macro, 2 mW each other), which makes the figures
estimates:

=========================  ===========  ===========  ==================
Power at TT, workload      Release 1.4  Release 1.3  Run (release 1.4)
=========================  ===========  ===========  ==================
Block (the top's figure)   115.8 mW     188.7 mW     signoff-top-12
One slice                  22.10 mW     36.92 mW     signoff-slice-14
=========================  ===========  ===========  ==================

The static drop falls with the power, to 0.974% at the top and 0.198% in a slice
against the budgets of 1.6% and 0.4%. The chip's own drop up to the straps is
outside this budget, as before. The clock tree's insertion delay is 372.3 to
429.7 ps at SS over every register and all 32 memory clock pins of both levels,
with 57.4 ps of skew, and the mean arrival at the top's registers is 400.0 ps at SS
and 236.4 ps at FF (``check-clock-tree`` and the finish report on release-1.4).

The arcs of the new models against release 1.3's, new less old in ps, largest change
of each interface over its pins and both modes, from ``checks/liberty_arcs.py``:

==========  ====================  =========  =========  =========  ======================
Interface   Arcs                  SS         TT         FF         Pin of the SS change
==========  ====================  =========  =========  =========  ======================
record      clock to output       +64.2      +153.6     +65.6      ``rec_ready``
record      hold                  -60.7      -38.3      +25.7      ``rec_data[10]``
record      setup                 +68.4      +43.3      +29.8      ``rec_data[10]``
raster      clock to output       +188.5     +87.3      -78.6      ``ras3_valid``
raster      hold                  -19.6      +11.2      +10.3      ``ras2_ready``
raster      setup                 +40.1      +22.5      +11.8      ``ras2_ready``
APB         clock to output       +110.3     +54.1      +52.5      ``prdata[9]``
APB         hold                  +54.6      +42.8      +33.5      ``pwdata[12]``
APB         setup                 -56.8      -40.4      -35.4      ``pwdata[12]``
resets      setup                 -89.4      -63.7      -49.0      ``presetn``
test        clock to output       -180.2     -112.8     -61.3      ``scan_out[0]``
test        hold                  -76.4      +44.7      +35.7      ``scan_in[15]``
test        setup                 +85.7      +47.2      -37.8      ``scan_in[15]``
clocks      clock checks          -63.4      -39.3      -26.2      ``pclk``
clocks      clock tree            +27.0      +20.3      +15.8      ``pclk``
==========  ====================  =========  =========  =========  ======================

Each figure is the largest change of any entry of the arc's tables, which lies at the
tables' largest input slew or output load, so it bounds the change rather than giving
it at the chip's operating point. The rebuilt top drives and loads its ports through
other buffers than release 1.3's, and the chip must time the block with the new
models. The block still meets every port budget of the pin table at every corner
(the sign-off's port checks, signoff-top-12), and the models agree with flat timing
within 4.95 ps (``check-models`` on release-1.4, tolerance 5 ps).

The scan chains are release 1.3's in number and length: chains 0 to 2 hold 3,586,
3,586 and 3,584 flops, chain 3 on ``pclk`` 89, and each slice's four chains 1,635,
1,635, 1,635 and 1,634, 37,001 scan flops in all (``check-scan-top`` on
release-1.4).

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 1, which adds the read-only counters STALL0 to
STALL3 at 0x030 to 0x03C (:doc:`interface`, APB registers). Addresses from 0x040 are
unmapped; in release 1.2 the map ended at 0x02C. The ECO was made on release 1.2's
routed top (:doc:`plan`, ECO 1), so the outline, the pins and their order, the
abstract, the supply grid and the slice are release 1.2's: the abstract
``isb_top.lef`` and the slice's netlist and SPEF are byte-identical to release 1.2's,
and the pin table below holds for both releases. ``make eco1-views`` writes release
1.3's views into ``build/views_eco1/``, with the same files as ``make views`` writes
for release 1.2 into ``build/views/``, and ``make signoff`` builds both.

The top's GDS, netlist, SPEF, timing models and mode SDCs are new. Each STALL counter
reads the raster port's ready from the same branch as the ENTRIES counter, so the
ready chain into the slice and the slice's own ``ras_ready`` budget are unchanged.
The arcs of ``ras{k}_ready`` in the new models differ from release 1.2's by these
largest amounts, new less old, in ps (``make eco1-liberty-arcs``; ``shift`` models
alike):

===============  ==========================  ======  ======  ======
Pin              Arc                         SS      TT      FF
===============  ==========================  ======  ======  ======
``ras0_ready``   hold, falling data          -5.7    -5.2    -4.7
``ras1_ready``   hold, falling data          -27.3   -19.2   -13.1
``ras2_ready``   setup, falling data         0.0     +2.8    +6.4
``ras3_ready``   setup, falling data         0.0     +2.3    +17.6
``ras3_ready``   setup, rising data          0.0     0.0     +5.4
===============  ==========================  ======  ======  ======

Every other arc of these pins moved by less than 0.1 ps, and their capacitance by
0.01 fF. The setup arcs at SS, which set the chip's budget, are unchanged, and the
hold arcs only fall. A falling ready now also starts the stall event, whose path into
the core registers is the longest one from ``ras2_ready`` and ``ras3_ready`` at the
fast corner. On the APB side the new decode lengthens the ``pclk`` paths: the
clock-to-output arcs of ``prdata`` grow by up to 7.3 ps and of ``pready`` by up to
18 ps at SS, the arc from ``presetn`` to ``pready`` by 28 ps, and the minimum
``pclk`` period from 672 to 736 ps, against the 10 ns of the port.

The new flops are on the top's ``clk_core`` chains 0 to 2, which now hold 3,586,
3,586 and 3,584 flops, 37,001 scan flops in all (`Scan and test`_ gives release
1.2's). The figures of release 1.3 come from its record, ``runs/release-1.3.rst``.

Outline and orientation
-----------------------

The block is an east-west rectangle and is characterised in R0 only. All of its
signal pins are on two edges:

* the west edge carries the record port, the APB port, both resets, the test
  controls, the scan ports and both clocks (``clk_core`` near the south-west
  corner),
* the north edge carries the four raster ports, each right above the slice that
  drives it, slice 0 westmost.

The south and east edges have no pins. Inside the outline the block uses every
layer from M1 to M9 (signals on M1 to M7, supply mesh on M8 and M9). The chip may
route over the block only on the held M7 tracks described below.

Pins
----

The table is written from the final top database by ``flow/top/pin_table.tcl``
(``make doc-tables``). A position is the centre of the pin along its edge, measured
from the south-west corner of the die, and the bits of a bus share a row, with their
span, as long as they share a clock. The two budget columns are the external
delays of each mode, explained under `Port budgets`_. The exact pin shapes are
in the abstract (``isb_top.lef``).

.. include:: integration_pins.rst

Supplies and static drop
------------------------

``VDD`` and ``VSS`` are the block's M9 straps in the second table above (release-1.2),
2.4 um wide and alternating every 5.12 um, so each net repeats every 10.24 um. Every strap is a
pin, and the chip's grid must reach every strap of both nets, because the block's
drop analysis holds each strap at the ideal supply.

The 2% static drop allowed on each rail is shared between the levels, because their
drops add. At 1 GHz the top takes 1.6% from its M9 straps to its cells, macros and
the slices' supply pins, and each slice takes 0.4% inside its own outline (at 900 MHz
the shares were 1.5% and 0.5%). The chip's own drop up to the straps is outside this
budget.

=================================  ======  ==================  ===============
Static drop                        Budget  Measured            Run
=================================  ======  ==================  ===============
Top, M9 straps to its cells and    1.6%    0.974%              signoff-top-12
the slices' pins
Slice, its M6 pins to its cells    0.4%    0.198%              signoff-slice-14
=================================  ======  ==================  ===============

The top's analysis loads every slice with the power of the slice's own sign-off run
(22.10 mW, signoff-slice-14). The whole block draws 115.8 mW at TT on the
workload testbench (signoff-top-12), against 188.7 mW in release 1.3 and 189.7 mW in
release 1.2, whose macros were clocked in every cycle. The SRAM macros
count with a fixed 3 mW (256 x 64) and 2 mW (the others) in both analyses, so the
power and drop figures are estimates.

Clocks
------

``clk_core`` enters on M6 at the west edge, 10.064 um above the south-west corner
(release-1.2), and its trunk runs east in the south channel to a riser beside each
slice. ``pclk`` enters on M6 on the west edge, a trunk layer like ``clk_core``'s, and clocks only the APB registers. It is asynchronous to
``clk_core``, and the block crosses between them only through two-flop synchronizers
and the four-phase request handshake (:doc:`plan`, Clocks, resets and modes). The
chip needs no phase relation between the two clocks.

==============  ===========  ======================  ==============
Clock           func period  Uncertainty in the SDC  shift period
                             (setup, hold)
==============  ===========  ======================  ==============
``clk_core``    1.000 ns     33 ps, 8 ps             10 ns
``pclk``        10 ns        33 ps, 8 ps             10 ns
==============  ===========  ======================  ==============

The insertion delay below runs from the pin to every register and macro clock pin of
both levels, at SS with derates off, all 32 memory clock pins included
(``check-clock-tree`` on release-1.4). The FF figures and the mean arrivals come from
the finish report of the same layout.

==============  ======  ==================  =======  ==================  ===========
Clock           Corner  Insertion           Skew     Mean at the top's   Run
                                                     registers
==============  ======  ==================  =======  ==================  ===========
``clk_core``    SS      372.3 to 429.7 ps   57.4 ps  400.0 ps            release-1.4
``clk_core``    FF      206.7 to 265.6 ps   58.9 ps  236.4 ps            release-1.4
``pclk``        SS      105.0 to 120.6 ps   15.6 ps                      release-1.4
==============  ======  ==================  =======  ==================  ===========

The chip's clock tree should treat ``clk_core`` as one sink whose own delay is the
mean arrival at the block's registers, because the port budgets count from that
arrival. A chip register that talks to the record or raster port then sees the same
edge as the block's registers, and its full budget. The mean over the top's own
registers is given above. The timing models need no such figure, because their
arcs start at the edge on the ``clk_core`` pin and already contain the block's
insertion delay, which is how ``check-models`` compares them with flat timing.

The block's own limits are 595 ps of insertion and 100 ps of skew at SS. The skew
moved between 55 and 100 ps over the six top layouts before release 1.0, and has
stayed between 49 and 57 ps on every layout since the gate copies and the balance on
global routes (runs top-clock-1 to trunk-eco-1), was 56.2 ps on release 1.2 and is
57.4 ps on release 1.4 with the memory clock gates in.

Resets
------

Both resets are active low and asynchronous. The block samples each pin in a
two-flop synchronizer at every edge of its domain's clock, so the chip may drive them
from any source without timing them to a clock. Both clocks must run while either
reset is low. Outside a reset either clock may stop at any time, and the block waits
until it runs again.

===============  =================  ===============================================
Reset            Minimum low time   A reset of this domain alone
===============  =================  ===============================================
``rst_core_n``   4 ``pclk`` cycles  Every core register, all four slices and every
                 (40 ns)            open chunk and batch are cleared, and records
                                    and entries in flight are lost. The counters and
                                    SCRATCH read 0. An APB access that waits for the
                                    core, or that starts while the core is in reset,
                                    ends with ``pslverr``.
``presetn``      4 ``pclk`` cycles  The APB side is cleared. Core traffic and the
                 (40 ns)            core registers go on. An access in progress is
                                    abandoned without a response, and a write that
                                    had already reached the core may have taken
                                    effect.
===============  =================  ===============================================

A reset takes effect at the third edge of its domain's clock after the pin falls, or
at the fourth when the fall meets the setup and hold window of the first. Until then
the ports work as usual, so a transfer at the first two edges completes, and its
record or entry is then lost with the rest of the traffic in flight. From the edge
at which the reset takes effect no transfer completes on the record or raster ports
(``rst_core_n``), or ``pready`` stays low (``presetn``), until the release.
``rec_ready``, every ``ras{k}_valid`` and ``pready`` change only just after an edge of
their own clock, so the chip sees every transfer either completed or not. After release the slices leave reset two ``clk_core`` cycles after the top. The
block's own start-up is covered by its valid and ready handshakes, so the chip needs
no wait count of its own. In test mode the synchronizers pass the pins straight
through, so the tester controls reset.

Port budgets
------------

Every port is registered right behind its pin. The budgets in the pin table are
external delays, the time that the chip may spend outside the block, counted from the
mean arrival of the port's clock at the block's registers. An input delay of 445 ps,
for example, means that the chip's launching register and its wire to the pin must
deliver the data 445 ps after that arrival, leaving the rest of the 1.000 ns cycle
to the block. The minimum external delay is 0 on every port, so the chip's data must
not change before that arrival. Every input is timed as driven by a
``BUFx2_ASAP7_75t_R`` and every output with a 10 fF load.

Ports that show no budget are the clocks, the resets, the test
controls (held by case analysis in both modes) and ``penable``, which the block does
not read because its APB side starts on ``psel`` and always inserts wait states.
The resets are bounded inside the block to one ``clk_core`` cycle from the pin to the
first stage of its synchronizer.

The scan ports keep their ``func`` budgets only so that they are timed. In ``func``
``scan_en``, ``test_mode`` and every ``scan_in`` bit must be held at 0.

Scan and test
-------------

Shift is full scan at 100 MHz with ``scan_en`` and ``test_mode`` at 1. Every flop but
the reset synchronizers' is on a chain, and each chain stays in one clock domain. The
top's own chains are 0 to 2 on ``clk_core`` and 3 on ``pclk``, and slice k has chains
4k+4 to 4k+7. A slice's chain runs through one input and one output register at the
top (``u_scan_stage``), which count in its length below. No chain crosses between the
clock domains, and the shift check drives both clocks from one source.

The lengths come from ``check-scan-top`` on release-1.4, which shifts a pattern
through every chain of the final netlists. A chain marked inverted returns the
complement of what went in, because the scan flops have only an inverted output and
that chain has an odd number of them.

==============  ========  =================  ===========
Chains          Clock     Length (flops)     Output
==============  ========  =================  ===========
0, 1            clk_core  3,586 each         as shifted
2               clk_core  3,584              as shifted
3               pclk      89                 inverted
4k+4 to 4k+6    clk_core  1,635 each         inverted
4k+7            clk_core  1,634              as shifted
==============  ========  =================  ===========

There are 37,001 scan flops in all (36,869 in release 1.2, before the stall
counters). The longest chain takes 3,586 shift cycles, about 35.9 us at 100 MHz. Capture is not covered. The constraints hold ``scan_en`` at 1 in
``shift`` and at 0 in ``func``, so neither the capture cycle nor a change of
``scan_en`` at speed is timed, and the shift check does not simulate capture. The
block writes no scan order file yet.

``test_mode`` enables every clock gate and passes the reset pins around their
synchronizers. While ``scan_en`` is high the SRAM chip enables are held off, so a
shift never writes a macro. The block has no memory test of its own.

Held M7 tracks
--------------

Every fourth M7 track of the kit's grid over the whole die is held for chip routing.
M7 runs north-south with its tracks at 0.016 + 0.064 k um from the block's west edge,
and a track is held where k is a multiple of 4, so held tracks repeat every 0.256 um.
The check on release-1.2 counted 1,996 held tracks of 7,984 M7 tracks over the
outline, with no block shape on any of them (``check-rules-top``).

The chip may run one north-south M7 wire of the kit's width (0.032 um) on each held
track, straight across the block. It must make its vias to M6 and M8 outside the
outline, because the block owns both layers inside it. The block is placed in R0 with
its west edge 0.016 um west of one of the chip's M7 tracks, so that every M7 track of
the block lies on one of the chip's. Other orientations are not characterised. Coupling
between chip wires on held tracks and the block's own M7 wires beside them has not
been analysed, so the block's timing assumes those tracks are empty.

A chip wire on a held track needs the M7 spacing (0.032 um) on both sides. The
abstract therefore cuts its M7 obstruction into strips that leave a gap of 0.096 um
centred on every held track, the track's own width plus the spacing on each side.
The first gaps lie at 0 to 0.064 um and 0.224 to 0.320 um from the west edge. The
block's own wires may use the neighbouring tracks, whose edges lie exactly 0.032 um
from a held track's edge. The strips are 0.160 um wide, and the kit asks 0.072 um of
spacing from metal that wide, which would close the gaps. They carry
``DESIGNRULEWIDTH 0.032`` instead, so a chip router spaces them as minimum-width
metal, which every M7 shape of the routed top is. A router then sees exactly the held
tracks free on M7. In ``check-abstract`` the router takes a held track for each of
two nets across the block and leaves every other M7 track alone (run release-1.2). No
rule deck has been run with a chip wire on a held track.

Timing models
-------------

There are six Liberty models, one for each mode (``func`` and ``shift``) and corner.
Each is written from the routed hierarchy, the top's final netlist linked with the
slice's and each slice copy with its own SPEF, in a session with only its own corner
loaded.

============  =====================================================
Corner        Rests on
============  =====================================================
slow (SS)     ASAP7 SS cell libraries and the macros' typical views
typical (TT)  ASAP7 TT cell libraries and the macros' typical views
fast (FF)     ASAP7 FF cell libraries and the macros' typical views
============  =====================================================

The SRAM macros (the four chunk buffers at the top and 24 memories in the slices) have
typical views only. Their arcs carry twice the cells' derate (10% against 5%), but a
path through a macro at SS or FF is an estimate, and so is every figure that rests on
one. Inside the block both modes meet setup and hold at all three corners when both
levels are timed flat (``check-flat-timing`` on release-1.2, worst setup +42.7 ps at
SS in ``func`` and worst hold +10.5 ps at FF in both modes). The check loads the three
corners in one session, and the output budgets then count from another reference
register than with one corner loaded; with the slow corner alone, as the sign-off
loads it, the worst flat setup is +60.7 ps.

The models are written from a copy of ``constraints/isb_top.sdc`` without its
``set_driving_cell`` lines. The setup and hold checks at the inputs contain the
block's 5% derates. The clock-to-output arcs are nominal, so the chip must apply its
own derate to them, as it does to its own cells. The reset bounds of the SDC end at
the synchronizers' first stages, and the model writer leaves such exceptions out. The reset ports'
arcs are therefore tighter than the block needs. The chip need not time the resets
at all (`Resets`_).

``check-models`` times every record, raster and APB port at SS and FF in both modes,
once on the model and once on the flat hierarchy, with the same 5% derates on both
sides, and compares the worst setup and hold slack of each port. The tolerance is
5 ps. That is below the 8 ps hold uncertainty of both clocks, so a model error within
it cannot use up the hold margin that the SDC keeps, and it still leaves room for the
model's table interpolation in load and slew. On release-1.2 the worst difference was
-1.19 ps (clock-to-output of ``ras0_valid`` at SS in both modes). The typical models
and the reset, scan and test ports are not compared.

Views and make targets
----------------------

``make views`` writes the views into ``build/views/`` from the final databases of
both levels, and a stage reruns only when the content of its inputs changes. On the
release 1.0 layout it wrote all 14 files in 1 min 22 s, and on releases 1.1 and 1.2
they were written within ``make signoff``, which builds them first.

==================================================  ==============================================
File                                                Content
==================================================  ==============================================
``isb_top.gds``                                     Layout of the block with the slice's GDS
                                                    merged in, the file that sign-off reads
``isb_top.lef``                                     Abstract with the outline, the signal pins,
                                                    ``VDD`` and ``VSS`` on the M9 straps,
                                                    obstructions over the whole outline on M1 to
                                                    M6, M8 and M9, and the M7 strips of
                                                    `Held M7 tracks`_
``isb_top_{func,shift}_{slow,typical,fast}.lib``    Timing models of each mode and corner
``isb_top.v``, ``isb_slice.v``                      Routed netlists of both levels
``isb_top.spef``, ``isb_slice.spef``                Parasitics of both levels. ASAP7 has one set
                                                    of extraction rules, so there is one SPEF a
                                                    level.
``isb_top_func.sdc``, ``isb_top_shift.sdc``         Constraints of each mode as the routed
                                                    hierarchy holds them, with the mode's case
                                                    analysis
==================================================  ==============================================

The mode SDCs are written by the timer, so the reset bounds list every register pin of
both levels, 113,712 lines a mode (releases 1.1 and 1.2). They have been read back by the timer and
not checked further.

``check-abstract`` holds the abstract to the routed top. It compares the outline and
every pin, checks that M1 to M6 are covered and every routed M7 shape lies in a strip,
that no strip overlaps or crowds a held track, and that the design rule width holds
for every routed M7 shape. It then routes two nets across the abstract in a small
chip, one of which enters between two held tracks, and needs both to cross on held
tracks without violations. On release-1.2 all 1,996 held tracks were open in 1,996 strips
and every item passed.

===========================  ==========================================================
Target                       What it makes
===========================  ==========================================================
``make views``               The hand-off views in ``build/views``
``make check-abstract``      The abstract against the routed top, and the route trial
``make check-models``        The SS and FF models against flat timing, within 5 ps
``make check-rules-chip``    The product rules on a chip's layout over the block
``make doc-tables``          The pin and supply tables above and the cell count by unit
                             in :doc:`plan`, from the final top
===========================  ==========================================================

The supply pins have not been tried in a chip router, and the abstract obstructs M8
and M9 over them as well.

Product rules on the chip's layout
----------------------------------

``check-rules-chip`` judges a chip's routed database over the block's outline. It is
given the database and the instance name of ``isb_top`` in it::

    make check-rules-chip CHIP_DB=path/to/chip.odb BLOCK=u_isb THREADS=4

A chip held as DEF is first read with the kit's LEFs and ``isb_top.lef`` and written
as a database. Without either variable the check fails with ``FAIL read``. Every
shape that the chip itself holds counts (wires, vias, supply, pins, obstructions,
fill and cells), while the abstract's own shapes do not.

=============  ==============================================================
Item           Rule
=============  ==============================================================
placement      The block is placed R0, and the chip's M7 grid (pitch
               0.064 um) has a track 0.016 um east of the block's west edge
held_m7        Every chip M7 shape over the block lies within the width of a
               held track
other_layers   No chip shape on M1 to M6, M8 or M9 and no chip cell over the
               block
=============  ==============================================================

The held tracks are counted from the block's west edge, so that edge may lie
0.016 um west of any of the chip's M7 tracks, not only of every fourth one. A chip
supply shape on M9 that lies on one of the block's straps of the same net is
allowed, because the chip's grid must reach those straps. The check needs a chip
database, so it is not part of ``make own-checks``.

We tried the check on small chip databases made in the router outside the
repository. Each holds the block as one instance of ``isb_top.lef`` at x = 0.576 um
(nine M7 pitches), with two chip nets routed across it on held tracks 100 and 1,000.

=====================================================  ===============================
Chip database                                          Result
=====================================================  ===============================
As routed                                              3 passed
With a chip ``VDD`` wire on the westmost ``VDD``       3 passed, 1 supply shape on the
strap                                                  block's straps
With a chip wire on M7 two tracks east of held track   ``FAIL held_m7`` (1 of 3 shapes)
500, and one on M6 across the block                    and ``FAIL other_layers``
                                                       (1 shape)
With the block moved 0.032 um east                     ``FAIL placement`` and
                                                       ``FAIL held_m7`` (2 of 2 shapes)
=====================================================  ===============================

The check does not judge the Pad layer, spacing between chip shapes and the block's
outline, coupling onto the block's M7 wires, or anything outside the outline.
``check-rules-top`` is meant for the block's own database. Given a chip, it judges
the chip's whole M7 against the chip's own grid and fails exactly the wires on held
tracks.
