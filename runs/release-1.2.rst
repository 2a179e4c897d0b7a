release-1.2: the faster grade, both levels from a clean checkout at 1.000 ns
=============================================================================

Release 1.2 is the layout built from a clean checkout of commit a8cfdbb with an empty
``build/``, against the faster grade's locked limits: ``clk_core`` at 1.000 ns in
``func``, reset and crossing bounds of 1,000 ps, and static drop shares of 0.4% in a
slice and 1.6% at the top. Its flow carries the changes of runs grade-1g-build-1,
grade-1g-build-2 and grade-1g-build-3 over release 1.1. The RTL, the testbench and the
reference model are those of release 1.1.

This is the release's second cut. The first, from commit 6c44b28 (runs
signoff-slice-11, signoff-top-9, release-slice-5 and release-top-5, this record as of
commit 187be01), left 2 trunk pieces on one pin at the top, and the item stayed in
``signoff/pending``. Commit 8ff3a2e changes the top's finish stage alone: its trunk
ECO routes again the other nets whose wires cross a drawn stack and lands the stack of
a pin under a piece on the M6 track where the router ran its net, which leaves none
(run grade-1g-build-3). Commit a8cfdbb empties ``signoff/pending`` and gives the top's
product rules faults the plain check again. The slice's final DEF, netlist and SPEF,
and the top's route stage, are byte-identical to the first cut's, and the top's final
DEF is byte-identical to the one that run grade-1g-build-3 built in a work tree. Every
figure below is the second cut's.

The GDS that both sign-offs judged are ``build/isb_slice/final.gds`` (sha256
fbd68ae14f5e155b...) and ``build/isb_top/final.gds`` (f9b28d74b8238958...), and
``build/views/isb_top.gds`` is a byte copy of the second. The class, input, leakage
and hold reports ran on the clone's build.

Runs
----

=====================  ==========  ==================================================  =========
Run                    Commit      Command                                             Time
=====================  ==========  ==================================================  =========
release-1.2 layout,    a8cfdbb     ``make signoff SIGNOFF_FLAGS=--record``: both       51 min
signoff-slice-12,                  levels from synthesis to GDS and views, the
signoff-top-10,                    slice's whole sign-off, the top's, then
own checks                         ``make own-checks``
views                  a8cfdbb     built inside ``make signoff``; ``make views``
                                   after it had nothing to do
release-slice-6        ee0fb6d     ``signoff run signoff/isb_slice.toml --release``    10 min 44 s
release-top-6          ee0fb6d     ``signoff run signoff/isb_top.toml --release``      29 min 19 s
drc draws 2 and 3      ee0fb6d     ``signoff run ... --only drc --seed 2`` and ``3``,
                                   each level into its own ``--out``, beside the
                                   release runs, on the same GDS
reports                a8cfdbb     ``make report-classes`` (``CLASS_SLACK`` 60 and
                                   25), ``report-inputs``, ``report-vt-leakage``,
                                   ``top-hold-classes``
=====================  ==========  ==================================================  =========

Commit ee0fb6d adds only the record in ``runs/signoff.csv`` and the run record of
grade-1g-build-3 to a8cfdbb.

Sign-off
--------

==========================  ==================  ==================
Figure                      signoff-slice-12    signoff-top-10
==========================  ==================  ==================
Verdict                     PASS, 29 checks     PASS, 30 checks
Cells (synthesis)           22,191              31,725 (120,463 all levels)
Die area (goal)             17,378 um2          100,305 um2
                            (17,450)            (100,700)
Setup slack, worst          +88.2 ps            +65.3 ps
Hold slack, worst           +8.9 ps             +2.3 ps
Static IR drop              0.337% (0.4%)       1.527% (1.6%), 10.7 mV
Power at TT, workload       36.92 mW            189.7 mW
Leakage at TT               0.780 mW            0.531 mW
Wire length                 179,602 um          340,802 um
Coverage, lines/branches    99.67% / 99.59%     99.45% / 98.93%
Mutants caught, all         86.7% (26 of 30)    100% (96.7% by the main bench)
Mutants caught, control     90%                 90%
DRC windows judged          40 of 198, clean    208 of 1,040, clean
Planted faults caught       6 of 6              12 of 12
==========================  ==================  ==================

The slice's figures are the first cut's, as its layout is. At the top, the second
cut's finish stage moved setup from +66.6 to +65.3 ps and hold from +3.3 to +2.3 ps,
and shortened the wires by 8 um. The top's power rose from 178.2 mW at 900 MHz to
189.7 mW, of which the 28 macros are 177.8 mW in the analysis; the plan's estimate was
about 190 mW. The drop of 1.527% lies within the 1.51% to 1.57% that the plan gave for
it, and under the grade's 1.6% share.

