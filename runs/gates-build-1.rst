gates-build-1: both levels rebuilt with gated macro clocks
==========================================================

Both levels were built from the gated RTL (commit 22ff7c5) with release 1.2's layout
scripts and the gate steps (commits 80dcad5 and 71ca3a1): each wrapper gate placed
beside its memory's clock pin after global placement, the slice's clock stage walking
through each memory's own gate (run slice-cts-gates-1), and a balance step that may
move a gate's clock pin up its branch. Four builds followed, each with the fix that
the one before called for. Stage figures are the flow's own, at SS and FF with both
corners loaded, which reads the top's output budgets more pessimistically than the
sign-off (README, Open).

Build 1: the gates in
---------------------

Every gate was legalized within 2.5 um of its pin in the slice. At the top the rows
beside the chunk buffers' clock pins are cut, since the gaps between the buffers are
narrower than the tap step's 14 um row minimum, so the gates stand at the nearest rows,
11 to 34 um away. The tree builder roots every clock net it builds, so it put one
BUFx12f between each gate and its pin. The balance step moved no gate: the memory
pins already lay at the registers' mean arrival::

    memory clock balance: 6531 register clock pins, mean arrival 237.5 ps
    u_bank0.u_macro/clk: 234.6 ps, gate and buffer 68.9 ps, kept, 234.6 ps on clknet_leaf_25_clk_core
    memory clock balance: 10881 register clock pins, mean arrival 429.6 ps
    u_scatter.g_sorted\[0\].u_sorted.u_macro/rclk: 442.6 ps, gate and buffer 85.0 ps, kept, 442.6 ps on clknet_leaf_28_clk_core

``check-clock-tree`` read 426.2 ps of insertion and 55.7 ps of skew over 36,946 pins
with all 32 memory pins, and at most 37.5 ps of slew at a memory pin at TT. The
sign-off's power check on the slice alone gave 22.08 mW. Two faults showed:

* The pin placer had moved 100 of the slice's pins and 325 of the top's against
  release 1.3, so both abstracts differed from the chip's. Commit af6c15b places them
  from tables of release 1.2's places (``flow/slice/pins.txt``, ``flow/top/pins.txt``,
  written by ``flow/pin_places.tcl``). A first try with ``place_pin`` widened the
  0.069 um M6 pins to 0.070 um, so each box is now drawn as listed, and both
  abstracts came out byte-identical to release 1.3's.
* The trunk ECO left 3 pieces below the trunk layers in the slice and 3 at the top,
  which ``check-rules-slice`` fails::

    FAIL trunk_layers: 4 pieces below M5 outside via stacks, ... clknet_2_1__f_clk_core M2 0.208 um at 49.819 138.690; ...

Builds 2 and 3: the trunk pieces
--------------------------------

On the slice of build 2 (pins from the tables) the finish stage was run on the same
routed database with eight sets of the trunk ECO's options. Every set left pieces:

==========================================================  ============
Options added to the slice's (push 6 cells, second try)     Pieces left
==========================================================  ============
none (release 1.2's slice)                                  4
all of the top's (strict stacks, push chains, upper links,  1
clear crossing, wanted tracks)
all of the top's, 6 rounds                                  1
upper links, clear crossing, wanted tracks                  3
strict stacks, push chains, upper links, clear crossing     1
push chains, upper links, wanted tracks                     1
strict stacks, push chains, upper links, wanted tracks      1
strict stacks, upper links (with or without wanted tracks)  4
==========================================================  ============

The last piece always stood at a leaf buffer's input and the input of the copy that
drives its gates (``flow/gate_drivers.tcl``), two pins of one trunk net 0.57 or
0.64 um apart::

    clkbuf_leaf_23_clk_core BUFx8_ASAP7_75t_L A box 47.7 71.577 47.78 71.793 FIRM
    clkbuf_leaf_23_clk_core_gates BUFx6f_ASAP7_75t_L A box 46.998 71.314 47.064 71.516 FIRM
      clknet_3_1__f_clk_core M4 0.082 um at 47.689 71.664

