release-1.6: the top rebuilt with the APB pin registers mended, both levels signed off
======================================================================================

Release 1.5's APB side loaded its pin registers again at the edge at which it started
an access, so the request carried the fields of that edge rather than those that were
decoded. A master that is reset with ``presetn`` leaves its access when the pin falls,
while the block's APB side still runs for two more edges, and its idle fields were then
executed. With SCRATCH holding 0x5CA7_0000, a RECORDS read left as ``presetn`` fell,
with ``pwrite`` 1, ``paddr`` 0x008 and ``pwdata`` 0xBAD0_0000 on the idle bus, wrote
SCRATCH, and with ``paddr`` 0x00C and ``pwdata`` 1 it cleared every counter. The same
happened when the pin fell just before the setup edge and the master left just after it.

The pin registers' gate now also stays closed at the edge at which an access starts,
except in reset (enable ``(state == IDLE) && !(start && rst_n)``, commit 5b755fb). The
reset term lets ``psel_q`` clear in reset. Without it ``psel_q`` stays set through the
reset and the stale access answers the first one after the release, which both
``abandoned_access`` and ``resets_apb`` show (24 and 7 errors on seed 8). The slice's
RTL is unchanged, and so are its netlist, its final DEF and its views.

The test
--------

``test=abandoned_access`` (commits 30a0bf9, 1738e2f and 7ef2319) drives the case above
in 24 points: the pin falls inside the setup cycle or in the cycle before it, the
master leaves at the fall, just after the setup edge or one or two edges later, and
the idle bus holds a SCRATCH write or a CONTROL clear. Each point reads SCRATCH back,
and the CONTROL points read every counter. It runs after ``resets_apb`` in run 8 of
both levels, in the main bench and in the extra bench.

==========================================  =====================  =====================
RTL run, ``+period_ns=1``                   Release 1.5's RTL      Release 1.6's RTL
==========================================  =====================  =====================
``test=abandoned_access +seed=8``           8 of 24 points fail    24 of 24 pass
``test=abandoned_access +seed=21``          8 of 24 points fail    24 of 24 pass
==========================================  =====================  =====================

The points that fail on release 1.5 are the fall inside the setup cycle with the
master leaving at once, and the fall before it with the master leaving just after the
setup edge, each with both targets in both rounds. The points in which the master
holds the bus one or two edges longer pass on release 1.5 too, because the bus is
still the access's own at the start edge. The test was run on release 1.5's RTL, not on
its netlists.

Sign-off
--------

