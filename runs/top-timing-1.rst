top-timing-1: the worst paths of the routed top
================================================

We read the ten worst setup and hold paths of the final databases of top-route-8
(commit ab690d1, the slice of signoff-slice-6) with ``make report-paths THREADS=4``
on commit e51827f. It times both modes at SS and FF, flat with the four slices and at
the top alone on the slice's timing views. Every slack is positive. Flat and top-alone
timing agree on setup at SS to the path, because the worst paths lie in the top's own
logic, and the flat hold is set inside the slices.

==============  ============  ============  ============  ============
Mode, corner    Flat setup    Flat hold     Top setup     Top hold
==============  ============  ============  ============  ============
func, SS        +26.2 ps      +38.0 ps      +26.2 ps      +40.2 ps
func, FF        +353.7 ps     +10.4 ps      +352.0 ps     +12.4 ps
shift, SS       +236.4 ps     +38.0 ps      +236.4 ps     +40.2 ps
shift, FF       +643.9 ps     +10.4 ps      +643.9 ps     +12.4 ps
==============  ============  ============  ============  ============

Sign-off read +35.3 ps of setup at the top (signoff-top-4). It extracts its own
parasitics, where the report reads the flow's ``final.spef``. We did not look further
into the 9 ps between them. Its hold (+12.6 ps) matches the report's.

Classes
-------

The ten worst paths of each list fall into six classes. Only the first two limit
the clock.

=========================  ==========  ============================  ===============
Class                      Worst       Limited by                    Comes from
=========================  ==========  ============================  ===============
Allocator slice sums       +26.2 ps    20 cells of adder, 38 ps of   Top tree
                                       skew                          (buffering)
Ingress pointer into the   +56.1 ps    Fanout of one pointer bit,    Buffering
group sums                             then 9 full adders 
Port budgets at FF         +352.0 ps   Fixed 445 and 500 ps budgets  Constraints
Reset bound in shift       +236.4 ps   Buffered wire from the west   Buffering
                                       end to the channel streams
Scan hops in the slices    +10.4 ps    The slice's hold margin       Slice tree and
                                                                     hold repair
APB and scan inputs        +12.4 ps    Hold buffering of inputs      Hold buffering
=========================  ==========  ============================  ===============

**Allocator slice sums.** Seven of the ten worst paths at SS run from the group sums
(``u_alloc.group_words``) into the slice sums and overflow flags
(``u_alloc.total_words``, ``u_alloc.overflow_slice``)::

    setup func  slow flat    +26.2   -38.0    20    4    0%  clk_core   u_alloc.group_words[118]$_SDFF_PP0_/QN -> u_alloc.overflow_slice[3]$_SDFFE_PP0P_/D
    setup func  slow flat    +27.2   -42.7    19    4    0%  clk_core   u_alloc.group_words[73]$_SDFF_PP0_/QN -> u_alloc.total_words[33]$_SDFFE_PP0P_/D