Own checks
----------

Every own check of ``make own-checks`` passes on the release build, the top's trunk
rule among them::

    PASS trunk_layers: 121 trunk nets from clk_core, pclk on M6-M7, 699 leaf nets left out, 1940 lower pieces in via stacks (...)
    PASS insertion/clk_core: 437.6 ps at u_merger.u_tree...slot1[62]$_SDFF_PP0_/CLK over 36810 pins (28 of memories), limit 595 ps
    PASS skew/clk_core: 56.2 ps, from 381.3 ps at u_core_regs.g_entries[3].u_entries.count[10]$_SDFF_PP0_/CLK to 437.6 ps, limit 100 ps
    PASS setup/func/slow: worst 42.7 ps
    PASS hold/func/fast: worst 10.5 ps
    PASS start_utilization: 48.1% of 16794 um2 ... target 47% +/- 2
    PASS start_utilization: 51.2% of 15221 um2 ... target 50% +/- 2
    PASS slvt_share: 0.0% SLVT of 37222 cells (RVT 29270, LVT 7952, SLVT 0), limit 25%
    scan shift: PASS, 36869 flops on 20 chains
    xprop: PASS, no unknown control output in 600 cycles after reset, 51 entries and 3 APB accesses
    models: 12 passed, 0 failed

``check-flat-timing`` loads the slow, typical and fast corners in one session. Its
worst setup at SS, +42.7 ps, is from ``u_core_reset`` to the output ``ras3_valid``,
whose budget counts from the register that the sign-off's ``at_mean_arrival`` picks
near the mean clock arrival. With three corners loaded that is a slice register,
whose clock path shares 6.1 ps of reconvergence with the launch; with the slow corner
alone, as sign-off loads it, it is a top register (``u_ingress.level[39]``) sharing
33.3 ps, and the same path has +71.8 ps. Flat setup at SS with the slow corner alone
is +60.7 ps, at ``rec_valid``. Hold at FF is +10.5 ps either way. The check keeps the
three corners, so its setup figure is the pessimistic one.

Timing by class
---------------

``make report-classes`` on the release layout, with ``CLASS_SLACK=60`` for setup at SS
and 25 for hold at FF, each run with its one corner loaded, finds no setup endpoint
under 60 ps flat, at the top alone or in the slice. The flat worst is the record
input at +60.7 ps (``port rec_valid -> u_ingress``), and the ``ras*_valid`` outputs,
+41.6 ps in the first cut's report, are at +71.8 ps, because their budget now counts
from a top register (see Own checks). The allocator's sums and the ingress pointer
into them, which missed by up to 37 ps on the release 1.1 layout, are above 60 ps. The
tightest hold classes are the slice's own scan and data hops at +10.5 ps flat
(``slice u_fill -> slice u_fill``, 7,640 endpoints under 25 ps over the four slices),
and at the top alone the record inputs at +12.6 ps. The top's hold buffers by stage
and endpoint class (``make top-hold-classes``):

=========  =======  ======  ============  ========  ==========
Stage      Buffers  Memory  Input ports   Scan hop  Functional
=========  =======  ======  ============  ========  ==========
Clock      291      133     154           2         2
Route      280      186     54            23        17
Finish     209      22      89            47        51
=========  =======  ======  ============  ========  ==========

The 780 hold buffers compare with 781 in the first cut and 930 in release 1.1.

Record and raster ready inputs
------------------------------

``make report-inputs`` on the release layout, against the baseline of run
grade-1g-paths-1 (release 1.1 at 1.000 ns):

=============  ==========  ==========  ==========  ==========  ===========
Input          Setup SS,   Setup SS,   Hold FF,    Hold FF,    Setup SS,
               flat        top alone   flat        top alone   flat before
=============  ==========  ==========  ==========  ==========  ===========
rec_valid      +60.7 ps    +61.1 ps    +33.8 ps    +25.4 ps    -41.3 ps
rec_last       +226.1 ps   +226.5 ps   +38.0 ps    +29.6 ps    +187.9 ps
rec_data       +190.7 ps   +191.1 ps   +21.0 ps    +12.6 ps    +161.2 ps
ras0_ready     +116.9 ps   +112.9 ps   +39.2 ps    +30.9 ps    -27.9 ps
ras1_ready     +115.4 ps   +111.4 ps   +34.6 ps    +26.3 ps    -31.9 ps
ras2_ready     +118.9 ps   +114.8 ps   +26.1 ps    +17.8 ps    -36.2 ps
ras3_ready     +111.3 ps   +107.3 ps   +22.7 ps    +14.3 ps    -35.1 ps
=============  ==========  ==========  ==========  ==========  ===========

