slice-route-5: the slice after the drain-rate fix
=================================================

The return crossbar lost its output register and the arbiter gained a priority
class for first refills (commit de5b2ab), so the slice was rebuilt from synthesis to
fill, GDS and views with unchanged settings.

======================  ===============  ===============
Figure (flow, routed)   slice-route-3    slice-route-5
======================  ===============  ===============
Cells (no fill)         26,061           25,362
Setup WNS at SS         +92.3 ps         +95.2 ps
Hold WNS at FF          +11.0 ps         +4.2 ps
Insertion at SS         183 to 216 ps    185 to 223 ps
Skew at SS              33 ps            37.5 ps
Router violations       0                0
======================  ===============  ===============

The new one-cycle path from a bank's read data to a leaf queue did not become the
worst path. Hold at FF is thinner than before; flat timing was reported to lose 4 to
6 ps of hold inside a block, so it is watched in the top's flat run. Sign-off timing
was not rerun on this database.
