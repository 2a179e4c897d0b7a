Isbergues-BIN specification
===========================

Isbergues-BIN is the depth-sort and tile binner of the Gaussian-splatting
accelerator. It takes projected Gaussians from the front end as 48-bit records,
sorts them by depth in chunks of 128, bins them into the 64 tiles of an 8 x 8 screen
region, and feeds four raster cores with each tile's entries in depth order. It is
built in ASAP7 at 1 GHz, the product's faster grade, as two levels: the top (``isb_top``), which holds the
record port, the chunk sorter, the segment allocator, the scatter unit and the APB
registers, and four copies of one hardened slice (``isb_slice``). Each slice owns 16
tiles and one raster port.

The port-level behaviour, the register map and the outcome of every conflict are
given in :doc:`interface`. This document gives the function, the structure and the
physical plan.

Data formats
------------

A record is 48 bits and an entry is 32 bits. An entry is the upper half of a record
without the rectangle, so entries compare on their upper 16 bits.

=======================================  ===========  ==========
Field                                    Record bits  Entry bits
=======================================  ===========  ==========
Gaussian ID                              15:0         15:0
Depth key, unsigned, smaller is nearer   31:16        31:16
x0, first tile column                    34:32
x1, last tile column                     37:35
y0, first tile row                       40:38
y1, last tile row                        43:41
Reserved, ignored                        47:44
=======================================  ===========  ==========

A record covers the tiles (tx, ty) with x0 <= tx <= x1 and y0 <= ty <= y1. A record
with x0 > x1 or y0 > y1 is invalid. It is dropped at the input and counted, and it
has no other effect, except that its ``rec_last`` still ends the frame.

Tile (tx, ty) belongs to slice 2 ty[0] + tx[0], where it is local tile
{ty[2:1], tx[2:1]}. Going back, local tile t of slice s is tx = {t[1:0], s[0]},
ty = {t[3:2], s[1]}. Any 2 x 2 footprint therefore reaches each slice exactly once,
and a footprint of two tiles reaches two slices.

Operation
---------

Chunks
~~~~~~

The valid records are cut into chunks in arrival order. For the open chunk we keep
each tile's count of records and, per slice s, the word-aligned total A(s), the sum
over the slice's 16 local tiles of each count rounded up to an even number. A chunk
closes after the record that

1. makes it 128 records long, or
2. carries ``rec_last``, valid or not, or
3. leaves A(s) > 992 for some slice.

The third rule is there because one more record can add at most 32 word-aligned
entries to a slice (16 tiles, each going from an even to an odd count), so a chunk
never needs more than one half of a slice's run banks (1,024 entries). A chunk that
holds no valid record (only ``rec_last`` on an invalid record can close one) is empty.
It carries the frame end and nothing else.

Each chunk is sorted once at the top, by key, with ties kept in arrival order.

Batches
~~~~~~~

Chunks are grouped into batches. A batch fills one half of every slice's run banks,
and each chunk of a batch becomes one leaf of the slices' merge trees, leaf k for the
batch's chunk k. Per slice, B(s) is the sum of A(s) over the batch's chunks.

* Before a non-empty chunk joins a non-empty batch, the batch closes if
  B(s) + A(s) of the chunk would exceed 1,024 for some slice. The chunk then opens
  the next batch.
* After a chunk joins, the batch closes if it now holds ``LEAVES`` chunks (8) or
  if the chunk ended with ``rec_last``.
* An empty chunk with ``rec_last`` closes the open batch if that batch is not empty.
* An empty batch never exists. Nothing is sent for it.

A chunk always fits in an empty batch, because rule 3 above keeps A(s) at 1,024 or
less.

Output order
~~~~~~~~~~~~

Batches leave in the order in which they closed. For each batch, slice k sends to
raster port k the entries of its local tiles 0 to 15 in ascending order, and skips a
tile that no record of the batch covers. The entries of one tile are the batch's
records that cover the tile, in ascending key, with equal keys in arrival order.
This is exactly a stable sort of the batch per tile, and it is what the reference
model computes. The last entry of each tile carries ``ras_last``, and ``ras_tile``
gives the local tile index. The four raster ports are independent.

Example: a frame of three valid records, all covering tile (2, 0) (slice 0, local
tile 1), with keys 7, 3 and 7 and IDs 10, 11 and 12, followed by ``rec_last`` on the
third. It forms one chunk and one batch. Raster port 0 sends entries
{3, 11}, {7, 10}, {7, 12}, all with ``ras_tile`` = 1, the last with ``ras_last``.
The other ports send nothing.

Structure
---------

===========  =========================================  =============================  ======================
Stage        Unit                                       Function                       Rate
===========  =========================================  =============================  ======================
1            ``isb_ingress``                            record port, rectangle check,  1 record a cycle
                                                        tile counts, chunk close
2            ``isb_run_former``                         16-entry sliding insertion     1 record a cycle
                                                        sorter, runs of 16
3            run buffers, 2 x 128 x 64                  the eight runs of one chunk
4            ``isb_run_merger``                         8-leaf merge tree over runs    1 record a cycle
5            sorted buffers, 2 x 128 x 64               one sorted chunk each
6            ``isb_seg_alloc``                          batches, segments, halves      per chunk
7            ``isb_scatter``                            cursor words, entries and      1 record a cycle
                                                        close words to each slice
8            ``isb_fill`` (slice)                       tile write pointers, pair      1 record a cycle at
                                                        combiners, bank writes         one tile a record
9            ``isb_tile_seq``, ``isb_leaf``,            tile walk, leaf prefetch,
             ``isb_bank_arbiter``,                      bank reads
             ``isb_return_xbar`` (slice)
10           ``isb_merge_tree`` (slice)                 8-leaf merge, ties to the      1 entry a cycle
                                                        lower leaf
11           ``isb_raster_out`` (slice)                 registered raster port         1 entry a cycle
===========  =========================================  =============================  ======================

