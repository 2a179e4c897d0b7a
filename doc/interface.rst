Isbergues-BIN interface
=======================

This page gives what is seen at the ports and registers of ``isb_top`` and of the
hardened slice ``isb_slice``, fully enough to verify the block from. The function
behind the ports (chunks, batches and output order) is given in :doc:`plan`.

Handshakes
----------

Every valid/ready port transfers at a rising ``clk_core`` edge at which valid and
ready are both 1. A sender keeps valid and its data stable until the transfer. Every
port is registered right behind its pin, inputs and outputs, so a ready that the
block drives follows its internal state one cycle late and the block absorbs the
extra word in a two-entry buffer.

Top ports
---------

==========================  =====  =====  =========  ==================================================
Port                        Dir    Width  Clock      Function
==========================  =====  =====  =========  ==================================================
``clk_core``                in     1                 core clock, 900 MHz
``pclk``                    in     1                 APB clock, 100 MHz, asynchronous to ``clk_core``
``rst_core_n``              in     1      async      core reset, active low
``presetn``                 in     1      async      APB reset, active low
``rec_valid``               in     1      clk_core   a record is offered
``rec_data``                in     48     clk_core   the record (format in :doc:`plan`)
``rec_last``                in     1      clk_core   the record ends a frame
``rec_ready``               out    1      clk_core   the record port takes a record
``ras{k}_valid``            out    1      clk_core   raster port k (k = 0 to 3) offers an entry
``ras{k}_entry``            out    32     clk_core   the entry: ID 15:0, key 31:16
``ras{k}_tile``             out    4      clk_core   local tile index of the entry
``ras{k}_last``             out    1      clk_core   last entry of this tile in this batch
``ras{k}_ready``            in     1      clk_core   raster core k takes the entry
``psel``                    in     1      pclk       APB select
``penable``                 in     1      pclk       APB access phase
``pwrite``                  in     1      pclk       APB write
``paddr``                   in     12     pclk       APB byte address
``pwdata``                  in     32     pclk       APB write data
``prdata``                  out    32     pclk       APB read data
``pready``                  out    1      pclk       APB transfer done
``pslverr``                 out    1      pclk       APB transfer failed
``scan_en``                 in     1                 scan shift enable, 0 in func
``test_mode``               in     1                 test mode, 0 in func
``scan_in``                 in     20                scan chain inputs
``scan_out``                out    20                scan chain outputs
==========================  =====  =====  =========  ==================================================

Raster port k is driven by slice k. ``ras{k}_tile`` is the slice's local tile t,
which is screen tile tx = {t[1:0], k[0]}, ty = {t[3:2], k[1]}.

Scan chains 0 to 2 are the top's ``clk_core`` chains and chain 3 its ``pclk`` chain.
Chains 4k+4 to 4k+7 belong to slice k. In functional mode ``scan_en``, ``test_mode``
and ``scan_in`` must be 0.

Slice ports
-----------

==================  =====  =====  ========  ===============================================
Port                Dir    Width  Edge      Function
==================  =====  =====  ========  ===============================================
``clk_core``        in     1      west      core clock, at mid-height
``rst_core_n``      in     1      south     reset from the top, registered inside
``scan_en``         in     1      south     scan shift enable
``test_mode``       in     1      south     test mode
``scan_in``         in     4      south     scan chain inputs
``scan_out``        out    4      south     scan chain outputs
``fill_valid``      in     1      south     a fill word is sent
``fill_data``       in     50     south     the fill word
``fill_credit``     out    1      south     one word has left the input queue
``bat_free``        out    2      south     toggles once each time half h is drained
``ras_valid``       out    1      north     an entry is offered
``ras_entry``       out    32     north     the entry
``ras_tile``        out    4      north     local tile index
``ras_last``        out    1      north     last entry of the tile in this batch
``ras_ready``       in     1      north     the raster core takes the entry
==================  =====  =====  ========  ===============================================

``rst_core_n`` is synchronous to ``clk_core`` here. The slice registers it once
before use, so it enters and leaves reset one cycle after its pin changes.

