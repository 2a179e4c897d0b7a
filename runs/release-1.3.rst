release-1.3: release 1.2 rebuilt and ECO 1 signed off from a clean checkout
=============================================================================

Commit 8a6280e was cloned into an empty folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record`` ran in 89 minutes (14:47 to 16:17). It built
both levels of release 1.2 and signed them off with their own configurations, ran
release 1.2's own checks, then made the patched copy, synthesized it, ran the
equivalence script, wrote the cones, ran the ECO stage on release 1.2's routed top,
merged the GDS, wrote release 1.3's views and signed the ECO off with its own
configuration and own checks. ``make views eco1-views`` then found every view up to
date. The record is commit 44aae2a (8a6280e with ``runs/signoff.csv`` recorded, the
ECO's rows new; the same change is d0f789d on the main line), on which the release
bars ran.

Sign-off
--------

::

    SIGNOFF PASS isb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS isb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS isb_top_eco1: 32 passed; not applicable: antenna, record

These are runs signoff-slice-13, signoff-top-11 and signoff-eco1-1. The planted
faults were caught 6 of 6, 12 of 12 and 12 of 12. The ECO's frozen, goals and
rebuilt checks::

    PASS  frozen       7 of 7 items passed, 218 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 120 s

================================  ============  ============  ====================
Figure                            Release 1.2   Release 1.3   Run
================================  ============  ============  ====================
Top setup at the worst corner     +65.3 ps      +64.9 ps      signoff-top-11,
                                                              signoff-eco1-1
Top hold at the worst corner      +2.3 ps       +3.4 ps       as above
Top cells, synthesized            31,725        32,268        as above
Cells of both levels              120,463       120,925       as above
Cell area of the top              6,607 um2     6,712 um2     as above
Wire length of the top            340,802 um    350,290 um    as above
Power at TT, workload             189.7 mW      188.7 mW      as above
Static drop, top                  1.527%        1.526%        as above
Mutants of 30, main bench         29            28            as above
Coverage, lines / branches        99.5 / 98.9%  99.5 / 98.9%  as above
Cells added / removed             .             951 / 254     signoff-eco1-1
Cells moved / resized             .             0 / 0         signoff-eco1-1
Nets routed again                 .             1,644         signoff-eco1-1
================================  ============  ============  ====================

The ECO's bounds were 1,150 cells added, 400 removed, 0 moved, 0 resized and 2,000
nets routed again. The ECO's mutant draw left survivor 16 (slice 3's cursor table
address bit 3 stuck at 1), which no port can show; the extra bench's check that
catches it was written afterwards (``doc/design_review.rst``, Mutants that
survive). In this run release 1.2's top caught 30 of 30 with the extra bench, after the
command set one mutant aside by its rule and drew another.

Release bars
------------

On the record commit 44aae2a, in the same build, ``signoff run --release`` passed on
the slice and on the ECO, each into its own ``--out``::

    SIGNOFF PASS isb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS isb_top_eco1: 33 passed; not applicable: antenna

These are runs release-slice-7 (12 min 22 s) and release-eco1-1 (39 min 55 s). The
ECO's planted faults were caught 12 of 12 again, and its record check passed 18 of 18
figures. At a release only the main bench counts: the ECO's mutants were 28 of 30 and
18 of 20, with the same survivors as in signoff-eco1-1.

The sampled DRC of the ECO top ran twice more, with seeds 2 and 3, each on its own
into its own ``--out`` (32 to 33 min each), and passed both times::

    PASS  drc          3 of 3 items passed, 1982 s
    PASS  drc          3 of 3 items passed, 1946 s

Over the three draws (signoff-eco1-1, seed 2 and seed 3) 331 of the top's 1,040
windows were judged, all clean. ``checks/drc_windows.py --shapes`` with the stage's
``reports/eco_cells.txt`` names the 22 judged windows that hold new cells, by the
centre of their densest layer::

    (5.78, 53.98), (5.78, 63.79), (6.4, 73.6), (6.4, 132.49), (6.43, 44.17),
    (17.01, 53.97), (17.01, 73.6), (17.06, 44.17), (17.06, 122.69), (17.65, 63.79),
    (24.35, 73.6), (24.52, 152.12), (24.57, 132.49), (44.23, 73.6), (66.69, 93.23),
    (67.18, 73.6), (72.63, 132.49), (72.66, 73.6), (72.66, 112.86), (72.74, 152.12),
    (77.79, 193.32), (152.31, 190.54)
    drawn shapes judged: 914 of 951, not judged: 37

913 of the new cells lay in the windows of the recorded run and one more in a window
of seed 2. Of the 37 left, 13 stand in the row at y = 68.58 um and many others near
x = 10 um, on the seams between judged windows, where no window holds them with the
0.5 um that the lookup asks; the others lie in windows that no draw took. The first
start of these two draws ran beside the ECO's release run with two workers each and
was stopped after 37 windows, since it would have taken over two hours; it was run
again once the release run had ended.

