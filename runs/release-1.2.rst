release-1.2: the faster grade, both levels from a clean checkout at 1.000 ns
=============================================================================

Release 1.2 is the layout built from a clean checkout of commit 6c44b28 with an empty
``build/``, against the faster grade's locked limits: ``clk_core`` at 1.000 ns in
``func``, reset and crossing bounds of 1,000 ps, and static drop shares of 0.4% in a
slice and 1.6% at the top. Its flow carries the changes of runs grade-1g-build-1 and
grade-1g-build-2 over release 1.1. The RTL, the testbench and the reference model are
those of release 1.1. Commit a649124, on which the sign-off ran, adds to 6c44b28 only
the open trunk item in ``signoff/pending`` and the top's product rules faults that set
it aside, so the build is the same. The clone's final DEF of the top is
byte-identical to the one built in the work tree from the same flow before it.

The GDS that both sign-offs judged are ``build/isb_slice/final.gds`` (sha256
31295d20d5ec72ac...) and ``build/isb_top/final.gds`` (f3eefad973213e79...), and
``build/views/isb_top.gds`` is a byte copy of the second. The class, input, leakage
and hold reports, the pictures and the generated tables were made on a work tree's
build of the same flow, whose final DEF, netlist and SPEF of both levels are
byte-identical to the clone's.

Runs
----

=====================  ==========  ==================================================  =========
Run                    Commit      Command                                             Time
=====================  ==========  ==================================================  =========
release-1.2 layout,    a649124     ``make signoff SIGNOFF_FLAGS=--record``: both       61 min
signoff-slice-11,                  levels from synthesis to GDS and views, the
signoff-top-9                      slice's whole sign-off, then the top's
views                  a649124     built inside ``make signoff``
own checks             70d196d     ``make own-checks`` on the same build, since
                                   ``make signoff`` stops at a failed run
release-slice-5        70d196d     ``signoff run signoff/isb_slice.toml --release``    10 min 4 s
release-top-5          70d196d     ``signoff run signoff/isb_top.toml --release``      31 min 50 s
drc draws 2 and 3      a649124,    ``signoff run ... --only drc --seed 2`` and ``3``,
                       70d196d     each level into its own ``--out``, beside the
                       (top 3)     sign-off runs, on the same GDS
top faults alone       21ae320     ``signoff run signoff/isb_top.toml --only faults``  1 min 31 s
=====================  ==========  ==================================================  =========

The top's recorded run failed one item of its faults check: the gate copy fault
could not be planted, because the release layout's clock stage copied no clock gate
(``clock gates copied by zone: 0``; release 1.1 had two)::

    ERROR faults       11 of 12 items passed, 92 s
            error gate_copy_enable: the fault's build failed, which is no catch (...): Error: gate_enable.tcl, 17 no gate copies
    SIGNOFF FAIL isb_top (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, record

``check-gate-copies`` finds no copy on this layout and passes with nothing to judge.
Commit 21ae320 lets the fault plant a copy of the first gate where the clock stage
made none, wired as the clock stage wires a copy, and then move its enable. The top's
faults group, run alone on the same build into its own ``--out`` (``signoff run
signoff/isb_top.toml --only faults``, 1 min 31 s), caught all 12::

    PASS  faults       12 of 12 items passed, 90 s

Because ``make signoff`` stops at the top's failed run, the own checks were run after
it with ``make own-checks`` on the same build.

Sign-off
--------

==========================  ==================  ==================
Figure                      signoff-slice-11    signoff-top-9
==========================  ==================  ==================
Verdict                     PASS, 29 checks     FAIL on one fault's
                                                build, 29 passed
Cells (synthesis)           22,191              31,725 (120,463 all levels)
Die area (goal)             17,378 um2          100,305 um2
                            (17,450)            (100,700)
Setup slack, worst          +88.2 ps            +66.6 ps
Hold slack, worst           +8.9 ps             +3.3 ps
Static IR drop              0.337% (0.4%)       1.527% (1.6%), 10.7 mV
Power at TT, workload       36.92 mW            189.7 mW
Leakage at TT               0.780 mW            0.531 mW
Wire length                 179,602 um          340,810 um
Coverage, lines/branches    99.67% / 99.59%     99.45% / 98.93%
Mutants caught, all         86.7% (26 of 30)    100% (96.7% by the main bench)
Mutants caught, control     90%                 90%
DRC windows judged          40 of 198, clean    208 of 1,040, clean
Planted faults caught       6 of 6              11 of 12 (12 of 12 alone)
==========================  ==================  ==================

The top's power rose from 178.2 mW at 900 MHz to 189.7 mW, of which the 28 macros
are 177.8 mW in the analysis; the plan's estimate was about 190 mW. The drop of
1.527% lies within the 1.51% to 1.57% that the plan gave for it, and under the
grade's 1.6% share.

Own checks
----------

All own checks of ``make own-checks`` pass on the release build but the top's trunk
rule::

    FAIL trunk_layers: 2 pieces below M6 outside via stacks, 0 off the pins, 0.028 to 0.088 um, 0.1 um in all (121 trunk nets from clk_core, pclk on M6-M7, ...)
    PASS insertion/clk_core: 437.5 ps at u_merger.u_tree...slot1[62]$_SDFF_PP0_/CLK over 36810 pins (28 of memories), limit 595 ps
    PASS skew/clk_core: 55.5 ps, from 382.0 ps ... to 437.5 ps, limit 100 ps
    PASS setup/func/slow: worst 42.6 ps
    PASS hold/func/fast: worst 10.5 ps
    PASS start_utilization: 48.1% of 16794 um2 ... target 47% +/- 2
    PASS start_utilization: 51.2% of 15221 um2 ... target 50% +/- 2
    PASS slvt_share: 0.0% SLVT of 37223 cells (RVT 29271, LVT 7952, SLVT 0), limit 25%
    scan shift: PASS, 36869 flops on 20 chains
    xprop: PASS, no unknown control output in 600 cycles after reset, 51 entries and 3 APB accesses
    models: 12 passed, 0 failed

The two pieces and the attempts that left them are in run grade-1g-build-2.

Timing by class
---------------

``make report-classes`` on the release layout, with ``CLASS_SLACK=60`` for setup at SS
and 25 for hold at FF, finds two setup endpoints under 60 ps flat and none in the
slice::

    setup func  slow flat       1    +41.6       0.0  315.1   50.3       -     8  u_core_reset -> port ras*_valid
    setup func  slow flat       1    +58.0       0.0  810.4   15.0   -62.2    10  port rec_valid -> u_ingress

The allocator's sums and the ingress pointer into them, which missed by up to 37 ps
on the release 1.1 layout, are above 60 ps. The tightest hold classes are the
slice's own scan and data hops at +10.5 ps flat (``slice u_fill -> slice u_fill``,
7,640 endpoints under 25 ps over the four slices), and at the top alone the record
inputs at +13.3 ps. The top's hold buffers by stage and endpoint class (``make
top-hold-classes``):

