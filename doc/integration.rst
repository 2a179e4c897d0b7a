Isbergues-BIN integration notes
===============================

Isbergues-BIN is a hard block of 511.002 x 196.29 um (core 508.842 x 194.13 um,
run signoff-top-4) in ASAP7. It contains the top ``isb_top`` with its four chunk
buffers and four copies of the slice ``isb_slice``, and runs at 900 MHz on
``clk_core``, with the APB registers on ``pclk``. The function and the register map
are in :doc:`plan` and :doc:`interface`. This note gives what the chip needs to place,
supply, clock, test and time the block.

Every figure names the run that made it. The current ones come from the layout of
run top-route-8 and the sign-off runs signoff-top-4 (top) and signoff-slice-6
(slice). They will be renewed after the final runs.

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
span, as long as they share a clock. The two budget columns are the external delays of each mode, explained under
`Port budgets`_. The exact pin shapes will be in the abstract
(``isb_top.lef``).

.. include:: integration_pins.rst

Supplies and static drop
------------------------

``VDD`` and ``VSS`` are the block's M9 straps in the second table above (top-route-8),
2.4 um wide and alternating every 5.12 um, so each net repeats every 10.24 um. Every strap is a
pin, and the chip's grid must reach every strap of both nets, because the block's
drop analysis holds each strap at the ideal supply.

The 2% static drop allowed on each rail is shared between the levels, because their
drops add. The top takes 1.5% from its M9 straps to its cells, macros and the slices'
supply pins, and each slice takes 0.5% inside its own outline. The chip's own drop
up to the straps is outside this budget.

=================================  ======  ==================  ===============
Static drop                        Budget  Measured            Run
=================================  ======  ==================  ===============
Top, M9 straps to its cells and    1.5%    1.417% (9.9 mV)     signoff-top-4
the slices' pins
Slice, its M6 pins to its cells    0.5%    0.322%              signoff-slice-6
=================================  ======  ==================  ===============

The top's analysis loads every slice with the power of the slice's own sign-off run
(34.89 mW, signoff-slice-6). The whole block draws 178.0 mW at TT on the workload
testbench (signoff-top-4). The SRAM macros count with a fixed 3 mW (256 x 64) and
2 mW (the others) in both analyses, so the power and drop figures are estimates.

Clocks
------

``clk_core`` enters on M6 at the west edge, 10.064 um above the south-west corner
(top-route-8), and its trunk runs east in the south channel to a riser beside each
slice. ``pclk`` enters on M4 on the west edge and clocks only the APB registers. It is asynchronous to
``clk_core``, and the block crosses between them only through two-flop synchronizers
and the four-phase request handshake (:doc:`plan`, Clocks, resets and modes). The
chip needs no phase relation between the two clocks.

==============  ===========  ======================  ==============
Clock           func period  Uncertainty in the SDC  shift period
                             (setup, hold)
==============  ===========  ======================  ==============
``clk_core``    1.111 ns     33 ps, 8 ps             10 ns
``pclk``        10 ns        33 ps, 8 ps             10 ns
==============  ===========  ======================  ==============

The insertion delay below runs from the pin to every register and macro clock pin of
both levels, at SS with derates off (``check-clock-tree`` on top-route-8). The FF
figures come from the finish report of the same layout.

==============  ======  ==================  =======  ==================  ===========
Clock           Corner  Insertion           Skew     Mean at the top's   Run
                                                     registers
==============  ======  ==================  =======  ==================  ===========
``clk_core``    SS      376.5 to 444.6 ps   68.1 ps  423.8 ps            top-route-8
``clk_core``    FF      216.9 to 264.8 ps   47.9 ps  251.6 ps            top-route-8
``pclk``        SS      88.3 to 101.5 ps    13.2 ps                      top-route-8
==============  ======  ==================  =======  ==================  ===========

The chip's clock tree should treat ``clk_core`` as one sink whose own delay is the
mean arrival at the block's registers, because the port budgets count from that
arrival. A chip register that talks to the record or raster port then sees the same
edge as the block's registers, and its full budget. The mean over the top's own
registers is given above, and the figure that the timing models carry on their clock
pin will replace it when the views land.

