signoff-top-2: the top after the first run's fixes
==================================================

The top of commit 5f72399 (layout top-route-6, on the slice of signoff-slice-5) was
run whole with ``--record``. The verdict is SIGNOFF FAIL on one check: 28 checks
passed, and DRC found 41 markers of M6.W.2 (an M6 shape at most 640 nm tall) at the
chunk buffers. They are the M6 pads of the buffers' M5 to M8 stacks, which commit
4cd3024 had let fill the whole 1.6 um crossing with cuts. The stacks now keep to four
rows, and the M9 straps are widened to 2.4 um for the drop at the slices' pins.

==========================  ==================  ==================
Figure                      signoff-top-1       signoff-top-2
==========================  ==================  ==================
Setup slack, worst          +63.0 ps            +104.3 ps
Hold slack, worst           +9.3 ps             +10.3 ps
Clock latency (top)         415.7 ps            410.4 ps
Clock skew (top registers)  33.7 ps             74.1 ps
Clock slew                                      25.8 ps
Static IR drop              4.27%               1.466% (10.3 mV at
                                                ``u_slice1``)
Power at TT, workload       176.8 mW            177.1 mW
DRC markers judged          0                   41 (M6.W.2)
Mutants caught              96.7%               96.7% (control 85%)
Coverage, lines/branches    99.44% / 98.90%     99.45% / 98.93%
Cells, all levels           112,706             112,706
==========================  ==================  ==================

Excerpt::

    PASS  power        4 of 4 items passed, 641 s
            note: each isb_slice counts with the 34.66 mW of its own run
    PASS  ir           2 of 2 items passed, 831 s
    FAIL  drc          3 of 4 items passed, 1580 s
            fail rule/M6.W.2: 41 of 'Max. vertical width of M6 : 640nm' at (27.79, 157.46) in isb_top, (29.07, 160.06) in isb_top, (7.06, 157.46) in isb_top and 38 more; stock blocks have none
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL isb_top (not signed off): 28 passed; failed: drc

The drop now peaks at the slices' pins, where the analysis puts each slice's current
on its M6 straps, rather than at the chunk buffers. DRC ran on 204 of 1,020 windows.
