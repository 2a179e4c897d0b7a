Design review
=============

The plan was reviewed before design work by readers who had only the requirements and
the plan, and again later by a second reading. Each row is a case that broke the plan,
worked through step by step, with the fix that went into :doc:`plan` and the testbench
run or flow run that shows it. Testbench runs are named by their plusargs
(``test=NAME``) and flow runs by their record in ``runs/``.

First review
------------

==  ====================================================  ========  =================================================  ==========================
#   Failing case                                          Severity  Fix                                                Covered by
==  ====================================================  ========  =================================================  ==========================
1   A chunk parity bit compared above the key lets        high      End marker behind every run, nodes serve only      ``test=frames``,
    chunk k+1's record (0x8000) win over chunk k's                  their own parity and flip after both children's    ``test=workload``, merge
    0x0100 in the merger, so chunk k's sorted buffer                end markers, a leaf loads chunk k+1 only after     tree assertions
    holds a foreign record. A one-record frame between              chunk k-1 has left the root
    two chunks lets chunks c and c+2 share a parity.
2   A one-record batch at T+1 and another at T+3 see      high      The allocator marks a half busy when it sends      ``test=frames`` (long
    half 0 free from a stale ``bat_free`` level and                 the close word, and frees it only on a toggle      batch, then two one-record
    overwrite batch B+2's segments.                                 of ``bat_free[h]`` from every slice                frames)
3   The south channel needs about 400 wires (separate     high      Cursor words travel in the fill stream (about      top-route-1 and
    cursor channel) against 208 M4 and 156 M6 tracks                260 wires), channel about 14 um, die about 458 x   top-route-2 (no overflow
    in 10 um.                                                       188 um                                             in the channel)
4   After an odd number of APB accesses a lone core       high      Replaced by a four-phase level handshake (second   ``test=resets_core``
    reset replays the held write two cycles after                   review, case 1)
    release (toggle handshake).
5   ``rec_last`` on an invalid record is lost, and an     high      A dropped record still closes with ``rec_last``,   ``test=frames``
    empty batch never frees its half.                               empty chunks and batches are skipped, a slice
                                                                    frees a half once it has walked it
6   A frame of 100 records leaves runs 5 and 6 inside     high      At a chunk end the former empties itself without   ``test=frames`` (frames of
    the sliding former, and the frame never completes.              input                                              1, 16, 17, 100 then idle)
7   Ports still transfer for a few cycles after           medium    ``rec_ready``, ``ras{k}_valid`` and ``pready``     ``test=resets_core``
    ``rst_core_n`` is asserted, because the ready and               gated by their domain's synchronizer output.       (ports closed from the
    valid registers and the slices' reset lag.                      Superseded by row 32                               edge the reset takes
                                                                                                                       effect)
8   With a separate cursor channel, a one-record last     medium    Cursor words travel in the fill stream ahead of    ``test=frames``,
    chunk hands the half over before tile 15's cursor               their chunk's entries, one for every tile          conservation checks
    arrives, and a stale cursor is read.
9   The first tile of a half starts about 39 cycles       medium    Each leaf's first refill issues as its cursor is   ``test=latency``
    after the handover against 28.                                  read, and the leaf shows the cursor's first key
                                                                    until its word returns
10  Presorted input makes the merger drain one leaf at    medium    Merger leaf queues of four records, counting       ``test=workload``
    a time and cuts the sorter to two thirds of its                 reads in flight                                    (presorted stretches)
    rate.
11  A tree from a south-edge pin across 166 um takes      medium    Clock pin at mid-height of the west edge, fed by   slice-route-6,
    300 to 340 ps, so the total insertion passes                    an M7 riser, LVT buffers, M5/M6 wire setting;      ``check-clock-tree`` on
    595 ps.                                                         300 ps slice and 250 ps trunk budget               the routed top
12  The throughput text assumed that a batch fills a      low       Text corrected: batches close at about 14 chunks,  ``test=workload``
    half at 2,048 records.                                          and the drain is still shorter than the fill
==  ====================================================  ========  =================================================  ==========================

Second review
-------------

