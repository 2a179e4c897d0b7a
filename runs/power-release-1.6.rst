Release 1.6: power split by checks/power_split.py from signoff-slice-19 (isb_slice) and signoff-top-16 (isb_top)
================================================================================================================

Runs signoff-slice-19 and signoff-top-16 are release 1.6's sign-off in the release build
of commit 1738e2f, signed off on commit 7ef2319 (run release-1.6). The split was made on
their reports in the same build with make report-power, without clocked shares.

Each level's figure is the sign-off's ``power_mw``. The fixed macro power is the limits'
``power.macro_mw`` for every macro instance. The macro clock power is each macro clock
pin's toggle rate in the sign-off's activity (``activity/activity.tcl``) times the pin's
energy per transition in the macro's Liberty view. The clock tree is the instances named
``clk*`` and the ICG cells, and it must equal the report's ``clock_power_mw``. Other
logic is every other instance of ``power/instances.tsv``, with the macros' data pins,
outputs and leakage, which the macro tables give as Rest. The parts add up to each total
within 0.005 mW.

isb_slice: 22.009 mW
--------------------

========================================  ======  =====
Part                                          mW      %
========================================  ======  =====
Fixed macro power (limits)                16.000   72.7
Macro clock pins                           1.677    7.6
Clock tree (buffers, gates, clock nets)    1.136    5.2
Other logic, macro data pins and leakage   3.196   14.5
Total                                     22.009  100.0
========================================  ======  =====

isb_top alone: 27.474 mW (the top's 115.510 mW less 4 x isb_slice)
------------------------------------------------------------------

========================================  ======  =====
Part                                          mW      %
========================================  ======  =====
Fixed macro power (limits)                 8.000   29.1
Macro clock pins                           8.064   29.3
Clock tree (buffers, gates, clock nets)    3.330   12.1
Other logic, macro data pins and leakage   8.081   29.4
Total                                     27.474  100.0
========================================  ======  =====

Block, isb_top with 4 x isb_slice: 115.510 mW
---------------------------------------------

========================================  =======  =====
Part                                           mW      %
========================================  =======  =====
Fixed macro power (limits)                 72.000   62.3
Macro clock pins                           14.771   12.8
Clock tree (buffers, gates, clock nets)     7.874    6.8
Other logic, macro data pins and leakage   20.865   18.1
Total                                     115.510  100.0
========================================  =======  =====

Macros of isb_slice
-------------------

=================  ===============  ===  ==========  =====  ========  =======  ========
Instance           Cell             Pin  Toggles/ns     pJ  Clock mW  Rest mW  Fixed mW
=================  ===============  ===  ==========  =====  ========  =======  ========
u_bank0.u_macro    fakeram_256x64   clk       0.218  1.345     0.293    0.144       3.0
u_bank1.u_macro    fakeram_256x64   clk       0.217  1.345     0.292    0.141       3.0
u_bank2.u_macro    fakeram_256x64   clk       0.216  1.345     0.291    0.144       3.0
u_bank3.u_macro    fakeram_256x64   clk       0.216  1.345     0.291    0.141       3.0
u_cursor0.u_macro  fakeram7_256x34  clk       0.217  1.345     0.292    0.131       2.0
u_cursor1.u_macro  fakeram7_256x34  clk       0.163  1.345     0.219    0.131       2.0
=================  ===============  ===  ==========  =====  ========  =======  ========

Macros of isb_top
-----------------

======================================  ==================  ====  ==========  =====  ========  =======  ========
Instance                                Cell                Pin   Toggles/ns     pJ  Clock mW  Rest mW  Fixed mW
======================================  ==================  ====  ==========  =====  ========  =======  ========
u_merger.buffer[0].u_runs.u_macro       fakeregfile_128x64  rclk       0.749  1.345     1.008    0.157       2.0
u_merger.buffer[0].u_runs.u_macro       fakeregfile_128x64  wclk       0.749  1.345     1.008
u_merger.buffer[1].u_runs.u_macro       fakeregfile_128x64  rclk       0.749  1.345     1.008    0.152       2.0
u_merger.buffer[1].u_runs.u_macro       fakeregfile_128x64  wclk       0.749  1.345     1.008
u_scatter.g_sorted[0].u_sorted.u_macro  fakeregfile_128x64  rclk       0.749  1.345     1.008    0.134       2.0
u_scatter.g_sorted[0].u_sorted.u_macro  fakeregfile_128x64  wclk       0.749  1.345     1.008
u_scatter.g_sorted[1].u_sorted.u_macro  fakeregfile_128x64  rclk       0.749  1.345     1.008    0.131       2.0
u_scatter.g_sorted[1].u_sorted.u_macro  fakeregfile_128x64  wclk       0.749  1.345     1.008
======================================  ==================  ====  ==========  =====  ========  =======  ========

No workload log was given, so the clocked share column is left out.
