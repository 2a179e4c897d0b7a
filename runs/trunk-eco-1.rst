trunk-eco-1: the last trunk pieces repaired by ECO on the routed databases
==========================================================================

After ``runs/trunk-layers-2.rst`` the ``trunk_layers`` item of the product rules
still failed on 3 pieces in the slice and 17 at the top. The router builds these
itself at drawn stacks, so a change before routing does not reach them. This
run adds an ECO step to the finish stage of both levels, ahead of the fill. It
finds the failing pieces on the routed database with the check's own code,
removes their cause where it can and routes only the touched nets again, in up
to three rounds while pieces remain.

The layout before is commit a051830, rebuilt here with ``make THREADS=8
slice-gds slice-views top-gds``. It gives the handed-over databases to the last
digit (the same final summary, 3 and 17 pieces). The layout after is commit
823be23, built the same way. Every check below was run on both.

Shared piece finding
--------------------

The trunk search, the allowances and the joining of shapes into pieces moved
from ``checks/rules.tcl`` into ``checks/trunk_pieces.tcl``, and the wire shapes
of a net into ``checks/wire_shapes.tcl``. The check and ``flow/trunk_eco.tcl``
both read them. On the databases before, ``make check-rules-slice
check-rules-top`` printed the same lines as before the move, letter for letter,
and so did the whole logs.

Causes
------

We traced every piece on the routed databases against the pin shapes, the
track grids (M2 to M7) and the straps.

The short steps in the slice and most M2 and M3 pieces at the top come from
the router's minimum-area patch. A stack that steps on M2 or M4 has a landing
short of the kit's minimum area, and the router stretches it from the via at
the far end of the step, by about 0.04 um on M4. The drawn stack of
``clknet_2_2__f_clk_core`` at ``clkbuf_leaf_6_clk_core_gates/A`` steps 0.027 um
on M4 (via at x = 59.265 um to the M5 track at 59.292 um) and ends up at
0.083 um against 0.081. An M2 step of 0.018 um gave 0.055 um against 0.051.
Drawing the landing out to the minimum area ourselves does not help, since the
router drops that metal and patches again.

M3 and M5 tracks never line up (0.009 + k * 0.036 um against 0.012 + k * 0.048
um), so a stack always steps a little on M4. A step under half the layer's pitch
leaves the stretched landing within the allowance (0.003 and 0.015 um on M4
pass), and M1 and M3 share their tracks, so M2 needs no step at all. The cell's
position along the row sets these steps, which repeat every eight sites.

The M5 runs at the top are stacks whose M6 landing sits on a track that other
nets use near the pin. At ``clk_leaf_pad_clkbuf_leaf_57_clk_core_1/A`` the stack
lands at y = 145.936 um and the router's M6 wire left on 146.064 um, joined by
0.159 um of M5. No stack can reach 146.064 um within the M5 allowance from that
pin, so the landing has to go to a free track from the start.

The rest are pins that got no drawn stack at all (6 at the top in the route
stage), where the router made its own access.

Fix
---

``flow/trunk_eco.tcl`` runs after the read of the routed database in
``flow/slice/finish.tcl`` and after the trim and before the hold ECO in
``flow/top/finish.tcl``. Each round does this:

1. Find the pieces with ``trunk_pieces`` and take the nearest pin of the net
   within 0.5 um as the pin under each piece.
2. Move the cell of that pin along its row, up to 16 sites, onto free sites
   (one site from a padded neighbour, never onto a blockage) to the nearest
   place where the pin's stack steps less than half a pitch on M2 and M4 and
   each other trunk pin of the cell keeps a stack. One movable cell off the
   trunk that stands in the way is pushed along the row onto free sites. A
   cell whose straight stack the router rebuilt in an earlier round moves
   again. The landing test here counts routed wires of other nets on the
   lowest trunk layer.
