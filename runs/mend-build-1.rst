mend-build-1: the mended RTL through layout, three builds and a slice sign-off
==============================================================================

The first layouts of the mended RTL were built in the working tree at eight threads,
each from RTL, to see the new reset structure, the drain side and the flow together
before the release run. Each decided one change.

Build 1: the reset bypass merged
--------------------------------

With the synchronizers sampling the pins at both edges (commit e82020b), the top's
partial sign-off (``--only crossings,slack,constrained,exceptions,structure``) passed
slack at +29.0 / +8.9 ps and failed the crossings::

    FAIL  crossings    7 of 8 items passed
            fail synchroniser/rst_core_n: logic ahead of u_core_regs.ack_rdata[0] joins
            u_apb.paddr_q[2], ... and 10597 more

``crossings.tsv`` listed 10,929 crossings from ``rst_core_n`` into the core's
registers, ``slice_rst_n`` and the allocator among them. Synthesis had merged the
test bypass (``test_mode ? pin : stage2``) into every register's reset logic, so
with ``test_mode`` held at 0 the pin still reached those registers through gates in
which the bypass cancels only by reconvergence. ``presetn``, with 87 registers, kept
its mux and reached only ``u_apb_reset.stage1``. ``make check-reset-paths``, written
for this, failed the same way (10,787 of 10,788 endpoints of ``rst_core_n`` past the
synchronizer).

The pin now enters the reset logic only through one kept AND gate with ``test_mode``
(commit ea7c14a). On the resynthesized top the timer found one endpoint from each pin.

Build 2: the kept gate
----------------------

On the rebuilt top the check passed, and the crossings passed 8 of 8 with both pins
listed as synchronisers::

    reset paths: rst_core_n reaches only u_core_reset.stage1$_DFF_P_/D, and stops at 1 held gate inputs (_33971_/B)
    reset paths: presetn reaches only u_apb_reset.stage1$_DFF_P_/D, and stops at 1 held gate inputs (_33967_/A)
    PASS  crossings    8 of 8 items passed

The same check on release 1.4's top, rebuilt from commit 1644dea, fails with the port
gates among its stops::

    FAIL rst_core_n: 10936 of 10937 ends are not u_core_reset.stage1*, ports ras0_valid, ras1_valid, ras2_valid, ras3_valid, rec_ready, ...
    FAIL presetn: 90 of 91 ends are not u_apb_reset.stage1*, ports pready, ...

This top's trunk ECO left two pieces after its six rounds. The next build, with the
drain side mended, left none at the top, so nothing was changed for it.

Build 3: the drain side, and a slice trunk piece
------------------------------------------------

With the root-opening rule in (commit 12b3b04) the top's trunk ECO ended clean in
two rounds, but the slice's left one piece through its three rounds::

    trunk eco round 3: 4 nets routed again, 1 pieces left
      clknet_leaf_4_clk_core M4 0.082 um at 47.545 33.312

The piece is the M4 jog of the stack at ``clkbuf_leaf_16_clk_core/A``. The M5 track
over the pin is taken by a gated clock net (``clknet_leaf_0__06860_``) and the tracks
on either side by two other nets, so the router stepped 0.087 um on M4 to the next
free track, against the rule's M4 step allowance of 0.081 um. The ECO drew no stack
for the pin in any round, since routed wires of other nets block the stack's landing,
and it moved no cell. A scratch finish on the same routed slice with six rounds and
32 sites, the top's settings, left the same piece. With the new option
``trunk_over_routed`` (commit 1bbe66f) the pin gets its stack over the routed wires of
nets off the trunk, the ECO routes those 28 nets again with the round's nets, and the
piece went in the first round with no router violation and setup and hold at
+55.3 / +9.6 ps, as before the option. The top's ECO drew a stack at every pin, so
the option changes nothing there.

Slice sign-off on build 3
-------------------------

A whole slice run on build 3 (signoff-slice-15), before the option, passed 28 checks, mutants, coverage,
gate simulation, DRC and power among them (22.01 mW, setup +58.8 ps, hold +8.9 ps).
It failed two::

    FAIL  faults       0 of 6 items passed
    FAIL  record       15 of 17 items passed
            fail bench_max_tile_start_cycles: 19, recorded as 17 (within 0.34)

Each planted fault is built in a copy of the project, and the copy held the new trunk
option, which the build did not, so make rebuilt the slice's final database over the
fault before each check ran. The record holds release 1.4's tile start of 17 cycles,
and the mended drain side gives 19. The release run rebuilt everything from one
commit (``runs/release-1.5.rst``).
