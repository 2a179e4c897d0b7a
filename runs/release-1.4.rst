release-1.4: both levels rebuilt with gated macro clocks and signed off from a clean checkout
==============================================================================================

Commit ac6440f was cloned into an empty folder with an empty ``build/``, and ``make
signoff SIGNOFF_FLAGS=--record`` built both levels from RTL and the views in 10 minutes and signed
off the slice (signoff-slice-14, SIGNOFF PASS). The top's first whole run then failed
only its planted faults: six of the thirteen could not copy the project, because the
machine's disk had filled with scratch builds (``No space left on device``), and the
other seven were caught. Its 29 other checks passed. Once the scratch builds were
removed, the top's whole sign-off was run again with ``--record`` in the same build
(signoff-top-12), and then the own checks, the two steps that ``make signoff`` has
after the slice's run. The record is commit e959c2b in the release clone (ac6440f
with ``runs/signoff.csv`` recorded; the same change is 521ea3e on the main line),
on which the release bars ran. ``make views`` found every view up to date. The rule
``macro-gate-cells`` wrote both lists and then stopped on its own ``tail -1`` of two
files, which commit 39d0b6d mends; the lists are those of this run.

Sign-off
--------

::

    SIGNOFF PASS isb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS isb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The planted faults were caught 6 of 6 and 13 of 13, the top's new
``chunk_wclk_open`` among them::

    PASS  faults       13 of 13 items passed

The release layouts are the ones of the last build of run gates-build-1: the slice's
final DEF is byte-identical to build 4's and the top's to build 5's with the root
moved and the ECO at six rounds and 32 sites. Both abstracts are byte-identical to
release 1.3's.

==============================  ============  ============  ====================
Figure                          Release 1.3   Release 1.4   Run (release 1.4)
==============================  ============  ============  ====================
Slice power at TT, workload     36.92 mW      22.10 mW      signoff-slice-14
Block power at TT, workload     188.7 mW      115.8 mW      signoff-top-12
Slice setup / hold              +88.2 /       +71.0 /       signoff-slice-14
                                +8.9 ps       +9.2 ps
Top setup / hold                +64.9 /       +25.2 /       signoff-top-12
                                +3.4 ps       +14.4 ps
Static drop, slice / top        0.337 /       0.198 /       both
                                1.526%        0.974%
Slice cells, synthesized        22,191        22,133        signoff-slice-14
Top cells, synthesized          32,268        32,223        signoff-top-12
Cells of both levels            120,925       120,661       signoff-top-12
Insertion / skew, both levels   437.6 /       429.7 /       ``check-clock-tree``
                                53.7 ps       57.4 ps
Memory clock pins measured      28            32            ``check-clock-tree``
Flat setup / hold               +34.1 /       +21.5 /       ``check-flat-timing``
                                +10.5 ps      +9.6 ps
==============================  ============  ============  ====================

Power split
-----------

``make report-power`` on the two reports, with the clocked shares of the top's
workload run of the extra bench (``runs/power-release-1.4.rst``, written by it), beside
release 1.2's split (``runs/power-release-1.2.rst``):

=================================  ===========  ===========  ===========  ===========
Part (mW at TT, workload)          Slice, 1.2   Slice, 1.4   Block, 1.2   Block, 1.4
=================================  ===========  ===========  ===========  ===========
Fixed macro power (limits)         16.00        16.00        72.00        72.00
Macro clock pins                   16.14        1.69         86.08        14.87
Clock tree, with the gates         1.28         1.21         8.64         8.09
Other logic, data pins, leakage    3.50         3.20         22.97        20.84
Total                              36.92        22.10        189.69       115.79
=================================  ===========  ===========  ===========  ===========

Almost all of the saving is in the macro clock pins, 14.9 mW in the block against 86.1 mW,
since each run bank and cursor table is now clocked in 8 to 11% of the cycles and each
chunk buffer port in 38%. The clock tree's power fell a little although it gained
the 32 gates and a buffer behind each, because the branch from each gate to its pin
now toggles only in the cycles in which the gate opens. The rest moved with the new
netlists.

Own checks
----------

