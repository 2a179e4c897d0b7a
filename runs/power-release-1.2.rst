Release 1.2: power split by checks/power_split.py from signoff-slice-13 (isb_slice) and signoff-top-11 (isb_top)
================================================================================================================

Runs signoff-slice-13 and signoff-top-11 rebuilt release 1.2 and repeated the power of
the release's own runs, signoff-slice-12 (36.92 mW) and signoff-top-10 (189.7 mW). Their
reports were copied from the release 1.3 build into build/signoff, and the split was
made at commit bb04585 with make report-power.

Each level's figure is the sign-off's ``power_mw``. The fixed macro power is the limits'
``power.macro_mw`` for every macro instance. The macro clock power is each macro clock
pin's toggle rate in the sign-off's activity (``activity/activity.tcl``) times the pin's
energy per transition in the macro's Liberty view. The clock tree is the instances named
``clk*`` and the ICG cells, and it must equal the report's ``clock_power_mw``. Other
logic is every other instance of ``power/instances.tsv``, with the macros' data pins,
outputs and leakage, which the macro tables give as Rest. The parts add up to each total
within 0.005 mW.

isb_slice: 36.924 mW
--------------------

========================================  ======  =====
Part                                          mW      %
========================================  ======  =====
Fixed macro power (limits)                16.000   43.3
Macro clock pins                          16.140   43.7
Clock tree (buffers, gates, clock nets)    1.281    3.5
Other logic, macro data pins and leakage   3.503    9.5
Total                                     36.924  100.0
========================================  ======  =====

isb_top alone: 41.991 mW (the top's 189.685 mW less 4 x isb_slice)
------------------------------------------------------------------

========================================  ======  =====
Part                                          mW      %
========================================  ======  =====
Fixed macro power (limits)                 8.000   19.1
Macro clock pins                          21.520   51.2
Clock tree (buffers, gates, clock nets)    3.516    8.4
Other logic, macro data pins and leakage   8.955   21.3
Total                                     41.991  100.0
========================================  ======  =====

Block, isb_top with 4 x isb_slice: 189.685 mW
---------------------------------------------

========================================  =======  =====
Part                                           mW      %
========================================  =======  =====
Fixed macro power (limits)                 72.000   38.0
Macro clock pins                           86.080   45.4
Clock tree (buffers, gates, clock nets)     8.638    4.6
Other logic, macro data pins and leakage   22.967   12.1
Total                                     189.685  100.0
========================================  =======  =====

Macros of isb_slice
-------------------

=================  ===============  ===  ==========  =====  ========  =======  ========
Instance           Cell             Pin  Toggles/ns     pJ  Clock mW  Rest mW  Fixed mW
=================  ===============  ===  ==========  =====  ========  =======  ========
u_bank0.u_macro    fakeram_256x64   clk       2.000  1.345     2.690    0.173       3.0
u_bank1.u_macro    fakeram_256x64   clk       2.000  1.345     2.690    0.162       3.0
u_bank2.u_macro    fakeram_256x64   clk       2.000  1.345     2.690    0.168       3.0
u_bank3.u_macro    fakeram_256x64   clk       2.000  1.345     2.690    0.162       3.0
u_cursor0.u_macro  fakeram7_256x34  clk       2.000  1.345     2.690    0.132       2.0
u_cursor1.u_macro  fakeram7_256x34  clk       2.000  1.345     2.690    0.133       2.0
=================  ===============  ===  ==========  =====  ========  =======  ========

Macros of isb_top
-----------------

======================================  ==================  ====  ==========  =====  ========  =======  ========
Instance                                Cell                Pin   Toggles/ns     pJ  Clock mW  Rest mW  Fixed mW
======================================  ==================  ====  ==========  =====  ========  =======  ========
u_merger.buffer[0].u_runs.u_macro       fakeregfile_128x64  rclk       2.000  1.345     2.690    0.165       2.0
u_merger.buffer[0].u_runs.u_macro       fakeregfile_128x64  wclk       2.000  1.345     2.690
u_merger.buffer[1].u_runs.u_macro       fakeregfile_128x64  rclk       2.000  1.345     2.690    0.159       2.0
u_merger.buffer[1].u_runs.u_macro       fakeregfile_128x64  wclk       2.000  1.345     2.690
u_scatter.g_sorted[0].u_sorted.u_macro  fakeregfile_128x64  rclk       2.000  1.345     2.690    0.135       2.0
u_scatter.g_sorted[0].u_sorted.u_macro  fakeregfile_128x64  wclk       2.000  1.345     2.690
u_scatter.g_sorted[1].u_sorted.u_macro  fakeregfile_128x64  rclk       2.000  1.345     2.690    0.131       2.0
u_scatter.g_sorted[1].u_sorted.u_macro  fakeregfile_128x64  wclk       2.000  1.345     2.690
======================================  ==================  ====  ==========  =====  ========  =======  ========

No workload log was given, so the clocked share column is left out.