Commit 6ec9b0f keeps two pins of one trunk net 1 um apart at the clock stage, not
0.5 um, and gives the slice every remedy of the top's ECO: the slice then ended with
no piece. The top of build 3 still left 2, again at a leaf buffer and its copy, here
0.27 um apart, closer than the clock stage's fallback of 0.25 um could refuse.

Build 4: copies apart from their drivers
----------------------------------------

Commit dde3763 places each copy 2 um from its driver toward its gates instead of on
the driver's site. Both levels' ECOs then ended clean::

    trunk eco: 7 pieces before
    trunk eco round 2: 3 nets routed again, 0 pieces left
    trunk eco: 11 pieces before
    trunk eco round 3: 10 nets routed again, 0 pieces left

==============================  ==========  ==========  ==========  ==========
Figure (flow, final stage)      Build 1     Build 2     Build 3     Build 4
==============================  ==========  ==========  ==========  ==========
Slice setup SS / hold FF        +48.2 /     +66.3 /     +66.5 /     +71.3 /
                                +10.1 ps    +7.1 ps     +9.5 ps     +9.6 ps
Top setup SS / hold FF          +46.1 /     +25.1 /     .           +33.2 /
                                +17.1 ps    +12.5 ps                +12.2 ps
Top cells                       41,362      40,779      .           40,781
Gate enables, top, setup        +250.8 ps   +212.5 ps   .           +204.5 ps
Trunk pieces, slice / top       3 / 3       4 / 1       0 / 2       0 / 0
Top global route overflow       3 (3)       2 (2)       .           6 (4)
(edges, in the channel)
Router violations               0           0           0           0
Abstracts as release 1.3's      no          yes         yes         yes
==============================  ==========  ==========  ==========  ==========

The top's worst path at the final stage of build 2 is release 1.3's, from the core
reset synchronizer to ``ras3_valid``. The global route's overflow edges are each one track
over the adjusted capacity, at the channel's west end (x = 79 to 83 um) and once at
x = 139 um, and the router left no violation; release 1.2 had none there. Build 3's top
was not taken past the finish stage.

Build 5: the release build's top
--------------------------------

Builds 2 to 4 placed the top with six threads, and the first clean-checkout build of
commit d73df5b, with the flow's eight, gave another top placement and another trunk.
Its ECO left three pieces and the run was stopped in the slice's sign-off::

    trunk eco round 3: 36 nets routed again, 3 pieces left
      clknet_0_clk_core M3 0.058 um at 3.096 9.739
      clknet_leaf_3_clk_core M5 0.224 um at 41.232 20.020
      clknet_leaf_3_clk_core M5 0.127 um at 39.072 17.941

The first piece is at the output of the top tree's root buffer, which the tree
builder had put right beside the tap that feeds it, in the rows at the south-west
corner that the trunk's root and pads fill. The clock stage had left one cell there
without a stack (``left without a stack: 1``). On the routed database of build 5,
six rounds and then six rounds with moves of up to 32 sites left that piece alone;
the placer's second seed left one piece after three rounds and none after four.
Commit ac6440f moves a buffer that a tap feeds from within 1 um to 3 um east of the
tap at the clock stage, and lets the top's ECO move a cell up to 32 sites in up to
six rounds:

===========================================  ======================  ============
Top of build 5 (eight threads)               Change                  Pieces left
===========================================  ======================  ============
finish stage as built                        none                    3
finish stage again                           6 rounds                1
finish stage again                           6 rounds, 32 sites      1
placer seed 2, from placement                3 rounds                1
placer seed 2, finish again                  6 rounds, 32 sites      0
clock stage with the root moved              3 rounds                1
the same, finish again                       6 rounds, 32 sites      0
===========================================  ======================  ============

The layouts depend on the thread count of the placer, so a release is built with the
flow's own eight threads (``THREADS`` in ``tools/tools.mk``), as make gives them.
