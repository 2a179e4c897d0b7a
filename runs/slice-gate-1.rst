slice-gate-1: placement gate on good and bad inputs
===================================================

``make slice-gate`` runs ``flow/gate.tcl`` on the placed slice in both modes. It
fails on a gap that ``check_setup`` finds (unconstrained endpoints, unclocked
registers, loops), on a constraint that names an object the timer cannot find, on a
macro that is not fixed, lies outside the die, sits off the manufacturing grid or
overlaps another, on a supply pin with no net, on a supply grid in pieces, and on an
illegal placement.

On the placed slice of run slice-place-4 both modes pass (6 macros checked). It was
then run on two bad inputs made in a scratch folder:

* the SDC with ``ras_readyx`` added to the raster input ports: the log shows
  ``[WARNING STA-0366] port 'ras_readyx' not found``, which the Makefile turns into a
  failure,
* the database with ``u_bank0.u_macro`` unfixed and moved outside the die and
  ``u_bank1.u_macro``'s VDD pin disconnected: the gate ends with
  ``gate: FAIL with 6 faults`` (macro not fixed, outside the die, one supply pin
  unconnected, both grids in pieces, ``DPL-0033`` from the placement check).
