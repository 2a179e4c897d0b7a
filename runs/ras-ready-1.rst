ras-ready-1: a fixed path from each raster ready port into its slice
======================================================================

The worst flat setup path of the top fell from +77.8 ps on release-1.0 to +35.4 ps on
the layout of the fourth trunk layer attempt (``runs/trunk-layers-1.rst``). It is the
``ras3_ready`` input into the skid registers of ``u_slice3/u_raster``, which neither
change touched. These runs find what moves it and draw that path the same way in every
layout. All were built with ``make top-final THREADS=4`` on the release slice, one
after the other, and timed with ``make report-paths`` and ``make check-flat-timing``.

=====================  ==========  =========  ==================================================
Run                    Commit      Seed       What it is
=====================  ==========  =========  ==================================================
release-1.0            e7af4cb     1          the release layout, as built for the release
ras-ready-1-base       1c81fab     2          the release flow on four threads
ras-ready-1            4e7ad1d     1          the fixed ready paths, with the M5 request
ras-ready-1-seed2      4e7ad1d     2          the same flow on the second placement seed
=====================  ==========  =========  ==================================================

Cause
-----

Each ``ras*_ready`` port has two loads in the netlist: its slice's ``ras_ready`` pin
and an AND3 of the top's own logic (``_52770_`` to ``_52773_``), which feeds the
event registers of ``u_core_regs`` in the west region, 90 to 370 um away. The clock
stage put one port buffer in front of both. Placement then decided where that buffer
and the AND3 went, the repair rebuffered the long branch to the west, and the hold
repair added one to three buffers of its own choosing between the port buffer and the
slice pin. On release-1.0 the four ready paths had 54.6 to 90.4 ps of top delay at SS,
and on the seed-2 layout of the same flow 76.3 to 130.4 ps. There the pin of
``u_slice0`` even sat on the 86 um branch to the west.

The hold buffers are there for a reason. The slice's view asks 78.6 ps of hold on
``ras_ready`` at FF, and the input's minimum delay of 0 counts from the top
registers' mean arrival, which lies later than the slice pin's clock. On the release
database, a ``ras3_ready`` path with no cell at all between port and slice pin misses
hold at the top by 11.3 ps at FF, in a trial in memory whose new nets had no wire
parasitics.