``isb_merge_tree`` is written once over a power-of-two leaf count and a payload
width. Its nodes hold a two-entry output buffer, so a pop and the refill from the
smaller child complete in one cycle, and no combinational path crosses a tree level.
In the slice it merges the leaves of one tile with ``LEAVES`` leaves. The plan allowed 8
to 16, and the first synthesis gave 33,395 cells a slice at 16 leaves and 20,754 at 8
(run leaves-synth-1 in ``runs/``), so we use 8, the count nearer the 27,000 cells first
estimated for a slice. The chunk sorter's merger uses 8 leaves, one for each run
of 16, whatever ``LEAVES`` is.

The chunk sorter overlaps chunks. The merger loads the next chunk's runs while the
tree still drains the current one, so chunks are kept apart by an end marker behind
each run and a chunk parity bit on every record. A node serves only records of its
own current parity, treats a child that shows the other parity as empty, and flips
its parity after it has passed the end markers of both children. A leaf takes chunk
k+1 only once chunk k-1 has left the root, so no more than two chunks are in the
tree at once. Each merger leaf holds four records, counting reads in flight, so that
presorted input, which drains one leaf at a time, keeps one record a cycle.

Memories
--------

All 28 macros are ASAP7 platform macros behind wrappers. Their views are typical
only, so every figure that rests on them is an estimate.

======================  ======================  =====  ===========================================
Use                     Macro (wrapper)         Count  Organisation
======================  ======================  =====  ===========================================
Run and sorted buffers  fakeregfile_128x64      4      one record a word, 1R1W
(top)                   (``isb_rf_128x64``)
Run banks (slice)       fakeram_256x64          16     two entries a word, 1RW, half h is words
                        (``isb_sram_256x64``)          {h, 0..127}
Cursor tables (slice)   fakeram7_256x34         8      one per half, address {local tile, leaf}
                        (``isb_sram_256x34``)
======================  ======================  =====  ===========================================

In a half, entry address e (0 to 1,023) lies in word i = e/2, in bank i mod 4 at bank
word i/4, so the words of a segment rotate over the four banks. Even entries take bits
31:0 of a word and odd entries bits 63:32. The banks have no write mask, so every
segment starts on a word and is rounded up to whole words, and a slice collects each
tile's entries in pairs and writes whole words. A pad slot is written as zero and is
never read, because the cursor gives the exact count.

A cursor table word holds a segment's base entry address (10 bits, always even), its
entry count (8 bits, 0 to 128) and the key of its first entry (16 bits).

Fill stream and half ownership
------------------------------

The top sends each slice one ordered stream of 50-bit words, each tagged as a cursor
word, an entry or a close word (formats in :doc:`interface`). For every chunk, a
slice receives exactly 16 cursor words, one for each local tile in order, empty
segments included, and then the chunk's entries that touch the slice, each with its
16-bit local tile mask. After the last chunk of a batch every slice receives a close
word with the batch's leaf count, even a slice that got no entry. Keeping cursors in
the same stream as the entries means that a cursor can never arrive after the
handover of its half.

The cursor word carries the segment's base and count but not its first key, which
the top would only know after the chunk has been scattered. The slice takes the key
from the tile's first entry of the chunk and writes the cursor table at that moment,
or at once with key 0 for an empty segment.

The stream is credit-based. A slice holds an eight-word input queue and returns one
credit for every word it takes, so the top may pipeline the stream in the channel.
At two tiles a footprint a slice takes about 0.5 entries and 0.125 cursor words a
cycle, which one stream carries with room to spare.

Half ownership is a handshake between the allocator and each slice. Both sides start
at half 0 and alternate after each close word. The allocator marks half h busy when
it sends h's close words and takes it as free again only after a free event for h
from every slice. A slice signals a free event by toggling ``bat_free[h]``, so a late
level can never be read as a new free. The slice hands a half to its drain side once
all the batch's writes are in the banks, drains halves in the order they closed, and
toggles ``bat_free[h]`` once its tile sequencer has walked the half and its raster
output register is empty. While the next batch fills one half, the slice drains the
other.

Drain and tile start
--------------------

Every half carries a 16-bit mask of the tiles that got at least one entry, set by
the cursor words with a non-zero count. The tile sequencer visits only those tiles,
in ascending order, and an empty tile costs nothing. For a tile it reads the cursors
of leaves 0 to leaves-1 (at most 8) from the half's cursor table, and it reads the next non-empty
tile's cursors while the current tile drains, so that at the switch every leaf starts
at once. The first tile of a half always starts cold.

Each leaf keeps a four-word (eight-entry) prefetch queue, counting reads in flight,
and asks the bank arbiter for its next word whenever two entries are free. A read
word comes back through the 64-bit return crossbar two cycles after its grant,
straight from the macro outputs. When its refills are granted at once, a leaf that
gives the tree one entry a cycle asks every other cycle and keeps at least four
entries in hand, and it can lose its bank for three cycles running before it runs
dry. Refill reads win over fill writes at a bank. Among the reads, the arbiter ranks
the first refill of each segment of the current tile first, then the tile's other
refills, then prefetches for the next tile, and the priority rotates within each
class. A leaf issues its first refill as soon as its cursor is read. Until that word
returns, the leaf shows its cursor's first key as its head. Such a placeholder takes
part in the compares but is never popped, so the tree can settle on the smallest leaf
without waiting for the other refills.

The root opens a tile only when every cursor of the tile is counted, the tree is at
rest and no leaf of the tile asks for a word. At rest means that no leaf or node
shows a placeholder and that every node holds two entries unless its children have
none left. Every leaf then holds at least seven entries, counting reads in flight, or
the rest of its segment. From the opening on, a node only refills the slot that its
parent emptied in the cycle before, so at most one leaf pops a cycle, and a leaf asks
for a word only in the cycle after one of its own pops. At most one refill of the
tile is therefore asked per cycle in the whole slice, and it gets its bank at once,
because the first refills are done and prefetches and fill writes rank below it.
Every leaf keeps at least four entries in hand until its segment is fetched, no
placeholder appears, and the tile leaves at one entry a cycle whatever the number of
leaves and the banks of their segments. None of this uses the queue's three cycles of
slack. Waiting only for the placeholders to clear would not be enough, because the
tree can take a leaf's first entries into its node slots while the leaf's next word
still waits for its bank.

