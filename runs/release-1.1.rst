release-1.1: both levels from a clean checkout, with the trunk, hold and fault changes
======================================================================================

Release 1.1 is the layout built from a clean checkout of commit 624887f with an empty
``build/``. Against release 1.0 its flow carries the corrected trunk rule and the trunk
layout changes (runs trunk-layers-2 and trunk-eco-1), the scan chains reordered by
clock leaf after the top's tree (run top-hold-1), the fixed raster ready chains (run
ras-ready-1), the starting utilization check and the planted faults of every own
check. The RTL, the constraints and the locked limits are those of release 1.0.

Two fixes came from a whole top sign-off on the layout before the release, which was
not recorded. Its structure, equivalence and gate-level checks could not read the
netlist, because the ready chain's first cell and its output net had one name
(``ras0_ready_in``), and its electrical check found 18 pins over the slew limit at SS,
the SE pins of two clock gate copies under slices 1 and 2 at up to 0.60 ns. The chain's
cells are now named apart from its nets, and the top's clock stage repairs the design
once more after it copies and moves the gates (commit 096b369).

Runs
----

=====================  ==========  ==================================================  =========
Run                    Commit      Command                                             Time
=====================  ==========  ==================================================  =========
release-1.1 layout,    624887f     ``make signoff SIGNOFF_FLAGS=--record``: both       68 min
signoff-slice-8,                   levels from synthesis to GDS and views, the
signoff-top-6,                     slice's whole sign-off, the top's, then
own checks                         ``make own-checks``
views                  624887f     ``make views`` (up to date, nothing rerun)          3 s
tables and pictures    9a0f149     ``make doc-tables TABLE_RUN=release-1.1``, ``make
                                   final-images``
release-slice-2        9a0f149     ``signoff run signoff/isb_slice.toml --release``    15 min 47 s
release-top-2          9a0f149     ``signoff run signoff/isb_top.toml --release``      42 min 7 s
drc draws 2 and 3      9a0f149     ``signoff run ... --only drc --seed 2`` and ``3``,
                                   each level into its own ``--out``
=====================  ==========  ==================================================  =========

Commit 9a0f149 adds only the recorded ``runs/signoff.csv``. A later commit (7 lines of
``flow/trunk_layers.tcl`` shared in a proc, and the routed wires read through
``wire_shapes``) changes a layout input, and rerun from the release build the clock,
route and finish stages of both levels wrote byte-identical final DEF, netlist and
SPEF, so the release databases stand for it. The GDS that both sign-offs
judged are ``build/isb_slice/final.gds`` (sha256 484d8f8027a9d703...) and
``build/isb_top/final.gds`` (0b2265b169dba25f...), and ``build/views/isb_top.gds`` is a
byte copy of the second.

Sign-off
--------

Both whole runs pass, and their figures are in ``runs/signoff.csv``. The top's levels
check found the slice's run PASS on the same GDS and RTL, and the faults check planted
and caught all 6 faults of the slice and all 12 of the top.

==========================  ==================  ==================
Figure                      signoff-slice-8     signoff-top-6
==========================  ==================  ==================
Verdict                     PASS, 29 checks     PASS, 30 checks
Cells (synthesis)           21,933              31,384 (119,090 all levels)
Die area (goal)             17,378 um2          100,305 um2
                            (17,450)            (100,700)
Setup slack, worst          +94.3 ps            +76.4 ps
Hold slack, worst           +10.3 ps            +14.1 ps
Static IR drop              0.322% (0.5%)       1.417% (1.5%)
Power at TT, workload       34.92 mW            178.2 mW
Coverage, lines/branches    99.67% / 99.59%     99.45% / 98.93%
Mutants caught, all         86.7% (26 of 30)    100% (96.7% by the main bench)
Mutants caught, control     90%                 90%
DRC windows judged          40 of 198, clean    208 of 1,040, clean
Planted faults caught       6 of 6              12 of 12
==========================  ==================  ==================

The slice's worst setup fell from +115.6 to +94.3 ps, on ``u_tile_seq.tile_left``, with
the gate driver copies of its tree. The top's worst setup is the ``ras2_ready`` port
budget into ``u_slice2`` (+76.4 ps). Excerpt::

    PASS  drc          3 of 3 items passed, 2173 s
            note: the deck ran on 208 of the die's 1040 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 92 s
    SIGNOFF PASS isb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS isb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Release bars
------------

Both levels were then run whole with ``--release`` into their own folders
(``build/signoff-release``), with the record committed. At a release only the main
bench counts for coverage and mutants, and every figure must lie within 2% of the
record. Both pass, and the faults were planted and caught again::

    PASS  mutants      2 of 2 items passed, 919 s
    PASS  faults       6 of 6 items passed, 22 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  drc          3 of 3 items passed, 2410 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       12 of 12 items passed, 109 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS isb_top: 31 passed; not applicable: frozen, antenna, rebuilt

