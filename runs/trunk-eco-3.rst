trunk-eco-3: a second stack try for trunk pins left to the router in the ECO
=============================================================================

Release 1.1 (commit 624887f, ``runs/release-1.1.rst``) left 4 pieces at the
top after the finish stage's trunk ECO (``runs/trunk-eco-1.rst``). This run
traces them to the ECO's own stack search, changes it for the top and records
the one piece that is left.

The layout before is commit 447d4e7, whose final DEF, netlist and SPEF are
those of the first cut of release 1.1. The layout after is commit 9ba3494, built with
``make THREADS=8 slice-gds slice-views top-gds`` from the same databases (the
content stamps rerun the clock, route and finish stages of both levels, whose
script changed).

Cause
-----

The finish log of release 1.1 names the pins of all four pieces among those
left to the router when the ECO draws its stacks::

    trunk via stacks drawn up to M6: 31, pins left to the router: 5
      clkbuf_leaf_2_clk_channel1/A clkbuf_0_clk_channel2/A clkbuf_1_0__f_clk_channel2/Y clkbuf_leaf_0_clk_channel2/A clk_leaf_pad_clkbuf_leaf_16_clk_core_1/Y

On the routed database the ECO blocks the stack landings with the routed M6
wires of other nets, at the stack gap (the layer's spacing plus 14 nm). We
traced the search at each of these pins with the wires of the pin's net taken
out. Every candidate stack failed at its M6 landing, on a wire of another net
on the next track, 32 nm away. The stacks that would land on a track that is
free were longer on M5 than the search's allowance, one pitch plus enclosure
less 4 nm (0.055 um on M5), though the trunk rule allows the step with the
reach of both vias (0.089 um on M5, ``checks/README.rst``). At
``clkbuf_leaf_2_clk_channel1/A`` the stack from the M4 track at y = 16.620 um
to the free M6 track at 16.656 um has 0.058 um of M5.

Fix
---

``draw_trunk_stacks`` in ``flow/trunk_layers.tcl`` takes a second-try flag.
With it, a pin that has no stack among the routed wires is searched once more
with the rule's step allowance of each layer (``trunk_allowances`` of
``checks/trunk_pieces.tcl``), less the same 4 nm for the router's patches.
The top's finish stage sets ``trunk_second_try``; the slice keeps the first
search only, and its ECO, which ends with no piece, is unchanged. The cell moves
of the ECO still look for the first kind of stack.

::

    before  trunk via stacks drawn up to M6: 31, pins left to the router: 5
            trunk eco round 1: 12 nets routed again, 4 pieces left
            trunk eco round 3: 3 nets routed again, 4 pieces left
    after   trunk via stacks drawn up to M6: 36, pins left to the router: 0
              with the rule's step allowance: clkbuf_leaf_2_clk_channel1/A clkbuf_0_clk_channel2/A clkbuf_1_0__f_clk_channel2/Y clkbuf_leaf_0_clk_channel2/A clk_leaf_pad_clkbuf_leaf_16_clk_core_1/Y
            trunk eco round 1: 12 nets routed again, 2 pieces left
            trunk eco round 2: 1 nets routed again, 1 pieces left
            trunk eco round 3: 1 nets routed again, 1 pieces left

Results
-------

Setup is read at SS and hold at FF, in ps.

====================================  ==================  ==================
Figure                                before (447d4e7)    after (9ba3494)
====================================  ==================  ==================
Top trunk pieces, range               4, 0.082-0.127 um   1, 0.127 um
Top trunk length in all               0.4 um              0.1 um
Top lower pieces in via stacks        1,721               1,724
held_tracks, padding (top)            PASS, PASS          PASS, PASS
Slice product rules                   PASS                PASS
Router violations, ECO routes         0                   0
Top setup / hold, finish              +74.1 / +14.6       +74.1 / +14.6
Flat setup / hold (func)              +69.2 / +10.6       +69.2 / +10.6
Flat skew, clk_core / pclk            54.6 / 18.0         54.6 / 18.0
Top cells, final / hold ECO cells     39,259 / 120        39,259 / 120
Start / final utilization, top        50.8% / 48.8%       50.8% / 48.8%
====================================  ==================  ==================

