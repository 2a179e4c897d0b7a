grade-1g-paths-1: the release 1.1 layout timed at 1.000 ns
============================================================

Before any change for the faster grade we timed the final databases of release 1.1
(commit 7062209, runs signoff-slice-10 and signoff-top-8) against the constraints of
commit a880208, which set ``clk_core`` to 1.000 ns and the reset and crossing bounds
to 1,000 ps, and give the slice's ``ras_ready`` its own budget (582 ps of input delay,
so 320 ps for the slice's part). ``make report-paths`` and ``make report-classes``
(commit e0d00cd) read the release's netlists and SPEFs, flat with the four slices, at
the top alone on the release's slice views, and at the slice alone. The report classes
each endpoint by the units at both ends of its worst path.

Every hold check passes: no endpoint is under 0 ps at FF in either mode, flat, at the
top or in the slice, and the worst flat hold is +10.6 ps, as at 1.111 ns. Shift mode
keeps more than 240 ps of setup. Setup in ``func`` at SS fails at 518 endpoints flat.

Flat, func, SS
--------------

Logic and wire are the worst path's data time from the launch clock pin, and skew is
what its two clock paths add to the slack. From a port, the time counts from the
reference pin of the mean arrival and holds the port's 445 ps.

=================================  =========  ========  ==========  =======  ======  =======  =====
Class                              Endpoints  Worst     Total       Logic    Wire    Skew     Cells
=================================  =========  ========  ==========  =======  ======  =======  =====
port rec_valid -> u_ingress        5          -41.3 ps  -115.4 ps   923.0    5.2     -60.4    12
u_alloc -> u_alloc                 5          -36.9 ps  -127.8 ps   943.7    3.1     -20.1    20
port ras*_ready -> slice u_raster  216        -36.2 ps  -5009.6 ps  872.6    30.6    -67.8    13
u_ingress -> u_alloc               18         -28.2 ps  -294.7 ps   931.3    13.5    -14.2    21
slice leaf -> slice leaf           176        -24.9 ps  -1413.8 ps  939.4    4.1     -17.2    22
slice leaf -> slice u_arbiter      76         -23.0 ps  -581.7 ps   925.1    3.6     -24.1    22
slice u_tile_seq -> slice          8          -22.7 ps  -175.7 ps   942.1    3.0     -13.6    21
u_tile_seq
slice u_fill -> slice u_fill       4          -4.3 ps   -17.4 ps    838.9    2.7     -80.9    15
u_merger -> u_merger               2          -4.0 ps   -5.3 ps     921.9    5.3     -23.0    20
slice u_tile_seq -> slice leaf     8          -0.3 ps   -1.6 ps     890.8    21.9    -34.2    17
=================================  =========  ========  ==========  =======  ======  =======  =====

Each level alone
----------------

At the top alone the slice is its timing view, so the ready class ends at the slice
pin and holds the slice's internal time in the view's setup arc. The slice alone is
timed against its own constraints, where the ready input now has 582 ps.

=================================  =========  ========  ==========
Class, top alone                   Endpoints  Worst     Total
=================================  =========  ========  ==========
port rec_valid -> u_ingress        4          -39.1 ps  -106.1 ps
u_alloc -> u_alloc                 5          -36.9 ps  -127.8 ps
port ras*_ready -> slice pin       4          -34.0 ps  -122.4 ps
u_ingress -> u_alloc               18         -28.2 ps  -294.7 ps
u_merger -> u_merger               2          -4.0 ps   -5.3 ps
=================================  =========  ========  ==========

=================================  =========  ========  ==========
Class, slice alone                 Endpoints  Worst     Total
=================================  =========  ========  ==========
port ras_ready -> u_raster         55         -64.1 ps  -2660.8 ps
leaf -> leaf                       44         -24.9 ps  -353.4 ps
leaf -> u_arbiter                  19         -23.0 ps  -145.4 ps
u_tile_seq -> u_tile_seq           2          -22.7 ps  -43.9 ps
u_fill -> u_fill                   1          -4.3 ps   -4.3 ps
u_tile_seq -> leaf                 2          -0.3 ps   -0.4 ps
=================================  =========  ========  ==========

Record and raster ready inputs
------------------------------

``make report-inputs`` (commit 450de2e) gives each input's worst path, setup at SS and
hold at FF, flat and at the top alone, where the slice is its view and the ready paths
end at the slice pin with the slice's part in the view's arc.

=============  ==========  ==========  ==========  ==========
Input          Setup SS,   Setup SS,   Hold FF,    Hold FF,
               flat        top alone   flat        top alone
=============  ==========  ==========  ==========  ==========
rec_valid      -41.3 ps    -39.1 ps    +32.6 ps    +33.2 ps
rec_last       +187.9 ps   +190.1 ps   +38.7 ps    +39.3 ps
rec_data       +161.2 ps   +163.5 ps   +26.8 ps    +27.4 ps
ras0_ready     -27.9 ps    -25.7 ps    +42.5 ps    +43.1 ps
ras1_ready     -31.9 ps    -29.8 ps    +33.3 ps    +33.9 ps
ras2_ready     -36.2 ps    -34.0 ps    +43.3 ps    +44.0 ps
ras3_ready     -35.1 ps    -33.0 ps    +31.4 ps    +32.0 ps
=============  ==========  ==========  ==========  ==========

Reading the classes
-------------------

* The two port classes (``rec_valid`` and the raster ready inputs) carry the fixed
  445 ps and a clock reference about 60 ps after their capture registers. The ready
  path holds 88 ps in the top's buffer chain and about 362 ps in the slice, which
  the slice's new 320 ps budget takes down at the slice's own layout.
* The allocator's sums and the ingress pointer into them are logic, 20 to 21 cells
  of adders with almost no wire, and lose 14 to 20 ps to the clock branches that
  launch and capture do not share.
* The slice's classes are the leaf refill logic (``leaf -> leaf`` and ``leaf ->
  u_arbiter``) and the tile sequencer, all logic, 21 to 22 cells. With 1.000 ns
  they miss by up to 25 ps at the release's sizing.

Every class is logic-bound with little wire, so lower-threshold cells on the failing
paths are the first remedy, before sizing. The layout is rebuilt at 1.000 ns, and a
threshold swap by class runs in each level's finish stage (runs grade-1g-build-1
and on).

Not done here: the class report reads the flow's own SPEF of each level, not the
sign-off's extraction.