==  ====================================================  ========  =================================================  ==========================
#   Failing case                                          Severity  Fix                                                Covered by
==  ====================================================  ========  =================================================  ==========================
13  All toggles 0, an access raises req, the core acks,   high      Four-phase level handshake: each reset clears      ``test=resets_core``,
    then ``presetn`` loads req from the synchronized ack            its own level, the core ignores req after its      ``test=resets_apb``,
    (still 0). The core sees req differ from ack and                reset until it has seen it low, the APB side       ``test=resets_both``
    serves an invented request, and so on every three               starts an access only while ack is low, and an     (resets swept over
    ``pclk`` cycles. Under both resets the two toggles              access caught by a core reset ends with            every cycle of an
    copy each other in a ring.                                      ``pslverr``                                        access)
14  With two-word leaf queues, one leaf supplying a       medium    Leaf queues counting reads in flight (three        ``test=single_leaf``,
    long presorted stretch has no spare cycle between               words, four since the contention run), refill      ``test=shapes``,
    arbitration and the read, and a fill write to the               reads win over fill writes at a bank               ``test=contention``
    same bank costs an entry that cannot be regained.
15  A batch whose slice has entries only for local tile   medium    A non-empty mask per half, set by cursor words     ``test=latency`` (half with
    15 reads 240 cursors of empty tiles first, and tile             with a non-zero count, and the sequencer skips     only tile 15)
    15's first entry comes about 264 cycles after the               empty tiles. Tile start is the handover or the
    handover.                                                       previous non-empty tile's last entry
16  The top's drop analysis has no figure for the         medium    At the top each slice's supply pins are loaded     the top's sign-off drop
    current of the slices: four slices draw at least                with that slice's full power from its own
    64 mW where the analysis sees 0 to 8 mW.                        analysis, and a missing figure fails               analysis (34.66 mW a
                                                                                                                       slice)
17  A router patch that stretches a trunk stack's         medium    Pieces hold the via metal and patches that they    ``check-rules-slice`` on
    landing to the kit's minimum area is judged apart               touch, the allowance adds the landings' reach and  the three faults in
    from the landing, and a bare landing of minimum area            the minimum-area landing, and a landing after a    ``tests/faults/``, both
    on M4 (centre line 0.060 um) exceeds the allowance              step stands on the piece below as a landing        levels on release-1.0 (2
    of 0.059 um, so ``trunk_layers`` fails on sound                 (``checks/README.rst``, Product rules)             and 29 pieces left)
    stacks. A stack that stops on a lower layer away
    from every pin passes.
==  ====================================================  ========  =================================================  ==========================

Review of the faster grade
--------------------------

The plan's section on the faster grade (``clk_core`` at 1.000 ns) was reviewed with
the requirements, the whole plan and the proposed limits, for budget faults only.

==  ====================================================  ========  =================================================  ==========================
#   Failing case                                          Severity  Fix                                                Covered by
==  ====================================================  ========  =================================================  ==========================
13  Port budgets count from the mean arrival, about 65    high      The plan gives logic behind an input 457 ps at     grade-1g-paths-1 and
    ps after the raster and record registers are                    SS and splits the ready path into about 88 ps at   release-1.2 (setup and
    clocked, so an input has about 457 ps at SS, and                the top and 320 ps in the slice, whose             hold of every
    ``ras3_ready`` into the slice's skid registers                  constraints give ``ras_ready`` 582 ps of input     ``ras*_ready`` and
    reads -42 ps at 1.000 ns (88 ps in the top's                    delay; top hold on these inputs is timed again     ``rec_*`` input, flat and
    buffer chain, 362 ps in the slice).                             at the release; ``rec_valid`` counts the same      at the top alone)
14  At about 190 mW the top's drop rises from 1.417%      medium    The 2% of each rail is shared as 0.4% in a slice   The ``ir`` check of both
    to 1.51% to 1.57% against its 1.5% share.                       and 1.6% at the top, with the sum, the grid and    levels at release-1.2
                                                                    the abstract's supply pins unchanged
15  On the fixed outline, 3.7% more synthesized cell      medium    The starting utilization stays within 2 points,    ``check-cell-mix`` of both
    area in a slice or 2.8% in the top region fails                 and threshold swaps, which keep the footprint,     levels at release-1.2
    the starting utilization.                                       come before upsizing