3. Remove the wires of the nets with pieces and of all nets of the moved
   cells inside ``global_route -start_incremental`` and
   ``-end_incremental``, draw their stacks again with ``draw_trunk_stacks``
   (the routed wires of other nets on the lowest trunk layer now block the
   landings) and run ``detailed_route``.

::

    slice  trunk eco: 3 pieces before
           trunk eco round 1: cells moved for straight stacks: 3 (clkbuf_leaf_6_clk_core_gates _31988_ clkbuf_leaf_47_clk_core)
           trunk eco round 1: 8 nets routed again, 0 pieces left
    top    trunk eco: 25 pieces before
           trunk eco round 1: cells moved for straight stacks: 7 (...)
           trunk eco round 1: 24 nets routed again, 15 pieces left
           trunk eco round 2: 18 nets routed again, 11 pieces left
           trunk eco round 3: 11 nets routed again, 8 pieces left

In the slice ``_31988_`` (AND2x2) was pushed two sites east to make room. The
top starts from 25 pieces, not 17, because the trim runs first and the top's
clock stage was rebuilt on the new slice views (see below). Every ECO route
reported 0 violations in its report. The incremental global routes of the
top's first two rounds left 2 gcell edges over the adjusted capacity by 2
tracks, all with free tracks, and the third left none.

Results
-------

Setup is read at SS and hold at FF, in ps.

====================================  ==================  ==================
Figure                                before (a051830)    after (823be23)
====================================  ==================  ==================
Slice trunk pieces, longest           3, 0.083 um         0
Slice lower pieces in via stacks      537                 540
Top trunk pieces, range               17, 0.055-0.207 um  8, 0.046-0.111 um
Top trunk length in all               1.9 um              0.7 um
held_tracks, padding                  PASS, PASS          PASS, PASS
Router violations, route / ECOs       0 / 0               0 / 0
Global route overflow, top route      3 (2 channel)       5 (4 channel)
Slice setup / hold, finish            +85.5 / +10.6       +86.1 / +10.6
Top setup / hold, finish              +78.9 / +13.2       +45.2 / +16.4
Top setup at the route stage          +66.1               +45.2
Flat setup / hold (func)              +77.5 / +10.6       +45.2 / +10.6
Flat setup / hold (shift)             +287.5 / +10.6      +320.2 / +10.6
Flat skew / insertion, clk_core       55.9 / 426.4        56.8 / 427.9
Flat skew / insertion, pclk           13.1 / 123.9        13.1 / 124.0
Top cells, final                      38,981              39,080
Hold ECO cells at the top             158                 184
Top region utilization, final         48.8%               48.7%
====================================  ==================  ==================

``check-clock-tree``, ``check-flat-timing`` (both modes, all corners),
``check-scan-top`` (36,869 flops on 20 chains), ``check-gate-copies`` (12 items)
and ``check-cell-mix`` pass on both layouts.

The top's setup loss is not the ECO's. The moves in the slice change its clock
insertion by 0.1 ps, the top's clock stage reruns on the new views, its balance
target moves from 400.1 to 400.2 ps, and the setup repair that follows takes
another course (+17.3 ps at the end of the clock stage against +21.8). The
route stage, before any ECO, already reads +45.2 ps on the same path,
``u_alloc.group_words[109]`` to ``u_alloc.overflow_slice[3]``, whose capture
clock comes 61 ps early. The final top reads the same +45.2 ps after the ECO.

What failed or is still open
----------------------------

The top still fails the rule on 8 pieces, at six cells that the move could
not help:

