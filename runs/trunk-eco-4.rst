trunk-eco-4: an M6/M7 link for a trunk pin whose stack shares no track with its driver's
=========================================================================================

The second cut of release 1.1 (commit 9ba3494, ``runs/release-1.1.rst`` at
commit 9afd621) left one piece at the top, which ``runs/trunk-eco-3.rst`` traced
and could not clear::

    FAIL trunk_layers: 1 pieces below M6 outside via stacks, 0 off the pins, 0.127 to 0.127 um, 0.1 um in all
      ... clknet_1_0__f_clk_channel2 M5 0.127 um at 322.032 17.173

This run finds why the router did not take the M7 jog that the record named,
and draws the link in the finish stage's ECO.

The layout before is the release build of 9ba3494. The layout after is commit
c418e75: its finish stage was run alone, with the same thread count, on the route
database of that build (``build/isb_top/route.odb``, unchanged between the two
commits), and the top's product rules check read the result.

Class and cause
---------------

The pin ``clkbuf_leaf_0_clk_channel2/A`` has stacks onto the M6 tracks at
y = 17.168 and 17.232 um; its driver ``clkbuf_1_0__f_clk_channel2``, in the row
above, lands on 17.488 um, and the net's free M6 track over the pin's column is
17.296 um. Three rules of the kit's technology LEF close every other way:

* V6 cut spacing is 0.034 um. Two V6 cuts on one M7 track one M6 pitch apart
  (0.064 um) leave 0.032 um between them, so an M7 jog from 17.296 to 17.232 um
  is illegal, and the router's only one-track step is on M5. This is the piece.
* The M6 end-of-line keep-out (0.05 um beyond a line end and 0.03225 um to the
  side, wider than the 0.032 um spacing) closes 17.232 um west of the pin beside
  the line ends of ``net4944`` (x = 321.643 um) and the tap pad's net
  (321.717 to 321.786 um) on 17.168 um, and 17.360 um beside the line end of
  ``net1264`` (321.349 um) on 17.424 um.
* A stack onto 17.168 um breaks the M5 corner spacing (0.040 um) to the M5 end of
  ``clk_channel2`` at 17.132 um, one track west.

A path that keeps to all three exists: the pin's stack onto 17.232 um, M6 west
past the keep-outs, M7 jogs of two tracks up to 17.360 um and back down, and M7 up
to the driver's landing. The router takes the shorter way on M5 instead. Drawn on
a copy of the final database and read with the router's check alone
(``detailed_route -check_only``), such a path broke no rule, but four landings of
the two stacks on M2, M4 and M5 were short of the minimum area. Routed from there,
the router's first pass ended with two non-sufficient-overlap violations, on M2
and M4 at the stacks, and its second pass routed the whole net anew, the drawn
path included, back to the M5 run. With the minimum-area metal drawn along with
the stacks, the first pass ended with no violation and the path was kept.

Fix
---

``flow/trunk_links.tcl`` (new) searches a path on M6 and M7 between the pin's
stack landing and the nearest landing of another pin of the net, with every jog
at least two tracks long, clear of other nets' wires by the layer's spacing,
0.040 um end to end and at a corner, 0.050 um between a line end on the next
track and any part of the path, and clear of supply straps, the held M7 tracks and
macro shapes. It draws the path and the minimum-area metal of the net's stack
landings (0.084 um on M4 and M5, as the trunk rule's landing allowance already
takes it, ``checks/README.rst``). The trunk ECO (``flow/trunk_eco.tcl``) calls it
for a pin that holds a piece in two rounds, when ``trunk_upper_links`` is set;
only the top's finish stage sets it. ``draw_trunk_stacks`` keeps the stacks it
drew by pin for it and draws nothing new. The slice's ECO ends with no piece and
is unchanged.