16  The locked ``cells`` values are twice the             low       None: they are ceilings at twice each level's      None needed
    requirements' estimates.                                        estimate, and the measured sizes with the top's
                                                                    overrun stand in :doc:`plan`
==  ====================================================  ========  =================================================  ==========================

Review of ECO 1
---------------

The plan's section on ECO 1 (raster stall counters) was reviewed with the
requirements and the whole plan, against the released RTL, constraints and run
records.

==  ====================================================  ========  =================================================  ==========================
#   Failing case                                          Severity  Fix                                                Covered by
==  ====================================================  ========  =================================================  ==========================
17  A new clock gate hung on a core register leaf net     high      The new gates hang on the ENTRIES gates' driver    ``eco1`` stage report
    either drives its 32 flops at about 70 ps of slew               net, each with a buffered branch built like the    (``eco_clock_pins.txt``),
    at TT against 60 ps, or with a buffered branch puts             ENTRIES branches by the tree builder limited to    ``check-clock-tree`` and
    them about 98 ps after the leaf, so skew reaches 98             those nets; every new clock pin must land in 381   the sign-off's clocks
    to 154 ps against 100 ps.                                       to 438 ps at SS with at most 60 ps of slew before  check on the ECO database
                                                                    routing
18  The frozen check as planned sees neither the clock    medium    ``clock_tree`` is kept too, with only the new      The ECO sign-off's frozen
    tree nor cell sizes, so an upsized leaf buffer                  gates, branch buffers and flops under ``except``,  check and goals
    passes unseen.                                                  and the goals hold cells moved and resized at 0
19  Copying only register cones leaves the old mapped-    medium    The logic to replace is found by an equivalence    ``test=apb`` of the ECO
    range decode in the APB read-data gate's enable,                run that compares every register and every clock   bench (reads of every
    which then loads the previous access's data in the              gate's enable; ``u_apb.u_prdata_gate`` is among    STALL register after an
    first cycle of a read of 0x030.                                 them                                               access with other data),
                                                                                                                       the sign-off's equiv
20  The view steps read ``build/isb_top/final.odb`` and   medium    The ECO has its own build and views folders and    ``make signoff`` and the
    write ``build/views`` by name, so the ECO either                its own make include; the view steps take their    views of release 1.3 from
    destroys its own start or leaves ``make views``                 folders from make, with release 1.2's as           a clean checkout
    building release 1.2's views.                                   defaults
==  ====================================================  ========  =================================================  ==========================

Review of the area recovery (withdrawn)
---------------------------------------

After release 1.3 the plan proposed to recover area in the top's queues, with goals of
25,000 synthesized cells for the top's own logic and a die of 97,600 um2. The section
was reviewed with the requirements, the whole plan and the released RTL and records,
against its budgets. The rows below showed that the goals could not be met without
losing throughput, so the section was withdrawn and the power recovery took its
place. No limit was changed for it, and every queue keeps its size.

==  ====================================================  ========  =================================================  ==========================
#   Failing case                                          Severity  Fix                                                Covered by
==  ====================================================  ========  =================================================  ==========================
21  Leaf queues of three or two records miss the          high      None: the leaf queues stay at four records, which  ``FIGURE
    presorted rate. A merger leaf's refill loop is four             the presorted rate needs (:doc:`plan`, Cell        pass_cycles_2048`` of the
    cycles (the pop reaches the fill count at the next              counts)                                            sign-off's bench at
    edge, two read stages count in flight, the merger                                                                  release-1.4
    registers the read and the buffer returns the record                                                               (``test=workload``,
    a cycle later), so a leaf of D records gives D                                                                     presorted stretches)
    records every four cycles. Presorted input drains
    one leaf at a time, so three records give three
    quarters of the rate and two give half, about 2,700
    and 4,100 cycles for 2,048 presorted records against
    2,300.
22  One-entry merge node buffers. ``isb_merge_node``,     high      None: the node buffers stay at two entries         ``FIGURE
    ``isb_merge_subtree`` and ``isb_merge_tree`` are                                                                   pass_cycles_2048`` of the
    slice sources too, so changing the node's buffer                                                                   sign-off's bench at
    rebuilds the slice. A one-entry node passes a record                                                               release-1.4
    every cycle only with the parent's pop in its                                                                      (``test=workload``,
    handshake, a combinational path through all three                                                                  presorted stretches)
    levels that the node avoids by design.