``make own-checks`` on the release build, after signoff-top-12::

    PASS trunk_layers: 39 trunk nets from clk_core on M5-M6, 384 leaf nets left out, 652 lower pieces in via stacks (step / landing allowance M1 0.042/0.0
    rules: 3 passed, 0 failed
    PASS trunk_layers: 95 trunk nets from clk_core, pclk on M6-M7, 642 leaf nets left out, 1780 lower pieces in via stacks (step / landing allowance M1 0.
    rules: 3 passed, 0 failed
    PASS macro_clock_pins: 32 clock pins on 28 memories, 32 clocked, 32 expected
    PASS macro_slew: worst 38.4 ps at TT at u_merger.buffer[1].u_runs.u_macro/wclk, limit 60 ps
    PASS insertion/clk_core: 429.7 ps at u_slice0/u_fill.u_input.g_slot[0].value[38]$_SDFF_PP0_/CLK over 36946 pins (32 of memories), limit 595 ps
    PASS skew/clk_core: 57.4 ps, from 372.3 ps at u_scatter.g_sorted[0].u_sorted.u_macro/rclk to 429.7 ps, limit 100 ps
    clock tree: 7 passed, 0 failed
    flat timing: 7 passed, 0 failed
    flat timing: 7 passed, 0 failed
    cell mix start: 1 passed, 0 failed
    cell mix final: 1 passed, 0 failed
    cell mix start: 1 passed, 0 failed
    cell mix final: 2 passed, 0 failed
    gate copies: 4 passed, 0 failed
    abstract: 6 passed, 0 failed
    abstract route: 2 passed, 0 failed
    models: 12 passed, 0 failed
    scan shift: PASS, 37001 flops on 20 chains
    xprop: PASS, no unknown control output in 600 cycles after reset, 51 entries and 3 APB accesses
    scan shift: PASS, 6531 flops on 4 chains

The twelve runs of the locked bench were also run in the simulator's four states on
the RTL of commit ac6440f (``+period_ns=1``), and each ended with ``BENCH PASS``, in
about 5 s a run.

Release bars
------------

On the record commit e959c2b, in the same build, ``signoff run --release`` ran on the
slice and then the top, each into its own ``--out``::

    SIGNOFF PASS isb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

This is run release-slice-8 (17 min 32 s, beside the two DRC draws of each level); its
record check passed 17 of 17 figures, and at a release only the main bench counts for
mutants (86.7% of 30, 80.0% of 20). Then the top::

    PASS  faults       13 of 13 items passed, 120 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS isb_top: 31 passed; not applicable: frozen, antenna, rebuilt

This is run release-top-7 (48 min 57 s), on the machine alone but for the CI run
beside it once the top's extra DRC draws were stopped.

DRC draws
---------

Each level's sampled DRC ran twice more, with seeds 2 and 3, each into its own
``--out`` with two workers. Both draws of the slice passed::

    PASS  drc          3 of 3 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1037 s

Over the three draws of the slice (signoff-slice-14, seeds 2 and 3) 78 of its 198
windows were judged, all clean. ``checks/drc_windows.py --shapes`` with
``build/checks/macro_gate_cells_slice.txt`` (``make macro-gate-cells``) names the
judged windows that hold the memory clock gates and their branch buffers::

    windows that hold shapes: 3: (23.54, 137.9), (77.84, 137.9), (77.92, 90.36)
    drawn shapes judged: 6 of 12, not judged: 6

The gates and buffers of banks 1 to 3 lie in judged windows; those of bank 0 and of
both cursor tables lie in windows that no draw took. At the top, the recorded run (signoff-top-12) judged 208 of the 1,040 windows, clean
(``PASS  drc  3 of 3 items passed, 2301 s``), and its windows hold the gates and branch
buffers of both run buffers::

    windows that hold shapes: 2: (5.8, 158.41), (24.92, 158.41)
    drawn shapes judged: 8 of 16, not judged: 8

The two sorted buffers' gates and buffers, east of the fourth buffer, lie in windows
that the draw did not take. The top's draws with seeds 2 and 3 were started beside the
top's sign-off and ran with two workers each on a machine shared with three other
runs; after 70 minutes they had worked through 94 and 93 of their 208 windows, and
they were stopped so that the top's release bar had the machine before the session's
end. They have no verdict, and their windows are not counted as judged here.