::

    before  trunk eco round 2: 1 nets routed again, 1 pieces left
            trunk eco round 3: 1 nets routed again, 1 pieces left
    after   upper link: clkbuf_leaf_0_clk_channel2/A, 6 jog vias, 4 landing patches, (322.044,17.232) (322.000,17.232) (322.000,17.360) (321.488,17.360) (321.488,17.232) (321.232,17.232) (321.232,17.488) (321.084,17.488)
            trunk eco round 2: upper links drawn: 1 of 1
            trunk eco round 2: 1 nets routed again, 0 pieces left

The router's violation count at the end of the ECO round is 0, and the top's
product rules check on the result::

    PASS held_tracks: M7 tracks at 0.016 + k * 0.064 um, 7984 over the outline, 1996 held, 1996 held-track markers, 63696 other M7 shapes, none on a held track
    PASS trunk_layers: 114 trunk nets from clk_core, pclk on M6-M7, 649 leaf nets left out, 1725 lower pieces in via stacks (...)
    PASS padding: 19731 padded cells (182 masters) clear by a site on each side
    rules: 3 passed, 0 failed

Results
-------

Setup is read at SS and hold at FF, in ps, from the finish stage's reports.

====================================  ==================  ==================
Figure                                before (9ba3494)    after (c418e75)
====================================  ==================  ==================
Top trunk pieces                      1, 0.127 um         0
Top lower pieces in via stacks        1,724               1,725
held_tracks, padding (top)            PASS, PASS          PASS, PASS
Router violations, ECO routes         0                   0
Top setup / hold, finish              +74.1 / +14.6       +74.1 / +14.6
Flat insertion, clk_core, SS (ps)     372.6 to 427.2      372.6 to 427.2
Flat skew, clk_core, SS / FF (ps)     54.6 / 54.1         54.6 / 54.1
Top cells, final / hold ECO cells     39,259 / 120        39,259 / 120
====================================  ==================  ==================

The net gains about 1 um of M6 and M7 and six V6 cuts; the figures above do not
move at their precision. Both levels were then built from a clean checkout and
signed off whole (``runs/release-1.1.rst``, third cut).

Tried on copies and not kept
----------------------------

Each was one ECO round on a copy of the final database of the 9ba3494 build, with
the net's wires taken out, its stacks drawn again and the router's violations and
the trunk rule read after the route:

* Routing obstructions on the M6 track 17.296 um over the pin, from x = 321.85 or
  321.10 um to 322.25 um: no piece, but the router took the net down M7 to
  y = 16.000 um and back up, about 2.8 um of extra clock wire, around the keep-outs
  it could not pass. Obstructions from x = 321.98 um only, alone or with one on M5
  over the pin's column: M2, M4 and M5 pieces of 0.082, 0.076 and 0.126 um, where
  the router ran M5 down just west of the obstruction and jogged to the pin on M4
  and M2. With M5 obstructions over the pin as well, the M2 and M4 pieces stayed;
  with more on M5 west of it, the net kept an M4 piece of 0.256 um and the tap
  pad's net and ``clk_channel2`` got pieces of their own.
* A drawn path from M6 on 17.296 um down an M7 jog at x = 322.128 um to 17.168 um:
  the router's first pass reported metal spacing on M5 (1) and M6 (3), read here
  as the stack onto 17.168 um beside ``clk_channel2``'s M5 end and the second try's
  landing left on 17.232 um between two wires of the net, and it routed the net
  anew, with an M3 piece of 0.058 um and the M5 run of 0.079 um.
* The path of the fix drawn without the landings' minimum-area metal: routed anew
  after the first pass's non-sufficient overlaps, as described above, with an M3
  piece of 0.058 um and the M5 run of 0.079 um.

Limits
------

The link search is judged by the router and the trunk rule, not proved: its
spacing model is the subset of the kit's M6 and M7 rules named above, taken
with margins, and a path it draws that breaks another rule is routed anew by the
router, which the rule's check after the round then finds. It looks within 1.5 um
of the two landings and joins a pin to one other stack of its net.
