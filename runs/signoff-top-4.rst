signoff-top-4: whole sign-off of the top on the four-word slice
================================================================

The top of commit ab690d1 (layout top-route-8, on the slice of signoff-slice-6) was run
whole with ``--record``. The verdict is SIGNOFF PASS: 29 checks passed and five had
nothing to judge (frozen, antenna, rebuilt, faults, and record, whose figures were
written to ``runs/signoff.csv``). The levels check found the slice's run PASS on the
same GDS and RTL.

==========================  ==================  ==================
Figure                      signoff-top-3       signoff-top-4
==========================  ==================  ==================
Setup slack, worst          +86.3 ps            +35.3 ps
Hold slack, worst           +10.6 ps            +12.6 ps
Clock latency (top)         413.9 ps            427.9 ps
Clock skew (top registers)  47.4 ps             44.7 ps
Static IR drop (1.5%)       1.317% (9.2 mV)     1.417% (9.9 mV)
Power at TT, workload       177.1 mW            178.0 mW
DRC markers judged          0                   0 (208 of 1,040 windows)
Mutants caught              96.7% (control 85%) 96.7% (control 90%)
Coverage, lines/branches    99.45% / 98.93%     99.45% / 98.93%
Cells, all levels           112,706             119,090
Die                         504.576 x 193.05    511.002 x 196.29 um
==========================  ==================  ==================

Excerpt::

    PASS  bench        16 of 16 items passed, 99 s
    PASS  gatesim      24 of 24 items passed, 521 s
    PASS  ir           2 of 2 items passed, 719 s
    PASS  mutants      2 of 2 items passed, 763 s
            note: survivor 24 (all): rtl/isb_sram_256x64.sv:15: u_merger.buffer[0].u_runs.scan_en stuck at 0 in '~scan_en', in the logic of u_slice3.u_bank2.rdata
    PASS  drc          3 of 3 items passed, 1515 s
            note: 62229 markers lie in 18 rules that stock blocks break too, and are not judged
    SIGNOFF PASS isb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Left out or estimated by the run, as in signoff-top-3: the chunk buffers' typical-only
views, timing of the top on the slice's Liberty views rather than flat, DRC on a fifth
of the windows, and the drop fed over the M9 straps. Setup is thinner than on the
smaller slice; the worst paths were not studied further.