The ready inputs gained about 145 ps: the slice's own budget holds its part well under
320 ps, and the top's chain of three buffers is unchanged. Hold at the top alone on
these inputs is about 8 ps under the flat figure, because the slice's view puts the
hold check at its pin. Setup at the top alone on the ready inputs, which ends at the
slice's pin, is 4 ps under the flat figure in this cut, where the first cut had it
1.5 ps over; the cause was not traced.

Threshold mix
-------------

The class swap of the top's clock stage changed 1,220 cells from RVT to LVT before
repair (``reports/vt_swap_cts.txt``), and both finish stages found no path under
15 ps, so they swapped none::

    765  u_ingress -> u_former        174  u_scatter -> u_scatter
     97  u_merger -> u_merger          63  u_ingress -> u_alloc
     45  u_alloc -> u_alloc            37  u_ingress -> u_ingress
     23  u_core_reset -> u_merger       6  u_core_reset -> u_core_regs
      6  u_ingress -> u_scatter         4  u_core_reset -> port ras*_valid

Timing repair, which the flow offers RVT and LVT cells as in release 1.1, also changes
thresholds while it sizes. The final databases hold 954 LVT cells of 25,570 in a slice
(3.7%) and 7,952 of 37,222 at the top (21.4%), and no SLVT. At TT the LVT cells add
0.002 mW of leakage in a slice and 0.008 mW at the top over their RVT twins (``make
report-vt-leakage``).

Release bars
------------

Both levels were then run whole with ``--release`` into their own folders
(``build/signoff-release``), on commit ee0fb6d, which adds the record. At a release
only the main bench counts for coverage and mutants, and every figure must lie within
2% of the record. Both pass, and every planted fault was caught::

    PASS  drc          3 of 3 items passed, 451 s
    PASS  faults       6 of 6 items passed, 21 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  drc          3 of 3 items passed, 1668 s
    PASS  faults       12 of 12 items passed, 84 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS isb_top: 31 passed; not applicable: frozen, antenna, rebuilt

DRC draws and the trunk ECO's shapes
------------------------------------

The recorded runs judged 40 of the slice's 198 windows and 208 of the top's 1,040.
Two more draws of each level (seeds 2 and 3) ran on the same GDS, each into its own
``--out``, beside the release runs, each clean::

    drc isb_slice seed 2:  PASS  drc  3 of 3 items passed, 476 s
    drc isb_slice seed 3:  PASS  drc  3 of 3 items passed, 513 s
    drc isb_top seed 2:    PASS  drc  3 of 3 items passed, 2756 s
    drc isb_top seed 3:    PASS  drc  3 of 3 items passed, 1510 s

The slice's first two draws shared their ``--out`` folders with the top's draws, which
wrote their windows over the slice's; they passed, and were drawn again into folders of
their own (``build/signoff/drc-slice-seed2`` and ``-seed3``) for the window count.
Over the three draws of each level, 78 of the slice's 198 windows and 318 of the top's
1,040 were judged, all clean.

The top's trunk ECO wrote where it drew its own stacks and links
(``build/isb_top/reports/trunk_eco_shapes.txt``): 98 stacks over its two rounds and 2
upper links. ``checks/drc_windows.py --shapes`` on the recorded run and the draws with
seeds 2 and 3 finds each of the 100 inside a judged window, 93 of them in the recorded
run's and the other 7, all around ``clkbuf_4_7__f_clk_core`` at x = 77 um, y = 193 um,
in window 138 of seed 2::

    distinct windows over 3 runs: 318
    link - clkbuf_leaf_90_clk_core/A at 76.620 193.168 77.628 194.000: (77.79, 193.32) in build/signoff/drc-seed2/window138.gds
    drawn shapes judged: 100 of 100, not judged: 0

The slice's ECO drew 20 stacks, of which 18 lie in windows of its three draws; the
other two (at ``clkbuf_leaf_11_clk_core/A`` and ``clkbuf_3_0__f_clk_core/A``) were not
judged, as in the first cut.

What was not run
----------------

No rule deck has been run with a chip wire on a held track. The power and drop
figures rest on the macros' typical views and fixed powers, so they are estimates.
``check-flat-timing`` loads three corners in one session; the one-corner flat figures
under Own checks come from sessions of the same loader (``checks/flat_design.tcl``)
with one corner each, outside any check.