The slice's final DEF, netlist and SPEF are byte-identical to the ones before.
``check-rules-slice``, ``check-rules-top``, ``check-clock-tree``,
``check-flat-timing`` (both modes, all corners), ``check-cell-mix`` and
``check-gate-copies`` ran on the layout after; all pass but the top's trunk
item. Both levels' whole sign-off and the release bars then ran on a clean
build of commit 9ba3494, the second cut of release 1.1 (``runs/release-1.1.rst``).

This record was committed with 9ba3494 as ``runs/trunk-eco-2.rst``; it was
renamed because ``runs/runs.csv`` already names the second pass of
``runs/trunk-eco-1.rst`` trunk-eco-2.

The piece that is left
----------------------

::

    FAIL trunk_layers: 1 pieces below M6 outside via stacks, 0 off the pins, 0.127 to 0.127 um, 0.1 um in all
      ... clknet_1_0__f_clk_channel2 M5 0.127 um at 322.032 17.173

The pin is ``clkbuf_leaf_0_clk_channel2/A`` in a row whose stacks reach the M6
tracks at y = 17.168 and 17.232 um. Its driver ``clkbuf_1_0__f_clk_channel2``
is 0.9 um west in the row above, whose stacks reach 17.296 um and up, so the
two pins share no M6 track. The second try draws a stack onto 17.232 um, and
the router takes it down and runs M5 from the pin up to the net's M6 wire on
17.296 um, where an M7 jog between the two tracks would have kept to the rule.
That track is 0.100 um of M5 from the only M4 track over the pin, over the
allowance, and the stack through the M4 track above the pin leaves 0.058 um of
M3 against 0.057.

West of the pin two nets end on the 17.168 um track (``net4944`` at
x = 321.632 um and the tap pad's net ``clk_trunk_pad_clk_tap_channel2_5_out``
at 321.717 to 321.786 um). The kit's M6 end-of-line keep-out reaches 0.03225 um
to the side of a line end, more than the spacing of 0.032 um, so by our reading
of the rule no wire may pass on the next track beside these ends, which closes
both of the pin's tracks to the west. They are not the whole cause: with the
pin's cell moved 6 to 7 sites west, past the tap pad and both line ends, the
pin got no drawn stack there, and the router again ran M5 from it to 17.296 um
(0.127 um).

Tried on copies of the databases and not kept
---------------------------------------------

Each was judged by the ECO's pieces and the router's violations, in one ECO
round on a copy of the final database or a whole finish stage:

* Landing beside a routed wire at the layer's spacing across the track, as a
  third try: the stacks were drawn, and the router moved the landing off where
  the other wire passes a line end of the stack's M6 wire (the keep-out above).
* A first try on the track where the router had landed the net: no stack from
  the pin's row reaches 17.296 um (above).
* Routing obstructions around the pin for the ECO's route, on M5 alone, on M4
  and M5, and on M2 to M5, from 0.088 um off the pin out to 0.35 um: on M5 alone
  the router reached the M6 track through M2 and M4 jogs west of the pin (2
  pieces); on M4 and M5 it rerouted the tap pad's net and ``clk_channel2``
  (7 pieces); on M2 to M5 it rerouted the same two nets from their pins
  (8 pieces on them).
* Moving ``clkbuf_leaf_0_clk_channel2`` one or two sites east, or 6 to 7 sites
  west past the tap pad: the same M5 run.
  Moving it into the row above (with ``load_slew2936`` into its place): the
  router joined it to its driver on M2 (0.337 um), or broke the nets of the
  cells around it.

* Drawing the net's whole upper route with the stacks, M6 from the driver's
  landing on 17.488 um east to the M7 track at x = 321.936 um, M7 down to
  17.232 um and M6 on to the pin's landing: the router took up the drawn M6 and
  M7 wires and routed the net as before, with an M3 and an M5 piece at the pin
  (0.058 and 0.079 um).

* Moving the driver ``clkbuf_1_0__f_clk_channel2`` into the pin's row, on the
  free sites west of the tap pad, so that both pins' stacks reach the same M6
  tracks: its output pin got no stack there, and the router joined the two pins
  on M2 (0.283 um), or left an M3 piece of 0.115 um at the driver and the same M5
  run at the pin.

Not run: a placement of the two pins in rows whose stacks share an M6 track, with
the driver more than 0.5 um from the pin.
