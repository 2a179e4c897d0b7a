views-1: the top's hand-off views and their two checks
======================================================

``make views`` was run from an empty ``build/views`` on the top-route-8 and
slice-route-7 databases, with four threads. It wrote the 14 files in 1 min 53 s:
the GDS, netlist and SPEF copies, the abstract, six models and the two mode SDCs.
The GDS is byte for byte the ``build/isb_top/final.gds`` that signoff-top-4 judged.
A second ``make views`` reran nothing.

The router's own abstract (``write_abstract_lef -bloat_occupied_layers``) covers M7
with one rectangle over the whole outline, which hides every held track. The
abstract stage therefore replaces that rectangle with strips between the held
tracks, each gap being the track's wire plus M7 spacing on both sides::

    held M7 tracks: 1996, every 0.256 um from 0.016 um
    abstract: 1996 held tracks open on M7 in 1996 strips, gaps of 0.096 um

The models were written from the flat hierarchy, one mode and corner a session.
Each session warned that ``write_timing_model`` leaves out exceptions with ``-to``
(LPN-0006), which here are the reset bounds to the register pins.

====================  =============================  ====================================
Check                 Input                          Result
====================  =============================  ====================================
``check-abstract``    ``build/views/isb_top.lef``    5 passed: outline, held_tracks,
                                                     held_clearance, pins (334 signal
                                                     pins, VDD and VSS on M9), cover
                                                     (62,573 routed M7 shapes in 1,996
                                                     strips)
``check-abstract``    the router's own abstract      ``FAIL held_tracks``, 1 shape (x
                                                     0.000-511.002), and
                                                     ``FAIL held_clearance``
``check-models``      the four SS and FF models      12 passed, worst model - flat
                                                     -1.33 ps (clock-to-output,
                                                     ``ras1_valid``, shift at SS)
``check-models``      the SS ``func`` model in       ``FAIL clock_to_output/func/fast``,
                      place of the FF one            -383.06 ps at ``ras0_last``, and
                                                     setup and hold at FF
====================  =============================  ====================================

The first comparison ran the model side without derates. ``rec_ready``, the one
output looked at then, came out 35 ps early at its latest end and 29 ps late at its
earliest (about 5% each way), while the 39 inputs looked at agreed exactly. The
model's clock-to-output arcs are nominal and its checks already hold the derates,
so both sides now set the SDC's 5% derates, and every output agrees to 1.4 ps.

==============================  ===================  ===================
``func`` at SS, model - flat    Model without        Both sides with
                                derates              derates
==============================  ===================  ===================
``rec_ready`` latest            +35.25 ps            -1.30 ps
``rec_ready`` earliest          +28.93 ps            -0.11 ps
==============================  ===================  ===================

``make own-checks`` then ran every own check with the two new ones. All passed but
the trunk layer rule at both levels, which fails on the 22 and 274 jogs listed in
``signoff/pending``, as before. The product rules gave the same three items after
their held-track code moved into ``checks/held_tracks.tcl``.

Not checked: the typical models, the reset, scan and test ports of every model, the
two mode SDCs beyond being read back by the timer, and the abstract in a chip
router. The abstract keeps the router's full obstruction on M8 and M9 over the
supply pins, as the slice's abstract does on M6.
