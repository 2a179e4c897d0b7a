release-1.0: both levels from a clean checkout, signed off and handed over
==========================================================================

Release 1.0 is the layout built from a clean checkout of commit e7af4cb with an empty
``build/``. Its flow carries the drawn trunk stacks (``runs/trunk-layers-1.rst``),
the clock gate copies and the trunk balance on global routes (``runs/top-clock-1.rst``)
and the top's setup repair to 60 ps (``runs/top-timing-1.rst``). Up to the release
runs no later commit changes an input of a layout stage (``rtl/``, ``flow/``,
``constraints/``, ``tools/``, ``macros/`` and ``designs/`` are equal), and ``make
signoff`` on those commits reran no stage. Commit 6862041 then sends one request of
the top's clock stage through the routing-layer hook, and a later commit has that
stage find the tree's nets with the shared trunk search. Each time the clock stage,
rerun on the release build, wrote a database equal to the release's byte for byte, so
no later stage reran and the final databases and GDS stay those of release-1.0.

Runs
----

=====================  ==========  ==================================================  =========
Run                    Commit      Command                                             Time
=====================  ==========  ==================================================  =========
release-1.0 layout     e7af4cb     ``make slice-gds slice-views top-gds``              2 min 39 s
signoff-slice-7        d008735     ``make signoff SIGNOFF_FLAGS=--record``: the        46 min 20 s
signoff-top-5                      slice's whole sign-off, the top's, then
own checks                         ``make own-checks``
views                  99657b4     ``make views THREADS=4``                            1 min 22 s
worst paths            99657b4     ``make report-paths THREADS=4``                     37 s
release-slice-1        99657b4     ``signoff run signoff/isb_slice.toml --release``    10 min 9 s  
release-top-1          99657b4     ``signoff run signoff/isb_top.toml --release``      31 min 36 s 
=====================  ==========  ==================================================  =========

The GDS that both sign-offs judged are ``build/isb_slice/final.gds`` (sha256
7023bc697fa577e0...) and ``build/isb_top/final.gds`` (be8ff1b3675afc98...), and
``build/views/isb_top.gds`` is a byte copy of the second.

Sign-off
--------

Both whole runs pass, and their figures are in ``runs/signoff.csv``. The top's levels
check found the slice's run PASS on the same GDS and RTL.

==========================  ==================  ==================
Figure                      signoff-slice-7     signoff-top-5
==========================  ==================  ==================
Verdict                     PASS, 28 checks     PASS, 29 checks
Cells (synthesis)           21,933              31,384 (119,090 all levels)
Die area (goal)             17,378 um2          100,305 um2
                            (17,450)            (100,700)
Setup slack, worst          +115.6 ps           +83.3 ps
Hold slack, worst           +10.1 ps            +13.1 ps
Static IR drop              0.322% (0.5%)       1.417% (1.5%)
Power at TT, workload       34.89 mW            178.0 mW
Coverage, lines/branches    99.67% / 99.59%     99.45% / 98.93%
Mutants caught, all         86.7% (26 of 30)    100% (96.7% by the main bench)
Mutants caught, control     90%                 90%
DRC windows judged          40 of 198, clean    208 of 1,040, clean
==========================  ==================  ==================

Against signoff-top-4 (top-route-8) the top's worst setup rose from +35.3 to +83.3 ps
and its hold from +12.6 to +13.1 ps. The worst setup path is now ``ras3_ready`` into
``u_slice3``, a port budget, and the allocator's adder paths, which set it before,
are gone from the ten worst.

Excerpt::

    PASS  slack        42 of 42 items passed, 238 s
    PASS  drc          3 of 3 items passed, 1947 s
            note: the deck ran on 208 of the die's 1040 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS isb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release bars
------------

Both levels were then run whole with ``--release`` into their own folders
(``build/signoff-release``). At a release only the main bench counts for coverage and
mutants, and every figure must lie within 2% of the record. Both pass, the slice with
86.7% of its mutants caught and the top with 96.7% by the main bench alone.

::

    PASS  mutants      2 of 2 items passed, 591 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 916 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS isb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

``make signoff`` ends with ``make own-checks``, which passes but for the trunk rule of
the product rules check at both levels, so the target exits non-zero.

======================  ========================================================
Check                   Result
======================  ========================================================
``check-rules-slice``   held_tracks and padding PASS, trunk_layers FAIL: 3
                        pieces of 0.060 to 0.075 um on M4, 0.2 um in all
``check-rules-top``     held_tracks and padding PASS, trunk_layers FAIL: 91
                        pieces of up to 0.192 um, 3.2 um in all
``check-clock-tree``    PASS: insertion 421.8 ps, skew 52.1 ps (369.7 ps at
                        ``u_scatter.g_stream[1].u_stream.credits[2]`` to
                        421.8 ps at a fill queue register of ``u_slice2``),
                        ``pclk`` 123.9 ps and 14.6 ps
``check-flat-timing``   PASS in both modes at SS, TT and FF: setup +77.8 ps at
                        SS, hold +10.2 ps at FF
``check-cell-mix``      PASS: SLVT 0%, slice 47.0%, top region 51.4%, channels
                        7.92 to 8.50 um
``check-gate-copies``   PASS: 2 copies, 8 items
``check-abstract``      PASS: 6 items, and the route across the block 2 items
``check-models``        PASS: 12 items, worst 0.91 ps against 5 ps
``check-scan-top``      PASS: 36,869 flops on 20 chains
``check-scan-slice``    PASS: 6,531 flops on 4 chains
``check-xprop``         PASS
======================  ========================================================

Worst paths
-----------

``make report-paths`` on this layout gives the same classes as top-timing-1 less the
allocator's adder paths, which the setup repair at 60 ps removed from the ten worst:

::

    setup func  slow flat    +77.8   -65.9    11    8    2%  clk_core   ras3_ready -> u_slice3/u_raster.skid[25]$_SDFFE_PP0P_/D
    hold  func  fast flat    +10.2   -11.7     0    0    1%  clk_core   u_slice3/u_fill.g_tile[15].held[20]$_SDFF_PP0_/QN -> u_slice3/u_fill.write_data[45]$_SDFF_PP0_/SI
    setup func  slow top     +82.8  -242.4     4    4    0%  clk_core   ras3_ready -> u_slice3/ras_ready
    hold  func  fast top     +14.4    -9.0     0    0    0%  clk_core   u_scatter.counts[372]$_SDFF_PP0_/QN -> u_scatter.counts[323]$_SDFF_PP0_/SI

The worst setup is the raster ready inputs into the slices' skid registers, set by
their 445 ps port budget. The worst hold is a scan hop inside the slice, at its own
10 ps repair margin.

Views
-----

``make views`` wrote all 14 files into ``build/views`` from the final databases:
the GDS, the abstract, the six models, both netlists, their SPEF and both mode SDCs.

Open and not run
----------------

The trunk rule is the one open item (``signoff/pending``), after four attempts. CI
(``.ci/run`` from a fresh clone with an empty ``HOME``) passed its 9 steps on commits
1618678 and 267a026, in 10 min 26 s and 10 min 24 s. Only the DRC windows that the sign-off command draws were
judged, and the typical models are not compared with flat timing.
