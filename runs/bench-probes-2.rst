bench-probes-2: the extra bench at the gated memory clocks
==========================================================

The extra bench (``tb/isb_probes.sv``, commit 282d262) gained two probes at every one
of the 32 memory clock pins: the run banks' and cursor tables' ``clk``, and the chunk
buffers' ``wclk`` and ``rclk``.

* At every rising edge of ``clk_core`` at which the port is enabled (``ce_in``,
  ``wen_in`` or ``ren_in``), the gated pin must have risen in the same time step. The
  pin rises a few delta cycles after ``clk_core``, so the probe judges at the next
  falling edge and reports a miss with the macro's path and pin.
* The workload run counts, while ``rst_core_n`` is high, the edges of ``clk_core`` and
  the edges that reach each pin, and prints one line a pin at the end::

    clocked share isb_tb.dut.u_slice0.u_bank0.u_macro clk 1028 9325 11.02

  The report prints ``BENCH FAIL`` itself unless it sees 32 pins and some cycles.

Both were run through the sign-off's function checks on the gated RTL, with
``--only lock,design,bench,coverage,mutants`` on each level. The twelve runs of the
extra bench took 24.1 s (slice build) and 26.7 s (top build).

=================================  ===============  ===============
Figure                             Slice            Top
=================================  ===============  ===============
Lines covered                      99.667%          99.453%
Branches covered                   99.588%          98.94%
Mutants caught, all draw           26 of 30         30 of 30
Mutants caught, control draw       17 of 20         18 of 20
=================================  ===============  ===============

Every mutant drawn in the changed RTL was caught: slice 9 (a run bank's write data)
and 13 (a cursor table's gated clock inverted), and top 7 (a stall counter's clear
value), 17 and 24 (the scan gate of a chunk buffer's and a run bank's enable stuck)
and 28 (a cursor table's write enable). The survivors are in ``isb_leaf.sv`` and
``isb_tile_seq.sv`` (``doc/design_review.rst``, Mutants that survive).

Clocked shares in the workload, 9,325 cycles out of reset, the same in both levels'
runs:

==========================================  =========  ==============  ===============
Memory clock pins                           Pins       Clocked edges   Share
==========================================  =========  ==============  ===============
Run banks, ``clk``                          16         994 to 1,028    10.66 to 11.02%
Cursor tables of half 0, ``clk``            4          1,024           10.98%
Cursor tables of half 1, ``clk``            4          768             8.24%
Chunk buffers, ``wclk`` and ``rclk``        8          3,584           38.43%
==========================================  =========  ==============  ===============

A chunk buffer is clocked once for each record written or read (7,168 records, half
of them in each buffer of a pair). A cursor table is clocked 256 times a batch, and
the workload puts four batches in half 0 and three in half 1. No pin was clocked
without an access.

Each probe was seen to fail on a bad input, each an uncommitted copy built with the
sign-off's Verilator options:

* The run bank wrapper's gate enabled by ``req & ~write``, so that it stays shut on
  writes::

    ERROR t=413.000 ns cycle 413: isb_tb.dut.u_slice2.u_bank3.u_macro clk: port enabled at the clk_core edge at 412.500 ns, but its clock gate held the pin low

  After the bench's limit of 40 error lines the merge tree's ``order_kept``
  assertion stopped the run.
* The probe file with the ``rclk`` binding taken out::

    BENCH FAIL: clock shares of 28 macro clock pins, expected 32, over 9325 cycles

The gate check compares time stamps, so it serves RTL and zero-delay netlists. It does
not flag a gate that opens more often than its port is used; the shares show that. The
share lines come from a ``final`` block, after the bench's verdict line, which the
sign-off reads from the whole log.