The block's own limits are 595 ps of insertion and 100 ps of skew at SS. The skew has
moved between 55 and 100 ps over the last six top layouts and is not settled.

Resets
------

Both resets are active low. They are asserted asynchronously and released through
two-flop synchronizers in the block, so the chip may drive them from any source
without timing them to a clock. Both clocks must run while either reset is low.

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

From the cycle in which ``rst_core_n`` is asserted no transfer completes on the record
or raster ports, and from the cycle in which ``presetn`` is asserted ``pready`` stays
low. After release the slices leave reset two ``clk_core`` cycles after the top. The
block's own start-up is covered by its valid and ready handshakes, so the chip needs
no wait count of its own. In test mode the synchronizers pass the pins straight
through, so the tester controls reset.

Port budgets
------------

Every port is registered right behind its pin. The budgets in the pin table are
external delays, the time that the chip may spend outside the block, counted from the
mean arrival of the port's clock at the block's registers. An input delay of 445 ps,
for example, means that the chip's launching register and its wire to the pin must
deliver the data 445 ps after that arrival, leaving the rest of the 1.111 ns cycle
to the block. The minimum external delay is 0 on every port, so the chip's data must
not change before that arrival. Every input is timed as driven by a
``BUFx2_ASAP7_75t_R`` and every output with a 10 fF load.

Ports that show no budget are the clocks, the resets, the test
controls (held by case analysis in both modes) and ``penable``, which the block does
not read because its APB side starts on ``psel`` and always inserts wait states.
The resets are bounded inside the block to one ``clk_core`` cycle from the pin to the
block's registers.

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

The lengths come from ``check-scan-top`` on top-route-8, which shifts a pattern
through every chain of the final netlists. A chain marked inverted returns the
complement of what went in, because the scan flops have only an inverted output and
that chain has an odd number of them.

==============  ========  =================  ===========
Chains          Clock     Length (flops)     Output
==============  ========  =================  ===========
0, 1            clk_core  3,542 each         as shifted
2               clk_core  3,540              as shifted
3               pclk      89                 inverted
4k+4 to 4k+6    clk_core  1,635 each         inverted
4k+7            clk_core  1,634              as shifted
==============  ========  =================  ===========

There are 36,869 scan flops in all. The longest chain takes 3,542 shift cycles, about
35.4 us at 100 MHz. Capture is not covered. The constraints hold ``scan_en`` at 1 in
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
The check on top-route-8 counted 1,996 held tracks of 7,984 M7 tracks over the
outline, with no block shape on any of them (``check-rules-top``).

The chip may run one north-south M7 wire of the kit's width (0.032 um) on each held
track, straight across the block. It must make its vias to M6 and M8 outside the
outline, because the block owns both layers inside it. The block is placed in R0 with
its west edge 0.016 um west of one of the chip's M7 tracks, so that every M7 track of
the block lies on one of the chip's. Other orientations are not characterised. Coupling
between chip wires on held tracks and the block's own M7 wires beside them has not
been analysed, so the block's timing assumes those tracks are empty.

A chip wire on a held track needs the M7 spacing (0.032 um) on both sides, so the
abstract must leave 0.096 um free around each held track, not only the track's own
width. The block's own wires may use the neighbouring tracks, whose edges lie exactly
0.032 um from a held track's edge. No rule deck has been run with a chip wire on a
held track, and the abstract's gaps will be checked against this when the views land.

Timing models
-------------

The views are built from the routed hierarchy with its extracted parasitics, one
corner per session, so each model is written with only its own corner loaded. There
are six Liberty models, one for each mode and corner.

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
levels are timed flat (``check-flat-timing`` on top-route-8, worst setup +26.2 ps at
SS and worst hold +10.4 ps at FF, both in ``func``). How closely the models follow
that flat timing at the ports will be measured by ``check-models`` when the views
land.

Views and make targets
----------------------

The views are written by ``make views`` into ``build/views/``. This target is not in
the Makefile yet, so its details and any figures will be added when it lands.

==================================================  ==============================================
File                                                Content
==================================================  ==============================================
``isb_top.gds``                                     Layout of the block with the slices' GDS
                                                    merged in
