top-place-4: the top with registered slice scan pins
====================================================

Run top-place-3 missed by 107.7 ps, on ``u_slice3/scan_out[3]`` to the port
``scan_out[19]``: about 400 um of unregistered wire from slice 3 to the west edge,
held in the functional mode to the 500 ps output budget that the specification
gives every port. The other slices' scan pins missed by 22 to 44 ps. We added
``isb_scan_stage``, a plain register pair for each slice chain at the top's scan
pins, which the scan swap leaves unconverted, so in shift mode each slice chain is
one bit longer at each end.

=====================  ============  ============
Figure                 top-place-3   top-place-4
=====================  ============  ============
Setup WNS at SS        -107.7 ps     +69.1 ps
Setup TNS              -535.9 ps     0
Hold WNS               +15.3 ps      +18.0 ps
Placed instances       36,870        36,816
Global placement       0.096         0.0945
overflow
=====================  ============  ============

The worst clk_core path is now the allocator's slice sum, from
``u_alloc.group_words`` into ``u_alloc.overflow_slice``, at +69.1 ps. Timing uses
ideal clocks at both levels and the slice's timing view from its placed database
(run slice-place-4), with typical-only memory views, so the figures are estimates.
The clock trunk, routing and the channel's global-route overflow were not run.