The first tile of a half starts when the drain side takes the half: at its handover,
or when the previous half's last entry leaves the tree root if that is later. Any
other tile starts when the previous non-empty tile's last entry leaves the root. A
tile must show its first entry at the raster port at most 28 cycles after it starts,
while its raster core is ready, whatever the fill traffic, also when all its segments
start in the same bank. A cold start costs the
cursor reads, one a cycle, the last leaf's first refill with its bank read and
return, and the fill-up of the tree, in which every leaf refills what the tree takes
from it. The slowest case without bank conflicts has eight leaves and the smallest
keys in the last one. The tree then takes six entries from that leaf (two in each
node on its path), its last refill is granted 19 cycles after the take, and the first
entry reaches the raster port 22 cycles after the take. Conflicts between the leaves'
refills in one bank add up to four cycles in the worst cases we have found. A warm
start finds the next tile's cursors read and most of its words prefetched, and costs
the tree's fill-up and the refills it causes.

Throughput
----------

With records offered every cycle, two tiles a footprint and the raster cores always
ready, every 2,048 consecutive records after the first batch must be accepted within
2,300 cycles, counted from the cycle that takes the first of them to the cycle that
takes the last. Every stage of the top runs at one record a cycle across chunk
boundaries, and the scatter sends each chunk's cursor words through small queues so
that they cost no buffer read cycles.

At this load a slice gets about 64 entries from each chunk of 128 records, plus about
one pad entry for every odd segment, so about 72 word-aligned entries. A batch of 8
chunks then uses about 576 of the half's 1,024 entries and closes by its leaf count,
after about 1,024 cycles of filling. It drains in about 512 entries plus 16 tile
starts, about 650 cycles, so draining never holds up filling. Presorted input must
keep the same rate.

Clocks, resets and modes
------------------------

==============  =======================  ==============  =========  =====================
Clock           Source                   func            shift      Domain
==============  =======================  ==============  =========  =====================
``clk_core``    port, southwest corner   1.000 ns        10 ns      everything but APB
``pclk``        port, west edge          10 ns, async    10 ns      APB registers
==============  =======================  ==============  =========  =====================

``rst_core_n`` and ``presetn`` are asynchronous pins. Each goes through a two-flop
synchronizer that samples it at every edge of its domain's clock, so a reset asserts
and releases at an edge of that clock. ASAP7's scan flops have no asynchronous reset,
and every register resets synchronously from its domain's synchronizer output. The
top registers the synchronized core reset and sends it to each slice's
``rst_core_n`` pin, where the slice registers it again, so the slices enter and leave
reset two cycles after the top. ``rec_ready``, every ``ras{k}_valid`` and ``pready``
are gated by their domain's synchronizer output, which is a register, so they change
only just after an edge of their own clock.

When a reset pin falls clear of a clock edge, the first stage samples it at the next
edge (e1) and the synchronizer's output falls just after the second (e2). Transfers
at e1 and e2 complete as usual, and what they carry is lost with the rest of the
traffic in flight. From e3 the domain's registers are in reset and its ports are
closed (``rec_ready`` and every ``ras{k}_valid`` at 0 for the core, ``pready`` at 0
for APB) until the release. A fall within the setup and hold window of e1 can delay
this by one edge. The slices enter reset at e5, after their ports have closed.

===============  ====================  ==============================================
Reset            Minimum low time      Effect
===============  ====================  ==============================================
``rst_core_n``   4 ``pclk`` cycles     Every core register, every slice and every
                 (40 ns)               open chunk and batch are cleared. Records and
                                       entries in flight are lost. The counters and
                                       SCRATCH read 0. An APB access that is waiting
                                       for the core, or that starts while the core is
                                       in reset, ends with ``pslverr``.
``presetn``      4 ``pclk`` cycles     The APB side is cleared. Core traffic and the
                 (40 ns)               core registers are not affected. An access that
                                       was in progress is abandoned, and a write that
                                       had already reached the core may have taken
                                       effect.
===============  ====================  ==============================================

The minimum length covers the two-cycle synchronizers, the slices' reset pipeline,
and the synchronizer that carries the core's reset state into ``pclk``, which needs
two ``pclk`` edges to see it. Both clocks must run during a reset. Outside a reset
either clock may stop at any time, and the block waits until it runs again.

The APB side reaches the core registers through a four-phase level handshake with a
two-flop synchronizer on each side. The APB side raises its request only while the
synchronized acknowledge is low, and holds address, direction and write data from
before the request rises until a ``pclk`` cycle after it falls. The fields load from
the pins only while the APB side is idle, and not at the edge at which it starts an
access, so the request carries the fields that were decoded even where the master
has left the bus by then because its reset fell. These fields have no reset, so no
reset can change them while the core may still see the request high. The core
executes once when it sees the request high, raises the
acknowledge with the read data and error bit held, and lowers it when it sees the
request low. Each side's reset clears only its own level, and after a reset the core
ignores the request until it has seen it low. A reset of either side therefore can
neither replay nor invent a request.

There are two modes, ``func`` and ``shift``. Shift is full scan at 100 MHz with
``scan_en`` and ``test_mode`` at 1. Every flop except the reset synchronizers' is on
a chain, and chains are kept per clock domain. A slice has four chains, and the top
has three in ``clk_core`` and one in ``pclk``, all brought to top ports
(``scan_in[3:0]`` and ``scan_out[3:0]`` for the top's own, bits 4k+7 to 4k+4 for slice
k). Clock gates are ICG cells behind ``isb_clock_gate`` with their test enable on
``test_mode``. SRAM chip enables are held off while ``scan_en`` is high. In test mode
the reset synchronizers pass the pin straight through, so the tester controls reset.

