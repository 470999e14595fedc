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

Input buffers by their ports
----------------------------

The top's first whole sign-off failed its electrical check on 44 input ports that reached logic with no
buffer (``corowa_mtb-signoff-1.rst``). With the 40 um strip, the flow of commit c4d8aa7 puts a buffer behind
each input port whose net still reaches a cell other than a buffer once the placement repairs are done (210 of
the 218 inputs that are not clocks), and the later repairs keep them.

Left where the tool put them, the 210 buffers stood at the west end's east edge, at x = 80 um, where the nets
leave it, and the global route's last iterations left 12 edges short of tracks at the exit's corner (79.2 to 80.4 um,
118.6 to 120.3 um), under the same nets as in the first route above. Placed just inside the core by their ports,
which stand on the west edge and on the north edge over the west end, the buffers leave the exit as it was: the
global route ended without overflow, its tightest area at (78.7, 130.0) to (80.9, 132.2) um at 119% of what
detailed routing can fill, and detailed routing ended with no marker.

===============================  ==========  ===========  ========  =========  ========
Run (flow of commit c4d8aa7)     Stage       Overflow     SS setup  FF hold    Markers
===============================  ==========  ===========  ========  =========  ========
buffers where the tool put them  groute      12 edges     -         -          -
buffers by their ports           groute      0            +6.3 ps   +5.0 ps    -
buffers by their ports           final       -            +5.1 ps   +7.0 ps    0
===============================  ==========  ===========  ========  =========  ========

The figures are the flow's own (``groute.rpt``, ``final.rpt``, ``final_checks.txt``). At the final stage every
input port but the two clocks drives one buffer alone; SLVT is 6.0% of the top's cells.
