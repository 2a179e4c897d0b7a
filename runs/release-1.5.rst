release-1.5: both levels rebuilt with the five defects mended and signed off
============================================================================

Commit 0ab347d was cloned into an empty folder with an empty ``build/``, and ``make
signoff SIGNOFF_FLAGS=--record`` built both levels from RTL and the views and signed
off the slice (signoff-slice-16, SIGNOFF PASS, 29 checks). The
top's whole run then failed one check of 30, its gate-level runs (signoff-top-13)::

    FAIL  gatesim      12 of 24 items passed
            fail final/test=workload,seed=1: fails from seed2: %Error: isb_fill.sv:548:
            Assertion failed in isb_tb.dut.u_u_slice0.u_fill.a_tag_known

In the top's final netlist from a random start, the slices' registered reset read
low for one to three edges and then high before the real reset had passed the now
synchronous reset synchronizer, and the RTL's checks, which started at the first low
level, judged arbitrary state. After the scan session the same happened with the
shifted reset registers, in every start. The checks now start after a reset of four
edges or more (commit 0c727ff); the real resets last 40 edges. The change lies in
code that synthesis does not read, so on pulling 0c727ff into the release clone the
synthesis step ran again, gave byte-identical netlists, and no layout step ran again.
``make signoff SIGNOFF_FLAGS=--record`` was run once more in the same build and passed
at both levels, with the own checks after them:

::

    SIGNOFF PASS isb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS isb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

These are signoff-slice-17 and signoff-top-14, and the record in
``runs/signoff.csv`` is theirs. The planted faults were caught 6 of 6 and 13 of 13.
signoff-slice-16 had passed on the same layout with the checks' old start.

==============================  ============  ============  ====================
Figure                          Release 1.4   Release 1.5   Run (release 1.5)
==============================  ============  ============  ====================
Slice power at TT, workload     22.10 mW      22.01 mW      signoff-slice-17
Block power at TT, workload     115.8 mW      115.2 mW      signoff-top-14
Tile start, bench               17 cycles     19 cycles     signoff-top-14
Slice setup / hold              +71.0 /       +58.9 /       signoff-slice-17
                                +9.2 ps       +8.9 ps
Top setup / hold                +25.2 /       +77.0 /       signoff-top-14
                                +14.4 ps      +15.6 ps
Static drop, slice / top        0.198 /       0.199 /       both
                                0.974%        0.993%
Slice cells, synthesized        22,133        22,162        signoff-slice-17
Top cells, synthesized          32,223        33,039        signoff-top-14
Cells of both levels            120,661       121,661       signoff-top-14
Insertion / skew, both levels   429.7 /       431.0 /       ``check-clock-tree``
                                57.4 ps       60.3 ps
Flat setup / hold               +21.5 /       +40.9 /       ``check-flat-timing``
                                +9.6 ps       +9.6 ps
Mutants, slice / top            86.7 /        86.7 /        both
                                93.3%         93.3%
==============================  ============  ============  ====================

The slice's mutant draw is release 1.4's, with the same seven survivors. The top's
draw has one new survivor, top 12, in the root-opening rule (``doc/design_review.rst``,
Mutants that survive). The top's new timed path from the core reset synchronizer to
the raster valid ports has +78.1 ps at SS (``u_core_reset.stage2`` to ``ras3_valid``).
Each level's sampled DRC ran its recorded draw only: 40 of the slice's 198 windows
and 208 of the top's 1,040, clean. Both abstracts are byte-identical to release
1.4's, rebuilt here from commit 1644dea.

Power split
-----------

``make report-power`` on the two reports (``runs/power-release-1.5.rst``, written by
it), beside release 1.4's split (``runs/power-release-1.4.rst``):

=================================  ===========  ===========  ===========  ===========
Part (mW at TT, workload)          Slice, 1.4   Slice, 1.5   Block, 1.4   Block, 1.5
=================================  ===========  ===========  ===========  ===========
Fixed macro power (limits)         16.00        16.00        72.00        72.00
Macro clock pins                   1.69         1.68         14.87        14.77
Clock tree, with the gates         1.21         1.14         8.09         7.74
Other logic, data pins, leakage    3.20         3.20         20.84        20.74
Total                              22.10        22.01        115.79       115.25
=================================  ===========  ===========  ===========  ===========

The mends move the power by less than 1%; the clock tree's share fell a little with
the new netlists.

Own checks
----------

``make own-checks`` on the release build, after signoff-top-14::

    PASS trunk_layers: 28 trunk nets from clk_core on M5-M6, 295 leaf nets left out, 460 lower pieces in via stacks
    rules: 3 passed, 0 failed
    PASS trunk_layers: 113 trunk nets from clk_core, pclk on M6-M7, 753 leaf nets left out, 1785 lower pieces in via stacks
    rules: 3 passed, 0 failed
    PASS macro_clock_pins: 32 clock pins on 28 memories, 32 clocked, 32 expected
    PASS macro_slew: worst 40.6 ps at TT at u_merger.buffer[0].u_runs.u_macro/rclk, limit 60 ps
    PASS insertion/clk_core: 431.0 ps at u_slice0/u_fill.g_tile[3].odd$_SDFF_PP0_/CLK over 36946 pins (32 of memories), limit 595 ps
    PASS skew/clk_core: 60.3 ps, from 370.6 ps at u_scatter.counts[376]$_DFF_P_/CLK to 431.0 ps, limit 100 ps
    clock tree: 7 passed, 0 failed
    flat timing: 7 passed, 0 failed
    flat timing: 7 passed, 0 failed
    reset paths: rst_core_n reaches only u_core_reset.stage1$_DFF_P_/D, and stops at 1 held gate inputs (_33971_/B)
    reset paths: presetn reaches only u_apb_reset.stage1$_DFF_P_/D, and stops at 1 held gate inputs (_33967_/A)
    reset paths: PASS
    cell mix start: 1 passed, 0 failed
    cell mix final: 1 passed, 0 failed
    cell mix start: 1 passed, 0 failed
    cell mix final: 2 passed, 0 failed
    gate copies found: 0
    gate copies: 0 passed, 0 failed
    abstract: 6 passed, 0 failed
    abstract route: 2 passed, 0 failed
    models: 12 passed, 0 failed
    scan shift: PASS, 37001 flops on 20 chains
    xprop: PASS, no unknown control output in 600 cycles after reset, 51 entries and 3 APB accesses
    scan shift: PASS, 6531 flops on 4 chains

The top's clock stage copied no clock gate in this layout, so ``check-gate-copies``
had nothing to judge; its planted fault, which plants a copy where there is none, was
caught in signoff-top-14. The flat worst setup is +40.9 ps at SS and the worst hold
+9.6 ps at FF, and the models agree with flat timing within 1.05 ps.

Release bars
------------

The release bars (``signoff run --release``) were not run on this release, and
neither were further DRC draws.
