Implementation flow
===================

Two levels are hardened: the partition ``mtb_core``, built once and placed six times, and the top
``corowa_mtb``, which reads the partition as a hard block through its LEF and its Liberty views. Each level
goes through synthesis, floorplan and placement, and each stage starts from the database of the stage before.
The tools behind each step and their versions are listed in ``tools/README.rst``.

Stages
------

=========  ==========================  ============================================================
Stage      Script                      Result in ``build/LEVEL/``
=========  ==========================  ============================================================
synth      ``tools/synth.tcl``         ``synth/LEVEL.v``, ``synth/synth_*.txt``
floorplan  ``flow/floorplan.tcl``      ``floorplan.odb``, ``floorplan.def``, ``floorplan.log``
place      ``flow/place.tcl``          ``place.odb``, ``place.def``, ``place.rpt``, ``place.log``
views      ``flow/abstract.tcl``       ``views/mtb_core.lef``, ``views/mtb_core_{SS,TT,FF}.lib`` (partition)
=========  ==========================  ============================================================

The floorplan stage reads the netlist, swaps every flop for its scan twin, sizes the outline, places the
memories or partitions, cuts the rows, inserts taps, builds the power grid and places the pins. The place
stage runs a first global placement, stitches the scan chains by location, places again driven by timing,
repairs slew, capacitance and setup, and legalizes. Setup repair aims 15 ps past the clock, to leave room
for the clock tree and the routes. Timing is reported at the SS corner with the SDC's derates and ideal
clocks; clock tree, routing and hold repair are later stages.

The partition's views are written one corner per session from the placed database, with the port drivers
left out (``skip_port_drivers``) and the derates removed, because the top applies its own.

Running
-------

======================================  ==============================================================
Command                                 Effect
======================================  ==============================================================
``make``                                both levels to placement, then ``check-floorplan``
``make place-mtb_core``                 one level to one stage (``synth-``, ``floorplan-``, ``place-``)
``make abstract-mtb_core``              the partition's LEF and its three Liberty views
``make check-floorplan``                ``scripts/check_floorplan.py`` on both placed DEFs
``make early-mtb_core``                 ``signoff run signoff/mtb_core.toml --early`` on the placed DEF
======================================  ==============================================================

``BUILD_DIR`` (default ``build``) and ``THREADS`` (default 8, passed to both tools) may be set on the
command line. The RTL list is every file in ``rtl/``, packages first.

Files
-----

========================================  ===========================================================================
File                                      Contents
========================================  ===========================================================================
``flow/platform.tcl``                     kit paths, LEF and Liberty by corner, barred cells, tap cell
``flow/common.tcl``                       reading views, saving stages, reports, the guide regions
``flow/scan.tcl``                         scan flop swap, clock-domain tracing and chain stitching
``flow/LEVEL/setup.tcl``                  the level's netlist, SDC, layers, outline settings and scan chains
``flow/LEVEL/floorplan.tcl``              the level's outline, macros, rows, power grid, pins and guides
``constraints/LEVEL.MODE.sdc``            clocks, case analysis and port budgets of each level and mode, in ps and fF
``constraints/LEVEL.common.sdc``          uncertainty, derates, drivers and loads, shared by both modes
``constraints/corowa_mtb.crossings.sdc``  bounds on the clock crossings and the asynchronous resets
``scripts/check_floorplan.py``            the check of the placed design against the floorplan and scan targets
========================================  ===========================================================================

Partition floorplan
-------------------

The height is fixed at 444 rows (119.88 um). The width follows from the synthesized cell area, after the
scan swap, at 62% utilization of the rows that the memories and their halos leave:

============================================  ============================================
Item                                          Value
============================================  ============================================
tiles, two fakeram_256x64                     16.72 x 42.0 um each, a column at the west edge
u_pending, fakeram7_64x256                    33.25 x 46.8 um, at the east edge
u_rc, fakeram7_128x64                         16.72 x 21.6 um, on top of u_pending
memory area                                   3,322 um2
halo                                          5.0 um on the pin face, 2.0 um above each column
memories and halos                            4,204 um2
standard cells after the scan swap            11,698 um2 (79,002 cells synthesized)
rows at 62%                                   18,868 um2
outline                                       194.67 x 119.88 um
============================================  ============================================

The tiles are mirrored (MY) so that their M4 pins face east, and u_pending and u_rc stand in R0 with their
pins facing west. All four are flush with the outline. The rows stop 0.216 um short of the west and east
edges and 0.54 um short of the north and south edges, so that no rail or strap ends on the outline and the
supply pins are on M6 alone. The macros lie partly outside the rows and are placed by their coordinates.