The slice caught 86.7% of its mutants (26 of 30) and 85% of the control mutants, and
the top 96.7% by the main bench (29 of 30, one set aside by rule) and 90%. Coverage
is 99.67% and 99.59% of lines and branches in the slice, and 99.45% and 98.93% at the
top.

Own checks
----------

``make own-checks`` ran in the same call on the release databases. Every check passes
but the trunk item of ``check-rules-top``::

    PASS trunk_layers: 35 trunk nets from clk_core on M5-M6, 314 leaf nets left out, 540 lower pieces in via stacks
    FAIL trunk_layers: 4 pieces below M6 outside via stacks, 0 off the pins, 0.082 to 0.127 um, 0.4 um in all
      (114 trunk nets from clk_core, pclk on M6-M7, 649 leaf nets left out, 1721 lower pieces in via stacks):
      clk_channel1 M5 0.127 um at 251.856 16.597; clknet_1_0__f_clk_channel2 M3 0.106 um at 322.020 17.185;
      clk_leaf_pad_clkbuf_leaf_16_clk_core_1_out M4 0.082 um at 77.497 191.616;
      clknet_1_0__f_clk_channel2 M3 0.082 um at 321.120 17.275
    PASS insertion/clk_core: 427.2 ps at u_merger.leaf[2].u_leaf.slot[3].stored[19]$_SDFF_PP0_/CLK over 36810 pins
    PASS skew/clk_core: 54.6 ps, from 372.6 ps at u_scatter.g_stream[3].u_stream.run_words[3]$_SDFFE_PP0P_/CLK to 427.2 ps
    PASS setup/func/slow: worst 69.2 ps
    PASS hold/func/fast: worst 10.6 ps
    PASS start_utilization: 50.8% of 15221 um2 (1.08 to 79.49 um in x) with padding (47.2% without), target 50% +/- 2
    final utilization: 48.8% of 15221 um2 (1.08 to 79.49 um in x)
    models: 12 passed, 0 failed
    scan shift: PASS, 36869 flops on 20 chains
    xprop: PASS, no unknown control output in 600 cycles after reset, 51 entries and 3 APB accesses

The finish stage's trunk ECO took the slice from 3 pieces to 0 in one round and the top
from 10 to 4 in its first round, and found no move in the other two::

    slice  trunk eco: 3 pieces before
           trunk eco round 1: 8 nets routed again, 0 pieces left
    top    trunk eco: 10 pieces before
           trunk eco round 1: 12 nets routed again, 4 pieces left
           trunk eco round 2: cells moved for straight stacks: 0 ()

The top's four pieces stay open (``signoff/pending``). ``clk_channel1``'s M6 wire lands
on another track than its stack's, whose only M6 landing is too close to another
net's wire, and the router joins them on M5. Neither pin of
``clkbuf_1_0__f_clk_channel2`` gets a drawn stack at any place in its row together with
the other, so the router makes its own access on M3. The pad
``clk_leaf_pad_clkbuf_leaf_16_clk_core_1`` has a straight stack with a 15 nm M4 step,
which the router stretches to the minimum area, 1 nm over the allowance, and no push
frees a place for it.

The top's hold repair put in 930 buffers (429 at the clock stage, 381 at routing, 120
in the finish ECO) against 5,822 in release 1.0. The route stage leaves two gcell edges
over capacity in its global route, one in the channel (22 tracks used of 20 at x =
82.65 um), and the detailed router, the trunk ECO and the hold ECO end with no
violation.

DRC over three draws
--------------------

The sign-off's DRC judges a sample of 10 um windows, 40 of the slice's 198 and 208 of
the top's 1,040, and ``--seed`` draws another sample. The drc group of each level ran
twice more, with seeds 2 and 3, each into its own ``--out``.
``checks/drc_windows.py`` names each judged window by the centre of its densest
layer and counts the distinct ones over the three draws (the release run drew the
same windows as the recorded run).

=========  ======================  ======================  ======================  ==================
Level      Recorded run            Seed 2                  Seed 3                  Distinct windows
=========  ======================  ======================  ======================  ==================
Slice      40 windows, 0 errors    40 windows, 0 errors    40 windows, 0 errors    78 of 198
Top        208 windows, 0 errors   208 windows, 0 errors   208 windows, 0 errors   321 of 1,040
=========  ======================  ======================  ======================  ==================

Every draw passed with no violation. The markers of the rules that stock blocks break
too, which the sign-off does not judge, were 15,462, 15,617 and 15,337 in the slice
and 63,352, 66,381 and 64,536 at the top. About three fifths of the slice and two
thirds of the top were never judged by the deck.

What was not run
----------------

The typical-corner models are not compared with flat timing, and DRC judged only the
windows above. ``make report-paths`` was not run on this layout. The CI run
(``.ci/run`` from a fresh clone with an empty ``HOME``) passed its 9 steps on commit
9a0f149, in 14 min 33 s.