The data path is a four-word sum, the add of the open batch and the compare, 870 ps
of logic through 11 ``FAx1`` with no wire to speak of. The group sums are clocked
behind ``u_alloc.u_sum1_gate`` and the slice sums straight from the tree, and the two
branches part at ``clkbuf_2_0_0_clk_core``::

     3    8.7   17.3   44.9  266.4 ^ clkbuf_2_0_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
     1    2.7   25.1   30.4  388.5 ^ u_alloc.u_sum1_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
                30.3    1.8  456.2 ^ u_alloc.group_words[118]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                27.9    0.7 1495.5 ^ u_alloc.overflow_slice[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                       33.7 1496.2   clock reconvergence pessimism

Without derates the group sums' clock pins see 434 to 438 ps and the slice sums' 424
to 434 ps, so the tree itself is balanced to about 10 ps. The rest of the 38 ps is the
5% derate on about 180 ps of tree that the two paths do not share. The slice sums'
own paths have 176 ps to spare, so delaying their clock costs nothing there. A timer
what-if on the final database, with the clock wire into those 10 registers given 10,
20 and 30 ps more, moved the worst setup from +26.2 to +35.0, +44.5 and +54.0 ps. At
30 ps the scan hops into them fell to -6.9 ps of hold, which hold repair in the tree
stage would pad.

**Ingress pointer into the group sums.** Three of the ten start at
``u_ingress.queue_read_ptr``, which selects the head descriptor's tile counts for the
group sums. The bit fans out to 8 and then 29 loads before nine full adders, and one
``INVx1`` drives its 8 loads with a 148 ps slew::

     8   11.8  148.5   72.7  653.3 ^ _35171_/Y (INVx1_ASAP7_75t_L)
    29   33.5   77.4   70.0  723.2 ^ rebuffer903/Y (BUFx6f_ASAP7_75t_L)

Repair leaves paths above its 10 ps margin alone. A larger inverter there gains only
1.2 ps in the timer, so the class is depth more than sizing. Over the trials below it
read from +31.8 ps to above the ten worst.

**Port budgets at FF.** At FF the raster ready inputs into the slices, ``rec_valid``
into the ingress and the reset gate of ``ras*_valid`` lead both lists, because their
445 and 500 ps budgets do not shrink with the logic. They have 350 ps to spare.

**Reset bound in shift.** In shift the test mode passes ``rst_core_n`` around its
synchronizer, and the 1,111 ps bound on the reset then leads setup at both corners. The
reset runs from the west region to the stream registers under slices 1 to 3 through 17
to 19 cells, 10 to 14 of them buffers and inverters::

    setup shift slow flat   +236.4       -    18   11    5%  path_delay rst_core_n -> u_scatter.g_stream[3].u_stream.send_data[8]$_SDFF_PP0_/D

**Scan hops in the slices.** Flat hold at FF is set by scan hops of ``u_fill`` in every
slice, a flop's output straight into the next one's SI pin, here between two clock
gates of ``u_fill``. They read the same in both modes and in all four slices, and the same as the
slice's own sign-off (+10.3 ps, signoff-slice-6), so the top adds nothing::

    hold  func  fast flat    +10.4   -11.7     0    0    1%  clk_core   u_slice0/u_fill.g_tile[15].held[20]$_SDFF_PP0_/QN -> u_slice0/u_fill.write_data[45]$_SDFF_PP0_/SI

**APB and scan inputs.** At the top alone, hold at FF is set by the APB inputs into
``u_apb``, whose minimum input delay of 0 is met by an input buffer and one hold buffer.
At SS the scan input ``scan_in[11]`` into ``u_scan_stage`` leads flat hold (+38.0 ps),
with the scan stage clocked 51 ps after the mean arrival that its budget counts from::

    hold  func  fast top     +12.4    -8.6     3    2    0%  pclk       pwdata[8] -> u_apb.pwdata_q[8]$_SDFF_PP0_/D

None of the ten worst paths in any list crosses a slice pin, reaches a memory pin or
runs on the trunk. A wider query by hand over all 30,965 setup endpoints at SS (flat,
func) found the first path into a slice at +97.8 ps (``ras3_ready`` into
``u_slice3/u_raster``), the first memory pin at +168.2 ps
(``u_slice3/u_cursor1.u_macro/addr_in[4]``), and no path from a fill stream into a
slice within +218 ps. At FF the first memory pin reads +15.3 ps of hold.

Trials
------

We tried the fixes on scratch copies of the top, from ``place.odb`` of top-route-8
through the tree, routing and finish with the flow of commit e1f0bfb at 4 threads, one
change a copy. The copy without a change came out to the picosecond as top-route-8.
Setup and hold are the report's, skew, insertion and cells the finish stage's.

================  =========  =========  =========  =========  =========  =========  ======
Trial             Top setup  Flat       Top hold   Flat hold  Flat skew  Insertion  Cells
                  SS         setup SS   FF         FF         SS         SS
================  =========  =========  =========  =========  =========  =========  ======
No change         +26.2 ps   +26.2 ps   +12.4 ps   +10.4 ps   68.1 ps    444.6 ps   43,972
Setup margin 40   +71.4 ps   +77.3 ps   +14.9 ps   +7.9 ps    70.3 ps    447.4 ps   43,853
Setup margin 60   +45.1 ps   +45.1 ps   +14.8 ps   +10.4 ps   69.4 ps    446.1 ps   44,003
Setup margin 100  +64.9 ps   +65.2 ps   +14.6 ps   +9.4 ps    66.7 ps    443.2 ps   44,109
Skew, BUFx2 R     +59.5 ps   +64.5 ps   +15.2 ps   +10.4 ps   93.7 ps    471.2 ps   44,134
Skew, BUFx2 L     +29.3 ps   +29.3 ps   +14.9 ps   +10.4 ps   83.2 ps    459.9 ps   44,024
Margin 60 and R   +53.7 ps   +53.7 ps   +14.8 ps   +10.4 ps   98.2 ps    474.3 ps   44,219
================  =========  =========  =========  =========  =========  =========  ======

Every routing ended with no router violation. The figures do not follow the margin
in order, and with the low-threshold buffer the slice sums' clock came 24 ps later
while their data path came out 20 ps slower in that layout. One trial can therefore
be off by 20 ps or so either way, and only the gain over the unchanged top stands
out. The skew trial with ``BUFx2_ASAP7_75t_R`` also passed ``check-clock-tree`` and
``check-flat-timing`` in both modes.

In the trials with margins of 40 and 100 ps, flat hold at FF was set in both modes by
a scan input, ``scan_in[1]`` into ``u_ingress.entry[0].stored[125]``, at +7.9 and
+9.4 ps with about 40 ps of skew part. At the top alone the same path has at least 14.9 ps.
The flow repairs hold on the top with the slices as views, where this input counts
from another mean arrival than in flat timing, so flat hold of the inputs can drop
below the repair margin after any change of the top.

Proposed fixes
--------------

We propose a larger setup margin now. Every margin tried lifted the worst setup by 19
to 45 ps, for at most 137 cells more and without a cost in skew. We would take 60 ps, the
only one of the three that kept flat hold at +10.4 ps. In ``flow/top/cts.tcl``
(timing repair) and in ``flow/top/route.tcl`` (timing repair on the global routes)::

    set setup_margin 60

in place of ``set setup_margin 10``. The hold margins and ``flow/top/eco.tcl`` stay as
they are. The first sign-off after it should be read against this record, because the
gain holds only to the spread above.

The useful skew removes the allocator's skew part (-38.0 to -0.9 ps in the combined
trial), but it makes the slice sums the latest clock pins of both levels and spends 25
to 30 ps of the 100 ps skew target. We would take it only once that budget has room.
In ``flow/top/settings.tcl``, under the clock trunk settings::

    set skew_buffer BUFx2_ASAP7_75t_R

