slice-route-1 to 3: clock tree, routing and views of the eight-leaf slice
=========================================================================

These runs took the eight-leaf placement (slice-place-4) through the clock
tree, routing, fill, the GDS and the views for the top. Timing was repaired
at the slow and fast corners in one session (SS and FF Liberty, the memories'
typical view in both), with the SDC read again after the tree so that the
port budgets count from the registers' mean arrival. Every stage took under
ten seconds on eight threads.

Memory clocks
-------------

The first run (slice-cts-1) took the six memory clock pins off the net before
the tree and hung each one on the leaf net nearest to it afterwards. All six
landed on leaves behind clock gates (``clknet_leaf_0__06645_`` is a branch of
the gate that drives ``_06645_``), so their clocks would have stopped with
the gates' enables. Restricting the choice to leaves of the ungated tree was
worse for skew, because those leaves stand up to 42 um from the memory pins,
and so was a buffer of its own for each memory fed one level up.

The tree builder itself keeps the memories on the register tree. Left on the
net, each memory clock pin sits on a leaf of ``clk_core``, beside a
``BUFx12f`` that drives the next level, and the builder balances it with the
flops. ``cts.tcl`` now lists each memory's leaf and stops if the branch does
not lead back to ``clk_core``::

    u_bank0.u_macro clk on clknet_leaf_38_clk_core by BUFx12f_ASAP7_75t_L, root clk_core
    u_cursor1.u_macro clk on clknet_leaf_25_clk_core by BUFx12f_ASAP7_75t_L, root clk_core

Insertion and skew below are read after routing at SS with the derates off,
over every flop and memory clock pin. The hold buffers are those of the
repair after the tree.

=====================================  ===========  ======  ============
Memory clock pins                      Insertion    Skew    Hold buffers
=====================================  ===========  ======  ============
Nearest leaf, gated ones too           180-238 ps   58 ps   1,401
Nearest ungated leaf                   179-255 ps   76 ps   2,041
Own buffer, fed one level up           180-245 ps   65 ps   1,563
Kept on the net by the tree builder    185-218 ps   32 ps   1,098
=====================================  ===========  ======  ============

Input buffers
-------------

The first sign-off run on slice-route-2 passed slack and clocks and failed
one electrical item::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: fill_valid, ras_ready

The other inputs had picked up hold buffers in the repair. ``cts.tcl`` now
buffers every input port before the tree (55 ``BUFx2``). The ports under case
analysis (``scan_en`` and ``test_mode``) already drive their own buffer trees
and are left alone.

Results
-------

Global routing on M2 to M6, with a quarter of each layer held back, began with
1,833 tracks of overflow and ended with none after six extra rounds. The
detailed router went from 2,057 violations to none. The figures come from the
flow (extracted, both corners in one session) and from
``signoff run --only slack,clocks,electrical`` on ``final.def``.

=============================  ============  ============  ============
Figure                         Flow, CTS     Flow, routed  Sign-off
=============================  ============  ============  ============
Cells (no fill)                25,515        26,061
Setup WNS, SS                  77.0 ps       92.3 ps       98.4 ps
Setup WNS, FF                  310.8 ps      337.4 ps      336.8 ps
Hold WNS, SS                   34.8 ps       26.4 ps       28.9 ps
Hold WNS, FF                   10.0 ps       11.0 ps       11.0 ps
TNS, setup and hold            0             0             0
Insertion at SS                196-226 ps    183-216 ps    199 ps mean
Skew at SS                     30 ps         33 ps         15.5 ps
Clock pin slew, TT                                         26.8 ps
Global route overflow                        0
Router violations                            0
Design area, utilization       7,712 um2     7,763 um2
                               47%           47%
=============================  ============  ============  ============

Sign-off's skew counts flops only, and the flow's includes the memories. The
worst setup path at SS runs from ``u_tile_seq.tile_left[0]`` to
``tile_left[11]``, and the worst hold path at FF is a scan link into
``u_fill.g_bank[0].u_queue.g_slot[0].value[25]/SI``. Shift mode passes with
over 4 ns of setup and the same hold. Insertion inside the slice is about
100 ps under the 300 ps of the budget, which leaves the top about 395 ps.

Not checked
-----------

Only slack, clocks and electrical were run at sign-off, so routing, DRC, LVS,
the grid and drop on the new GDS are unchecked. Paths through the memories
rest on their typical view and are estimates. The clock trunk nets carry 86%
of their wire on M5 and M6, and 408 um on M2 to M4, mostly short stubs at
buffer pins, but 57 pieces of 2 to 7 um stand outside via stacks and may fail
the trunk-layer rule. The views were not read back by the top.