Fill words
~~~~~~~~~~

Bits 49:48 of ``fill_data`` give the word's kind.

==========  ====  =============================================================
Kind        Tag   Fields
==========  ====  =============================================================
Entry       00    entry 31:0, local tile mask 47:32 (bit t: the record covers
                  local tile t)
Cursor      01    local tile 3:0, leaf 7:4, base entry address 17:8 (even, 0 to
                  1,022), entry count 25:18 (0 to 128)
Close       10    leaf count 4:0 (1 to ``LEAVES``, 8), half 5
==========  ====  =============================================================

Unused bits are 0. ``fill_valid`` is sent only with a credit. The slice's input queue
holds eight words, the top's credit count starts at eight after reset, and each
``fill_credit`` pulse returns one. The top sends no fill word in the first eight
cycles after its own reset ends, because the slice leaves reset later.

A slice's fill stream contains, for each chunk of a batch, 16 cursor words for local
tiles 0 to 15 in that order, then the chunk's entries for the slice in sorted order.
The batch ends with one close word. The half alternates from 0 after each close word.
``bat_free[h]`` toggles once for every half h that the slice has drained, and is 0
after reset.

APB registers
-------------

Addresses are byte addresses in ``paddr``. Every register is 32 bits wide. ID is
served on the ``pclk`` side. Every other register is in the core and is reached
through the request and acknowledge handshake, which takes a few ``pclk`` cycles of
wait states. An access starts on ``psel`` in its setup phase, and ``pready`` rises at
the earliest in the second cycle of the access phase, so ``penable`` is not read.

=======  ==========  ======  ========================================================
Address  Name        Access  Content
=======  ==========  ======  ========================================================
0x000    ID          RO      0x4953_4201
0x004    STATUS      RO      bit 0: half 0 busy, bit 1: half 1 busy, bit 2: a chunk
                             is open (it holds at least one record), bits 31:3
                             read 0
0x008    SCRATCH     RW      any value, 0 after a core reset
0x00C    CONTROL     RW      writing 1 to bit 0 clears every counter; reads 0
0x010    RECORDS     RO      records taken at the record port, valid or not
0x014    DROPPED     RO      invalid records dropped
0x018    CHUNKS      RO      non-empty chunks closed
0x01C    BATCHES     RO      batches closed
0x020    ENTRIES0    RO      entries transferred on raster port 0
0x024    ENTRIES1    RO      entries transferred on raster port 1
0x028    ENTRIES2    RO      entries transferred on raster port 2
0x02C    ENTRIES3    RO      entries transferred on raster port 3
0x030    STALL0      RO      ``clk_core`` cycles in which ``ras0_valid`` is 1 and
                             ``ras0_ready`` is 0
0x034    STALL1      RO      the same for raster port 1
0x038    STALL2      RO      the same for raster port 2
0x03C    STALL3      RO      the same for raster port 3
=======  ==========  ======  ========================================================

This is the map of release 1.3. Releases 1.0 to 1.2 have no STALL registers and end
at ENTRIES3, so 0x030 to 0x03C are unmapped there and end with an error. Releases 1.4
to 1.6 have release 1.3's ports and register map.

The counters count up by one for each event, wrap at 2^32, and read 0 after a core
reset or a clear. A counter is sampled when the core executes the read. DROPPED
counts an invalid record when it leaves the record port's two-entry buffer, so while
the port is stalled it can trail RECORDS by up to two records. A STALL
counter sees ``ras{k}_valid`` and ``ras{k}_ready`` as they are at the top's ports,
so the cycles in which the port's valid is held low by a core reset count nothing.
For example, an entry that waits three cycles before its raster core takes it adds
3 to STALLk and 1 to ENTRIESk.

