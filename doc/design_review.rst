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
    ``rst_core_n`` is asserted, because the ready and               gated by their domain's synchronizer output,       (no transfer from the
    valid registers and the slices' reset lag.                      which falls with the pin                           cycle a reset pin is
                                                                                                                       asserted)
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

The sign-off command's mutants leave these survivors, in the draws of signoff-slice-6
and signoff-top-4. Each was traced at the raster ports against the unmutated design or
argued from the RTL, and none changes what the ports show, so none has a test yet.

===========================================  ==================================================
Mutant                                       Why no port shows it
===========================================  ==================================================
Leaf queue slots lose their reset, or        Every slot's valid count is still reset, a slot is
reset to ones (slice 27 and 107)             read only after a write, and the tree ignores the
                                             key of a leaf with no head
High entry written in every cycle (slice     The write lands in the slot above the last valid
16)                                          entry, which the next word overwrites
Prefetch also while ahead (slice 92)         ``ahead`` and a second cursor never meet: the
                                             sequencer reads one cursor a leaf a tile
Bank enable stuck on (slice 101)             Idle cycles read a held address; the crossbar
                                             passes data only after a real read. Power only
A leaf's first refill always top class, or   The classes order grants, not words. Tile starts
first and prefetch classes swapped (slice    moved by -3 to +2 cycles against a worst of 16,
17 and 23)                                   and a one-leaf tile lost no grant
SRAM scan-mode gate stuck (top 24)           ``scan_en`` is 0 in functional mode; the RTL has
                                             no scan chains
No prefetch before a tile switch (top 90)    The first read issues at the switch; the worst
                                             warm start went from 12 to 14 cycles
A tile's cursors complete after the first    The root still waits for the tree to settle, and
(top 108)                                    a leaf without a word shows a placeholder
===========================================  ==================================================

The port traces were taken with three-word leaf queues; the queues' depth does not
enter any of these arguments.

A contention test found that three-word leaf queues were not enough. In a tile fed by
three leaves, all three start with full queues, each pops into the tree's node slots
in the first cycles, and all three then ask one bank for their next word. The leaf
that supplies the tile could lose only one grant, so it lost the second and left a
one-cycle gap at the tile's 7th entry (9 of 90 seeds). The queues now hold four words,
and the testbench holds one entry a cycle in every tile under way, in the single-leaf,
shapes and contention runs (``test=contention``, whose seed 100 shows the gap with
three-word queues).
