signoff-top-1: first whole sign-off of the top
==============================================

The top of commit 744898c (layout top-route-2, on the slice of signoff-slice-4) was
run whole with ``--record``. The verdict is SIGNOFF FAIL: 23 checks passed and six
failed. Each failure led to a change, listed here with the run or check that shows it.

===========  ===================================================  ===========================================
Check        What failed                                          Change
===========  ===================================================  ===========================================
structure    ``penable`` unread                                   Listed under ``[[allow]]`` with its reason
                                                                  (the completer starts on ``psel``)
electrical   test_mode at two channel clock gates' SE pins,       Outputs buffered at their ports, test
             0.43 ns against 0.32 ns; 121 outputs with no         inputs freed for design repair (commit
             buffer at the port                                   3f96bc3, 1b577cc)
crossings    11,121 crossings without an entry                    Seven ``[[crossing]]`` entries (commit
                                                                  after 4cd3024); the check then passes
ir           4.27% on VDD and 3.89% on VSS at the chunk           Straps every 10.24 um, full stacks at the
             buffers, about 2.3% at the slices' pins              buffers (commit 4cd3024)
gatesim      all 22 items: slice assertions fired at 1 ns on      Assertions wait for the first reset
             random start state                                   (commit 38a2434); gatesim then 22 of 22
levels       none at first; after the assertion change the        Slice run again on the new RTL
             slice's run no longer matched the RTL                (signoff-slice-5)
===========  ===================================================  ===========================================

Figures of the run that passed:

==========================  ==========================
Figure                      signoff-top-1
==========================  ==========================
Setup slack, worst          +63.0 ps
Hold slack, worst           +9.3 ps
Clock latency (top)         415.7 ps
Clock skew (top registers)  33.7 ps
DRC markers judged          0 (204 of 1,020 windows;
                            55,303 stock markers not
                            judged)
Mutants caught              96.7%
Coverage, lines/branches    99.44% / 98.90%
Power at TT, workload       176.8 mW, slices included
Cells, all levels           112,706
==========================  ==========================

Excerpt::

    FAIL  ir           0 of 2 items passed, 1012 s
            fail drop/VDD: 4.268 % (at most 1.5), 29.9 mV at u_scatter.g_sorted[1].u_sorted.u_macro (70.996, 175.152)
            fail drop/VSS: 3.8864 % (at most 1.5), 27.2 mV at u_merger.buffer[1].u_runs.u_macro (31.828, 174.768)
    PASS  mutants      2 of 2 items passed, 2892 s
    PASS  drc          3 of 3 items passed, 3556 s
    SIGNOFF FAIL isb_top (not signed off): 23 passed; failed: gatesim, structure, crossings, ir, electrical, levels

The drop analysis loaded each slice with 34.66 mW, the power of its own run. The
top's surviving mutants were 24 (an SRAM's scan gate), 90, 107 and 109.
