Release 1.4: power split by checks/power_split.py from signoff-slice-14 (isb_slice) and signoff-top-12 (isb_top)
================================================================================================================

Runs signoff-slice-14 and signoff-top-12 are release 1.4's sign-off from a clean
checkout of commit ac6440f (run release-1.4). The split was made on their reports in the
same build with make report-power, and the clocked shares are those of the top's
workload run of the extra bench in signoff-top-12.

Each level's figure is the sign-off's ``power_mw``. The fixed macro power is the limits'
``power.macro_mw`` for every macro instance. The macro clock power is each macro clock
pin's toggle rate in the sign-off's activity (``activity/activity.tcl``) times the pin's
energy per transition in the macro's Liberty view. The clock tree is the instances named
``clk*`` and the ICG cells, and it must equal the report's ``clock_power_mw``. Other
logic is every other instance of ``power/instances.tsv``, with the macros' data pins,
outputs and leakage, which the macro tables give as Rest. The parts add up to each total
within 0.005 mW.

isb_slice: 22.099 mW
--------------------

========================================  ======  =====
Part                                          mW      %
========================================  ======  =====
Fixed macro power (limits)                16.000   72.4
Macro clock pins                           1.688    7.6
Clock tree (buffers, gates, clock nets)    1.213    5.5
Other logic, macro data pins and leakage   3.198   14.5
Total                                     22.099  100.0
========================================  ======  =====

isb_top alone: 27.394 mW (the top's 115.792 mW less 4 x isb_slice)
------------------------------------------------------------------

========================================  ======  =====
Part                                          mW      %
========================================  ======  =====
Fixed macro power (limits)                 8.000   29.2
Macro clock pins                           8.114   29.6
Clock tree (buffers, gates, clock nets)    3.233   11.8
Other logic, macro data pins and leakage   8.047   29.4
Total                                     27.394  100.0
========================================  ======  =====

Block, isb_top with 4 x isb_slice: 115.792 mW
---------------------------------------------

========================================  =======  =====
Part                                           mW      %
========================================  =======  =====
Fixed macro power (limits)                 72.000   62.2
Macro clock pins                           14.865   12.8
Clock tree (buffers, gates, clock nets)     8.087    7.0
Other logic, macro data pins and leakage   20.840   18.0
Total                                     115.792  100.0
========================================  =======  =====

Macros of isb_slice
-------------------

=================  ===============  ===  ==========  =====  ========  =======  ========  ==========================================================
Instance           Cell             Pin  Toggles/ns     pJ  Clock mW  Rest mW  Fixed mW                                                   Clocked %
=================  ===============  ===  ==========  =====  ========  =======  ========  ==========================================================
u_bank0.u_macro    fakeram_256x64   clk       0.219  1.345     0.295    0.144       3.0  u_slice0 11.0, u_slice1 10.8, u_slice2 10.8, u_slice3 10.8
u_bank1.u_macro    fakeram_256x64   clk       0.219  1.345     0.294    0.141       3.0  u_slice0 11.0, u_slice1 10.8, u_slice2 10.8, u_slice3 10.7
u_bank2.u_macro    fakeram_256x64   clk       0.218  1.345     0.293    0.143       3.0  u_slice0 11.0, u_slice1 10.8, u_slice2 10.8, u_slice3 10.7
u_bank3.u_macro    fakeram_256x64   clk       0.217  1.345     0.292    0.141       3.0  u_slice0 10.9, u_slice1 10.7, u_slice2 10.8, u_slice3 10.7
u_cursor0.u_macro  fakeram7_256x34  clk       0.218  1.345     0.294    0.131       2.0  u_slice0 11.0, u_slice1 11.0, u_slice2 11.0, u_slice3 11.0
u_cursor1.u_macro  fakeram7_256x34  clk       0.164  1.345     0.220    0.131       2.0      u_slice0 8.2, u_slice1 8.2, u_slice2 8.2, u_slice3 8.2
=================  ===============  ===  ==========  =====  ========  =======  ========  ==========================================================

Macros of isb_top
-----------------

======================================  ==================  ====  ==========  =====  ========  =======  ========  =========
Instance                                Cell                Pin   Toggles/ns     pJ  Clock mW  Rest mW  Fixed mW  Clocked %
======================================  ==================  ====  ==========  =====  ========  =======  ========  =========
u_merger.buffer[0].u_runs.u_macro       fakeregfile_128x64  rclk       0.754  1.345     1.014    0.156       2.0       38.4
u_merger.buffer[0].u_runs.u_macro       fakeregfile_128x64  wclk       0.754  1.345     1.014                          38.4
u_merger.buffer[1].u_runs.u_macro       fakeregfile_128x64  rclk       0.754  1.345     1.014    0.152       2.0       38.4
u_merger.buffer[1].u_runs.u_macro       fakeregfile_128x64  wclk       0.754  1.345     1.014                          38.4
u_scatter.g_sorted[0].u_sorted.u_macro  fakeregfile_128x64  rclk       0.754  1.345     1.014    0.134       2.0       38.4
u_scatter.g_sorted[0].u_sorted.u_macro  fakeregfile_128x64  wclk       0.754  1.345     1.014                          38.4
u_scatter.g_sorted[1].u_sorted.u_macro  fakeregfile_128x64  rclk       0.754  1.345     1.014    0.131       2.0       38.4
u_scatter.g_sorted[1].u_sorted.u_macro  fakeregfile_128x64  wclk       0.754  1.345     1.014                          38.4
======================================  ==================  ====  ==========  =====  ========  =======  ========  =========

Clocked % is the probe bench's clocked share from
``build/signoff/isb_top/mutants/bench1/test=workload,seed=1.again.log``, one figure for
each matching instance path, with the slice's copy named. 0 of the block's 32 macro
clock pins have no line there.
