top-route-8: the top on the larger slice, with an ECO hold stage
================================================================

The slice grew to 101.52 x 171.18 um with its four-word leaf queues, and the top was
rebuilt on it from synthesis with the same scripts. Three things then needed a change.

* Routing left 8 violations at the slices' south edges: six channel M5 straps now ran
  up under south pins, and the router reached those pins by M6 vias whose pads broke
  into the slice. The straps stop 1 um short of the edge, with their vias and patches
  (commit 0bfb4b2).
* Flat timing found a scan input's hold 0.6 ps short at FF, after the trunk trim had
  moved the taps on the routed wires. The finish stage now repairs hold on the
  extracted wires by ECO: 1,581 cells, 3,502 nets routed again, no violation
  (commit ab690d1).
* Setup at SS fell to +26.2 ps, from +77 to +96 ps on the smaller slice.

==========================  ==============  ==============  ==============
Figure (flow, finish)       top-route-7     top-route-8,    top-route-8
                                            no ECO
==========================  ==============  ==============  ==============
Setup WNS at SS             +77.0 ps        +26.3 ps        +26.2 ps
Hold WNS at FF              +10.4 ps        +8.3 ps         +12.0 ps
Flat hold at FF             +7.8 ps         -0.6 ps         +10.4 ps
Flat skew at SS             67.4 ps         68.1 ps         68.1 ps
Router violations           0               0               0
==========================  ==============  ==============  ==============

Own checks on top-route-8: flat timing passes in both modes at all corners, insertion
444.6 ps, skew 68.1 ps, SLVT 0%, top region utilization 51.0%, channels 7.92 to
8.50 um, scan shift through all 20 top chains (36,869 flops) and the four slice chains
(6,531 flops), and the four-state run. The trunk layer rule fails on 274 jogs of at
most 0.22 um at the top and 22 of at most 0.23 um in the slice.