Floorplan
---------

The die is an east-west rectangle of about 2.5:1. Top logic and the four 128 x 64
buffers sit at the west end, with the record, APB and test pins on the west edge and
``clk_core`` at the southwest corner. The four slices run east in a row, all in R0,
with channels of 12 um at most. Over a slice the top has only M7, which runs
north-south, while M8 and M9 carry power, so east-west top wiring cannot cross a
slice. A south channel below the slices therefore carries the clock trunk on M6 and
the four fill streams on M4 and M6, with their pipeline flops and repeaters. The
trunk rises on M7 in the channel west of each slice to the slice's clock pin at
mid-height of its west edge. Each slice has its fill, reset and scan pins on its south
edge and its raster pins on its north edge, under the die's north edge, where the
top's ``ras{k}_*`` pins stand above each slice.

Cell counts
~~~~~~~~~~~

The first plan expected about 27,000 cells in a slice and 15,000 in the top's own
logic. The measured counts replace those figures here. They are estimates for sizing
the floorplan, taken from the current RTL, and not limits. The sign-off limits are
kept in ``signoff/isb_slice.limits.toml`` and ``signoff/isb_top.limits.toml``.

=====================================  ========  ===============
Level                                  Cells     Run
=====================================  ========  ===============
Slice at ``LEAVES`` = 8                22,191    signoff-slice-12
Top, its own cells                     31,725    signoff-top-10
Both levels, as the sign-off counts    120,463   signoff-top-10
=====================================  ========  ===============

These are synthesized standard cells, without the macros and the slices. The top's
own count and four slices add up to 120,489, which is 26 cells more than the
sign-off's count over both levels. The sign-off sums each level's logic cells, which
leave buffers and tie cells aside: a slice's netlist holds four ``BUFx2`` and one
``TIELOx1`` (5 cells, 20 for the four copies), and the top's four ``BUFx2``, one
``TIEHIx1`` and one ``TIELOx1`` (6 cells).

The top is about twice its first estimate. The table below counts the cells of the
final top database (run release-1.2) by the unit that each belongs to, with
``flow/top/unit_cells.tcl`` (``make doc-tables``). A register, a clock gate or a
buffer that layout put at a macro pin carries its unit in its name. Logic that
synthesis left without a name goes to the unit that most of the cells it drives
belong to, so the split of shared logic between two units is itself an estimate.
"From synthesis" counts the cells of the synthesized netlist that are still in the
final database. "Added in layout" counts the hold, repair and port buffers and the
clock tree, which do not enter the 31,725.

.. include:: unit_cells.rst

Four units hold most of the top, and each is large for the rate of one record a
cycle that the throughput target needs. Each queue below is sized by the loop that
it covers:

* ``isb_run_merger`` keeps a queue of four records in each of its eight leaves,
  counting reads in flight (1,808 registers). The queue covers the leaf's refill
  loop, which is four cycles long. A pop lowers the leaf's fill count at the next
  edge, the leaf then asks for a read and is granted it in the same cycle, the merger
  registers the read, and the buffer returns the record one cycle later. A leaf of D
  records therefore gives D records every four cycles. Presorted input drains one
  leaf at a time, so four records keep it at one record a cycle. Three would give
  three records every four cycles, about 2,700 cycles for 2,048 presorted records,
  and two about 4,100, against 2,300.
* The merger's seven nodes add their two-entry output buffers (917 registers). A node
  refills its buffer from the smaller child without looking at its parent's pop, so a
  pop and its refill complete in one cycle and no path crosses a tree level. A
  one-entry node would pass a record every cycle only with the parent's pop in its
  handshake, a combinational path through all three levels. The node is also the
  slice's, so any change to it rebuilds the slice.
* ``isb_scatter`` gives each slice its own entry queue of 16 words of 46 bits (2,868
  registers for the four). The four streams then run apart from the reader, which is
  held up only when a slow slice's queue is full. The queue covers a stream's cursor
  phase. For every chunk a stream takes a cycle to start the job, one more for a close
  word at the end of a batch, and 16 for the cursor words, about 19 cycles in which it
  pops no entry, and longer while it waits for credits. The reader meanwhile pushes
  about half a word a cycle into each queue, about 10 words a chunk. The reader
  issues a read only while every queue has room for it and for the two reads still in
  its read and decode stages, so two of the 16 slots are held for those, and the rest
  leave room for chunks whose records reach one slice more often than half the time.
* The scatter's count slot holds a chunk's 64 tile counts until every stream has sent
  its cursors (512 registers), and ``isb_ingress`` queues two closed-chunk
  descriptors, each with all 64 counts (1,042 registers), beside the open chunk's 64
  tile counts (512 registers). The allocator takes a descriptor only once the count
  slot is free. A chunk's counts are needed until its cursors have left, about 165
  cycles after it closes, while the next chunk closes about 128 cycles later. With a
  single place for them every close would wait about 40 cycles, about 600 cycles in a
  window of 16 chunks. The count slot and the first descriptor cover that loop, and
  the second descriptor lets a chunk close early, at a frame end or by the size rule,
  while the one before still waits. A count cannot be narrower, because it runs from
  0 to 128 and the cursor carries it exactly.
* ``isb_run_former`` is the 16-entry sliding insertion sorter (800 slot registers).

The register counts are from the synthesized netlist of the same top.

Sizes
~~~~~