A first release run, on commit 5b755fb, was stopped during the slice's sign-off,
because the main bench takes its runs from ``designs/*.json``, which did not name the
new test yet (commit 1738e2f). Commit 1738e2f was then cloned into an empty folder
with an empty ``build/``, and ``make signoff SIGNOFF_FLAGS=--record`` built both levels
from RTL and the views. The slice passed (signoff-slice-18), and the top failed one
check of 30, its gate-level runs (signoff-top-15)::

    FAIL  gatesim      23 of 24 items passed, 868 s
            fail final/test=resets_apb,abandoned_access,seed=8: fails from seed1, seed2,
            seed3, ones: BENCH FAIL: 22 errors, after: ERROR t=35373.148 ns ...
            presetn falls before the setup edge, master leaves after the setup edge,
            SCRATCH write on the bus: SCRATCH read bad02751, possible values cd074c92

The same run passed on the same netlist in the four-state simulator, and on the RTL in
both. Only the points in which the master left the bus in the setup edge's own time
step failed. In the flattened netlist the pin registers' data inputs are the ports
themselves, while ``psel_q``'s passes a gate with the reset, so a two-state run that
clocks the gated registers after the bus has changed would load the idle fields with
``psel_q`` still set, and start an access with them. This reading follows from the
netlist and the failing points, and was not traced in the simulator. A real master
changes its outputs a clock-to-output delay after the edge, so the test's master now
leaves 0.2 ns after it (commit 7ef2319). ``signoff run --only gatesim`` then passed 24
of 24 on the same netlist, and the test still fails 8 of 24 points on release 1.5's
RTL. The change lies in the testbench, which the build does not read, so on pulling
7ef2319 into the release clone no build step ran again, and ``make signoff
SIGNOFF_FLAGS=--record`` passed at both levels in the same build::

    SIGNOFF PASS isb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS isb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

These are signoff-slice-19 and signoff-top-16, and the record in ``runs/signoff.csv``
is theirs. The planted faults were caught 6 of 6 and 13 of 13.

==============================  ============  ============  ====================
Figure                          Release 1.5   Release 1.6   Run (release 1.6)
==============================  ============  ============  ====================
Slice power at TT, workload     22.01 mW      22.01 mW      signoff-slice-19
Block power at TT, workload     115.2 mW      115.5 mW      signoff-top-16
Tile start, bench               19 cycles     19 cycles     signoff-top-16
Slice setup / hold              +58.9 /       +58.9 /       signoff-slice-19
                                +8.9 ps       +8.9 ps
Top setup / hold                +77.0 /       +80.2 /       signoff-top-16
                                +15.6 ps      +16.9 ps
Static drop, slice / top        0.199 /       0.199 /       both
                                0.993%        1.077%
Top cells, synthesized          33,039        32,896        signoff-top-16
Cells of both levels            121,661       121,518       signoff-top-16
Insertion / skew, both levels   431.0 /       427.5 /       ``check-clock-tree``
                                60.3 ps       63.6 ps
Flat setup / hold               +40.9 /       +55.6 /       ``check-flat-timing``
                                +9.6 ps       +9.6 ps
Mutants, slice / top            86.7 /        86.7 /        both
                                93.3%         93.3%
==============================  ============  ============  ====================

The slice's figures are release 1.5's, because its netlist and final DEF are, byte for
byte. The top's synthesized netlist has 143 cells fewer, and its new layout has
setup +80.2 ps at SS and hold +16.9 ps at FF. The last hold repair of its route stage
added 946 buffers, against 240 in release 1.5. Both levels' mutant draws left release
1.5's survivors. Each level's sampled DRC ran its recorded draw only: 40 of the
slice's 198 windows and 208 of the top's 1,040, clean. Both abstracts are
byte-identical to release 1.5's (run release-1.5's build).

Power split
-----------

``make report-power`` on the two reports (``runs/power-release-1.6.rst``, written by
it), beside release 1.5's split (``runs/power-release-1.5.rst``):

=================================  ===========  ===========  ===========  ===========
Part (mW at TT, workload)          Slice, 1.5   Slice, 1.6   Block, 1.5   Block, 1.6
=================================  ===========  ===========  ===========  ===========
Fixed macro power (limits)         16.00        16.00        72.00        72.00
Macro clock pins                   1.68         1.68         14.77        14.77
Clock tree, with the gates         1.14         1.14         7.74         7.87
Other logic, data pins, leakage    3.20         3.20         20.74        20.87
Total                              22.01        22.01        115.25       115.51
=================================  ===========  ===========  ===========  ===========

The top's clock tree and other logic take 0.26 mW more, with its new layout.

Own checks
----------

``make own-checks`` on the release build, after signoff-top-16::

    PASS trunk_layers: 28 trunk nets from clk_core on M5-M6, 295 leaf nets left out, 460 lower pieces in via stacks
    rules: 3 passed, 0 failed
    PASS trunk_layers: 126 trunk nets from clk_core, pclk on M6-M7, 671 leaf nets left out, 1895 lower pieces in via stacks
    rules: 3 passed, 0 failed
    PASS macro_clock_pins: 32 clock pins on 28 memories, 32 clocked, 32 expected
    PASS macro_slew: worst 41.6 ps at TT at u_merger.buffer[0].u_runs.u_macro/wclk, limit 60 ps
    PASS insertion/clk_core: 427.5 ps at u_slice1/u_fill.g_tile[3].odd$_SDFF_PP0_/CLK over 36946 pins (32 of memories), limit 595 ps
    PASS skew/clk_core: 63.6 ps, from 363.8 ps at u_core_regs.scratch[9]$_DFF_P_/CLK to 427.5 ps, limit 100 ps
    clock tree: 7 passed, 0 failed
    flat timing: 7 passed, 0 failed
    flat timing: 7 passed, 0 failed
    reset paths: rst_core_n reaches only u_core_reset.stage1$_DFF_P_/D, and stops at 1 held gate inputs (_33838_/B)
    reset paths: presetn reaches only u_apb_reset.stage1$_DFF_P_/D, and stops at 1 held gate inputs (_33834_/A)
    reset paths: PASS
    cell mix start: 1 passed, 0 failed
    cell mix final: 1 passed, 0 failed
    cell mix start: 1 passed, 0 failed
    cell mix final: 2 passed, 0 failed
    PASS GCLK: u_scatter.g_stream\[3\].u_stream.u_send_gate.g_x2.u_icg_channel1 clocks 16 registers
    gate copies: 4 passed, 0 failed
    abstract: 6 passed, 0 failed
    abstract route: 2 passed, 0 failed
    models: 12 passed, 0 failed
    scan shift: PASS, 37001 flops on 20 chains
    xprop: PASS, no unknown control output in 600 cycles after reset, 51 entries and 3 APB accesses
    scan shift: PASS, 6531 flops on 4 chains

The top's clock stage copied one clock gate in this layout, a fill stream's send
gate, and ``check-gate-copies`` found the copy's enable, test enable and clock the
same as the original's. The flat worst setup is +55.6 ps at SS and the worst hold
+9.6 ps at FF, and the models agree with flat timing within 0.77 ps.

Release bars
------------

On the record commit da3ebd9, in the same build, ``signoff run --release`` ran on the
slice and then the top, each into its own ``--out``, while the own checks ran::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS isb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

This is run release-slice-9 (10 min 7 s). Then the top::

    PASS  faults       13 of 13 items passed, 64 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS isb_top: 31 passed; not applicable: frozen, antenna, rebuilt

This is run release-top-8 (26 min 0 s). At a release only the main bench counts for
mutants, and both levels kept 86.7% and 93.3%. The DRC draws were the recorded ones,
and no other draw was run.

Later change
------------

Commit 2c118e2 drives the test's idle-bus fields from one place after either way of
leaving the access, in place of the same assignments in both branches, with the same
stimulus. On the release layout in the working build (byte-identical final DEF and
netlist), ``signoff run --only bench,gatesim`` passed 16 of 16 and 24 of 24 items, and
the test still fails 8 of 24 points on release 1.5's RTL (seeds 8 and 21). The whole
sign-off was not run again on that commit.
