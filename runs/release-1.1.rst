release-1.1: both levels from a clean checkout, with the trunk, hold and fault changes
======================================================================================

Release 1.1 is the layout built from a clean checkout of commit 7062209 with an empty
``build/``. Against release 1.0 its flow carries the corrected trunk rule and the trunk
layout changes (runs trunk-layers-2, trunk-eco-1, trunk-eco-3 and trunk-eco-4), the
scan chains reordered by clock leaf after the top's tree (run top-hold-1), the fixed
raster ready chains (run ras-ready-1), the starting utilization check, the planted
faults of every own check and the route stage's own overflow count (run
route-overflow-1). The RTL, the constraints and the locked limits are those of release
1.0.

This is the release's third cut. The first, from commit 624887f (runs signoff-slice-8,
signoff-top-6, release-slice-2 and release-top-2, this record as of commit 447d4e7),
left 4 trunk pieces at the top; the second, from commit 9ba3494 (runs signoff-slice-9,
signoff-top-7, release-slice-3 and release-top-3, this record as of commit 9afd621),
added the ECO's second stack try (run trunk-eco-3) and left 1. Commit c418e75 draws an
M6/M7 link for that pin (run trunk-eco-4), which leaves none, and commit 7062209 counts
the route stage's overflow on its own markers. Every figure below is that of the second
cut, but the top's wire length, 1 um longer, and the top's product rules, which now pass.

Two fixes came from a whole top sign-off on the layout before the first cut, which was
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
release-1.1 layout,    7062209     ``make signoff SIGNOFF_FLAGS=--record``: both       52 min
signoff-slice-10,                  levels from synthesis to GDS and views, the
signoff-top-8,                     slice's whole sign-off, the top's, then
own checks                         ``make own-checks``
views                  7062209     built inside ``make signoff``
release-slice-4        b3425b9     ``signoff run signoff/isb_slice.toml --release``    10 min 16 s
release-top-4          b3425b9     ``signoff run signoff/isb_top.toml --release``      32 min 51 s
drc draws 2 and 3      b3425b9     ``signoff run ... --only drc --seed 2`` and ``3``,
                                   each level into its own ``--out``, beside the
                                   release runs
tables and pictures    b3425b9     ``make doc-tables TABLE_RUN=release-1.1``, ``make
                                   final-images``
top faults again       b3425b9     ``signoff run signoff/isb_top.toml --only faults``  1 min 45 s
                                   into its own ``--out``, with the configuration of
                                   commit 0a1209f
=====================  ==========  ==================================================  =========

Commit ba51014, after the release, moves the supply and obstruction shape loops that
the trunk stack search and the upper links both need into one place in
``flow/trunk_layers.tcl``. Rebuilt from this build's databases with ``make THREADS=8
slice-gds slice-views top-gds`` (run rebuild-check-1, 4 min, rerunning the clock, route and finish stages
of both levels), its clock databases, route SPEFs and final DEF, netlist and SPEF of
both levels are byte-identical to the release's, so the figures here hold for it.

Commit b3425b9 adds only the recorded ``runs/signoff.csv``. The GDS that both
sign-offs judged are ``build/isb_slice/final.gds`` (sha256 760d2555c7f1009d...) and
``build/isb_top/final.gds`` (29c5599a722ed17d...), and ``build/views/isb_top.gds`` is a
byte copy of the second. The slice's final DEF, netlist and SPEF are byte-identical to
those of the first and second cuts; the top's route stage SPEF and clock database are
byte-identical to the second cut's. The pin and unit tables came out unchanged, and
the top's picture was drawn again.

Sign-off
--------

Both whole runs pass, and their figures are in ``runs/signoff.csv``. The top's levels
check found the slice's run PASS on the same GDS and RTL, and the faults check planted
and caught all 6 faults of the slice and all 12 of the top.

==========================  ==================  ==================
Figure                      signoff-slice-10    signoff-top-8
==========================  ==================  ==================
Verdict                     PASS, 29 checks     PASS, 30 checks
Cells (synthesis)           21,933              31,384 (119,090 all levels)
Die area (goal)             17,378 um2          100,305 um2
                            (17,450)            (100,700)
Setup slack, worst          +94.3 ps            +76.4 ps
Hold slack, worst           +10.3 ps            +14.1 ps
Static IR drop              0.322% (0.5%)       1.417% (1.5%)
Power at TT, workload       34.92 mW            178.2 mW
Wire length                 172,868 um          319,029 um
Coverage, lines/branches    99.67% / 99.59%     99.45% / 98.93%
Mutants caught, all         86.7% (26 of 30)    100% (96.7% by the main bench)
Mutants caught, control     90%                 90%
DRC windows judged          40 of 198, clean    208 of 1,040, clean
Planted faults caught       6 of 6              12 of 12
==========================  ==================  ==================

The slice's worst setup path is ``u_tile_seq.tile_left`` (+94.3 ps) and the top's is
the ``ras2_ready`` port budget into ``u_slice2`` (+76.4 ps). Excerpt::

    PASS  drc          3 of 3 items passed, 1887 s
            note: the deck ran on 208 of the die's 1040 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 102 s
    SIGNOFF PASS isb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS isb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Release bars