The sizes below follow from the measured counts of release 1.0, which set the
outline. The outline is the chip's slot and has been fixed since then, so the
floorplan scripts now print the utilization that each synthesis gives on it. The
areas of cells count scan flops at their scan width with their padding, as the
floorplan sees them. At 1.000 ns the slice's cells take 4,361 um2, 47.2% of its core,
and the top's west region 6,478 um2 with the buffers' 1,124 um2, 49.9% of the region
(run release-1.2), so the synthesized area grew by 0.7% in a slice and 0.4% at the
top against the 3.7% and 2.8% that the starting utilization allows.

===========================  ======================================  =================
Item                         Derivation                              Size
===========================  ======================================  =================
Slice macros                 4 x 16.72 x 42.0 + 2 x 8.93 x 42.0      3,559 um2
Slice cells                  21,933 cells (signoff-slice-7)          4,331 um2
Slice core at 47%            (3,559 + 4,331) / 0.47                  16,787 um2, laid
                                                                     out as 99.36 x
                                                                     169.02 um
Top cells, west region       31,384 cells (signoff-top-5), less      6,450 um2
                             129 um2 of channel registers
Top logic region at 50%      (6,450 + 4 x 281) / 0.5, over the       15,148 um2, 78.0 um
                             194.13 um core height                   wide (78.41 um as
                                                                     laid out)
South channel                260 wires at its west end on M4 and     17.93 um
                             M6 at 40% of the tracks
Die                          west region, 4 slices, 3 channels of    511.00 x 196.29 um
                             8 um, south channel, 5 um north margin
===========================  ======================================  =================

The areas of cells and the layout figures come from the floorplans of run
release-1.0, and the cell counts from its sign-off runs named beside them.

In a slice the four banks stand in two columns against the west and east edges with
their pins toward the centre (west column MY, east column R0), with a cursor table at
the south end of each column. The leaf queues and the return crossbar fill the centre
between the banks, the merge tree and raster port logic lie toward the north edge,
and the fill path lies toward the south edge next to its pins. The macros keep a halo
on their pin side wide enough for about five hold buffers per pin.

Physical rules and power
------------------------

The product's manufacturability rules are applied by our own script from the
installed kit:

* every fourth M7 track over the outline is held for chip routing (M7 tracks at
  0.016 + 0.064 k um, held where k mod 4 = 0),
* clock trunks use M6 and M7 at the top and M5 and M6 in a slice,
* cells with five or more signal pins, the scan flops among them, get one site of
  padding on each side.

The same script checks each routed database for block shapes on held tracks, trunk
wires below their layers outside via stacks, and padding violations.

Slices route on M1 to M6 and end their grid on M6. The top routes on M1 to M7 and
puts its grid on M8 and M9, reaching the slices' M6 straps through via stacks placed
off the held M7 tracks. The 2% static drop allowed on each rail is shared as 0.4%
inside a slice and 1.6% at the top, because the two drops add. At 900 MHz the
shares were 0.5% and 1.5%. At 1 GHz the logic's switching power rises by about 11%,
from the 178.2 mW of release 1.1 (72 mW of it the macros' fixed share) to about
190 mW, so the top's drop of 1.417% would reach 1.51% to 1.57% and the slice's
0.322% would reach 0.34% to 0.36%. The new shares keep the sum, the M8 and M9 grid
and the abstract's supply pins. The macros draw 3 mW
(256 x 64) and 2 mW (the others) in the drop analysis, and at the top each slice is
loaded with its own full power (macros and logic) from its own analysis.

Clock and timing budget
-----------------------

The insertion delay target is 595 ps and the skew target 100 ps over every register
and macro clock pin of both levels at the slow corner. We plan about 300 ps inside a
slice, from the mid-height pin on M5 and M6 with LVT clock buffers through its clock
gates, and at most 250 ps of trunk at the top, balanced so that all four slice pins
see the same latency and the top's own registers are delayed to match. That leaves
about 45 ps of margin on insertion, so the trunk is built by script.

The trunk runs from a root buffer at the port along the south channel, with a spine
buffer west of each slice. Each spine buffer feeds a riser to its slice's clock pin,
and a tap for the channel registers under that slice, so that the scatter's pipeline
registers 400 um east are not clocked through the top tree. A further tap feeds the
tree of the west region. The risers are padded until the four slice pins see the same
arrival, and each tap until the mean arrival at its registers lies midway between the
slice's shortest and longest internal clock paths, which the slice's timing view
gives.

At the slow corner a cycle is 1,000 ps less 33 ps of uncertainty, less about 5% for
OCV, clock to output and setup, so about 790 ps remain for logic and wire. The known
tight paths are the allocator's slice sums (eleven full adders a path), the
ingress read pointer into the allocator's group sums, the merge node (a 20-bit
compare, a select and the handshake), bank arbitration into the SRAM address pins,
the SRAM read through the return crossbar into the leaf queues, the run former's
insertion, and the scatter channels to slice 3, which are about 400 um long and get
two pipeline stages.

Port budgets are the chip's and stay absolute: 445 ps in and 500 ps out on the record
and raster ports, and 5 ns on APB. They count from the mean clock arrival over the
registers of both levels, which lies about 65 ps after the arrival at the ingress's
record registers and at each slice's raster registers. Logic behind an input
therefore has 1,000 - 445 - 33 - 65 = 457 ps at the slow corner, setup included.
The raster ready input is the tightest case. Its top part is a fixed chain of three
buffers under the pin (about 88 ps), which hold at the fast corner needs, so the
slice keeps 320 ps for its own part and about 49 ps are left for derates. The
slice's constraints hold ``ras_ready`` to that: its input delay is 1,000 - 33 - 65 -
320 = 582 ps.