``isb_top.lef``                                     Abstract. Its M7 obstruction leaves the held
                                                    tracks free, so a chip router sees them open
                                                    over the block
``isb_top_{func,shift}_{slow,typical,fast}.lib``    Timing models of each mode and corner
``isb_top.v``, ``isb_slice.v``                      Netlists of both levels
``isb_top.spef``, ``isb_slice.spef``                Extracted parasitics of both levels
``isb_top_func.sdc``, ``isb_top_shift.sdc``         Constraints of each mode
==================================================  ==============================================

Two checks come with the views. ``check-abstract`` holds the abstract to the held
track rule, and ``check-models`` compares the Liberty models with flat timing of the
routed hierarchy on the record, raster and APB ports. The steps that exist today are:

========================  ============================================================
Target                    What it makes
========================  ============================================================
``make top-gds``          ``build/isb_top/final.gds``, with the slice's GDS merged in
``make slice-views``      The slice's abstract and one timing view per corner
``make layout-checks``    The product rules, clock tree, flat timing and cell mix
                          checks of both levels
``make doc-tables``       The pin and supply tables above and the cell count by unit
                          in :doc:`plan`, from the final top
========================  ============================================================

Product rules on the chip's layout
----------------------------------

The product rules check is ``checks/rules.tcl``. It runs in the router on one routed
database and prints three items (held tracks, clock trunk layers and padding). On a
chip database it is called like the top's own check, with the chip's database as the
top::

    make check-rules-top TOP_FINAL=path/to/chip.odb THREADS=4

The target also brings the slice's abstract up to date, which needs the block's
build. ``LEVEL=top`` is what the target passes, and a chip database needs its routed
signal wires and an M7 track grid, or the check fails on reading it.

Read against a chip, the three items judge less than integration needs:

* ``held_tracks`` takes the chip's M7 grid, which must start at 0.016 um with a pitch
  of 0.064 um, and fails every M7 shape on a held track anywhere on the chip. It sees
  the block's own M7 shapes at their placed position, from the block's abstract.
  Because it holds every fourth track of the chip's grid, it passes only when the
  block's west edge lies on a multiple of 0.256 um from the chip's origin, which is
  stricter than the placement rule under `Held M7 tracks`_. It does not limit itself to the block's outline, and it fails exactly
  the chip wires that the held tracks are for. Whether the chip keeps off M1 to M6,
  M8 and M9 over the block is not judged at all.
* ``trunk_layers`` holds the chip's own clock nets to the block's trunk layers (M6
  and M7). It knows only ``isb_slice`` as a partition, so the block's clock pin is
  not taken as a sink. Its result on a chip means nothing for the block.
* ``padding`` holds every placed standard cell of the chip with five or more signal
  pins to a free site on each side. It skips the block itself, so on a chip it judges
  the chip's own cells against the product's padding rule. It also fails a chip that
  has no such cell at all.

A check of the chip's shapes over the block's outline, which allows chip M7 only on
held tracks and nothing on the other layers, does not exist yet.

We tried the check on three small chip databases made in the router outside the
repository. Each holds the block as one instance of a stand-in abstract (the block's
outline, two pins, full obstructions on every layer but M7, and M7 obstructions that
leave 0.096 um free around each held track), a buffer and a register. None of this is
the real abstract, which does not exist yet, or a real chip.

=====================================================  ===============================
Chip database                                          Result
=====================================================  ===============================
Block at x = 40.96 um, on the chip's held-track        ``PASS held_tracks``
phase, no chip M7 wire
Same, with chip M7 wires on a held track over the      ``FAIL held_tracks`` on the two
block, on a held track outside it, and on a plain      held-track wires. The wire
track over the block                                   through the block's obstruction
                                                       is not reported
Block at x = 41.024 um, one M7 pitch off that phase    ``FAIL held_tracks``, 1,996
but still on the chip's M7 grid                        obstruction shapes of the block
=====================================================  ===============================

In all three ``trunk_layers`` passed on the chip's own clock net and ``padding`` failed
because the small chip has no cell with five or more signal pins.
