signoff-slice-6: the slice with four-word leaf queues
=====================================================

The leaf queues hold four words since commit 3b60a0d, after the contention run showed
a one-cycle gap in a tile fed by three leaves with three words. The slice was rebuilt
from synthesis with unchanged settings (slice-route-7) and its whole sign-off was run
with ``--record`` on that commit: SIGNOFF PASS, 27 checks passed.

==========================  ==================  ==================
Figure                      signoff-slice-5     signoff-slice-6
==========================  ==================  ==================
Cells (synthesis)           20,337              21,933
Registers                   6,003               6,531
Die                         99.684 x 167.94 um  101.52 x 171.18 um
Core                        97.524 x 165.78 um  99.36 x 169.02 um
Utilization                 46.9%               47.0%
Setup slack, worst          +101.3 ps           +117.2 ps
Hold slack, worst           +5.2 ps             +10.3 ps
Clock latency, skew         203.8 ps, 19.7 ps   206.9 ps, 16.8 ps
Static IR drop (0.5%)       0.428%              0.322%
Power at TT, workload       34.66 mW            34.89 mW
Coverage, lines/branches    99.65% / 99.56%     99.67% / 99.59%
Mutants caught              86.7%               86.7% (control 85%)
==========================  ==================  ==================

Excerpt::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed, 549 s
            note: static, with ideal supplies: VDD over its 32 pin shapes on M6; VSS over its 32 pin shapes on M6
    PASS  drc          3 of 3 items passed
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 15784 markers lie in 10 rules that stock blocks break too, and are not judged
    SIGNOFF PASS isb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

At the flow's finish stage the slice read setup +104.7 ps at SS and hold +10.4 ps at
FF, with insertion 189 to 224 ps and no router violation. The survivors of this draw
are listed in ``doc/design_review.rst`` (Mutants that survive).
