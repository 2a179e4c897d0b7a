top-clock-1 and top-clock-2: a top tree whose skew holds by structure
=====================================================================

The flat skew over both levels (``check-clock-tree``, limit 100 ps at SS) had moved
between 55 and 100 ps over six top layouts. These runs rebuild the top from its clock
tree on top-route-8's placement (top-clock-1) and from placement with the placer's
second seed (top-clock-2, ``make TOP_SEED=2``), both on the slice of signoff-slice-6.
The before figures of the second layout come from a run of commit e1f0bfb's clock
tree, routing and finish stages on the same seed-2 placement, in a scratch copy of the
repository (top-clock-2-base).

Classes of clock pins
---------------------

We read the final top of top-route-8 with the clock report
(``make top-clock-report``), which lists every clock pin of the top with the tap and
the clock gate it hangs on. The pins fall into five classes.

* Slice registers. Their arrival is the slice pin's plus the slice's own tree, 173 to
  210 ps by its view, and the earliest pin of top-route-8 was one of them
  (``u_slice3/u_fill.g_tile[9].held[17]`` at 376.5 ps).
* Top tree registers (10,387). Their mean is balanced to the middle of the slice's own
  paths. In top-route-8 it ended at 435.3 ps against a trim target of 406.1 ps, and
  its latest pin (``u_merger.leaf[3].u_leaf.slot[1].stored[35]``, 444.6 ps) set the
  skew.
* Registers of one clock gate spread far apart. The 50 send registers of stream 3
  (``u_scatter.g_stream[3].u_stream.send_data``) reached from x = 71 to 309 um,
  16 of them in the channel under slices 1 and 2, all on the top tree. This is the
  class that set the skew of top-route-5 and top-route-6.
* Channel registers on the top tree. The tree builder had copied the tap of channel
  stretch 2 into the top tree, so the 50 registers of
  ``u_scatter.g_stream[2].u_channel.g_stage[1]`` under slice 2 were clocked from the
  west (415.5 to 430.8 ps). About 100 other channel registers hung there as well.
* Early clusters. Some gated branches and leaves of the top tree came 15 to 40 ps
  ahead of its mean. They showed once the mean was right.

Cause
-----

Two things let the figure follow the placement. Whatever a gate's registers or a tap
copy brought onto the top tree was balanced only through the tree's mean, so outliers
set the skew. And the trunk was balanced on placement estimates, which rated the top
tree's branch 37 ps faster against the slice pins than the routed top did. The trim
after routing swaps cells between LVT and RVT and took back only 23 ps of that.

Fix
---

* A share of a gate's registers that lies in another zone (the west region or one
  channel stretch) and more than 60 um from the gate's largest share gets a copy of the
  gate with the same enables, on that stretch's tap (commit 8b7a511). On top-clock-1
  the send gate of stream 3 gets two copies (11 and 5 registers, 219 and 250 um away),
  and on top-clock-2 the send gates of streams 3 and 2 get one each (16 and 6
  registers, 323 and 98 um away). Copying the nearer shares too, 16 gates within 40 um
  of the west region, reshaped the top tree and cost about 2,700 cells of hold repair
  (53.1% region utilization in the first trial).
* The channel taps are held while the tree builder runs, so it cannot copy them.
* The balance measures each branch once on a global route and counts its pads on the
  placement estimates plus that offset, in two rounds (commit ce512fd). Gates and
  leaves whose registers come early against their tap by more than half a pad get
  pads of their own.
* Repair after the tree stays on placement estimates (commit 0d474ea). On a global
  route it put in about 750 more hold buffers on the seed-2 layout.

The cts log of top-clock-1 shows the offsets and the second round::

    gate copy u_scatter.g_stream\[3\].u_stream.u_send_gate.u_icg_channel1: 11 registers, 219 um from the gate's largest share
    gate copy u_scatter.g_stream\[3\].u_stream.u_send_gate.u_icg_channel2: 5 registers, 250 um from the gate's largest share
    global route offsets: clk_trunk_riser0 -19.0, clk_trunk_riser1 -20.7, clk_trunk_riser2 -22.8, clk_trunk_riser3 -23.6, clk_tap_top 7.7, clk_tap_channel0 11.1, clk_tap_channel1 11.8, clk_tap_channel2 3.2, clk_tap_channel3 3.0 ps, slice pin slew 30.4 ps
    round 2, clk_tap_top: 10314 registers, mean arrival 400.0 ps, 411.8 before, 3 pads, target 398.7 ps
    cluster pads: 40

