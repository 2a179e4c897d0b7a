slice-cts-gates-1: the slice's clock stage with the memory clock gates
=====================================================================

With a gate in front of every memory clock pin, the slice's clock stage as
release 1.2 had it would stop on every memory, because its walk from a
memory's clock net back to ``clk_core`` passed clock buffers only. The walk
now passes clock buffers and the memory's own wrapper gate (a clock gate cell
named under the memory's wrapper, for example
``u_bank0.u_clock_gate.g_x5.u_icg`` for ``u_bank0.u_macro``), and still
requires ``clk_core`` at its end (``flow/slice/cts.tcl``, commit 80dcad5).

On the gated netlist the stage passed, and each pin printed its branch::

    u_bank0.u_macro/clk: clkbuf_0__06890_ BUFx12f_ASAP7_75t_L, u_bank0.u_clock_gate.g_x5.u_icg ICGx5_ASAP7_75t_R,
      clkbuf_leaf_25_clk_core BUFx6f_ASAP7_75t_L, clkbuf_leaf_13_clk_core BUFx6f_ASAP7_75t_L,
      clkbuf_3_4__f_clk_core BUFx12f_ASAP7_75t_L, clkbuf_1_0_0_clk_core BUFx12f_ASAP7_75t_L,
      clkbuf_0_clk_core BUFx12f_ASAP7_75t_L, root clk_core

The tree builder puts one BUFx12f between each gate and its memory pin, as it
roots every clock net it builds, so the gate drives that buffer and the
buffer the 25 fF pin.

To see the stage fail, ``tests/faults/macro_other_gate.tcl`` moved the first
memory's clock pin onto the clock of the first logic gate in a copy of the
placed slice (``make fault-db FAULT_SCRIPT=tests/faults/macro_other_gate.tcl
FAULT_DB=build/isb_slice/place.odb`` in a scratch checkout), and the stage was
run on it::

    fault: u_bank0.u_macro/clk on the clock of leaf\[0\].u_leaf.u_next_gate.g_x2.u_icg
    u_bank0.u_macro/clk: clkbuf_leaf_0__06901_ BUFx12f_ASAP7_75t_L, clkbuf_0__06901_ BUFx12f_ASAP7_75t_L, root _06901_
    Error: cts.tcl, 55 u_bank0.u_macro/clk is clocked behind _06901_, not through its own gate from clk_core

The stage ended with exit code 1 and wrote no database. The fault is not one
of the sign-off's planted faults, because it damages a flow input, not a
built database that an own check reads.
