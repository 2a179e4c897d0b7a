route-overflow-1: the top's global route overflow, counted on the route's own markers
=====================================================================================

Release 1.1 up to its second cut listed the top's route stage as leaving two gcell
edges over capacity in its global route, one of them in the south channel (22 tracks
used of 20 at x = 82.65 um). The route stage counts the edges itself, from the
congestion report that the global router writes, and prints::

    global route overflow: 2 gcell edges, 1 in the south channel

The layout before is the release build of commit 9ba3494 (second cut), the layout
after that of commit 7062209 (third cut); both are clean builds from an empty
``build/``, and the route stage differs between them only by this change.

Class and cause
---------------

The count was wrong, not the route. The route's own log says so, twice::

    [WARNING GRT-1279] This global route stored no congestion markers. The 2 markers in category "Global route" are from an earlier global route; build/isb_top/reports/route_congestion.rpt, this route's congestion report, holds those old markers.

The clock stage routes the top globally to measure the trunk branches
(``flow/top/balance.tcl``, with ``-allow_congestion``), and its overflow markers are
saved with the clock database. Read back from the databases of the 9ba3494 build,
the placed database holds no global route marker, and the clock and route
databases hold the same two, of the clock stage's route::

    cts.odb, route.odb:  Global route / Horizontal congestion
        82650 17670 capacity:20 usage:22 congestion:2
        66690 141360 capacity:23 usage:10 congestion:1

The route stage's own global route ended with no overflow, as the final table of its
log shows on every layer (0 / 0 / 0), and stored no marker; its report file held
the clock stage's.

Fix
---

``flow/top/route.tcl`` clears the earlier route's markers before it routes and
counts the markers of its own route in the database, not in the report file,
which the global router does not write when a route stores no marker. Read on the
clock database of the 9ba3494 build, the new count gives the old figure before the
clear (2 edges, 1 in the channel) and no marker after it.

::

    before  global route overflow: 2 gcell edges, 1 in the south channel
    after   global route markers of an earlier route cleared: 2
            global route overflow: 0 gcell edges, 0 in the south channel

Results
-------

The route stage's SPEF (``build/isb_top/route.spef``) is byte-identical between the
two builds, and so is the clock database, so the route itself did not change. The
route's global router left no gcell edge over its adjusted capacity (the capacity
less the quarter held back for the detailed router), in the channel or elsewhere, and
the detailed router, the trunk ECO and the hold ECO end with no violation.

The clock stage's trial route still overflows two edges. It only measures the
branches' delays on global routes and leaves no wire in the layout.