and in ``flow/top/cts.tcl``, ahead of the constraints behind the tree::

    # useful skew at the allocator's slice sums
    # The slice sums take their data from registers behind u_sum1_gate, on a
    # branch that parts from theirs at the second tree level, and the derates
    # on the unshared branches cost about 38 ps of setup at SS. A buffer ahead
    # of their clock pins gives it back. Their own paths have 170 ps to spare,
    # and hold repair below pads the scan hops into them.
    set skew_pins [get_pins {u_alloc.total_words*/CLK u_alloc.overflow_slice*/CLK}]
    set skew_nets [lsort -unique [lmap pin $skew_pins {get_full_name [get_nets -of_objects $pin]}]]
    foreach net $skew_nets k [lsearch -all $skew_nets *] {
        set loads [lmap pin $skew_pins {expr {[get_full_name [get_nets -of_objects $pin]] eq $net ? $pin : [continue]}}]
        insert_buffer -buffer_cell $skew_buffer -load_pins $loads -buffer_name clk_skew_alloc$k -net_name clk_skew_alloc$k
    }

It put one buffer on each of the 8 leaf nets that carry the 48 registers. The other
four classes need no fix.

Not run
-------

No sign-off ran on a trial, and no GDS was made of one. The product rules, the cell
mix and the scan shift were not checked on the trials, and the two timing checks only
on the skew trial with ``BUFx2_ASAP7_75t_R``. Each change was tried once. The what-if
figures are the timer's on the final database, without a new layout.