and the trim after routing has little left to do::

    trim: clk_tap_top registers mean 407.5 ps, 407.5 before, target 406.2 ps, 0 swaps

Results
-------

==========================  ==============  ==============  ==============  ==============
Figure                      top-route-8     top-clock-1     top-clock-2-    top-clock-2
                            (seed 1)        (seed 1)        base (seed 2)   (seed 2)
==========================  ==============  ==============  ==============  ==============
Flat skew at SS             68.1 ps         49.1 ps         71.2 ps         54.5 ps
Flat insertion at SS        444.6 ps        423.2 ps        446.4 ps        422.1 ps
Latest pin                  top, merger     slice 0, fill   top, merger     slice 0, fill
                            leaf 3          bank 3          leaf 5          bank 3
Earliest pin                slice 3, fill   top, stream 2   slice 3, fill   top, core
                            tile 9          queue slot 13   tile 9          registers
Setup WNS at SS, finish     +26.2 ps        +51.9 ps        +32.3 ps        +73.7 ps
Hold WNS at FF, finish      +12.0 ps        +15.2 ps        +14.2 ps        +12.2 ps
Flat setup / hold, worst    +26.2 / +10.4   +51.9 / +10.4   +40.2 / +10.4   +73.7 / +10.4
Global route overflow       3               2               1               2
Router violations           0               0               0               0
Top region utilization      51.0%           51.2%           51.7%           51.6%
Top cells                   43,972          43,829          45,193          44,882
==========================  ==============  ==============  ==============  ==============

The pins in full are ``u_merger.leaf[3].u_leaf.slot[1].stored[35]``,
``u_slice3/u_fill.g_tile[9].held[17]``, ``u_slice0/u_fill.g_bank[3].u_queue.g_slot[3].value[42]``,
``u_scatter.g_stream[2].u_queue.g_slot[13].value[10]``,
``u_merger.leaf[5].u_leaf.slot[0].stored[46]`` and ``u_core_regs.ack_rdata[24]``.
On both new layouts the latest pin is a slice register on its own longest path, and
the top tree (374.1 to 418.8 ps in top-clock-1) lies inside the slices' span
(375.5 to 423.2 ps). What is left of the skew is mostly the slice's own tree and the
top tree's early pins.

Own checks on both new layouts pass: insertion and skew of both clocks (pclk 12.8 and
13.0 ps), flat timing in both modes at every corner, SLVT 0%, utilization and
channels (7.92 to 8.50 um). The product rules on top-clock-1 pass for held tracks and
padding, and the trunk layer rule still fails, on 337 jogs of at most 0.20 um
(10.4 um in all) against 274 jogs and 9.7 um in top-route-8. For top-clock-2-base the
clock tree, flat timing and cell mix scripts were run by hand in the scratch copy,
with the same inputs that the make targets give them.

Failed and unchecked
--------------------

* Running the repair after the tree on a global route (commit ce512fd) raised the
  region to 52.1% (seed 1) and 52.3% (seed 2), over the limit, and was dropped.
  Building the tree with no skew on purpose gave 52.2% and about the same skew
  (50.3 ps against 51.6 ps).
* The hold repair of the finish stage adds 1,500 to 2,900 cells between layouts with
  no clear cause, about 0.9 points of region utilization, and decides how close the
  region comes to 52%.
* The pads are counted before routing, so a cluster can still end up to half a pad
  (about 12 ps) early, and a late cluster is never sped up.
* Equivalence of the netlist with the copied gates is not shown. The project's check
  covers the synthesized top only. A run of the same job on top-clock-1's final
  netlist (scan outputs taken off both sides, then with both resets named) ended
  inconclusive after 908 s. It paired no register of the two copies and 130 registers
  of the reference, and the final netlist of top-route-8 was not tried for comparison.
* The sign-off command's slack, clocks and electrical checks pass on top-clock-1
  (setup +61.4 ps, hold +14.0 ps, ``build/signoff/isb_top-timing``), and so does the
  scan shift through all 20 top chains (``check-scan-top``, 36,869 flops). The whole
  sign-off and the four-state run were not rerun, and neither the product rules nor
  the scan shift were run on top-clock-2.
* ``signoff/pending`` still gives the top's trunk jogs of top-route-8 (274 jogs).