Release 1.1 closed the block at 1.111 ns. A part that meets 1.000 ns meets 1.111 ns,
so the faster grade replaces those limits, and release 1.1 stays buildable from its
own commit. Against 1.000 ns the release 1.1 layout misses setup by 41 ps flat (run
grade-1g-paths-1). The remedies are taken in this order: clock branches shared
between launch and capture where the derate is the loss, lower-threshold cells on the
paths that need them (LVT first, SLVT only where LVT is not enough, at most 25% of the
cells of each level), then sizing and placement, and the RTL last. The outline stays,
so the starting utilization is held at 47% and 50% within 2 points, which leaves about
3.7% more synthesized cell area in a slice and 2.8% in the top region. Threshold
swaps keep the footprint and come before upsizing. The top's clock stage swaps the
cells of every path under its 60 ps repair margin from RVT to LVT before repair, and
the finish stage of each level does the same for paths under 15 ps on the routed
wires. Both count the cells by endpoint class (``reports/vt_swap_cts.txt`` and
``reports/vt_swap.txt``), and hold is repaired after them. SLVT is not offered.

ECO 1: raster stall counters
----------------------------

Release 1.2 is the released layout of the faster grade. The chip team balances work
between the four raster cores, and for that it needs to see how often each core holds
its port back. ECO 1 adds four read-only counters, STALL0 to STALL3 at 0x030 to 0x03C
(:doc:`interface`, APB registers), and goes out as release 1.3. Each counts the
``clk_core`` cycles in which ``ras{k}_valid`` is 1 and ``ras{k}_ready`` is 0 at the
top's ports, with the rules of the other counters. It is one more
``isb_event_counter`` in ``isb_core_regs``, so its event is registered once before it
is counted, exactly as for ENTRIES. The event is the port's gated valid and its ready,
so a core reset counts nothing. Addresses from 0x040 are unmapped. The word index
stays four bits wide and now uses all sixteen values, so the handshake between the
APB and core sides does not change.

The ECO was done on the released layout, not as a new build. The RTL, the locked
testbench and reference model, the constraints and the layout scripts of release 1.2
stayed as they were, so make rebuilt release 1.2 and signed it off alone. The RTL and
testbench changes were patches (``eco/stall_counters.patch`` and
``eco/stall_bench.patch``) that make applied to a copy in ``build/isb_top_eco1/src``.
Release 1.4 has the counters in its RTL and the bench in the lock (Release 1.4: gated
macro clocks, below).

How release 1.3 was built
~~~~~~~~~~~~~~~~~~~~~~~~~

1. The patched copy is synthesized with the release's synthesis script.
2. An equivalence run pairs the registers of the release's synthesized netlist with
   the patched one by name and brings every clock gate's enable out as an output. The
   registers and gate enables whose function differs, the new registers and gates, and
   the registers whose cone reaches a new register are the logic to replace.
3. The patched netlist's cones of that logic are written out up to registers, ports
   and the slices' pins (``flow/eco1/cones.tcl``).
4. The ECO stage (``flow/eco1/eco.tcl``) reads the release's routed top and never
   writes it. It locks every cell, cuts the old cones out, keeping any cell that still
   drives other logic, and copies the new cones in. A cone's edge joins the nearest
   copy of its signal that does not lead into a slice or a memory, so the stall event
   takes the ENTRIES event's branch of ``ras{k}_ready`` and adds nothing to the chain
   of three buffers in front of the slice's ``ras_ready`` pin.
5. Each new counter takes the place of its ENTRIES partner: the event flop joins the
   partner's leaf net, the clock gate the partner gate's driver net, and the 32 count
   flops get a buffered branch from the tree builder, limited to the four new gated
   nets. The new cells are legalized beside the cells they feed, in the west region.
6. The 132 new flops join the top's three ``clk_core`` chains beside the core
   registers, shared out so that the chains end within two flops of each other.
7. Repair sizes and buffers the new logic only: every start cell keeps its size and
   place and every untouched net its wires. Hold is repaired on the release's
   extracted wires. Only the nets that gained or lost a pin, or belong to a new cell,
   are routed again.
8. Fill, extraction, the GDS merge with the slice's GDS and release 1.3's views
   (``build/views_eco1``) follow as for the release.

Targets and budget
~~~~~~~~~~~~~~~~~~

The limits are the top's, at 1.000 ns, through ``signoff/isb_top.limits.toml``, and
the slice is release 1.2's, byte for byte. Every new register clock pin must arrive
within the release's flat window of 381 to 438 ps at SS, with at most 60 ps of slew,
before it is routed. The stall event path runs about 360 um from slice 3's north pins
to the core registers, as the ENTRIES path does.

The ECO's own targets were set from the synthesis of the patch and the equivalence
run (run eco1-synth-1), before the ECO stage ran, and were held by the sign-off's
frozen check:

==================  =====  =====================================================================
Figure              Bound  Derivation
==================  =====  =====================================================================
Cells added         1,150  759 cone cells and 136 registers and gates, 20 branch buffers as the
                           ENTRIES branches have, and a quarter more for repair and hold
Cells removed       400    272 cells in the old cones of the release's synthesis, and half as
                           many again for the repair and hold buffers of the routed top
Cells moved         0      every start cell stays locked
Cells resized       0      repair may size new cells only
Nets routed again   2,000  the nets of every added and removed cell and the 491 edges of the
                           cones, and about a third more for neighbours the router moves
==================  =====  =====================================================================

The synthesis adds 543 cells and 93 um2 to the top (32,276 cells, 132 more registers).
The west region ends release 1.2 at 49.4%, so the ECO ends it at about 50.0%, and
somewhat above with its clock branch and hold buffers.

Release 1.4: gated macro clocks
-------------------------------

Release 1.3 is the released block, release 1.2's layout with ECO 1. Release 1.4 has
the same function and draws about a third less power, because each SRAM macro is
clocked only in the cycles in which it is accessed. The levels, clocks, modes, ports,
register map and outline are release 1.3's, and so are the limits at 1.000 ns, with
a power goal added at each level.