23  One ingress descriptor and a count slot shared with   high      None: at most one of the two could go, about 520   ``FIGURE
    the ingress head exclude each other. A closed                   registers, far short of the goal, so both stay     pass_cycles_2048`` of the
    chunk's counts are held until all four streams have                                                                sign-off's bench at
    sent its cursors, about 165 cycles after it closes,                                                                release-1.4
    while the next chunk closes after 128, so with a                                                                   (``test=workload``,
    single place every close waits about 40 cycles,                                                                    presorted stretches)
    about 600 cycles a window. Narrower counts save
    nothing, because a tile's count runs from 0 to 128
    and the cursor carries it exactly.
24  The rows that survive give about 1,200 to 1,900       high      None: the section was withdrawn, since the top's   ``FIGURE
    registers, far from the 7,268 cells and 1,430 um2               storage is what its loops need. :doc:`plan` (Cell  pass_cycles_2048`` of the
    asked for. At 8 words a scatter queue is smaller                counts) gives each queue with its loop and size    sign-off's bench at
    than the cursor phase it covers (about 19 cycles a                                                                 release-1.4
    chunk in which a stream pops nothing, with two slots                                                               (``test=workload``,
    held for reads in flight), about 130 stall cycles a                                                                presorted stretches)
    window and at worst about 160, against 120 for all
    the section's changes together. At 12 words it costs
    about 33 cycles and saves about 720 registers.
    25,000 cells would need 3.7 to 5.8 cells per removed
    register, where the scatter unit has fewer than 2.8,
    and the west region would stay at least 70 um wide,
    a die of at least 98,700 um2.
25  The main bench watches only the ports, and a main     medium    Release 1.4 locks release 1.3's bench and          ``signoff lock`` and
    bench that reaches inside the design fails the                  reference model before its work starts, and        ``FIGURE
    design check, so queue occupancy can only come from             internal figures come from the extra bench         pass_cycles_2048`` of the
    the extra bench. The lock also still held release               (``tb/isb_probes.sv``)                             sign-off's bench at
    1.2's bench, without the stall tests.                                                                              release-1.4
==  ====================================================  ========  =================================================  ==========================

Review of the power recovery
----------------------------

The plan's section on release 1.4 (gated macro clocks) was reviewed with the
requirements, the whole plan, the released RTL, scripts and records, and the kit's
macro views, for its limits, errors and mode changes.

==  ====================================================  ========  =================================================  ==========================
#   Failing case                                          Severity  Fix                                                Covered by
==  ====================================================  ========  =================================================  ==========================
26  The first power goals (18.5 mW a slice, 95 mW the     high      The goals are derived from this split and the      The power check of both
    block) lie below the floor that the fixed macro                 clocked share of each macro type: about 23 mW a    levels and ``make
    powers set. The sign-off adds the limits' fixed                 slice and 123 mW for the block are expected,       report-power`` at
    macro power to every instance (16 mW a slice, 8 mW              against goals of 25 and 128 mW. The record splits  release-1.4; the extra
    for the chunk buffers). Release 1.2's slice is 16 mW            the power by level and shows the saving in the     bench's gate check and
    fixed, 16.1 mW of macro clock energy and about 4.8              macros' clock power                                clocked-share report
    mW of the rest, so with no macro clock edge at all                                                                 (bench-probes-2)
    it still draws about 20.8 mW, and the block about
    104 mW. The first version also counted the slices'
    power as macro power at the top.
27  ``isb_clock_gate`` is a fixed ICGx2 and the flow      high      The macro gates take ICGx5 through the wrappers'   The sign-off's clocks
    keeps every ICG out of repair. On a 25 fF macro                 drive parameter (about 54 ps of slew at TT, 74 ps  check and
    clock pin it gives about 104 to 120 ps of slew at TT            of delay at SS), placed beside the pin, and the    ``check-clock-tree`` on
    against sign-off's 60 ps, and about 102 to 115 ps of            enable budget uses that delay                      each level's final layout
    delay at SS, three times the first version's figure,                                                               at release-1.4, with every
    on which the enable budget and the balance rested.                                                                 macro pin's slew listed
