Top placement: channel regions and the detailed placer
=======================================================

The first placements of the top put the fill streams' pipeline registers in
the south channel through placement regions, one stretch of channel under
each slice. Global placement kept them there, but setup came out at
-1460 ps, all of it on the paths from the channel registers into the slices.
The worst path had two unbuffered nets of 70 fF:

.. code-block:: text

   u_scatter.g_stream[3].u_channel.g_stage[1].data_q[35]/QN   419.0   419.0
   _32494_/Y (INVx1_ASAP7_75t_R)                             1325.8  1744.8
   u_slice3/fill_data[35] (isb_slice)                          447.5  2192.3
   slack (VIOLATED)                                                    -1460.1

The detailed placer fences every region against the cells outside it. The
inverter between the register's QN and the slice pin, and the repair
buffers on the channel nets, belong to no group, so legalization moved them
up to 420 um out of the channel (HPWL +53%). We now use the regions to steer
global placement only and remove the groups and regions before repair and
legalization. Legalization then moves no cell more than 65 um, and only a
handful of channel registers end up outside their stretch.

A first run without any regions had shown the other half of the problem.
Timing-driven global placement spread the west region's logic into the
north margin over the slices, and the fill path of slice 1 crossed the die
four times (-2046 ps). The north margin is now an exclusive region that
holds only the four gates that drive ``ras{k}_valid``.

.. list-table::
   :header-rows: 1

   * - run
     - regions
     - setup WNS (ps)
     - setup TNS (ps)
   * - no regions
     - none
     - -2045.6
     - -70315
   * - fenced
     - kept through legalization
     - -1460.1
     - -101778
   * - steering
     - global placement only
     - +34.8
     - 0

These three runs used the 16-leaf slice and the first top netlist, with
ideal clocks and the slice's timing view written from its placed database.
After the slice moved to eight leaves and the top was synthesized again, the
same flow gave -107.7 ps (TNS -535.9 ps, hold +15.3 ps). The worst ends are
the slices' ``scan_out`` ports in the functional mode, whose unregistered
wire from slice 3 to the west edge is about 400 um and takes 350 ps after
buffering. Next come an adder chain in ``u_alloc`` (-49 ps) and the path
from ``u_ingress.queue_read_ptr`` into ``u_alloc.group_words`` (-31 ps).

Not checked: clock tree, routing, IR drop and the power grid check. Every
figure rests on the slice's abstract and on views that have ideal clocks
inside the slice.
