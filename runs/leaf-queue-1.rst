leaf-queue-1: the leaf queue depth against the contention stimulus
==================================================================

A contention stimulus puts each chunk's records on three tiles of slice 0, with keys
in bands that interleave the chunks, and reports any cycle lost inside a tile with
ready high. It was run over seeds 100 to 189 on the RTL of commit 6336130 and on
three trial changes to the leaf and the bank arbiter. The stimulus then ran from a
scratch copy of the testbench; its committed form is ``test=contention`` (seed 100),
added with the change that it decided (commit 3b60a0d).

============================================================  ======================
RTL                                                           Seeds with a lost cycle
============================================================  ======================
Three-word queues (as built)                                  9 of 90
Three words, a top refill class for leaves that popped last   3 of 90
cycle
Three words, a top refill class for the leaf whose entry      9 of 90
last left the tree
Four-word queues                                              0 of 90
============================================================  ======================

Every lost cycle was at a tile's 7th entry, in a tile fed by three leaves. A trace of
seed 123 showed why: the three leaves start the tile with full queues, each pops into
the tree's node slots in the first cycles, and all three then ask one bank for their
next word, while the leaf that supplies the tile could lose only one grant. The
supplier class cannot help, because the queues drain before the tile's first entry
leaves the tree. Four-word queues leave two grants of slack and were adopted; the
other two trials were not committed.

The eleven other runs passed on the four-word queues before the slice was rebuilt
(signoff-slice-6).