28  The slice's clock stage walks back from each macro's  high      The walk steps through the macro's own wrapper     The slice's clock stage on
    clock net through clock buffers only, and stops with            gate and still requires ``clk_core`` beyond it. A  the gated netlist at
    an error unless it reaches ``clk_core``. With a gate            macro behind any other gate fails the stage        release-1.4, and the stage
    in front of each macro the slice never passes its                                                                  seen to fail on a macro
    clock tree stage.                                                                                                  clocked from another gate
                                                                                                                       (slice-cts-gates-1)
29  ``check-clock-tree`` takes its sinks from the         medium    The check also lists the clock pins of every       ``check-clock-tree`` at
    registers' clock pins, which leaves out ``wclk`` of             macro by query and fails unless it counts 32       release-1.4 with all 32
    ``fakeregfile_128x64`` (setup and hold arcs only),                                                                 macro pins, and its
    so release 1.2 counts 28 memory pins where there are                                                               planted fault
    32. While ``wclk`` shared ``rclk``'s net this lost                                                                 ``chunk_wclk_open``
    nothing, but with a gate and branch of its own each
    write clock would go unmeasured.
==  ====================================================  ========  =================================================  ==========================

Defects of release 1.4
----------------------

Five defects were found in release 1.4's RTL and constraints after its release. Each
row gives the failing case, the mend and the test or check that fails without the
mend and passes with it.

==  ====================================================  ========  =================================================  ==========================
#   Failing case                                          Severity  Fix                                                Covered by
==  ====================================================  ========  =================================================  ==========================
30  A batch closed by overflow sent its close word only   high      When the head chunk overflows the open batch and   ``test=overflow_stall``
    with the overflowing chunk, which waited for its own            can't be taken yet, the allocator writes a         (each raster port held in
    half. With one raster port stalled, the batch never             close-only job, and the chunk waits for its half   turn)
    drained on the other three.
31  A cold tile of four leaves lost a cycle after its     high      The root opens only when the tree is at rest and   ``test=cold_tile``,
    first four entries: a leaf's second word lost its               no leaf of the tile asks for a word, so at most    ``test=tile_gaps`` and the
    bank three cycles running while the tree took the               one refill is asked a cycle afterwards             rate check of every run
    leaf's two entries, and the root had opened.                                                                       that holds it
32  A reset pin reached ``rec_ready``, ``ras{k}_valid``   high      Both pins are sampled at both edges by plain       ``check-reset-paths``, the
    and ``pready`` through the synchronizers'                       two-flop synchronizers, the port gates come from   sign-off's crossings and
    asynchronous clear and the port gates, on a path                a register, and the pin enters the reset logic     slack, the reset runs
    that nothing bounded, so a port could change inside             only through one kept gate of the test bypass
    the receiver's setup and hold window.
33  An APB reset at the edge that started a write could   high      The request fields have no reset and load only     ``check-reset-paths`` (the
    leave the request high with some address or data                while the APB side is idle, and the APB reset      APB reset reaches only its
    bits cleared, and the core executed that write.                 reaches the registers from its synchronizer as a   first stage)
                                                                    timed path
34  The RTL's checks fired in scan shift, because they    medium    The checks stop while ``test_mode`` is 1 and       ``test=scan_session``
    stopped only while their reset was low.                         start again with the next reset
==  ====================================================  ========  =================================================  ==========================

Defects of release 1.5
----------------------

One defect was found in release 1.5's RTL after its release.

==  ====================================================  ========  =================================================  ==========================
#   Failing case                                          Severity  Fix                                                Covered by
==  ====================================================  ========  =================================================  ==========================
35  An APB master that left its access as ``presetn``     high      The pin registers also hold at the edge at which   ``test=abandoned_access``
    fell, before the block's reset took effect, put its             an access starts, except in reset, so the          (fall inside the setup
    idle fields on the bus. The pin registers loaded                request carries the fields that were decoded       cycle and just before it,
    them at the edge that started the access, and the                                                                  SCRATCH and CONTROL)
    core executed them (a write of SCRATCH or a
    CONTROL clear after a RECORDS read).