Release 1.2 rebuilt
-------------------

The rebuild is byte-identical to the release 1.2 build of commit a8cfdbb in every
file that the ECO and the views read (SHA-256, first 16 digits):

==============================================  ================
File                                            SHA-256
==============================================  ================
``isb_slice/final.def``                         bd9ebd3831008786
``isb_slice/final.v``                           b372088ece196111
``isb_slice/final.spef``                        f2e150342bbafba7
``isb_slice/views/isb_slice.lef``               c5ba139c822dd22b
``isb_slice/views/isb_slice_slow.lib``          5785e294ac967813
``isb_slice/views/isb_slice_typical.lib``       9aaf7f52055abd27
``isb_slice/views/isb_slice_fast.lib``          adceeff9d6eef78e
``isb_top/final.def``                           5c9fea5f88d0d104
``isb_top/final.v``                             c3bb4a5f7963d8d6
``isb_top/final.spef``                          f9e6bd8cdb03d024
==============================================  ================

Release 1.2's views in ``build/views`` are byte-identical to the release's too, all
13 files but the top's GDS. Release 1.3's abstract and its copies of the slice's
netlist and SPEF equal release 1.2's.

The slice's GDS of this run (b23e691145c2fd74) is the one that both the slice's and
the ECO's sign-off read. It differs from the a8cfdbb build's in 930 bytes, the date
fields that the GDS merge writes into every cell, and KLayout's layout comparison
finds the two layouts equal. The ECO's final DEF (bd6bd473a9403b58) equals that of
run eco1-stage-3, so the committed pictures show this layout.

ECO stage
---------

::

    eco diff: 36 register, 1 gate, 136 new, 0 old, 32 resting on new registers
    cones: 69 changed registers and gates (32 resting on new registers), 136 new, 759 cells, 492 edge nets
    eco: 69 changed pins, 254 cells of old cones removed, 254 nets left unused
    eco scan: chain lengths 3586 3586 3584
    eco: 951 new cells, 254 removed, 1356 nets to route, 400 of them with old wires
    eco clock pins: 0 register clock pins outside 381.0 to 438.0 ps or over 60 ps of slew

Before detailed routing the 132 new register clock pins were estimated at 400.7 to
424.0 ps at SS with at most 41.6 ps of slew. The router ended with no violation.

Own checks on the ECO database
------------------------------

::

    rules: 3 passed, 0 failed
    PASS clock_pins/u_core_regs.g_stalls*: 136 clock pins, arrival 327.2 to 426.6 ps, slew up to 44.0 ps
    clock tree: 6 passed, 0 failed
    flat timing: 7 passed, 0 failed
    final utilization: 50.1% of 15221 um2 (1.08 to 79.49 um in x)
    abstract: 6 passed, 0 failed
    models: 12 passed, 0 failed
    scan shift: PASS, 37001 flops on 20 chains
    xprop: PASS, no unknown control output in 600 cycles after reset, 51 entries and 3 APB accesses

The 132 new register clock pins arrive at 409.7 to 426.6 ps at SS after routing,
with at most 26.5 ps of slew at SS; the four new gates' clock pins at 327.2 to
329.5 ps, as the ENTRIES gates' do. Insertion over both levels is 437.6 ps and skew
53.7 ps (release 1.2: 437.6 and 56.2 ps). The product rules pass with 1,940 lower
trunk pieces in via stacks and none outside, and 19,949 padded cells clear. The
top's SLVT share is 0% of 37,919 cells, with 8,030 LVT cells (release 1.2: 7,952),
and the west region ends at 50.1% (release 1.2: 49.4%).

Flat setup at SS fell from +42.7 to +34.1 ps, on the path from the core reset
synchronizer to ``ras3_valid``, which is also release 1.2's worst. A stall cone
takes the synchronizer's output as an edge, and its nearest copy is the
synchronizer's own output net, so that flop's output load rose from 1.1 to 1.7 fF
and its delay by 7 ps; the rest is the reference register of the output budget,
which the new clock pins move. The sign-off's own setup on this top is +64.9 ps,
against +65.3 ps in release 1.2 (``make report-paths`` on a build with the same
final DEF gave these paths). ``make eco1-report-inputs`` on that build lists the
stall event paths: setup at SS from +582.8 ps (``g_stalls[0]``, from ``rst_core_n``) and hold
from +99.7 ps (``g_stalls[1]``, from ``ras1_ready``), flat.

Not run
-------

The report commands outside ``make signoff`` other than ``eco1-report-inputs`` and
``eco1-liberty-arcs`` (report-classes, report-vt-leakage, top-hold-classes) were not
run on the ECO database.
