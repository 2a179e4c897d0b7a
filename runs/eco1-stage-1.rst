eco1-stage-1 to -3: the ECO stage on the routed release 1.2 top
=================================================================

The ECO stage (``flow/eco1/eco.tcl``) copies the cones of run eco1-synth-1 into
release 1.2's routed top (``build/isb_top/final.odb``, built from commit f132e7c and
byte-identical in DEF, netlist and SPEF to the release's). Three versions of the stage
ran on that database. Figures are the stage's own routed reports of the top alone on
the slice's views (``reports/final_summary.txt``), and the sign-off's frozen check
where it ran.

==============================  ==========  ==========  ==========  ==========
Figure                          Release     stage-1     stage-2     stage-3
==============================  ==========  ==========  ==========  ==========
Commit                          f132e7c     eb266d6     (trial)     2bfd3d2
Setup at SS, top alone          +62.9 ps    +51.1 ps    -124.4 ps   +59.1 ps
Hold at FF, top alone           +12.8 ps    +7.1 ps     +16.1 ps    +12.8 ps
Cells removed / added           .           254 / 951   254 / .     254 / 951
Start cells moved               .           4           .           0
Start cells resized             .           0           .           0
Nets routed again (frozen)      .           1,662       .           1,644
Router violations at the end    .           0           0           0
Flat insertion at SS            381.3 to    383.9 to    .           383.9 to
                                437.6 ps    437.6 ps                437.6 ps
==============================  ==========  ==========  ==========  ==========

stage-1. Repair ran on placement estimates with every start cell and every untouched
net set dont_touch. The estimates put the release's long port paths up to 155 ps
short (``ras3_valid`` from the core reset synchronizer), which the extracted wires
have met, so setup repair swapped and sized new cells for nothing it could reach.
Hold repair found the ready chain into slice 3 short by 10.8 ps on the same
estimates, could not touch it, and made room for its buffers by moving four start
cells by one site each (``_32683_``, ``_50045_``, ``_50308_``, ``remap4287``), which
the frozen check counted as moved. The stall event of port 0 ended with 7.1 ps of
hold.

stage-2 dropped setup repair and repaired hold on the release's extracted wires,
where the new nets have none yet and so err on the short side. Every start cell is
now locked from the first step to the last. Hold came out clean, but the 32-bit
incrementers of the new counters missed setup by up to 124.4 ps
(``g_stalls[1].count[1]`` to ``count[31]``): they need the sizes and LVT cells that
the ENTRIES counters got from the release's clock stage.

stage-3 runs setup repair on placement estimates again, with the start cells locked,
and hold repair on the extracted wires. Setup and hold came back to the release's
figures and no start cell moved. The new clock pins are held to the release's flat
window before detailed routing: the global-route estimates put the release's own pins
about 20 ps later than the extraction does, so each new pin is taken against its
ENTRIES partner's estimate, added to the partner's extracted arrival, and the 5% late
derate is taken out. All 132 new register clock pins landed between 400.7 and 424.0
ps at SS (at most 41.6 ps of slew), against the window of 381 to 438 ps.

Commit d1e5c49 gives the three new chain segments to the chains in the order that
lands each nearest to its chain: the farthest link fell from 60.9 to 33.8 um, and the
chains end at 3,586, 3,586 and 3,584 flops.

Sign-off subsets on stage-3
---------------------------

On the stage-3 database (commit d1e5c49), the sign-off ran every logic, layout and
timing check but the decks, with a scratch configuration (run eco1-check-1, 9 min
24 s)::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    FAIL  frozen       4 of 6 items passed
            fail placement: 254 changes: _35059_ (removed), _35060_ (removed), ...
            fail clock_tree: 155 changes: clkbuf_0_eco1__11307_ (added), ...

Setup at SS was +64.9 ps and hold at FF +3.4 ps (release 1.2: +65.3 and +2.3 ps).
With the frozen table that ``flow/eco1/frozen_toml.tcl`` writes from the stage's list
of removed cells (run eco1-check-2)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 254 changes
            note: clock_tree: frozen.except allows 155 changes

with cells added 951, removed 254, moved 0, resized 0 and nets routed again 1,644.
The drc, lvs, function and project checks did not run in these subsets.

A whole run of the ECO's configuration (run eco1-check-3, commit 8a6280e, on the same
database with the GDS and views of release 1.3) passed every check that it reached
in 21 minutes (lock, rebuilt, size, structure, equiv, parasitics, placement,
electrical, corners, slack, frozen, grid, design, bench, exceptions, clocks,
constrained, sdc, coverage, routing, macros, gatesim, rtl, power, crossings, lvs, ir
and mutants), and was stopped before drc, faults, levels, goals and record, so that
the clean-checkout run of the release could have the machine. Mutants caught 28 of 30
and 18 of 20 by the main bench; the survivors were 16 (slice 3's cursor table address
bit 3 stuck at 1), 90 and 108, the last two as in release 1.2. The drc check ran on
the same GDS in run eco1-check-4 and passed on 208 of the 1,040 windows, with 913 of
the 951 new cells inside judged windows.
