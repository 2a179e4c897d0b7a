grade-1g-build-1: both levels rebuilt at 1.000 ns
===================================================

We rebuilt both levels from synthesis with the faster grade's constraints, first with
the flow of release 1.1 unchanged, to see what the flow alone gives at 1.000 ns. Each
layout below was built with ``make THREADS=8``; figures are the flow's own stage
reports (``reports/*_summary.txt``), which read the flow's SPEF.

Builds
------

==========  =======  ==========================================================
Build       Commit   What changed
==========  =======  ==========================================================
A           a880208  Constraints at 1.000 ns, the slice built before its new
                     ``ras_ready`` budget, flow as in release 1.1
B           e0d00cd  The slice with its 582 ps ``ras_ready`` input delay, the
                     threshold swap in both finish stages
C           292dac3  The top's clock stage swaps paths under its 60 ps margin
                     to LVT before repair, and setup is repaired with
                     ``scan_en`` held at 0 (top from the clock stage of B)
==========  =======  ==========================================================

=================================  ==========  ==========  ==========
Figure                             A           B           C
=================================  ==========  ==========  ==========
Slice setup / hold, final          +63.6 /     +60.0 /     as B
                                   +9.8 ps     +9.2 ps
Top cells after the clock stage    39,078      41,028      39,115
Top setup at the route stage       -47.0 ps    -65.2 ps    see below
Top global route overflow          0 edges     4 edges     6 edges (5 in
                                                           the channel)
Top router violations, route       4           4           4
Top trunk pieces, finish           stopped     stopped     0 after 3 rounds
Top setup / hold, finish                                   +53.9 / +15.6 ps
=================================  ==========  ==========  ==========

What we found
-------------

The slice closes alone at 1.000 ns with the release 1.1 flow, +60.0 ps of setup at SS
and +9.2 ps of hold at FF after its ready input got its own budget, and its finish
stage's threshold swap found no path under 15 ps.

The top's stage reports are timed with ``scan_en`` free, as the flow leaves it for
hold repair. At 1.000 ns its input budget of 445 ps no longer reaches every scan
flop's SE pin within the cycle, and those paths, which no mode of the sign-off times,
led every stage report and the repair. In B the clock stage found 9,293 endpoints
under its 60 ps margin, inserted 1,979 buffers and swapped the threshold of 7,974
cells; 89 of the 202 endpoints still under 60 ps afterwards started at ``scan_en``.
In C setup repair holds ``scan_en`` at 0, as the sign-off's functional mode does, and
frees it only for hold repair. The clock stage then ended at 39,115 cells. Its worst
real paths on placement estimates were the allocator's sums (-39.5 ps) and the
ingress pointer into them (-37.2 ps)::

    CLASS u_alloc -> u_alloc: 10 worst -39.5
    CLASS u_ingress -> u_alloc: 31 worst -37.2

The allocator's worst path runs through 11 ``FAx1``, with the launch registers behind
``u_alloc.u_sum1_gate`` clocked 62 ps after the capture registers. After the route
stage's repair the finish stage's swap found no endpoint under 15 ps (worst +66.1 ps),
and the final top has +53.9 ps of setup at SS and +15.6 ps of hold at FF.

Since the stage reports after C are timed with ``scan_en`` free too, their setup
figures now show the unrepaired ``scan_en`` paths (-652 ps at the clock stage). The
class report and sign-off are the figures to read.

The finish stage of A and B did not end: the trunk ECO's upper link search gathers
the wires of every net for each landing it tries, and a pin whose net had many
landings held the stage for over ten minutes. Commit c5b0930 tries the three nearest
landings, and C's finish stage then took 14 minutes with 0 trunk pieces left.

At 1.000 ns the slice's netlist is 0.4% larger (6,958.8 um2 against 6,933.5), and the
floorplan, which sized the core from the area, gave a die of 101.74 x 171.45 um and a
top of 511.81 x 196.56 um. The outline is the chip's slot, so commit 577d33e fixes
both at release 1.1's (runs grade-1g-build-2 and on).

Still open after C
------------------

* 4 router violations remain at the top after the finish stage: 3 shorts between
  top wires on M6 and the slices' abstracts at the slices' south edge (y = 19.008 to
  19.040 um, at u_slice0 and u_slice2) and 1 M5 spacing to ``VSS`` at y = 18.90 um.
  Release 1.1 had none. The slice's pins had moved with its larger outline.
* The route stage's global route left 6 gcell edges over capacity by one track, 5 of
  them in the south channel at y = 10.26 um (C), and 4 in the west region in B.