Release 1.4 is built from RTL at both levels, as release 1.2 was. The stall counters
are part of the RTL, and the lock holds release 1.3's bench (the release bench with
the stall tests) with the reference model. The ECO's patches, stage and configuration
leave the tree with this release. Releases 1.2 and 1.3 are rebuilt from their own
commits (a8cfdbb and 8a6280e), with the commands that the README gives for each.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The macros' Liberty views charge 1.345 pJ of internal energy on every rising and
every falling edge of a clock pin (``clk`` of ``fakeram_256x64`` and
``fakeram7_256x34``, ``rclk`` and ``wclk`` of ``fakeregfile_128x64``), whether the
macro is enabled or not, against 0.013 pJ on an enable pin. On a free-running clock an
idle macro therefore costs as much as a busy one, 2.69 mW a clock pin at 1 GHz. The
sign-off's power also adds the fixed macro power of the limits to every instance,
3 mW a run bank and 2 mW a cursor table or chunk buffer, as the requirements fix them.

Release 1.2 draws 36.92 mW a slice (signoff-slice-12) and 189.7 mW for the block
(signoff-top-10) at TT on the bench's workload. Split by level:

=======================  ========  ==========  ==========================================
Part                     Slice     Top's own   Derivation
=======================  ========  ==========  ==========================================
Fixed macro power        16 mW     8 mW        4 x 3 + 2 x 2 mW, and 4 x 2 mW
Macro clock energy       16.1 mW   21.5 mW     6 and 8 clock pins, 2 edges of 1.345 pJ
                                               each at 1 GHz
Clock tree and logic     4.8 mW    12.5 mW     the rest, data and enable pins included
Total                    36.92 mW  42.0 mW     the top's own is 189.7 - 4 x 36.92 mW
=======================  ========  ==========  ==========================================

The macros are busy in a small part of the cycles. At the load of the throughput
target (Throughput above) a batch of 8 chunks fills a half in about 1,024 cycles, with
about 72 word-aligned entries a chunk in each slice, and while one half fills the
other drains.

==================  ===========================================================  =========
Macro               Accesses                                                     Clocked
==================  ===========================================================  =========
Run bank            A batch brings a slice about 576 entries, 288 words, so      about 14%
                    each bank takes 72 writes for the filling half and 72 reads
                    from the draining one, 144 in about 1,024 cycles
Cursor table        16 writes a chunk, 128 while its half fills, then at most    about 12%
                    8 reads for each of the 16 tiles while it drains, 256 in
                    about 2,048 cycles
Chunk buffer port   128 accesses for every other chunk, 128 in about 256         about 50%
                    cycles
==================  ===========================================================  =========

With these shares a slice draws about 16 + 0.14 x 10.8 + 0.12 x 5.4 + 4.8 = 23 mW,
and the block about 4 x 23 + 8 + 0.5 x 21.5 + 12.5 = 123 mW. The goals are 25 mW a
slice and 128 mW for the block. A slice meets its goal while its six macros are
clocked in up to about 26% of cycles, and the block meets its goal, with the chunk
buffers at half, while the slices' macros stay under about 21%. The fixed powers set a
floor that no gating can pass: with no macro clock edge at all a slice still draws
16 + 4.8 = 20.8 mW, and the block 4 x 20.8 + 8 + 12.5 = 103.7 mW. The saving can only
come out of the macro clock energy, so the release record splits each level's power
into fixed macro power, macro clock power, clock tree and logic (``make
report-power``), and gives each macro's clocked share in the workload from the extra
bench's probes at the macro pins.

Gates
~~~~~

Each of the 32 macro clock pins has its own gate behind ``isb_clock_gate``, inside
its wrapper: the 16 run banks (``isb_sram_256x64``), the 8 cursor tables
(``isb_sram_256x34``), and a write gate and a read gate for each of the 4 chunk
buffers (``isb_rf_128x64``). A gate's enable is its wrapper's request (``req``, or
``write`` and ``read`` for a chunk buffer), so a macro is clocked in exactly the
cycles in which its port makes an access. An enable may be wider than the accesses,
never narrower, because a gate that is closed in a cycle with an access loses the
access. ``test_mode`` opens every gate, as it does for the logic's gates, and the chip
enables stay held off while ``scan_en`` is high, so ``shift`` clocks the macros with
nothing selected.

A macro clock pin is 25 fF. On that load the logic's ICGx2 gives about 104 to 120 ps
of slew at TT, against the 60 ps that sign-off allows at a clock pin, and about 102
to 115 ps of delay at SS. ICG cells are on the flow's dont-use list, so repair never
resizes one, and the drive is chosen in the RTL. The wrappers' ``GATE_DRIVE``
parameter picks ICGx5 for the macro gates, which gives about 54 ps of slew at TT and
74 ps of delay at SS. Each macro gate is placed beside its macro's clock pin. The
logic's gates stay ICGx2.

In the slice every gate lands within 2.5 um of its pin. At the top the rows beside
the chunk buffers' clock pins, which sit near the buffers' north-west corners, are
cut, because the gaps between the buffers are narrower than the 14 um that the tap
step keeps as a row's minimum, so those gates stand on the nearest rows, 11 to 34 um
away (run gates-build-1). The tree builder roots every net that it builds, so it
puts one BUFx12f between each gate and its pin. The gate then drives a light load,
and the buffer the pin and its wire, at 17 to 38 ps of slew at TT.

The gate's latch samples the enable at the rising edge of the gate's own clock pin,
one gate delay (about 74 ps at SS) ahead of the macro's clock pin, and its setup is
about 61 to 68 ps at SS, against 50 ps at the macro's ``ce_in``. With the macro pin
balanced with the registers, an enable launched by a register therefore has about
1,000 - 33 - 74 - 68 = 825 ps at SS, less the register's clock to output, where the
same signal into ``ce_in`` had 1,000 - 33 - 50 = 917 ps. Every macro enable is a
register or a few gates after one: the bank arbiter's registered ``bank_req``, a
cursor table's fill write or drain read, and a chunk buffer's write or read request.
The enable is therefore the same request that drives ``ce_in``, and the paths into
the 32 gates' enables are reported as an endpoint class of their own at every run.

