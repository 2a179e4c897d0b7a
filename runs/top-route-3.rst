top-route-3 to top-route-6: port buffers, channel taps, denser straps
=====================================================================

These runs answer the first whole top sign-off (signoff-top-1) and the own clock
tree check. Each rebuilt the top from placement with one change more than the last.

* top-route-3 buffers every output at its port and sets ``scan_en`` and ``test_mode``
  free for design repair only (commits 3f96bc3, 1b577cc). Flat skew rose to 100.0 ps,
  at the limit: the channel registers under slice 3 hung from the top tree, 400 um
  east of its root.
* top-route-4 gives each channel stretch under a slice a clock tap fed from the
  trunk's spine beside that slice (commit 4e1afb8).
* top-route-5 halves the strap pitch of M8 and M9 to 10.24 um and fills the chunk
  buffers' stacks with cuts, for the drop (commit 4cd3024).
* top-route-6 moves a clock gate to its registers and hangs it on their stretch's tap
  (commit 4cd3024). It is the layout of signoff-top-2.

=========================  ===========  ===========  ===========  ===========  ===========
Figure (flow, finish)      top-route-2  top-route-3  top-route-4  top-route-5  top-route-6
=========================  ===========  ===========  ===========  ===========  ===========
Setup WNS at SS            +58.9 ps     +73.1 ps     +87.8 ps     +87.4 ps     +96.0 ps
Hold WNS at FF             +8.8 ps      +6.2 ps      +0.3 ps      +10.3 ps     +8.9 ps
Flat skew at SS            66.4 ps      100.0 ps     55.2 ps      90.5 ps      96.4 ps
Flat insertion at SS, max  434 ps       468 ps       429 ps       465 ps       464 ps
Global route overflow      1            1            2            7            4
Router violations          0            0            0            0            0
=========================  ===========  ===========  ===========  ===========  ===========

The skew is not settled. In top-route-5 and top-route-6 the latest pin is again a
send register of stream 3 (``u_scatter.g_stream[3].u_stream.send_data``), whose 50
registers the placer spreads from the west region to the north margin and the
channel, 200 um apart behind one clock gate. The tap of the top tree is balanced on its
registers' mean, so such outliers set the skew. The flat skew of top-route-6 passes
with 3.6 ps to spare; keeping those registers together is open.

Own checks on top-route-6 (``make own-checks``): flat timing passes in both modes at
all corners (setup +92.5 ps, hold +7.4 ps at FF), insertion 463.9 ps, skew 96.4 ps,
scan shift through all 20 top chains (34,757 flops) and the four slice chains, SLVT
0%, top region utilization 50.7%, channels 8.03 um, and the four-state run. The
trunk rule fails on 330 jogs of at most 0.27 um beside via stacks (10.3 um in all),
and on 29 jogs in the slice.

top-route-7 keeps the chunk buffers' stacks to four rows and widens the M9 straps to
2.4 um (commit f1e90bc), after DRC in signoff-top-2. At the finish stage it reads setup
+77.0 ps at SS, hold +10.4 ps at FF and a flat skew of 67.4 ps, insertion 435.4 ps
(latest pin a send register of stream 0). The own checks on it pass but for the trunk
layer rule, which fails on 298 jogs of at most 0.18 um (9.7 um in all). It is the
layout of signoff-top-3.
