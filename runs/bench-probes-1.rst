bench-probes-1: the extra bench with probes, in the sign-off's function checks
==============================================================================

The sign-off's design, bench, coverage and mutant checks were run on both levels at
commit f444423, with ``--only design,bench,coverage,mutants``. That commit adds the
extra bench of ``tb/isb_probes.sv`` to both configurations. A first try put the probes
in ``tb/isb_tb.sv`` itself, and the design check failed it::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 6 places where the bench reaches inside the design:
            tb/isb_tb.sv:1683 bind fakeram_256x64, ...

So the probes moved to a file of their own, which only the extra bench reads, and the
main bench keeps to the ports. Both runs passed all four checks.

==========================================  =============  =============  =============
Figure                                      Slice, before  Slice, now     Top, now
==========================================  =============  =============  =============
Mutants caught, all draw                    26 of 30       26 of 30       30 of 30
Mutants caught, control draw                17 of 20       18 of 20       18 of 20
Main bench alone, all / control             26 / 17        26 / 17        29 / 18
Lines covered                                              99.67%         99.45%
Branches covered                                           99.59%         98.93%
Tile start figure (latency run)             16 cycles      16 cycles      16 cycles
Worst tile start, extra bench, every run                   20 cycles      20 cycles
Simulated seconds, twelve runs of the RTL                  11.4           11.6
==========================================  =============  =============  =============

"Before" is signoff-slice-6. At the top signoff-top-4 caught 29 of 30 and 18 of 20.
The slice's new catch is mutant 101, a bank enable stuck on, which the idle check at
the macro pins finds in the extra bench's ``test=latency`` seed 2. At the top it is
mutant 24, an SRAM scan gate, found in ``test=resets_both`` seed 9. The worst start of
20 cycles is port 1 tile 4 of batch 5 in ``test=shapes`` seed 11, a first tile of its
half, counted from the take of the half.

The sign-off's mutant build flattens the design, so the probes bound to the leaf, the
bank arbiter and the tile sequencer do not run there. Slice 17, 23 and 27 and top 90
and 108 stay survivors in these runs. They fail the extra bench on the RTL with the
mutant written in, slice 27 only in the four-state simulator
(``doc/design_review.rst``, Mutants that survive). In the mutant build the twelve runs
took 16.2 s (main bench) and 15.7 s (extra bench) of simulation in the slice, and
27.5 s and 28.4 s at the top, so the two benches together pass 40 s there.

Not run here: the gate-level runs and the whole sign-off of either level. The
sign-off's gate-level check, run afterwards on the next layout, failed the top's
final netlist in ``test=resets_both`` seed 9 (``isb_fill.sv:546``, ``a_tag_known`` in
``u_slice0``): the scan pulse shifted the top's chains, the slices' reset register
among them, so the slices ran on with unknown inputs. The pulse is now raised only
when the probes are bound, that is in the extra bench, which the gate-level check does
not run.