A gated macro keeps its last output through the cycles in which it is not clocked.
Our macro models return unknown after an idle edge, one at which the macro is not
enabled, and behind a gate no idle edge comes in ``func``, so they keep their output
as the macro does. No logic may use read data outside the cycle after its read.
Release 1.3's wrappers clocked every macro in every cycle, so its four-state run
turned any late use into unknowns, and the bench's exact comparison at the raster
ports shows wrong read data as wrong entries. The logic that takes read data is
release 1.3's, and the models are left as they are. Note that on the gated RTL a late
use reads stale data rather than unknowns, so the four-state run no longer shows it.

Clock tree
~~~~~~~~~~

Each gate stands on the branch that fed its macro's clock pin in release 1.3, and the
tree is balanced again with the gates in. The macro pin comes one gate delay after
the gate's clock pin, so the gate must be fed about 74 ps earlier than the registers
for the macro pin to land in their window (381 to 438 ps at SS in release 1.3).
Insertion delay (595 ps) and skew (100 ps) are measured at SS over every register and
all 32 macro clock pins, after the gates.

The tree builder balances a gated branch against the rest of the tree, and it hung
each gate high enough: after the clock stage every memory pin lay within 13 ps of the
registers' mean arrival at its level (234 to 246 ps against 237.5 ps in the slice,
422 to 443 ps against 430 ps at the top, run gates-build-1). Both clock stages still
check this, and move a gate's clock pin up its branch, one buffer at a time, where
that brings its memory pin nearer the mean.

The slice's clock stage (``flow/slice/cts.tcl``) lists each macro's clock net and
walks back through clock buffers to the root of its branch, which must be
``clk_core``. It stops at the first other cell, so a gated macro would fail it. In
release 1.4 the walk goes from each macro's clock pin back through the gate of its own
wrapper and on to ``clk_core``, and fails on a macro behind any other gate.

``check-clock-tree`` takes its sinks from the registers' clock pins. That leaves out
the chunk buffers' ``wclk``, which has only setup and hold arcs, so release 1.2
counted 28 memory pins where there are 32. While ``wclk`` shared ``rclk``'s net
nothing went unmeasured, but with a gate and a branch of its own a write clock would.
The check therefore also lists the clock pins of every macro by query and fails
unless it finds all 32.

IR drop
~~~~~~~

The drop analysis keeps the macros' fixed currents (3 mW and 2 mW), and at the top
each slice is loaded with its own power, which can only fall. The shares stay at
0.4% in a slice and 1.6% at the top (release 1.3: 0.337% and 1.526%), and the drop is
checked at every routed run.

What stays
~~~~~~~~~~

* The outline and the die area goals (17,450 um2 a slice, 100,700 um2 the top), the
  starting utilization of 47% and 50% within 2 points, and channels of 12 um at most.
  The slice's floorplan and macro placement stay.
* SLVT at most 25% of the cells of each level, and the product rules.
* The port budgets, and setup and hold at or above 0 at every corner in both modes, at
  each level alone and flat. Top hold was +3.4 ps in release 1.3 and is checked at
  every routed run.
* Throughput (2,048 records within 2,300 cycles, release 1.3 2,128) and tile start
  (28 cycles, release 1.3 17). Gating adds no cycle, so both figures must come out as
  in release 1.3.

Both levels are rebuilt from RTL with release 1.2's layout scripts and the changes
named here. The pin placer placed the pins of the rebuilt netlists elsewhere, so both
floorplans now read their pins from tables of release 1.2's places, and the
abstracts stay release 1.3's byte for byte. The new gates and their drivers also
moved the clock trees, and the trunk ECO then left short pieces below the trunk
layers beside pairs of trunk pins about 0.3 to 0.6 um apart: a leaf buffer and the
copy of it that drives its gates. The copy now stands 2 um from its driver, the clock
stage keeps two pins of one trunk net 1 um apart, and the slice's ECO takes the
top's remedies (run gates-build-1).

Release 1.5
-----------

Release 1.5 is release 1.4 with five defects mended in its RTL and constraints,
built again from RTL at both levels. Ports, register map, outline, pins and power
goals stay.

* A batch that closes by overflow drains at once on every ready port (Batches).
* The tree root opens a tile only when the tree is at rest and no leaf of the tile
  asks for a word (Drain and tile start). A tile that has shown its first entry
  loses no cycle, and tile start rises from 17 to 19 cycles in the sign-off bench,
  26 at worst in a search of bank conflicts, within the limit of 28.
* Both reset pins are sampled at both edges, so each domain enters reset at an edge
  of its own clock and the ports change only just after their clock's edges (Clocks,
  resets and modes). A transfer at the first two edges after a reset pin falls now
  completes, where release 1.4 closed the ports at once on an untimed path.
* The APB request fields have no reset, so no reset changes a request that the core
  may be executing.
* The RTL's checks stop in test mode until the next reset.

The trunk ECO of both levels also gives a trunk pin that has no via stack after its
second try one over the routed wires of nets off the trunk, which are then routed
again.

Release 1.6
-----------

Release 1.6 is release 1.5 with one defect of its RTL mended. The APB pin registers
also hold at the edge at which an access starts, so the request carries the fields
that were decoded, and a master that leaves the bus as ``presetn`` falls can no
longer have its idle fields executed (Clocks, resets and modes). The top is built
again from RTL. The slice's RTL, netlist and layout are release 1.5's, and ports,
register map, outline, pins and power goals stay.

Verification
------------

The reference model (``model/isb_ref_model.sv``) computes the output of every raster
port from the accepted record stream by the rules above. The self-checking testbench
(``tb/isb_tb.sv``) drives the top, compares every raster port with the model exactly,
and checks at every raster transfer that keys never fall within a tile of a batch and
that entries are conserved. The merge tree checks the same two invariants at every
pop with assertions. The runs are listed in the README with their results.
