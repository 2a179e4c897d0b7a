top-hold-1: hold repair of the top follows its scan chains
==========================================================

On the release layout, hold repair put 1,895 buffers into the top at cts, and the
finish ECO put in 2,075 more although its log found only 2 ends under the 10 ps
margin. We classed every hold buffer of the three repair stages (cts, route and the
finish ECO) by the end that it delays, on the release layout (placer seed 1) and on a
second layout from placement with seed 2 (``make TOP_SEED=2``), both on the slice of
the release. The before runs are commit c565658, which differs from the release only
in taking its thread count from make. Rerun with four threads, the release layout came
out with the same figures as the release build. The seed-2 runs were made in a scratch
copy of the repository with a copy of the build.

Classes
-------

``make top-hold-classes`` (commit 540a9e3) lists the buffers that each stage added,
follows each one to the pin it feeds and sorts that end into a class. A scan hop is an
SI pin whose previous register on the chain is a register. A hop's two registers share
a leaf when their clock pins are on one net, and share a gate when the walk back from
both leaves meets the same clock gate or, for ungated registers, the same tap. The
memory ends are the write pins of the top's register files.

=======================  ===========  ===========
Class, all three stages  Seed 1       Seed 2
=======================  ===========  ===========
Scan hops                5,143        4,768
Input ports              363          303
Memory inputs            266          240
Other functional ends    41           24
Top to slice             9            7
All                      5,822        5,342
=======================  ===========  ===========

The hops of chains 0 to 3, as placement stitched them, and the buffers on them:

=======  =======================  =======================  =====================
Chain    Hops, other gate /       Buffers, other gate /    Buffers, seed 2
         same gate / same leaf    same gate / same leaf
         (seed 1)                 (seed 1)
=======  =======================  =======================  =====================
0        2,542 / 142 / 857        1,976 / 0 / 0            1,593 / 3 / 0
1        2,001 / 476 / 1,064      1,479 / 14 / 0           1,466 / 38 / 0
2        1,992 / 397 / 1,150      1,642 / 29 / 0           1,624 / 42 / 0
3        16 / 16 / 56             3 / 0 / 0                2 / 0 / 0
=======  =======================  =======================  =====================

Seed 2 has almost the same hops (6,450 on other gates, 989 on the same gate, 3,270 on
one leaf). No hop within a leaf got a buffer on either layout, and 98% of the
buffered hops are shorter than 5 um on both.

Cause
-----

The chains are stitched in horizontal bands at placement, before there is a tree, so
two of every three hops join registers on different clock gates. A hop has no logic
(QN straight into SI), and its hold is set by how much later the capture branch is
clocked than the launch branch. Each repair stage padded the hops whose capture side
came late, a sixth to a third of the 6,500 cross-gate hops, and each stage found a new
set after the wires and the trunk trim had moved the branches by a few picoseconds.
The repair also pads ends that meet the margin narrowly, which is why the finish ECO
put one buffer on each of 2,072 ends while only 2 were under the margin. Which hops
come late follows the tree that a placement gets, so the count moved with the seed
(1,559 against 1,025 hop buffers at cts). The other classes hardly change between the
two layouts.

Fix
---

After the tree, ``flow/top/scan_order.tcl`` (commit c61256f, sourced from ``cts.tcl``
right after the tree builder) walks chains 0 to 3 from their ports and restitches each
one over the same registers. Registers of one leaf follow each other, nearest first,
and the leaves of one clock gate follow each other. Gates and leaves keep the order of
their registers' mean position in the band order, so a chain still runs from its scan
input to its scan output, and its first and last registers stay where they were. A
synchronizer's second stage still follows its first. Repair buffers that fed only the
old scan inputs are removed (41 on the release layout).

A first version ordered gates, leaves and registers by nearest neighbour alone. That
moved chain 0's last register into the channel, far from the repeaters of
``scan_out[0]``, and the path to the port missed setup by 24.6 ps at cts, so the ends
are now fixed. The cts log of the release layout::

    scan order 0: 3542 flops, of 3541 hops 3229 on one leaf and 213 more on one gate
    scan order 1: 3542 flops, of 3541 hops 3236 on one leaf and 201 more on one gate
    scan order 2: 3540 flops, of 3539 hops 3185 on one leaf and 255 more on one gate
    scan order 3: 89 flops, of 88 hops 80 on one leaf and 4 more on one gate
    scan order: 41 buffers without loads removed

and the finish ECO::

    eco: 179 new cells, 443 nets routed again

Results
-------

==============================  ============  ============  ============  ============
Figure                          Seed 1        Seed 1        Seed 2        Seed 2
                                before        after         before        after
==============================  ============  ============  ============  ============
Hold buffers, cts               1,895         347           1,382         366
Hold buffers, route             1,852         341           2,097         302
Hold buffers, finish ECO        2,075         179           1,863         123
Of all these, on scan hops      5,143         81            4,768         76
Top cells                       44,559        39,143        43,730        39,264
Top region utilization          51.4%         48.8%         51.0%         49.0%
Flat setup, func SS             +77.8 ps      +35.0 ps      +35.5 ps      +31.4 ps
Flat setup, shift SS            +279.3 ps     +319.1 ps     +270.8 ps     +265.7 ps
Flat hold, worst                +10.2 ps      +10.2 ps      +10.2 ps      +10.2 ps
Setup WNS SS, finish            +83.7 ps      +40.5 ps      +43.0 ps      +39.1 ps
Hold WNS FF, finish             +14.4 ps      +14.9 ps      +14.8 ps      +14.9 ps
Flat skew, clk_core / pclk      52.1 / 14.6   51.5 / 13.4   56.9 / 15.4   56.7 / 15.4
Scan shift, 20 chains           PASS          PASS          PASS          PASS
Global route overflow,          8 / 6         9 / 6         15 / 4        8 / 1
all / channel (gcell edges)
Router violations               0             0             0             0
==============================  ============  ============  ============  ============

The hold buffers fall to 791 and 867, and their spread between the two layouts from
480 to 76. The 81 and 76 that remain on scan hops sit on the few hundred hops between
leaves. What is left is mostly input ports (``rec_data``, ``pwdata`` and ``paddr`` at
cts) and the register files' write pins, 640 to 700 buffers. The region now has
about 3 points left under its 52% limit.

Flat setup in func mode is +31 to +35 ps on three of the four layouts. On each of the
three the worst setup path of the finish stage's own report runs from ``ras3_ready`` into slice 3 through
three or four hold buffers that cts put on it, and the margin depends on how routing's
repair sized them (BUFx6f on the release layout, BUFx2 and BUFx4 on the others). This
path was just as close on the seed-2 layout before the change, so we count it as the
spread of that class rather than as a loss from the new order.

Failed and unchecked
--------------------

* The version that moved the chain ends (see Fix) was dropped.
* Not run on the new layouts: the sign-off command, the product rules, the abstract
  and model checks, the four-state run and equivalence. The reorder changes only scan
  connections, which the scan shift check covers.
* The slice is unchanged, and its stages still fix their own thread count at eight.
* The port path into slice 3 (``ras3_ready``) and the memory and input-port hold
  buffers were not looked into further.
