eco1-synth-1: synthesis of the ECO 1 patch and the logic to replace
=====================================================================

We applied ``eco/stall_counters.patch`` to a copy of the release 1.2 sources and
synthesized it with the release's synthesis script and constraints, with the slice a
black box (commits 7ecb46e and 17872df). The equivalence script
(``tools/eco/diff.py``) then compared the release's synthesized netlist with the
patched one, registers paired by name, with every common clock gate's enable brought
out as an output, and ``flow/eco1/cones.tcl`` wrote the patched netlist's cones of what
differs (commit eb266d6). The ECO's targets were derived from these figures alone,
before the ECO stage ran on the routed top.

Synthesis
---------

=============================  ===============  ===============
Figure                         Release 1.2      Patched
=============================  ===============  ===============
Cells                          31,733           32,276
Registers                      10,749           10,881
Cell area                      6,349.7 um2      6,442.9 um2
Estimated miss of 1,000 ps     49 ps            70 ps
=============================  ===============  ===============

The estimate is synthesis' own, with wires and a clock tree guessed, and its latest
path runs from the core reset synchronizer to ``rec_ready`` in both netlists, so the
21 ps between them is the estimate's and not a new path. The layout, not this
estimate, decides timing.

The logic to replace
--------------------

The equivalence run ended inconclusive, as it must with new registers, with a full
list of the points that differ (``build/isb_top_eco1/diff/changed.txt``)::

    eco diff: 36 register, 1 gate, 136 new, 0 old, 32 resting on new registers

==========================================================  =====  ====================================
Logic                                                       Count  Why
==========================================================  =====  ====================================
``u_apb.prdata[31:0]``                                      32     the error and ID responses follow
                                                                   the mapped range
``u_apb.state[0]``, ``req_q``, ``pready_q``, ``pslverr``    4      the mapped range now ends at 0x03C
``u_apb.u_prdata_gate`` (its enable)                        1      the error response in its enable
                                                                   follows the mapped range (review
                                                                   row 19)
``u_core_regs.ack_rdata[31:0]``                             32     the read multiplexer reaches the
                                                                   new counters
``u_core_regs.g_stalls[0..3]``                              136    new: 4 x 32 count flops, 4 event
                                                                   flops, 4 clock gates
==========================================================  =====  ====================================

The 32 ``ack_rdata`` registers are the ones whose points rest on new registers, so
the checker could not compare them. ``cones.tcl`` finds them again as the registers
whose cone reaches a new register and stops if their number differs from the
checker's count. ``u_core_regs.u_rdata_gate``, whose enable only follows the
request handshake, does not differ and stays.

The patched netlist's cones of these 69 pins and of the 136 new cells hold 759 cells
and reach 492 edge nets: 480 register outputs, 8 ports (the four ``ras{k}_ready``,
both resets, ``test_mode`` and ``clk_core``) and the four slices' ``ras_valid`` pins.
In the release's synthesized netlist the same 69 pins have cones of 272 cells.

Targets set from these figures
------------------------------

=================  =====  =================================================================
Goal               Bound  Derivation
=================  =====  =================================================================
cells_added        1,150  759 cone cells, 136 registers and gates, 20 branch buffers as the
                          ENTRIES branches have (5 each), and a quarter more for repair
cells_removed      400    272 old cone cells, and half as many again for the repair and hold
                          buffers of the routed top
cells_moved        0      every start cell stays where it is
cells_resized      0      every start cell keeps its size
nets_rerouted      2,000  about 1,500 nets of the added and removed cells and the cones'
                          edges, and a third more for neighbours that the router moves
=================  =====  =================================================================

Not checked here: the synthesized patched netlist against the patched RTL, which the
sign-off's equiv and rtl checks do on the ECO's final netlist.
