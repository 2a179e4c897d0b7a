signoff-slice-4: whole sign-off of the slice
============================================

The slice was rebuilt from its RTL on commit 7b61ca6 (synthesis to GDS and the
three timing views, ``make slice-gds slice-views``) and the whole sign-off was run
with ``--record`` on that commit. The verdict is SIGNOFF PASS: 27 checks passed and
seven had nothing to judge (frozen, antenna, rebuilt, levels, goals, faults, and
record, whose figures were written to ``runs/signoff.csv`` for the first time).

=========================  ==================  =============================
Figure                     Limit               signoff-slice-4
=========================  ==================  =============================
Setup slack, worst corner  >= 0                +101.3 ps (func, SS)
Hold slack, worst corner   >= 0                +5.2 ps (func and shift, FF)
Clock latency at SS        595 ps (levels)     203.8 ps
Clock skew                 100 ps (levels)     19.7 ps
Clock slew                                     30.6 ps
Static IR drop             0.5%                0.428% (3.0 mV)
Power at TT, workload                          34.66 mW (31.43 mW in macros)
DRC markers judged         0                   0 (14,824 stock markers not judged)
Router violations          0                   0
Line and branch coverage   90%                 99.65% and 99.56%
Mutants caught                                 86.7% (control 90%)
Cells (synthesis)                              20,337
Die, core                                      99.684 x 167.94 um, 97.524 x 165.78 um
Utilization                47%                 46.9%
=========================  ==================  =============================

Excerpt of the run's output::

    PASS  slack        36 of 36 items passed, 108 s
    PASS  lvs          7 of 7 items passed, 134 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed, 483 s
            note: the deck ran on 36 of the die's 170 windows; --seed draws others
            note: 14824 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 616 s
            note: static, with ideal supplies: VDD over its 31 pin shapes on M6; VSS over its 31 pin shapes on M6
    SIGNOFF PASS isb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Left out or estimated by the run: the SRAM macros have typical views only, so the
paths through them and their power are estimates, and the drop analysis feeds the
supplies over the slice's M6 pins, where the top's grid joins it. DRC ran on 36 of
170 windows. Six mutants survived (15, 19, 22, 24, 92 and 101 of this draw, in the
leaf's refill priority and storage reset and in the bank arbiter's request), and
are taken up in the testbench or listed as known weaknesses in the README.
