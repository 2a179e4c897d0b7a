grade-1g-build-3: the top's last trunk pieces
=============================================

Layout I of release 1.2 (run grade-1g-build-2, built from commit 6c44b28) left two
pieces of ``clknet_leaf_8_clk_core`` below M6 outside a via stack after the top's
finish stage, both at ``clkbuf_4_7__f_clk_core/A``, and the trunk item of the product
rules stayed open in ``signoff/pending``. This run traces the cause and closes it in
the finish stage's trunk ECO (``flow/trunk_eco.tcl``, ``flow/trunk_layers.tcl``,
``flow/trunk_links.tcl``). Every trial below reran only the top's finish stage
(``flow/top/finish.tcl``, 8 threads, about 70 s each) on layout I's routed database,
whose route stage is unchanged; the slice's finish stage was rerun on its own routed
database as well.

The two pieces
--------------

The wires around the pin in the final database of layout I::

    clknet_leaf_8_clk_core   M6  75.392 193.664 77.212 193.696   (the router's M6 wire)
    clknet_leaf_8_clk_core   M5  77.184 193.652 77.208 193.736   (M5 track x = 77.196)
    clknet_leaf_8_clk_core   M4  77.184 193.680 77.277 193.704   (the 0.088 um piece)
    clknet_leaf_8_clk_core   M3  77.256 193.683 77.274 193.716   (the pin's M3 track)
    clknet_leaf_22_clk_core  M5  77.280 193.476 77.304 194.232   (a leaf net's riser)

The ECO had drawn a straight stack at x = 77.301 um in its third round. The drawn
stacks keep clear of other nets' routed wires on M6 only, and the leaf net
``clknet_leaf_22_clk_core``, which the round did not route again, ran its M5 riser on
the track over the pin, across the drawn stack's M5 metal. The router settled that
clash by routing the trunk net again around the riser, with a step of 0.069 um on M4
to the next free M5 track, which is longer than the rule's landing allowance of
0.060 um.

Trials
------

=====  ==========================================================  ================================
Trial  Change in the finish stage's trunk ECO                      Pieces after rounds 1 / 2 / 3
=====  ==========================================================  ================================
--     layout I as released (grade-1g-build-2)                     11 / 6 / 2
A      other nets whose wires lie across a drawn stack, or          7 / 1 / 1
       nearer than its gap, lose their wires and are routed
       again with the round's nets (``trunk_clear_crossing``)
B      A, and a landing of one net within 2 um of another           7 / 1 / 1
       drawn landing takes that landing's M6 track
C      A, and the M6 stretch between two landings of a net          7 / 1 / 1
       within 2 um on one track counts as stack metal for A
D      C, and the links keep the clock nets' double spacing,        7 / 1 / 1
       and a landing whose patch has no free side is left to
       the router's own patch
E      D, and obstructions on M4 and M5 around the stacks of        15 after three
       pins that held a piece before, for the round's route
F      D, a cell moved again goes to a place it has not held,       1 after five
       and five rounds
G      D, and the stack of a pin under a piece lands on the M6      9 / 0
       track on which the router ran the net past the pin
       (``trunk_wanted_tracks``)
H      G without C's stretches                                      9 / 0
I      H without A                                                  9 / 2 / 0
=====  ==========================================================  ================================

Trial A cleared ``clkbuf_4_7__f_clk_core/A``, and one piece of
``clknet_3_0__f_clk_core`` (M5, 0.111 um) stayed at ``clkbuf_leaf_6_clk_core/A``. Its
stack landed on the M6 track at y = 132.688 um, while the router ran the net past the
pin on the track at 132.816 um and came down to the stack with an M5 step. B aligned
nothing new (the two landings there already shared a track), and C routed one more
net again in the last round with the same result; both were taken back, C after H
showed that G did not need it.

The upper link of that pin was refused in trials A to C for two causes in
``flow/trunk_links.tcl``: ``stack_patches`` returned an empty list both for a stack
that needs no patch and for one whose patch has no free side, so a stack with no
patch to draw lost its link; and the link kept only the layer's spacing from the
clock nets, whose non-default rule ``CTS_NDR_0`` doubles it (0.064 um on M6 and M7),
so the router rebuilt such links. D mends both. It drew the link, but the router still
came down on its own track, so the piece stayed.

E forbade the lower layers beside the stacks, and the router stepped on M2 and M3
instead (15 pieces); F walked the cell along its row and left a piece at each
place. Both were taken back.

G gives the router's track to the stack. Before a round's wires are removed, the ECO
notes the M6 tracks on which each net under a piece runs within 0.3 um of its pin, and
the stack of that pin pays 500 more (in nanometres of steps) for a landing on any
other track. The pin's M1 shape spans several M2 tracks, so a straight stack can
start higher on the pin and land on the router's track with every step within its
allowance. G and H leave no piece after their second round, and I shows that the
wanted track does so without A as well, in its last round. The flow takes H (commit
8ff3a2e), which ends a round before I.

Result
------

The product rules check on H's final top::

    PASS held_tracks: M7 tracks at 0.016 + k * 0.064 um, 7984 over the outline, 1996 held, ...
    PASS trunk_layers: 121 trunk nets from clk_core, pclk on M6-M7, 699 leaf nets left out, 1940 lower pieces in via stacks ...
    PASS padding: 19666 padded cells (182 masters) clear by a site on each side

==========================================  ================  ================
Figure (the finish stage's own report)      layout I          H
==========================================  ================  ================
Trunk pieces after the trunk ECO            2                 0
Nets routed again by the trunk ECO          23 + 28 + 6       89 + 58
Hold buffers of the hold ECO                210               209
Setup WNS, SS                               +65.3 ps          +62.9 ps
Hold WNS, FF                                +13.4 ps          +12.8 ps
Insertion delay, SS (min / max)             206.2 / 437.5 ps  206.2 / 437.6 ps
Flat skew, SS                               55.5 ps           56.2 ps
Cells / cell area                           40,001 / 6,688    40,000 / 6,688
Router violations at the end                0                 0
==========================================  ================  ================

The slice's finish stage sets none of the new options, and its final DEF came out
byte-identical to layout I's. The release figures of this layout come from the
whole sign-off on a clean checkout (``runs/release-1.2.rst``).
