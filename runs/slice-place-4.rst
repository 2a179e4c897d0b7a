slice-place-4: the slice at eight leaves, through global placement
==================================================================

After the leaf count moved to 8 (run leaves-synth-1), the slice was synthesized and
placed again with unchanged settings. The core came out at 98.4 x 167.1 um from the
47% starting utilization (4,174 um2 of padded, scan-equivalent cells and 3,559 um2 of
macros), which is the plan's estimate.

=========================  ===============  ===============
Figure                     slice-place-3    slice-place-4
                           (16 leaves)      (8 leaves)
=========================  ===============  ===============
Synthesized cells          33,395           20,686
Core (um)                  112.2 x 190.6    98.4 x 167.1
Setup WNS at SS, ideal     +31.1 ps         +71.6 ps
clocks
Hold WNS, ideal clocks     +11.8 ps         +5.3 ps
Global placement overflow  0.099            0.0997
=========================  ===============  ===============

Timing is estimated from placement with ideal clocks, scan flops swapped in and
stitched, clock gates in, 5% derates and 33 ps of setup uncertainty. The clock
tree, routing and the fast corner were not run here.