The issue select is held in a square box in the middle, between the memory columns. Its 402 cells take 80
um2, and the late change (300 cells and 10 flops) is counted at 47 um2, so the box is 14.3 um square at 62%.

All pins are on the north edge on M5, in this order from west to east: ``in_*``, ``cfg_*``, ``credit_*``,
``stat_*``, ``node_*``, ``scan_*``, then ``clk_core`` and ``rst_core_sync``. Each interface gets a stretch of the
edge in proportion to its pin count, plus 3 um.

The power grid has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um
pitch), with the supply pins on M6. The memories' M4 rails join the M5 straps. Signals route on M2 to M6,
clocks on M4 to M6.

Top floorplan
-------------

=====================================  ====================================================
Item                                   Value
=====================================  ====================================================
west end                               80 um
partitions                             six in R0 on the south edge, from x = 80 um
channels                               10 um between partitions and after the last one
outline width                          80 + 6 x (194.67 + 10) = 1,308.0 um
outline height                         119.88 + 10 + 30, rounded up to 594 rows = 160.38 um
=====================================  ====================================================

The rows stop 5 um short of each partition's sides and 2 um above it, so the channels hold no cells and no
row is too short for its taps. The strip over the partitions and the channel above them, 40 um together, and
the west end carry the top's cells. The row distributor, tree merger, register port, node output buffer and
register, and the reset synchronizers are held in the west end; the spine and merge stages are placed
freely and settle over their taps.

The row stream's pins are on the north edge above the west end, on M5. The other pins are on the west edge
on M4, from north to south: ``scan_*``, the clocks, ``node_*``, the resets and ``reg_*``.

The power grid has M1 and M2 rails, M5 straps over the top's cells, M7 straps (0.544 um, 10.8 um pitch)
over the whole block, and an M8 and M9 mesh (1.6 um, 20 um pitch) with the supply pins on M9. The
partitions' M6 pins join the M7 straps. Signals route on M2 to M7.

With the partition at 194.67 um the outline is 8.2:1, not the planned 6:1; the partition's cell area is
1.6 times the planned 7,500 um2.

Scan
----

After the netlist is read, every DFFHQN becomes the SDFH of the same size and threshold voltage, with its
enable on ``scan_en``. Flops with an asynchronous reset (the reset synchronizers) have another master and
stay off the chains. After the first global placement the flops of each clock domain are ordered along one
path, in strips of 5 um parallel to the edge that holds the scan ports, each strip crossed in the other
direction from the one before. Chain k of n takes every n-th flop of that path. A chain from a scan input
runs inwards on its even flops and back on its odd ones, so both of its ends lie near the ports. The top's
chains 0 to 3 already run through ``u_core0`` to ``u_core5`` in the netlist, and their top flops are taken from
the east end back to ``scan_out``.

==========  ======  ==========================================================================
Level       Chains  Domains
==========  ======  ==========================================================================
mtb_core    4       clk_core
corowa_mtb  8       clk_core on chains 0 to 6 (0 to 3 through the partitions), clk_reg on chain 7
==========  ======  ==========================================================================

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF and the level's ``setup.tcl`` and fails unless every
instance is placed, the partition's utilization is within 4 points of 62%, SLVT cells are at most 28% of
the cells, no cell lies in a halo, the memories or partitions have their orientation and edge, the channels
are at most 12 um wide, every pin is on its edge and layer, the routing layers end at M6 (partition) or M7
(top), the power grid ends on the supply pin layer, and every flop is a scan flop on exactly one complete
chain of one clock domain.

Results
-------

First placement of both levels from the RTL of the current tree, at SS with derates and ideal clocks:

==========  ===========  ======  ========  ===  ===========  =====
Level       Synthesized  Placed  WNS (ps)  TNS  Utilization  SLVT
==========  ===========  ======  ========  ===  ===========  =====
mtb_core    79,002       86,269  +33.5     0    65.3%        21.5%
corowa_mtb  43,277       54,499  +51.4     0    14.5%        9.5%
==========  ===========  ======  ========  ===  ===========  =====

Cell counts are the synthesized netlist and the placed design without taps. Utilization is the cells' area
over the free rows, as ``scripts/check_floorplan.py`` measures it. Both levels took 2.5 minutes from
synthesis to placement on 8 threads.

These figures rest on the memories' typical-only views and, at the top, on the partition's views from its
placed database, so they are estimates.