::

    FAIL trunk_layers: 8 pieces below M6 outside via stacks, 0 off the pins, 0.046 to 0.111 um, 0.7 um in all
      clknet_0_pclk M5 0.111 um at 1.344 62.821; clknet_0_pclk M4 0.106 um at 1.249 62.832;
      clk_trunk_pad_clk_trunk_riser1_2_out M2 0.103 um at 185.554 10.368; clknet_0_clk_core M3 0.100 um at 2.304 9.895;
      clknet_0_clk_core M5 0.095 um at 2.304 9.973; clk_trunk_pad_clk_trunk_riser0_2_out M2 0.067 um at 75.502 10.368;
      clk_leaf_pad_clkbuf_leaf_62_clk_core_1_out M3 0.058 um at 27.180 138.763;
      clk_trunk_pad_clk_tap_channel0_3_out M3 0.046 um at 81.144 12.523

* ``clkbuf_0_clk_core/Y`` sits between the row's edge cell and
  ``clk_trunk_root`` (held), and the three free sites to its west have no
  free M6 landing.
* ``clkbuf_leaf_1_pclk/A`` (``clknet_0_pclk``) is at the west strap, the
  strap piece that ``runs/trunk-layers-2.rst`` left.
* The riser pad ``clk_trunk_pad_clk_trunk_riser1_2`` is held between other
  cells of its chain. West of it no place has a stack, and east of it every
  place brings its Y pin within 0.25 um of ``clk_trunk_riser1/A``, which the
  move keeps clear to avoid an M2 link. ``clk_trunk_pad_clk_trunk_riser0_2``
  was not traced.
* The pads ``clk_trunk_pad_clk_tap_channel0_3`` and
  ``clk_leaf_pad_clkbuf_leaf_62_clk_core_1`` have free sites around them and
  keep M3 pieces (0.046 and 0.058 um), the first after moves in rounds 2 and
  3. An M3 piece is the step between an M2 and an M4 track, which the row
  sets, and the move's test looks only at the steps on M2 and M4. Neither was
  traced further.

The boxed-in cells need trunk cells pushed aside, or the pads of a chain
moved together, and the M3 pieces a stack whose M3 step lies over the pin.
None of this was tried. The top ECO did not converge in three
rounds (25, 15, 11, 8), and more rounds were not run.

Two other ways were tried on the slice and dropped. Drawing each short landing
out to the minimum area had no effect, since the router replaced it with its
own patch. Letting routed wires of other nets block every layer of the stacks
left 10 slice pins without a stack, and the router then made new pieces there.
Only the lowest trunk layer is blocked now.

Second pass
-----------

The eight pieces left above came from two causes. Four cells were boxed in
by trunk or edge cells, and the move could push only one cell off the trunk.
The M3 pieces at ``clk_trunk_pad_clk_tap_channel0_3`` were not a row effect.
Its Y pin is a vertical M1 bar 18 nm wide, and at even sites the bar's centre
lies 15 nm from the nearest M1/M3 track. The drawn stack took that track,
which left the M3 via over the pin by 3 nm, and the router moved it to the
track 21 nm on the other side, where the M3 piece misses the pin and only
gets the landing allowance (0.019 um). At odd sites the step is 3 nm.

The ECO at the top now works like this (the slice keeps the first pass's
settings, set in ``flow/top/finish.tcl``):

* A cell may push up to six cells along the row. A cell off the trunk moves
  just far enough, and a trunk cell of the same chain moves by the whole
  move, so the gap between the chain's pins stays as it was.
* A pushed cell carries its pin and obstruction shapes in the stack
  blockages, so its old place is free for the moved cell's stacks.
* At the piece's pin, an M2 step of a quarter pitch (9 nm) or more, or an M3
  step of half a pitch or more, no longer counts as straight.

::

    trunk eco: 25 pieces before
    trunk eco round 1: cells moved for straight stacks: 26 (...)
    trunk eco round 1: 68 nets routed again, 11 pieces left
    trunk eco round 2: 19 nets routed again, 3 pieces left
    trunk eco round 3: cells moved for straight stacks: 5 (clk_trunk_pad_clk_trunk_riser0_2 clk_trunk_pad_clk_trunk_riser0_1 _48028_ _48029_ clkbuf_leaf_26_clk_core)
    trunk eco round 3: 13 nets routed again, 2 pieces left

