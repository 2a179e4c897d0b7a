grade-1g-build-2: the fixed outline, the slice's trunk ECO and the top's routing
================================================================================

With both outlines fixed at release 1.1's (commit 577d33e) we rebuilt the slice and the
top at 1.000 ns. The slice's finish stage, the top's route stage and the top's finish
stage each failed on a cause of its own, found in the stage's log or report, and each
fix below went into the next build. All builds use ``make THREADS=7`` or ``8``.

Slice finish: padding and the last trunk piece
----------------------------------------------

The first slice on the fixed outline stopped in its finish stage::

    [WARNING DPL-0011] Padding check failed (1).
     u_tree.u_subtree.halves.half\[1\].u_subtree.u_node.slot1\[45\]$_SDFF_PP0_
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The trunk ECO had pushed this scan flop along its row for the leaf buffer beside it,
and left it one site from another padded flop. Two padded neighbours need a site each,
and the ECO kept one site where either was padded. Commit 4570b9f keeps a site for
each padded cell of a pair. The ECO then could not move the leaf buffer within its one
pushed cell, and one M2 piece of ``clknet_2_3__f_clk_core`` stayed through three
rounds. Commit 38f5594 lets the slice's ECO push up to six cells and try a second
stack, as the top's already does, and it ends with no piece after two rounds. The
slice's finish then gives +85.1 ps of setup at SS and +10.5 ps of hold at FF in the
flow, and the sign-off's timing groups alone read +88.2 ps and +8.9 ps.

Top route: violations at the slices' south pins
-----------------------------------------------

Every top built on the rebuilt slice ended its route stage with 4 or 5 router
violations at the slices' south edge, where release 1.1 had none::

    Metal Spacing  net:_11234_ net:VSS   (134.1840, 18.8920) - (134.2280, 18.9010) on M5
    Short          net:_11498_ inst:u_slice2  (349.3650, 19.0080) - (349.4340, 19.0400) on M6

The power stage stops a channel M5 strap short of a slice's south pin when the strap's
centre line lies within a wire's pitch of the pin. With the slice's pins in new
places, straps stood beside pins instead, and the router reached those pins with an
M6 via whose pad entered the slice, or passed the strap's line end too closely.
Commit b395373 tests the strap's whole width, and commit 4f5c292 widens the reach to
two M5 pitches, because a strap is wide metal, which the kit keeps 0.072 um from a
wire: the last fault was ``u_slice1/fill_data[48]`` 0.068 um from a strap.

Top route: global route overflow
--------------------------------

The route stage's global route then left one to three gcell edges a track over their
adjusted capacity, each with free tracks, in different places of the west region:

==========  =====================================  ==========  ==========
Build       Change                                 Overflow    Router
                                                   edges       violations
==========  =====================================  ==========  ==========
E           strap test on the whole width          2 (M6)      1
F           reach of two pitches, placement        3 (M7)      0
            routability-driven
G           placement density 0.55 (not kept)      9           0
H           M6 and M7 adjustment 0.15              1 (M7)      0
I           M6 and M7 adjustment 0.10              0           0
==========  =====================================  ==========  ==========

F's placement was identical to the same run without the routability option (the same
cell count and slack after the clock stage), so the option was taken out again. The
last M7 edge of H lay at x = 52 um, y = 123 um, and two of its five nets were root
nets of gated clock trees, which the trunk rule keeps to M6 and M7. M7 loses every
fourth track to the held tracks and more to the grid's stacks in the west region, so
a quarter's adjustment left one or two tracks there. M6 and M7 hold no cell pin, so
the detailed router needs less of them held back, and I holds back a tenth (commit
c1fc116). Its route stage ends with no overflow and no violation, with +70.0 ps of
setup at SS and +3.3 ps of hold at FF before the finish stage's ECOs.

Top finish: the upper link search and the last trunk pieces
-----------------------------------------------------------

The finish stage's trunk ECO started from 17 pieces on I. In its second round the
upper link search walked every net's wires again for each window it tried, about a
minute each, and the round took over eight minutes. Commit 8cc4f1d gathers those
shapes once for each call; from the same route database it drew the same links at the
same places in about three minutes. One pin's search still ran for over ten minutes:
the search's grid spans both landings, and its nearest other landings lay far along
the net. Commit 02398f9 tries only landings within 20 um, and commit 2d64782 stops a
search after 4,000 states; the links of the second round came out the same.

The ECO then leaves 2 pieces after three rounds, both on one pin::

    trunk eco round 3: 6 nets routed again, 2 pieces left
      clknet_leaf_8_clk_core M3 0.028 um at 77.256 193.675
      clknet_leaf_8_clk_core M4 0.088 um at 77.173 193.680

The pin is ``clkbuf_4_7__f_clk_core/A`` in the north-east corner of the west region,
by slice 0. The cell drives four leaf buffers (``clkbuf_leaf_22``, ``_23``, ``_89``
and ``_90``), which abut it in the rows above and below, so six trunk pins and their
stacks lie within about a micrometre, among some twenty tie cells of the sorted
buffers' macro pins. The router brings the net on M6 to x = 77.2 um and steps down
on M4 to the M3 track of the pin, 0.069 um of centre line, which is within the step
allowance only at the pin and is a landing's 0.060 um higher up. The net's other
landings, its driver and another level-4 buffer, lie 30 um and more away, so the link
search has no landing to try. Three attempts left pieces:

==============================================  ==================
Attempt                                         Pieces left
==============================================  ==================
Three rounds (the flow)                         2
Five rounds (commit fe608af, taken back)        2
The placer's second seed (``TOP_SEED=2``)       4 after three
                                                rounds, and 3
                                                overflow edges at
                                                the route stage
==============================================  ==================

So layout I, with 2 pieces on one pin, goes to the release, and the item stays open
in ``signoff/pending``. Every other figure of I passed: no global route overflow,
no router violation after the finish stage's ECOs, +65.3 ps of setup at SS and +13.4 ps
of hold at FF in the flow.
