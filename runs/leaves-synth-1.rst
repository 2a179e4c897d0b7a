leaves-synth-1: leaf count from the first synthesis
===================================================

The slice was synthesized at the slow corner with the same script and SDC at both
leaf counts that the plan allows. Only ``LEAVES`` in ``rtl/isb_pkg.sv`` differed.

==========  ======  =========  =================  ====================
``LEAVES``  Cells   Registers  Area (um2, logic    Estimated slack at
                               and macros)        1,111 ps
==========  ======  =========  =================  ====================
16          33,395  9,255      9,752 (placed)     +4 ps
8           20,754  6,273      6,823              +3 ps
==========  ======  =========  =================  ====================

The specification expects about 27,000 cells a slice. Eight leaves come nearer
(6,246 cells under against 6,395 over), so ``LEAVES`` is 8 from this run on. Most of
the difference is the leaves themselves (about 1,000 cells each), the tree (5,127
against 2,333 cells) and the return crossbar. A batch then closes after 8 chunks, and
the drain of a half stays shorter than its fill (see the specification, Throughput).