==  ====================================================  ========  =================================================  ==========================

Later changes
-------------

The cursor word in the fill stream no longer carries the segment's first key, which
the top would only know after the chunk had been scattered. The slice writes the
cursor table when the tile's first entry of the chunk arrives, with that entry's key,
and at once for an empty segment. The change adds no path and no storage beyond the
slice's per-tile state, and the latency and frame runs cover it.

The RTL's assertions now start with the first reset. The top's gate-level runs start
the netlist's registers random, so the slices' registered reset could read high
before it had ever been low, and the slices' assertions fired on random state. The
check is in simulation only and changes no logic.

Mutants that survive
--------------------

The sign-off command's mutants left ten survivors in the draws of signoff-slice-6 and
signoff-top-4, the slice's draw on the gated RTL (signoff-slice-14) added slice 95,
and the top's draw on release 1.5's RTL (signoff-top-13) added top 12. Seven of them
now fail a check of the testbench, four stay as equivalent, each argued below, and
top 12 stays a survivor (below the second table).
Release 1.5's draws left the same slice survivors, and release 1.6's draws
(signoff-slice-19 and signoff-top-16) left the same survivors as release 1.5's. The
line numbers below are those of release 1.6's files, which are release 1.5's for every
file named, and the runs in the last column were made on the RTL of the release named
with each survivor's draw.

The checks that see them reach inside the design, which the sign-off's main bench may
not do, so they stand in ``tb/isb_probes.sv`` and run as an extra bench of both
levels with the same twelve runs. Probes at the macro pins are bound to the macro
models, which the sign-off's mutant build keeps as instances, so they catch their
mutants in its own runs. The probes of the slice's contracts are bound to the leaf,
the bank arbiter and the tile sequencer. The mutant build flattens the design and
leaves them out, so we showed them on the RTL with the mutant written into the
module for the one instance that the sign-off names (or into every slice, where the
table says so), under the same testbench and
plusargs. Those mutants are still counted as survivors by the sign-off command.

=========  ==============================  ==================================  ==================================================
Mutant     Change                          Check that catches it               Run that shows it, first message
=========  ==============================  ==================================  ==================================================
Slice 101  A bank's enable stuck on        No macro is enabled from 8 to 40    bench-probes-1 (slice), extra bench,
           (``isb_bank_arbiter.sv:120``)   cycles after the last raster        ``test=latency`` seed 2, cycle 3043:
                                           transfer of a drained stretch,      ``u_slice0.u_bank2.u_macro.u_pin_probe`` ``enabled
                                           while the block is idle             while the block is idle``
Top 24     Slice 3 bank 2's scan gate      No macro is enabled while           bench-probes-1 (top), extra bench,
           stuck                           ``scan_en`` is high. The            ``test=resets_both`` seed 9, cycle 1022:
           (``isb_sram_256x64.sv:15``)     ``resets_both`` run of the extra    ``u_slice3.u_bank2.u_macro.u_pin_probe`` ``enabled
                                           bench raises ``scan_en`` for four   while scan_en is high``
                                           cycles each time it pulses both
                                           resets
Slice 17   Leaf 3 sets ``first`` again     A shown refill is asked as first    RTL, ``test=workload`` seed 1, cycle 1445:
           whenever it loads no cursor     exactly when it is the leaf's       ``u_slice0.leaf[3].u_leaf.u_contract_probe``
           (``isb_leaf.sv:149``)           first request since its cursor      ``refill asked as first 1 hidden 0``, also 6 other
                                           load, and a hidden refill is asked  runs
                                           as hidden
Slice 23   Leaf 0 asks its first refill    The same check                      RTL, ``test=workload`` seed 1, cycle 1441:
           as first only while hidden                                          ``u_slice0.leaf[0].u_leaf.u_contract_probe``
           (``isb_leaf.sv:126``)                                               ``refill asked as first 0 hidden 0``, also the 11
                                                                               other runs