An access ends with ``pslverr`` = 1 and ``prdata`` = 0 when its address is unmapped
(0x040 and above from release 1.3, 0x030 and above before) or not a multiple of 4,
when it writes a read-only register, when it addresses a core register (any but ID)
while the core is in reset as the access starts, or when a core reset is seen while
the access waits for the core. ID is answered also while the core is in reset. The
core counts as in reset until its release has passed the synchronizers into
``pclk``, so an access that starts up to three ``pclk`` cycles after ``rst_core_n``
rises may still end with an error. An access that ends with an error has no effect, except
that a write caught by a core reset after it reached the core may have been done
before the reset cleared the register.

Where requests meet
-------------------

=============================================  ===========================================
Requests                                       Outcome
=============================================  ===========================================
A record arrives in the cycle in which its     The record belongs to the chunk it closes
chunk closes by count or size                  (closing happens after the record).
A chunk that would overflow a slice's half     The open batch closes first and the chunk
meets the open batch                           starts the next batch.
``rec_last`` on an invalid record              The record is dropped and counted, and the
                                               open chunk and batch still close.
A cursor word and a drain read of the same     Cannot happen: each half has its own table,
cursor table                                   the fill side writes only the half being
                                               filled and the drain side reads only the
                                               half being drained, and a half is filled
                                               again only after every slice freed it. If
                                               both came in one cycle the write would win.
A fill write and refill reads at one bank      The refill read wins, the write waits in
in the same cycle                              the bank's write queue. At most one access
                                               per bank per cycle.
Several leaves ask for the same bank           One read per bank per cycle, in the order
                                               given under Bank order below.
Two entries with equal keys in one tile        The one from the earlier chunk (lower leaf)
                                               leaves first, and inside a chunk the earlier
                                               record. The output is fully determined.
An APB access and a core reset                 A waiting access ends with ``pslverr``. An
                                               access starting while the core is in reset
                                               ends with ``pslverr``. No request is ever
                                               executed twice or invented.
An APB access and an APB reset                 The access is abandoned without a response.
                                               The core completes or ignores the request,
                                               and nothing that the bus holds while
                                               ``psel`` is 0 is executed. The next access
                                               waits until the core has lowered its
                                               acknowledge.
A counter event in the cycle of a CONTROL      The clear wins, the event is not counted.
clear
A counter event in the cycle in which the      The read returns the value before the
counter is read                                event.
A raster stall in the cycle of a CONTROL       The clear wins: STALLk reads 0 afterwards
clear                                          and that stall cycle is not counted.
A raster stall in the cycle in which STALLk    The read returns the count before that
is read                                        stall cycle, which is counted for the next
                                               read.
A raster stall when ``rst_core_n`` asserts     The reset clears STALLk at the edge at
                                               which it takes effect, and from then the
                                               port's valid is 0, so no cycle is counted.
                                               STALLk reads 0 after the reset and counts
                                               again from the first stall cycle after the
                                               slice offers an entry.
=============================================  ===========================================

The four raster ports, and the record port against the raster ports, are independent:
their relative order is free. A stalled raster port stalls its own slice only, until
the batches waiting for that slice fill both halves, after which the record port
stops taking records.

Bank order
~~~~~~~~~~

Each run bank serves one read or one write a cycle, and a refill read always wins
over a fill write. When several leaves ask for one bank in the same cycle, the
arbiter takes the best class that is present:

1. a leaf's first refill of a segment that the tree can see, that is its first
   request since it loaded the cursor,
2. any other refill of a segment that the tree can see,
3. a refill of a hidden segment, which the leaf prefetches for the next tile (its
   first word included).

Within the class, the leaf served is the first asking leaf after the one last
served at that bank, counting on from leaf 0 after leaf 7. The last leaf served
changes only with a read of that bank, and after a reset the count starts at
leaf 0. For example, if leaves 1, 4 and 6 ask for bank 2 with second words and
leaf 4 was the last served there, leaf 6 is served first, then leaf 1, then
leaf 4.

A leaf asks for its next word only while its stored and requested entries leave room
for a whole word, and it prefetches a hidden segment from the cycle after its current
segment has been given out to the tree and its next cursor is loaded. Every macro is
enabled only for a read or a write that a leaf, the fill side or the tile sequencer
asked for, so a slice with no work leaves its macros idle.