------------

Both levels were then run whole with ``--release`` into their own folders
(``build/signoff-release``), with the record committed. At a release only the main
bench counts for coverage and mutants, and every figure must lie within 2% of the
record. Both pass, and the faults were planted and caught again::

    PASS  mutants      2 of 2 items passed, 588 s
    PASS  faults       6 of 6 items passed, 17 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  drc          3 of 3 items passed, 1867 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       12 of 12 items passed, 96 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS isb_top: 31 passed; not applicable: frozen, antenna, rebuilt

The slice caught 86.7% of its mutants (26 of 30) and 85% of the control mutants, and
the top 96.7% by the main bench (29 of 30, one set aside by rule) and 90%. Coverage
is 99.67% and 99.59% of lines and branches in the slice, and 99.45% and 98.93% at the
top.

Own checks
----------

``make own-checks`` ran in the same call on the release databases, and every check
passes, the product rules' three items at both levels included::

    PASS held_tracks: M7 tracks at 0.016 + k * 0.064 um, 1586 over the outline, 0 M7 shapes in the slice, none on a held track
    PASS trunk_layers: 35 trunk nets from clk_core on M5-M6, 314 leaf nets left out, 540 lower pieces in via stacks (...)
    PASS padding: 13869 padded cells (182 masters) clear by a site on each side
    PASS held_tracks: M7 tracks at 0.016 + k * 0.064 um, 7984 over the outline, 1996 held, 1996 held-track markers, 63696 other M7 shapes, none on a held track
    PASS trunk_layers: 114 trunk nets from clk_core, pclk on M6-M7, 649 leaf nets left out, 1725 lower pieces in via stacks (...)
    PASS padding: 19731 padded cells (182 masters) clear by a site on each side
    PASS insertion/clk_core: 427.2 ps at u_merger.leaf[2].u_leaf.slot[3].stored[19]$_SDFF_PP0_/CLK over 36810 pins (28 of memories), limit 595 ps
    PASS skew/clk_core: 54.6 ps, from 372.6 ps at u_scatter.g_stream[3].u_stream.run_words[3]$_SDFFE_PP0P_/CLK to 427.2 ps, limit 100 ps
    PASS setup/func/slow: worst 69.2 ps
    PASS hold/func/fast: worst 10.6 ps
    PASS start_utilization: 50.8% of 15221 um2 (1.08 to 79.49 um in x) with padding (47.2% without), target 50% +/- 2
    final utilization: 48.8% of 15221 um2 (1.08 to 79.49 um in x)
    scan shift: PASS, 36869 flops on 20 chains
    xprop: PASS, no unknown control output in 600 cycles after reset, 51 entries and 3 APB accesses

The finish stage's trunk ECO took the slice from 3 pieces to 0 in one round and the top
from 10 to 2 in its first round and to 0 in its second, where it drew the M6/M7 link
of run trunk-eco-4::

    slice  trunk eco: 3 pieces before
           trunk eco round 1: 8 nets routed again, 0 pieces left
    top    trunk eco: 10 pieces before
           trunk eco round 1: 12 nets routed again, 2 pieces left
             upper link: clkbuf_leaf_0_clk_channel2/A, 6 jog vias, 4 landing patches, (322.044,17.232) (322.000,17.232) (322.000,17.360) (321.488,17.360) (321.488,17.232) (321.232,17.232) (321.232,17.488) (321.084,17.488)
           trunk eco round 2: upper links drawn: 1 of 1
           trunk eco round 2: 1 nets routed again, 0 pieces left

The top's hold repair put in 930 buffers (429 at the clock stage, 381 at routing, 120
in the finish ECO) against 5,822 in release 1.0. The route stage's global route leaves
no gcell edge over its adjusted capacity, in the channel or elsewhere, and the
detailed router, the trunk ECO and the hold ECO end with no violation::

    global route markers of an earlier route cleared: 2
    global route overflow: 0 gcell edges, 0 in the south channel

The two markers cleared are those of the clock stage's trial route, which the first
and second cuts counted as the route's (run route-overflow-1). A smaller capacity
reserve in the channel (0.15 in place of 0.25, set by region), tried on a copy of the
first cut's build when those two edges were taken for the route's, gave 17 edges, 10
in the channel, and was not kept.

DRC over three draws
--------------------

The sign-off's DRC judges a sample of 10 um windows, 40 of the slice's 198 and 208 of
the top's 1,040, and ``--seed`` draws another sample. On this cut the drc group of each
level ran twice more, with seeds 2 and 3, each into its own ``--out``, and drew the same
windows and markers as on the first two cuts (the top's seed 3 ran 2,491 s, after the
release runs had ended).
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
windows above. ``make report-paths`` was not run on this layout. CI (``.ci/run``
from a fresh clone with an empty ``HOME``) passed its 9 steps on commit b5720ae, which
holds this record, in 11 min 5 s, and on commit f9a16fd, after commit ba51014, in
11 min 45 s.