Top 90     Slice 3 leaf 1 never            A leaf whose segment is given out   RTL, ``test=workload`` seed 1, cycle 1495:
           prefetches                      and whose next cursor is loaded is  ``u_slice3.leaf[1].u_leaf.u_contract_probe``
           (``isb_leaf.sv:66``)            hidden and prefetching one cycle    ``segment given out and next cursor held, but no
                                           later                               prefetch``, also 9 other runs
Top 108    Slice 2 takes every cursor      The tile counts as counted, which   RTL, ``test=workload`` seed 1, cycle 1445:
           count as the tile's last        lets the root open, only once all   ``u_slice2.u_tile_seq.u_contract_probe`` ``tile
           (``isb_tile_seq.sv:192``)       its leaves' cursors are counted     counted after 1 of 8 cursors``, also 9 other runs
Slice 27   Leaf 1's queue slots lose       The slots are known in the first    RTL in the four-state simulator, ``test=workload``
           their reset                     cycle after reset                   seed 1, cycle 58:
           (``isb_leaf.sv:267``)                                               ``u_slice0.leaf[1].u_leaf.u_contract_probe``
                                                                               ``queue slots unknown after reset``, also the 11
                                                                               other runs
ECO 16     Slice 3's cursor table address  A cursor table is never accessed    RTL with the fault in every slice, ``test=workload``
           bit 3 stuck at 1, which moves   at a leaf beyond the 8 leaves       seed 1, cycle 228:
           every access to leaf + 8                                            ``u_slice1.u_cursor0.u_macro.u_pin_probe``
           (``isb_slice.sv:129``)                                              ``cursor table access at 38, a leaf beyond the 8
                                                                               leaves``
=========  ==============================  ==================================  ==================================================

The ECO row is the draw of ECO 1's sign-off (run eco1-check-3), on the patched RTL.
Its fault writes and reads every cursor word one leaf row higher, so no port sees
it; the probe was added after that run. Every message above is prefixed with
``isb_tb.dut.``. The same checks, and the bank
order check of :doc:`interface` (Bank order), pass in all twelve runs of both benches
on the unmutated RTL, in the sign-off's runs and in the four-state simulator. Note
that top 108 is more than a change of an internal flag. Going by the RTL, a cold tile whose last three or more
segments are empty lets the root open one cycle early, in the cycle in which the last
count is added, and no port check sees a start that is one cycle short.

The two-state runs cannot show slice 27, because a slot without a reset starts at a
random known value there and no slot is read before it is written (see slice 107
below). In the four-state simulator the slot starts unknown.

Each of the other new checks was also seen to fail on a fault written into the RTL.
With the rotation taken out of the bank arbiter, the bank order check fails in 11 of
the 12 runs (``test=workload`` seed 1, cycle 1527: ``u_slice1.u_arbiter.u_contract_probe:
bank 3 granted leaf 3, expected leaf 5``). With the root of every slice held shut for
30 cycles after each take, the tile start check fails in all 12 runs
(``test=workload`` seed 1: ``port 0 tile 0 of batch 0: tile start took 35 cycles, limit
28``). The checks that every cold tile finds a take of its half, and that every take
is followed by entries, have not been seen to fail.

Four survivors change nothing that an output, a register or a stated contract can
show. All twelve runs of the extra bench pass with each of them written into the RTL.

=========  ==============================  ====================================================================================
Mutant     Change                          Why no check can see it
=========  ==============================  ====================================================================================
Slice 16   Leaf 0 writes the high entry    With no word returned, the crossbar drives the word to 0, and the extra write lands
           in every cycle                  in slot ``write_slot`` + 1. Without a pop that is slot ``stored`` + 1, with a pop
           (``isb_leaf.sv:230``)           slot ``stored``, both at or above the count of stored entries after the cycle. A pop
                                           moves such a slot down by one, as the count goes down by one, so it stays above the
                                           count until a word overwrites it. Slot 0 would need ``stored`` = 0 with a pop, and a
                                           pop needs an arrived head.
Slice 92   Leaf 5 prefetches without       ``ahead`` is set only by ``early``, which clears ``next_valid`` in the same cycle.
           looking at ``ahead``            ``next_valid`` is set again only by a cursor load, and the tile sequencer loads no
           (``isb_leaf.sv:66``)            cursor into a hidden leaf before ``advance`` clears ``ahead`` (the leaf's
                                           ``hidden_not_popped`` assertion, which holds in every run). So ``next_valid`` is 0
                                           whenever ``ahead`` is 1.