The slack splits into a clock part (the skew part of ``make report-paths``: the slice
register's capture against the mean arrival that the input delay counts from) and a
data part. Between release-1.0 and the seed-2 layout the clock part moved by 1.2 ps
and the top's data part by 40.0 ps:

::

    setup func  slow flat    +77.8   -65.9    11    8    2%  clk_core   ras3_ready -> u_slice3/u_raster.skid[25]$_SDFFE_PP0P_/D
    setup func  slow flat    +35.9   -64.7    11    8    2%  clk_core   ras3_ready -> u_slice3/u_raster.skid[25]$_SDFFE_PP0P_/D

The seed-2 layout loses 41.9 ps against release-1.0, about what attempt four lost. We
did not rebuild attempt four, so its own split is not measured.

Fix
---

* The top's stages run on the thread count that the router is started with, so that
  ``make THREADS=4`` holds them to four (commit 1c81fab). They had set eight
  themselves.
* At the start of the place stage, each ready port gets a chain of three BUFx2 (RVT)
  to its slice pin and a BUFx4 (RVT) of its own for the AND3 (commits 9f923f7 and
  4e7ad1d). The chain's first cell and the BUFx4 stand in the top row right under the
  port, the other two in the row below. All four cells are FIRM and dont_touch, and so
  are the port net and the three nets of the chain, so port buffering and every repair
  leave them alone. The branch behind the BUFx4 is the repair's to buffer.
* The route stage keeps the port nets and the nets into the slices on M5, the layer of
  both pins (commit 5ebc2a8).

The chain was first drawn in the floorplan, where the tap stage then refused to cut
the two top rows around the chunk buffers because they held placed cells. Their rails
ran over the buffers and left 21 router violations after routing and 22 after the
finish stage. The place stage comes after the taps and does not have that problem.

Three buffers were chosen on the release database with the rest of the layout as
built. Each BUFx2 costs about 28 ps of setup at SS and gives about 11 ps of hold at
FF. At the top alone (the slice views, FF) the ``ras3_ready`` path then had:

==================  ==============  ==============
Buffers in chain    Setup at SS     Hold at FF
==================  ==============  ==============
0                   +169.7 ps       -11.3 ps
1                   +141.7 ps       -0.6 ps
2                   +113.9 ps       +10.1 ps
3                   +86.0 ps        +20.7 ps
==================  ==============  ==============

Two buffers would meet hold only at the repair's own 10 ps margin, which the clock
tree's movement between layouts could take away. With three, the setup slack of the
ready paths stays where release-1.0 had it.

Results
-------

The ready path of ``u_slice3`` at SS, flat, in the func mode. The launch is the
reference pin of the mean arrival, the capture the skid register's clock pin, and the
top data runs from the port to the slice pin.

======================  ===========  ===========  ===========  ===========
Figure                  release-1.0  base         fixed        fixed
                        (seed 1)     (seed 2)     (seed 1)     (seed 2)
======================  ===========  ===========  ===========  ===========
Slack                   +77.8 ps     +35.9 ps     +79.2 ps     +77.1 ps
Skew part               -65.9 ps     -64.7 ps     -63.9 ps     -66.1 ps
Launch / capture        431.5 /      435.2 /      428.2 /      433.3 /
                        365.6 ps     370.5 ps     364.3 ps     367.2 ps
Top data at SS          90.4 ps      130.4 ps     87.6 ps      87.6 ps
Top data at FF (hold)   38.7 ps      51.0 ps      33.8 ps      33.8 ps
Slice data at SS        359.6 ps     361.0 ps     362.2 ps     362.2 ps
Top data, four ports    54.6 to      76.3 to      87.5 to      87.5 to
                        90.4 ps      130.4 ps     87.6 ps      87.6 ps
Flat hold of the path   +31.1 ps     +44.1 ps     +27.2 ps     +28.9 ps
at FF
Top-alone hold at FF    +25.7 ps     not read     +22.8 ps     +28.0 ps
======================  ===========  ===========  ===========  ===========

With the fix the two seeds differ by 2.1 ps on this path, of which 2.2 ps is the
clock part. The data part is the same to 0.1 ps on all four ports of both layouts.

The cells and wires of the same path:

================  ==================================  ==================================
Layout            Top cells (x, y in um)              Wires
================  ==================================  ==================================
release-1.0       port buffer BUFx3 L (455.598,       port net on M3 (1.1 um), slice net
                  194.940), hold buffers BUFx2 R,     on M2 and M3 (2.1 um), the branch
                  BUFx6f L, BUFx6f L (455.166 to      rebuffered three times on M6 (318 um)
                  456.246, 191.430)
base, seed 2      port buffer BUFx6f L (455.868,      port net on M5 (1.5 um), slice net
                  194.670), hold buffers BUFx4 R,     on M2 to M5 (1.9 um), the branch
                  BUFx4 R, BUFx2 R (455.328 to        rebuffered four times on M4 and
                  456.084, 191.430)                   M6 (366 um)
fixed, both       ``ras3_ready_in`` (455.814,         port net on M5 (1.15 um), slice
seeds             194.940), ``ras3_ready_hold1``      net on M5 (4.59 um), M2 to M4 only
                  (456.084, 194.670),                 at the cell pins (about 0.3 um)
                  ``ras3_ready_hold2`` (455.814,
                  194.670), all BUFx2 R
================  ==================================  ==================================

The other three ports have the same cells at the same offsets from their pins.

The layouts as a whole:

=============================  ===========  ===========  ===========  ===========
Figure                         release-1.0  base         fixed        fixed
                               (seed 1)     (seed 2)     (seed 1)     (seed 2)
=============================  ===========  ===========  ===========  ===========
Flat setup, worst (func, SS)   +77.8 ps     +35.9 ps     +78.6 ps     +61.5 ps
Flat hold, worst (FF)          +10.2 ps     +10.2 ps     +10.2 ps     +10.2 ps
Top setup / hold, finish       +83.7 /      +39.0 /      +83.1 /      +67.8 /
                               +14.4 ps     +14.8 ps     +14.3 ps     +14.7 ps
Flat skew at SS                52.1 ps      53.6 ps      50.5 ps      54.0 ps
Router violations              0            0            0            0
Top cells                      44,559       43,736       44,095       45,288
Top region utilization         51.4%        not read     51.0%        51.8%
=============================  ===========  ===========  ===========  ===========

``make check-flat-timing`` passes both modes at every corner on both fixed layouts,
and so do ``check-clock-tree`` and ``check-cell-mix``. On the seed-2 layout the worst
flat setup path is now ``rec_valid`` into ``u_ingress.buffer_data[76]`` at +61.5 ps
(skew part -65.7 ps), and the ready paths follow at +77.1 ps.

Failed and unchecked
--------------------

* The first version in the floorplan left 21 router violations, as described above.
* Attempt four was not rebuilt, so its 42 ps loss is put down to the same cause by
  the seed-2 layout only.
* ``rec_valid`` is a port with the same 445 ps budget and a freely placed port
  buffer, and it now leads the seed-2 layout. It was not changed here.
* The clock part is not fixed. It follows the trunk balance and the mean arrival of
  all registers, and moved by 2.2 ps between the two seeds.
* ``check-rules-top`` on the seed-1 layout passes held tracks and padding and fails the
  trunk rule on 83 pieces (2.8 um), the open item of the release. It was not run on the
  seed-2 layout. The sign-off command, the scan checks and the views were not run on
  either layout.
* The release layout was built on eight threads and these on four. The seed-1 layout,
  rebuilt once more from placement, came out with the same figures.
