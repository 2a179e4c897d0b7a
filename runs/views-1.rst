views-1: the top's hand-off views and their two checks
======================================================

``make views`` was run from an empty ``build/views`` on the top-route-8 and
slice-route-7 databases, with four threads. It wrote the 14 files in 1 min 54 s:
the GDS, netlist and SPEF copies, the abstract, six models and the two mode SDCs.
The GDS is byte for byte ``build/isb_top/final.gds``, the file that
``signoff/isb_top.toml`` gives sign-off. No GDS hash was kept by signoff-top-4, so
that it is the same file as in that run rests on the build being unchanged since.
A second ``make views`` reran nothing.

Abstract
--------

The router's own abstract (``write_abstract_lef -bloat_occupied_layers``) covers M7
with one rectangle over the whole outline, which hides every held track. The
abstract stage replaces that rectangle with strips between the held tracks, each
gap being the track's wire plus M7 spacing on both sides::

    held M7 tracks: 1996, every 0.256 um from 0.016 um
    abstract: 1996 held tracks open on M7 in 1996 strips, gaps of 0.096 um

The first abstract with strips still could not be used. In a scratch chip twenty
microns wider than the block, the global router took both test nets round the
west end of the block instead of over it. With the die cut to the block's width,
the detailed router put the net of the held track on it and flagged metal spacing
on both sides, because the kit asks 0.072 um from metal wider than 0.033 um and
the strips are 0.160 um wide. Every M7 shape of the routed top is 0.032 um wide
(4,157 of them one track from a held track, the rest two), so the strips now carry
``DESIGNRULEWIDTH 0.032``, and ``check-abstract`` checks both that and the
spacing of every routed shape. The route trial became part of the check.

===============================  ==============  ===============  ==============
Abstract                         held_tracks     held_clearance   route_clean
===============================  ==============  ===============  ==============
Router's own, M7 whole           FAIL, 1 shape   FAIL             2 violations
Strips, no design rule width     PASS            FAIL             3 violations
Strips, ``DESIGNRULEWIDTH``      PASS            PASS             0 violations
===============================  ==============  ===============  ==============

With the final abstract, ``route_tracks`` reads
``held on held track 999 (x 255.760), between on held track 1000 (x 256.016)``.
The net that enters between two held tracks jogs on M6 below the block to the
next free held track, and the other net moves one held track west to let it pass.

Models
------

The models were written from the flat hierarchy, one mode and corner a session.
Each session warned that the model leaves out the exceptions that end at pins,
which here are the reset bounds to the register pins (the warning is quoted in
``tools/README.rst``).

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

Checks
------

====================  =============================  ====================================
Check                 Input                          Result
====================  =============================  ====================================
``check-abstract``    ``build/views/isb_top.lef``    6 and 2 passed
``check-abstract``    the router's own abstract      ``FAIL held_tracks``, 1 shape (x
                                                     0.000-511.002), and 3 more fails
``check-abstract``    strips without a design rule   ``FAIL held_clearance``,
                      width                          ``FAIL route_clean`` (3 violations)
                                                     and ``FAIL route_tracks``
``check-models``      the four SS and FF models      12 passed, worst model - flat
                                                     -1.33 ps (clock-to-output,
                                                     ``ras1_valid``, shift at SS)
``check-models``      the SS ``func`` model in       ``FAIL clock_to_output/func/fast``,
                      place of the FF one            -383.06 ps at ``ras0_last``, and
                                                     setup and hold at FF
====================  =============================  ====================================

``make own-checks`` then ran every own check with the two new ones in 1 min 6 s.
All passed but the trunk layer rule at both levels, which fails on the 22 and 274
jogs listed in ``signoff/pending``, as before. The product rules
gave the same three items after their held-track code moved into
``checks/held_tracks.tcl``.

Not checked: the typical models, the reset, scan and test ports of every model, the
two mode SDCs beyond being read back by the timer, and the supply pins in a chip
router. The abstract keeps the router's full obstruction on M8 and M9 over the
supply pins, as the slice's abstract does on M6.