=========  =======  ======  ============  ========  ==========
Stage      Buffers  Memory  Input ports   Scan hop  Functional
=========  =======  ======  ============  ========  ==========
Clock      291      133     154           2         2
Route      280      186     54            23        17
Finish     210      22      89            47        52
=========  =======  ======  ============  ========  ==========

The 781 hold buffers compare with 930 in release 1.1.

Record and raster ready inputs
------------------------------

``make report-inputs`` on the release layout, against the baseline of run
grade-1g-paths-1 (release 1.1 at 1.000 ns):

=============  ==========  ==========  ==========  ==========  ===========
Input          Setup SS,   Setup SS,   Hold FF,    Hold FF,    Setup SS,
               flat        top alone   flat        top alone   flat before
=============  ==========  ==========  ==========  ==========  ===========
rec_valid      +58.0 ps    +64.0 ps    +33.1 ps    +25.5 ps    -41.3 ps
rec_last       +224.3 ps   +230.3 ps   +37.3 ps    +29.7 ps    +187.9 ps
rec_data       +188.0 ps   +193.9 ps   +20.9 ps    +13.3 ps    +161.2 ps
ras0_ready     +114.1 ps   +115.6 ps   +39.2 ps    +31.7 ps    -27.9 ps
ras1_ready     +112.5 ps   +114.2 ps   +34.6 ps    +27.1 ps    -31.9 ps
ras2_ready     +116.0 ps   +117.6 ps   +26.2 ps    +18.7 ps    -36.2 ps
ras3_ready     +108.5 ps   +110.0 ps   +22.7 ps    +15.2 ps    -35.1 ps
=============  ==========  ==========  ==========  ==========  ===========

The ready inputs gained about 145 ps: the slice's own budget holds its part well under
320 ps, and the top's chain of three buffers is unchanged. Hold at the top alone on
these inputs is 7 to 8 ps under the flat figure, because the slice's view puts the
hold check at its pin.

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
(3.7%) and 7,952 of 37,223 at the top (21.4%), and no SLVT. At TT the LVT cells add
0.002 mW of leakage in a slice and 0.008 mW at the top over their RVT twins (``make
report-vt-leakage``).

Release bars
------------

Both levels were then run whole with ``--release`` into their own folders
(``build/signoff-release``), on commit 70d196d, which adds the fault's new build and
the record. At a release only the main bench counts for coverage and mutants, and every
figure must lie within 2% of the record. Both pass, and the top's faults were all
planted and caught::

    PASS  faults       6 of 6 items passed, 16 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  drc          3 of 3 items passed, 1822 s
    PASS  faults       12 of 12 items passed, 82 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS isb_top: 31 passed; not applicable: frozen, antenna, rebuilt

DRC draws and the trunk ECO's shapes
------------------------------------

The recorded runs judged 40 of the slice's 198 windows and 208 of the top's 1,040.
Two more draws of each level (seeds 2 and 3) ran on the same GDS into their own
``--out`` beside the sign-off runs, each clean::

    drc isb_slice seed 2:  PASS  drc  3 of 3 items passed, 716 s
    drc isb_slice seed 3:  PASS  drc  3 of 3 items passed, 699 s
    drc isb_top seed 2:    PASS  drc  3 of 3 items passed, 4248 s
    drc isb_top seed 3:    PASS  drc  3 of 3 items passed, 2039 s

Over the three draws of each level, 78 of the slice's 198 windows and 318 of the
top's 1,040 were judged, all clean.

The top's trunk ECO wrote where it drew its own stacks and links
(``build/isb_top/reports/trunk_eco_shapes.txt``): 127 stacks over its three rounds
and 4 upper links. ``checks/drc_windows.py --shapes`` on the recorded run and the draw
with seed 2 finds each of the 131 inside a judged window, 120 of them in the recorded
run's and the other 11, all around the open item's pin at x = 77 um, y = 193 um, in
window 138 of seed 2::

    distinct windows over 2 runs: 271
    link - clkbuf_leaf_90_clk_core/A at 76.620 193.168 77.628 194.000: (77.79, 193.32) in build/signoff/drc-seed2/isb_top/window138.gds
    drawn shapes judged: 131 of 131, not judged: 0

The slice's ECO drew 20 stacks, of which 18 lie in windows of its three draws; the
other two were not judged.

What was not run
----------------

The top's recorded run is not a pass, because of the fault that could not be planted;
the top's whole pass is the release run. No rule deck has been run with a chip wire
on a held track. The power and drop figures rest on the macros' typical views and
fixed powers, so they are estimates.


