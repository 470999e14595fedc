corowa_mtb: nets out of the west end
====================================

The first global route of the top ended with overflow on 1,004 gcells, all between x = 60 and 100 um, where the
west end meets the strip above u_core0 (``groute_congestion.rpt``)::

    violation type: Horizontal congestion
        comment: capacity:0 usage:19 congestion:19
        bbox = (79.2300, 119.1300) - (79.8000, 119.7000) on Layer -
    violation type: Horizontal congestion
        comment: capacity:21 usage:39 congestion:18
        bbox = (79.2300, 119.7000) - (79.8000, 120.2700) on Layer -

The router counted 2,380 horizontal tracks across the west end's east edge, where 2,502 nets had to cross.
The partitions block M2 to M6 over their whole area and M7 runs north to south, so every net between the west
end and the rest leaves through the 40 um of strip above u_core0. Of the 2,540 nets that crossed x = 80 um on the
placed top, 1,449 ran into the first spine stage, which was placed freely and settled over its tap: 803 from the
merger, 435 from glue at the top and 211 from the distributor. The first spine stage drives about a third of that
toward u_core0 and the next stage.

The first spine stage is now held in the west end with the units that feed it. The global route then ended
without overflow. The exit stays nearly full: buffers on the top's input ports, tried later, brought 2,215 nets
to the 2,381 tracks and overflow back, and the top has none.

======================================  ==============  ============
Placement                               crossing nets   overflow
======================================  ==============  ============
first spine stage free                  2,540           1,004 gcells
first spine stage in the west end       (not counted)   0
the same, with input port buffers       2,215           overflow
======================================  ==============  ============

The crossing counts come from the placed database and from the router's own count at the edge.

With the same netlist, a later placement (the flow of the tap stage, with the scan hops between partitions made a
false path and the partitions' last scan link renamed) sent 2,716 nets through the exit, and the global route
stopped with overflow::

    [WARNING GRT-1285] 2716 nets must cross the edge of the area from (0.0, 0.0) to (80.4, 160.4) um, but at
    these settings the router counts 2381 tracks across it, so the route can't finish.

Small changes of timing-driven placement move a few hundred nets across that edge, so the margin had to grow
rather than the count be chased. The strip over the partitions went from 30 to 40 um, which makes the band at the
exit 50 um high and gives about 2,980 tracks; the outline grew from 160.38 to 170.10 um. The global route then
ended without overflow and the top routed with no marker.
