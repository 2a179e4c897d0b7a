signoff-slice-5: the slice on the RTL with reset-gated assertions
=================================================================

The assertions now wait for the first reset (commit 38a2434). Synthesis does not
read them, so the slice's netlist and layout are those of signoff-slice-4, and only
the GDS was merged again. The whole sign-off was run with ``--record`` on commit
4cd3024: SIGNOFF PASS, 27 checks passed, the same figures as signoff-slice-4
(setup +101.3 ps, hold +5.2 ps, drop 0.428%, power 34.66 mW).

Excerpt::

    PASS  gatesim      22 of 22 items passed, 580 s
    PASS  ir           2 of 2 items passed, 601 s
    PASS  drc          3 of 3 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 736 s
    SIGNOFF PASS isb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