``clkbuf_0_clk_core`` moved east with ``clk_trunk_root``, the riser pad
``riser1_2`` with ``riser1_1``, ``clkbuf_leaf_1_pclk`` four sites east off the
west strap with its gate copy and four flops, and ``riser0_2`` thirteen
sites west with ``riser0_1`` and two logic cells. The layout before is
commit eaa0cba (the same layout as 823be23), and after is 2c94511.

=======================================  ==================  ==================
Figure                                   before (eaa0cba)    after (2c94511)
=======================================  ==================  ==================
Top trunk pieces, range                  8, 0.046-0.111 um   2, 0.058-0.095 um
Top trunk length in all                  0.7 um              0.2 um
held_tracks, padding                     PASS, PASS          PASS, PASS
Router violations, ECO routes            0                   0
ECO global route, edges over capacity    2 by 2 tracks       5 by 7 tracks
Global route overflow, top route         5 (4 channel)       5 (4 channel)
Top setup / hold, finish                 +45.2 / +16.4       +45.2 / +16.4
Flat setup / hold (func)                 +45.2 / +10.6       +45.2 / +10.6
Flat setup / hold (shift)                +320.2 / +10.6      +320.2 / +10.6
Flat skew / insertion, clk_core          56.8 / 427.9        57.1 / 429.1
Flat skew / insertion, pclk              13.1 / 124.0        13.2 / 124.1
Top cells, final / hold ECO cells        39,080 / 184        39,082 / 186
=======================================  ==================  ==================

The ECO's global route row gives the worst round, and every edge over the
adjusted capacity had free tracks. The route stage was not run again, so
its overflow is the one above. ``check-clock-tree``, ``check-flat-timing``,
``check-scan-top`` (36,869 flops on 20 chains) and ``check-gate-copies``
(12 items) pass. The slice's finish stage ran again on the changed script,
and ``make slice-gds slice-views`` rewrote no stamp but the finish stage's
own. Its databases, GDS and views are byte-identical.

Two pieces remain:

* ``clknet_leaf_26_clk_core`` M5 0.095 um at 46.704 24.757 is new. The cell
  ``clkbuf_leaf_26_clk_core`` moved in each round, and the router still
  leaves an M5 run to an M6 wire on a track that other nets use. A fourth
  round moved it again and left the same two pieces, so it was dropped.
* ``clk_leaf_pad_clkbuf_leaf_62_clk_core_1_out`` M3 0.058 um at 27.180
  138.763 stays. At its place the drawn stack is straight (M3 step 3 nm,
  landing at y = 138.960 um), but the router drops it and reaches its M6
  wire at 138.768 um with an M3 piece of 0.058 um against 0.057. Every
  other place in the row loses the stack of A (west) or of Y (east). A move
  to a neighbouring row was not tried.

The top's region utilization was not measured again.

The sign-off command, ``check-abstract``, ``check-models`` and ``doc-tables``
were not run on this layout, and the timing effect of the moved cells on their
own was not separated from the rest of the finish stage.

On the release base, and a third pass
-------------------------------------

The second pass ran on a top without the later fixes of the release (the ready
chain's cell names and the repair after the gate copies, commit 096b369). With
those, the top's placement and tree differ, and the same ECO goes from 10 pieces
to 4 in its first round and moves no cell in the next two (run release-1.1)::

    trunk eco: 10 pieces before
    trunk eco round 1: 12 nets routed again, 4 pieces left
    trunk eco round 2: cells moved for straight stacks: 0 ()

The four are classed in ``runs/release-1.1.rst``. A third pass let a cell that
finds no place in its row move to the row above or below, with that row's
orientation, switched on for the top alone. Its first round was the same as
before and its second again moved no cell and left the same 4 pieces, so the run
was stopped before it wrote a database and the change was not kept. A whole M4
step in place of a short one, and blocking the other M6 track of
``clk_channel1``, were not tried.
