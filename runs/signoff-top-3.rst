signoff-top-3: whole sign-off of the top
========================================

The top of commit f1e90bc (layout top-route-7, on the slice of signoff-slice-5) was
run whole with ``--record``. The verdict is SIGNOFF PASS: 29 checks passed and five
had nothing to judge (frozen, antenna, rebuilt, faults, and record, whose figures were
written to ``runs/signoff.csv`` for the first time). The levels check found the
slice's run PASS on the same GDS and RTL.

==========================  ==================  ==================
Figure                      signoff-top-2       signoff-top-3
==========================  ==================  ==================
Setup slack, worst          +104.3 ps           +86.3 ps
Hold slack, worst           +10.3 ps            +10.6 ps
Clock latency (top)         410.4 ps            413.9 ps
Clock skew (top registers)  74.1 ps             47.4 ps
Clock slew                  25.8 ps             25.8 ps
Static IR drop (1.5%)       1.466%              1.317% (9.2 mV)
Power at TT, workload       177.1 mW            177.1 mW
DRC markers judged          41 (M6.W.2)         0
Mutants caught              96.7%               96.7% (control 85%)
Coverage, lines/branches    99.45% / 98.93%     99.45% / 98.93%
Cells, all levels           112,706             112,706
==========================  ==================  ==================

Excerpt::

    PASS  power        4 of 4 items passed, 560 s
    PASS  ir           2 of 2 items passed, 710 s
            note: static, with ideal supplies: VDD over its 49 pin shapes on M9; VSS over its 49 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1647 s
            note: the deck ran on 204 of the die's 1020 windows; --seed draws others
            note: 58536 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS isb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Left out or estimated by the run: the chunk buffers' views are typical only, so
paths through them and their power are estimates; the top is timed on the slice's
Liberty views, not flat (the own flat timing check covers that); DRC ran on 204 of
1,020 windows; the drop analysis feeds the supplies over the M9 straps and puts each
slice's 34.66 mW on its M6 straps. The own checks on the same layout are in
``runs/top-route-3.rst`` (top-route-7 row of ``runs/runs.csv``): flat timing, insertion
435.4 ps, skew 67.4 ps, scan shift, cell mix and the four-state run pass; the trunk
layer rule fails on 298 jogs of at most 0.18 um.