Slice 107  Leaf 0's queue slots reset to   A slot reaches an output only through slot 0 while ``head_valid`` is 1.
           ones (``isb_leaf.sv:267``)      ``head_valid`` rises only with a cursor load, which writes the cursor key into slot
                                           0, or as a pending leaf, which writes 0 there. A higher slot reaches slot 0 only by
                                           a pop with two or more stored entries, each written by a returned word, so no reset
                                           value is ever shown. The plan asks for a reset, not for its value.
Slice 95   Leaf 7 loads its next cursor    An advance meets leaf 7's held next cursor only in the cycle after that cursor was
           only through ``early``          loaded. In any later cycle ``early`` would have taken it first, because an advance
           (``isb_leaf.sv:72``)            needs the segment given out (the leaf's ``advance_when_drained`` assertion) and the
                                           tile's last entry leaves the root at least one cycle per node level after the leaf's
                                           last pop. Leaf 7's cursor is the last one that the tile sequencer reads for a tile,
                                           and it reads no other cursor before the switch. The cursor table's gated clock stays
                                           off, so ``cursor_data`` still shows the word in ``next_cursor`` (with ``test_mode``
                                           at 0, as in functional mode). A count bound into the leaf for the twelve runs found
                                           12 such advances at leaf 7, all in ``test=shapes`` seed 11, each with both words
                                           equal. At leaves 0 to 6 the bus often holds the next leaf's cursor by then.
=========  ==============================  ====================================================================================

Top 12 (``isb_slice.sv:195``) keeps slice 2's leaf 4 from counting as a leaf that asks
for a word when the root decides to open, so the root can open while that leaf's
refill waits. It changes no entry and no order, and in the twelve runs the tile still
leaves at one entry a cycle. A probe of the root-opening rule, bound to the slice
and reading the tile sequencer's registers, caught it in 4 of the 12 runs of the
extra bench on an RTL copy with the fault in every slice (``test=workload`` seed 1,
cycle 7032: ``root opened before the tile was counted, the tree at rest and its
leaves served``) and passed all 12 without it. The sign-off's flattened mutant build
has no tile sequencer scope inside the slice, so the extra bench did not build there,
and the probe was taken out. A probe of this rule bound to the tile sequencer alone
cannot see the leaves' requests, so the mutant stays a listed survivor.

A contention test found that three-word leaf queues were not enough. In a tile fed by
three leaves, all three start with full queues, each pops into the tree's node slots
in the first cycles, and all three then ask one bank for their next word. The leaf
that supplies the tile could lose only one grant, so it lost the second and left a
one-cycle gap at the tile's 7th entry (9 of 90 seeds). The queues now hold four words,
and the testbench holds one entry a cycle in every tile under way, in the single-leaf,
shapes and contention runs (``test=contention``, whose seed 100 shows the gap with
three-word queues).

Tile start from the take
------------------------

The testbench used to count the first tile of a half from the previous tile's end, and
only once the tile's batch had closed 400 cycles earlier, so that its half could be
taken as handed over. Outside the latency run that estimate could overstate a start by
19 cycles, so its figure was read in the latency run only. With the probes bound, the
testbench now sees the take at the cursor table pins. A half's first cursor read after
its table was written marks the drain side's take of that half. The read falls in the
handover cycle when the drain side is idle, and one cycle after the take when the half
waited for the previous one. The first tile is counted from the cycle before that read,
so it starts at the take itself when the half waited, and one cycle before the
handover when the drain side was idle. Tiles inside a half are still counted from the
previous tile's last entry at the port, and a start is counted only while the port's
ready stayed high.

The 28-cycle limit is now held in every run of the extra bench. Over its twelve runs,
as the top's mutant check ran them without a mutant, 9,238 starts were counted, 1,027
of them first tiles of a half, and the worst was 20 cycles (``test=shapes`` seed 11,
port 1 tile 4 of batch 5). The main bench, which sees only the ports, keeps the
estimate and reads it in the latency run only, where it gives the same 16 cycles as the
take does, so the goal's figure still comes from there.
