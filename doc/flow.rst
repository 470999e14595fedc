Implementation flow
===================

Two levels are hardened: the partition ``mtb_core``, built once and placed six times, and the top
``corowa_mtb``, which reads the partition as a hard block through its LEF and its Liberty views. Each level
goes through synthesis, floorplan, placement, clock tree, global and detailed routing and a final stage with
fill, and each stage starts from the database of the stage before. The partition's views come from its final
database, so the top is built on the routed partition. The tools behind each step and their versions are
listed in ``tools/README.rst``.

Stages
------

===========  ==========================================  =====================================================================
Stage        Script                                      Result in ``build/LEVEL/``
===========  ==========================================  =====================================================================
synth        ``tools/synth.tcl``                         ``synth/LEVEL.v``, ``synth/synth_*.txt``, ``synth/stages/``
floorplan    ``flow/floorplan.tcl``                      ``floorplan.odb``, ``floorplan.def``, ``floorplan.log``
place        ``flow/place.tcl``                          ``place.odb``, ``place.def``, ``place.rpt``
cts          ``flow/cts.tcl``, ``flow/LEVEL/clock.tcl``  ``cts.odb``, ``cts.def``, ``cts.rpt``
groute       ``flow/groute.tcl``                         ``groute.odb``, ``groute.def``, ``groute.rpt``
route        ``flow/route.tcl``                          ``route.odb``, ``route.def``, ``route_drc.rpt``, ``antenna.rpt``
eco          ``flow/eco.tcl``, ``corowa_mtb/taps.tcl``   ``eco.odb``, ``eco.log``; the top only, after ``port_clock_{SS,FF}.txt``
final        ``flow/final.tcl``                          ``final.odb``, ``final/LEVEL.{def,v,spef}``, ``final.rpt``, ``final_checks.txt``
check        ``flow/check.tcl``                          ``checks_MODE.txt``, ``check_MODE.rpt``, one session for each mode
views        ``flow/abstract.tcl``                       ``views/mtb_core.lef``, ``views/mtb_core_{SS,TT,FF}.lib`` (partition)
gds          ``scripts/merge_gds.py``                    ``final/LEVEL.gds``
equivalence  ``tools/equivalence.tcl``                   ``equivalence/``, with ``equivalence/pass`` after a proof
===========  ==========================================  =====================================================================

The floorplan stage reads the netlist, swaps every flop for its scan twin, sizes the outline, places the
memories or partitions, cuts the rows, inserts taps, builds the power grid and places the pins. The place
stage runs a first global placement, stitches the scan chains by location, places again driven by timing,
repairs slew, capacitance and setup, and legalizes. In the partition it first puts a buffer on each input port,
which the repairs keep, since sign-off wants a buffer at each port that switches and the repairs had taken out
those of ``in_valid`` and ``node_ready``; the outputs leave through the inverter behind each flop. At the top,
where buffers on every input before placement overflowed the west end's exit, a buffer goes behind each input
that still reaches logic once the placement repairs are done, placed by its port and kept from then on (212
buffers on the top of commit 3223523). Every stage logs to ``STAGE.log`` beside its results. Up to placement the
SS corner alone is loaded, with ideal clocks; from the clock tree on, the slow (SS) and fast (FF) corners are
loaded together, so that each repair sees both.

Running
-------

=================================  =====================================================================================
Command                            Effect
=================================  =====================================================================================
``make``                           both levels to placement, then ``check-floorplan``
``make STAGE-LEVEL``               one level up to one stage, for STAGE in ``synth floorplan place cts groute route final``
``make route-LEVEL``               the level through detailed routing
``make gds-LEVEL``                 the level's final GDS (the top's holds the partition's)
``make check-LEVEL``               the timing and constraint checks of the final layout in both modes
``make abstract-mtb_core``         the partition's LEF and its three Liberty views
``make views``                     the hand-off views of both levels and both revisions, ``build/views/REVISION/``
``make views-REVISION``            the hand-off views of one revision, such as ``views-mtb_core``
``make equivalence-LEVEL``         equivalence of the level's final netlist to the RTL
``make flow-ci``                   both levels through the final stage, ``scripts/check_flow.py``, then ``equivalence-*``
``make images``                    ``doc/mtb_core.png`` and ``doc/corowa_mtb.png`` from the final DEFs' placement
``make check-floorplan``           ``scripts/check_floorplan.py`` on both placed DEFs
``make early-mtb_core``            ``signoff run signoff/mtb_core.toml --early`` on the placed DEF
``make flat-timing``               flat timing of the top in both modes at SS and FF, ``build/flat/flat_MODE_CORNER.*``
``make clock-report``              clock insertion and skew of each level and flat at SS and FF, ``build/flat/clock_*``
``make floorplan-figures``         utilization, gaps and SLVT share of both final DEFs, ``build/flat/floorplan.txt``
``make check-flat``                all three, then ``scripts/check_flat.py``
``make eco-mtb_core``              the revision ECO of the partition and its checks (see Revision ECO)
``make abstract-mtb_core-eco``     the revised partition's LEF and Liberty views, held to the base's abstract
``make gds-corowa_mtb-eco``        the revised top's GDS: the base top's DEF with the revised partition's GDS
``make check-corowa_mtb-eco``      the top's timing and constraint checks with the revised partition's views
``make top-eco``                   both of the above
``make check-flat-eco``            ``check-flat`` on the revised partition and top, ``build/flat-eco/``
``make check-floorplan-eco``       ``scripts/check_floorplan.py`` on the revised partition's final DEF
``make signoff``                   the sign-off of both levels, then of both levels of the revision, then ``own-checks``
``make own-checks``                the floorplan, flat timing, scan-shift and reset checks of both revisions, and
                                   ``one-lane-rate``, the revision's rate with one lane
=================================  =====================================================================================

``BUILD_DIR`` (default ``build``) and ``THREADS`` (default 8, passed to every tool) may be set on the command
line, and ``CPUS`` pins every run to a list of processors (``make flow-ci CPUS=0-7``). The RTL list is every
file in ``rtl/``, packages first.

Each stage depends on a stamp, ``STAGE.inputs``, that holds the SHA-256 of every source file of the stage: the
stage script, the level's ``setup.tcl`` and stage files, the constraints of the level, the common scripts and,
for synthesis, the RTL. ``scripts/stamp.py`` rewrites a stamp only when that list changes, so make reruns a stage
when the content of its inputs changed, and a fresh checkout beside a kept ``build/`` reruns nothing.

Files
-----

========================================  ===========================================================================
File                                      Contents
========================================  ===========================================================================
``flow/platform.tcl``                     kit paths, LEF and Liberty by corner, barred cells, tap and fill cells
``flow/common.tcl``                       reading views, saving stages, reports, guide regions, the SLVT limit
``flow/scan.tcl``                         scan flop swap, clock-domain tracing and chain stitching
``flow/LEVEL/setup.tcl``                  the level's netlist, SDC, layers, outline, scan, clock and repair settings
``flow/LEVEL/floorplan.tcl``              the level's outline, macros, rows, power grid, pins and guides
``flow/LEVEL/clock.tcl``                  the level's clock tree
``constraints/LEVEL.MODE.sdc``            clocks, case analysis and port budgets of each level and mode, in ps and fF
``constraints/LEVEL.common.sdc``          uncertainty, derates, drivers and loads, shared by both modes
``constraints/corowa_mtb.crossings.sdc``  bounds on the clock crossings and the asynchronous resets
``tools/layout_hooks.tcl``                the steps that use the router's own commands and options
``tools/sdc_messages.tcl``                the count of SDC warnings of names that match nothing
``scripts/check_floorplan.py``            the check of the placed design against the floorplan and scan targets
``scripts/check_flow.py``                 the check of the final layout of each level, for CI
``scripts/merge_gds.py``                  the GDS merge in KLayout
``scripts/layout_image.py``               the placement pictures in ``doc/``
``scripts/supply_model.py``               a resistor model of the top's supply path into each partition, from the DEF
``scripts/stamp.py``                      the content stamps of the stages
``flow/flat.mk``                          the targets of flat timing, clock reports and floorplan figures
``flow/flat_design.tcl``                  reading a level, or the flat design, from the final netlists and SPEF
``flow/flat.tcl``                         flat timing, one mode and one corner a session
``flow/flat_reference.tcl``               the top's reference registers of the port budgets, for flat timing
``flow/flat_ports.tcl``                   the SDC's port delays with a reference pin, kept and replaced
``flow/clock_report.tcl``                 clock insertion, skew, taps and memories, one level and corner a session
``scripts/floorplan_figures.py``          utilization, gaps between blocks and SLVT share from the final DEFs
``scripts/check_flat.py``                 the check of the flat figures against the bounds and ``signoff/pending``
``flow/views.mk``                         the targets of the hand-off views, one set of rules for each revision
``flow/view_*.tcl``                       the hand-off views' sessions: Liberty, netlists and LEF, SDC, SDC readback
``scripts/view_manifest.py``              the list of the hand-off files with their sizes and SHA-256
========================================  ===========================================================================

Partition floorplan
-------------------

The height is fixed at 444 rows (119.88 um) and the width at 195.858 um, the outline of RTL freeze that the
specification's die area holds. At freeze the width came from the synthesized cell area, after the scan swap, at
62% utilization of the rows that the memories and their halos leave. A later netlist keeps the width, and the
floorplan prints the utilization that its cells give in it (63.2% for the netlist of commit 829e445):

============================================  ============================================
Item                                          Value
============================================  ============================================
tiles, two fakeram_256x64                     16.72 x 42.0 um each, a column at the west edge
u_pending, fakeram7_64x256                    33.25 x 46.8 um, at the east edge
u_rc, fakeram7_128x64                         16.72 x 21.6 um, on top of u_pending
gap between stacked memories                  0.576 um (12 M4 tracks)
memory area                                   3,322 um2
halo                                          5.0 um on the pin face, 2.0 um above each column
============================================  ============================================

The outline width, the cell area and the memories' share are printed in ``floorplan.log``; the current figures
are in the results below. The tiles are mirrored (MY) so that their M4 pins face east, and u_pending and u_rc
stand in R0 with their pins facing west. All four are flush with the outline. A stacked memory stands 0.576 um
above the one below it: abutting, the lowest pins of the upper one lay 48 nm from the obstruction of the lower
one, closer than the M4 spacing, and the router left two markers there; a gap that is not a whole number of M4
tracks leaves the pins off the tracks. The rows stop 0.216 um short of the west and east edges and 0.54 um short
of the north and south edges, so that no rail or strap ends on the outline and the supply pins are on M6 alone.

The issue select is held in a square box in the middle, between the memory columns, sized for its cells and the
late change (300 cells and 10 flops) at 62%. The box stays through all repairs, so that its room is kept for the
late change.

All pins are on the north edge on M5, in this order from west to east: ``in_*``, ``cfg_*``, ``credit_*``,
``clk_core`` and ``rst_core_sync``, ``stat_*``, ``node_*``, ``scan_*``. Each interface gets a stretch of the edge
in proportion to its pin count, plus 3 um. The clock pin stands near the middle so that the tree reaches the
memories at both edges early enough for their lead.

The power grid has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um
pitch), with the supply pins on M6. The memories' M4 rails join the M5 straps. Signals route on M2 to M6,
clock trunks on M4 to M6.

The placement of the routed partition, by unit (``make images``, see GDS and pictures):

.. image:: mtb_core.png
   :width: 600

Top floorplan
-------------

=====================================  ====================================================
Item                                   Value
=====================================  ====================================================
west end                               80 um
partitions                             six in R0 on the south edge, from x = 80 um
channels                               10 um between partitions and after the last one
outline width                          80 + 6 x (partition width + 10)
outline height                         119.88 + 10 + 40, rounded up to 630 rows = 170.10 um
=====================================  ====================================================

Each partition starts on a whole number of M5 pitches (48 nm), so that its M5 pins stand on the top's tracks
as on its own; the router found no access to any of them otherwise. The rows stop 5 um short of each
partition's sides and 2 um above it, so the channels hold no cells and no
row is too short for its taps. The strip over the partitions and the channel above them, 50 um together, and
the west end carry the top's cells. The row distributor, tree merger, register port, node output buffer and
register, the reset synchronizers and the first spine stage are held in the west end during placement; the
other spine and merge stages are placed freely and settle over their taps.

The first spine stage takes the merger's and the distributor's outputs, three times as many nets as it drives.
Placed freely, it settled over its tap, and 2,540 nets had to leave the west end through the strip at its east
edge, then 40 um high, where the router counted 2,380 tracks. Held in the west end, it brought that to about 2,200,
which left the exit nearly full, and a later placement with the same netlist sent 2,716 nets there and overflowed.
The partitions block M2 to M6 over their whole area, so only the strip carries signals east. The strip and channel
are now 50 um high, which gives about 2,980 tracks at the exit; the global route ends without overflow.
The exit still carries 2,665 to 2,760 nets, depending on the partition's views, and the timing-driven placer put
repair buffers and spine cells over its tracks, so that some views overflowed there. A soft placement blockage
over the strip's entrance (x 74 to 84 um, from above the partitions' halo to the top edge), made before the taps,
keeps cells off it; the tightest gcell is then at 120% of what detailed routing can fill, with no overflow
(``runs/corowa_mtb-exit-taps.rst``).

The west end's guide is dropped before the clock tree: clock and repair buffers join no group, and the guide
pushed them out of its box, which left the west end's registers on leaf wires 80 um long, with 320 ps slews and
a spread of 330 ps in the tree.

The row stream's pins are on the north edge above the west end, on M5. The other pins are on the west edge
on M4, from north to south: ``scan_*``, the clocks, ``node_*``, the resets and ``reg_*``.

The power grid has M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.16 um) over the top's cells, both
at a 10.8 um pitch, M7 straps (0.544 um, 10.835 um pitch) over the whole block, and an M8 and M9 mesh (1.6 um
straps, pairs every 7.5 um on M8 and every 20.586 um on M9) with the supply pins on M9. An M7 pair and an M9 pair
stand astride the middle of each partition, since sign-off's drop analysis joins a hard block's supply at the
middle of each of its pin shapes; with the pairs up to half a pitch away the top lost 3.4 to 4.0% on the way to
the partitions (``runs/corowa_mtb-grid-ports.rst``). The top's cells are fed from M7 through the M6 straps, and the
partitions' M6 pins join the M7 straps, each with vias at a 0.078 um cut pitch; M8 joins M9 at 0.114 um. A
stack from the M5 straps straight to M8, as first built, drew M6 as tall as the M8 strap (1.6 um against the
0.64 um that M6 allows across its direction) and V6 cuts 34 nm apart against 45, and with fewer cuts it raised
the drop over the top's 2% (``runs/corowa_mtb-grid-vias.rst``). The M6 straps start 6.0 um above the rows, so
that none lies in the band just below the partitions' top edge, where the west end's nets turn into the strip;
wider straps there overflowed that corner (``runs/corowa_mtb-grid-m6.rst``). Signals route on M2 to M7, clock
trunks on M6 and M7.

The west end's rows end at the first partition's halo (x = 75 um), 9.7 um past the last M5 pair of the regular
pitch, so their last cells would hang on the M1 and M2 rails from one side, in the west end's east edge, where the
top's static drop is largest. One more M5 pair therefore stands at x = 70.4 um, west of the strip's entrance. At
x = 73.7 um the pair took M5 tracks that carry the nets out of the west end, and setup on the global routes then
missed by more than the 45 ps at which the route stage stops.

The outline is 1,315.170 x 170.100 um, about 7.7:1, against a planned 6:1 (about 950 x 160 um). The height is
close to the plan's, and the width is not, because the partition holds more cells than the 52,000 of the plan: 82,221
synthesized (1.58 times) and 91,160 routed, with 12,763 um2 of cell area against the planned 7,500 um2 (see
Results). At the fixed height of 119.88 um and 62% utilization of the rows that the memories leave, that makes the
partition 195.858 um wide instead of about 135 um, and the block 80 + 6 x (195.858 + 10) um long, rounded up to a
whole site, instead of about 950 um.

Scan
----

After the netlist is read, every DFFHQN becomes the SDFH of the same size and threshold voltage, with its
enable on ``scan_en``. Flops with an asynchronous reset (the reset synchronizers) have another master and
stay off the chains. So do the two plain stages behind the register domain's own reset and behind each flag of
the other domain's reset, which belong to those synchronizers, and the first stages of the register port's two
handshake synchronizers, which must feed their second stage alone (``scan_excluded`` in the top's settings).
After the first global placement the flops of each clock domain are ordered along one path, in strips of 5 um
parallel to the edge that holds the scan ports, each strip crossed in the other direction from the one before.
Chain k of n takes every n-th flop of that path. A chain from a scan input runs inwards on its even flops and
back on its odd ones, so both of its ends lie near the ports. The top's
chains 0 to 3 already run through ``u_core0`` to ``u_core5`` in the netlist, and their top flops are taken from
the east end back to ``scan_out``. The net that joined ``u_core5`` to the port in the netlist keeps its wires
as ``scan_link_K``, so that no inner net bears a port's name.

In the functional mode the scan hops between partitions (``u_coreN/scan_out`` to ``u_coreN+1/scan_in``) are a
false path. With ``scan_en`` low the partition's final netlist is proved equal to RTL that never reads
``scan_in`` (``make equivalence-mtb_core``), so no state depends on them; the shift mode times them.

==========  ======  ==========================================================================
Level       Chains  Domains
==========  ======  ==========================================================================
mtb_core    4       clk_core
corowa_mtb  8       clk_core on chains 0 to 6 (0 to 3 through the partitions), clk_reg on chain 7
==========  ======  ==========================================================================

Clock trees
-----------

Both trees are built of SLVT buffers (BUFx24 at the root, BUFx8 to BUFx24 below), with clock wires estimated on
M5, whose resistance is 19 ohm/um against the platform's 51. SLVT buffers and the clock pin in the middle of the
north edge keep the partition's insertion at 176 ps at SS on the layout of commit 829e445, where a tree without
them took 285 ps on an earlier layout. Port budgets are taken against the mean arrival at the registers, and the
derates of the whole insertion reach the port paths without reconvergence credit, so a short tree saves hold
buffers at the ports and, at the top, makes the input windows possible at all. The tree builder bounds the skew at
15 ps in the partition and at 30 ps at the top. With 30 ps in the partition it spent the bound on timing and
clocked the node outputs' registers up to 35 ps after the input registers, so that no tap at the top could lie
within 30 ps of both sides (``runs/corowa_mtb-exit-taps.rst``). After the tree the SDC is read again with
``::clock_tree_built`` set, so that the port budgets follow the tree.

In the partition the four memories take their clock from an early branch (design review DR-10). Their timing
view asks 50 ps of hold at every corner, more than a scan flop's clock to output at FF, so the tree is built
for the registers alone, with the memories' clock pins disconnected, and each memory then gets a chain of one
to three buffers of its own, spread from a net of the tree to its clock pin. Every net of the tree's buffers that
switches early enough and every chain length is tried, and the branch kept is the one whose lead over the
registers' mean is nearest 50 ps at FF and, at SS, nearest 50 ps scaled by the ratio of the tree's insertion
at SS to that at FF; a second round chooses each branch again with the others in place. The second aim keeps
branches on long wires out: a choice on the FF lead alone led by 50 ps at FF and by 170 to 200 ps at SS, and
setup into the memories then failed by 50 ps at SS. The net of the clock port is no candidate, since branches
hung there slowed the root and the whole tree. The branch cells are marked dont_touch, and the partition's views
leave the branch out, so that their shortest clock path is that of a register.

With the tree at 176 ps at SS and 118 ps at FF (layout of commit 829e445) the memories lead by 38 to 40 ps at FF
and 55 to 57 ps at SS: the tile memories lie 150 um from the nearest early net, and no branch reaches them 50 ps
ahead of a tree this short at FF. No memory
input misses hold at FF before hold repair, with this lead or with the 7 to 50 ps of earlier runs.

At the top, the partitions' timing views carry their inner insertion (``max_clock_tree_path``), and the tree
builder feeds their clock pins that much earlier, so that the spine and merge registers at each tap arrive with
the partition's port registers. The clock stage prints, for each tap and corner, the mean arrival of the tap's
registers and the partition's register arrival (the pin's arrival plus the view's insertion at the pin's slew);
the requirement is 30 ps.

Repair and margins
------------------

=========================  ===========  =============================================================
Setting                    Value        Reason
=========================  ===========  =============================================================
placement setup margin     15 ps        room for the tree and the routes
tree setup margin          10 ps        room for the routes
global-route setup margin  5 ps         room for detailed routing
hold margin                6 ps         flat timing across the hierarchy reads 4 to 6 ps less hold
area per period            10%          at the default the repair stopped 25 ps short on the adders
SLVT share                 26%          the target allows 28%; the rest is room for later repairs
=========================  ===========  =============================================================

Global-route repair runs at high effort, and after the hold repair it repairs setup again by sizes and buffers
alone and then hold once more, since the hold buffers on the ports' paths take setup slack from them. After each
setup repair, ``limit_slvt`` in ``flow/common.tcl`` swaps SLVT cells for their LVT twins, those with
the most setup slack first and in rounds of 500 that are timed again, until SLVT cells are at most 26% of the
cells; a cell with less than 40 ps of slack keeps its SLVT, and so do the clock trees. The repair on the routed
layout keeps every cell's threshold voltage. At area per period 10 the placed partition went from -25 ps to
+31 ps and from 16% to 30% SLVT, which the limit brings back.

Routing
-------

Global routing stops on overflow, so detailed routing never starts on a congested die, and the route stage
stops before detailed routing if setup on the global routes misses by more than 45 ps (5% of the period).
After global routing, setup and hold are repaired on the routes' parasitics and the die is routed again. At
the top, the hold repair there adds 3,500 to 5,000 buffers, which load nets that setup paths share, and the
routes found after legalization lost 30 to 80 ps; so the top repairs setup and hold once more on those routes
(``groute_rounds`` 2) and routes again. With the partition's width frozen this took the top from -54.8 ps to
-1.0 ps at SS on the global routes (``runs/outline-freeze.rst``). The
detailed router works on M2 to M6 in the partition and M2 to M7 at the top, and cures antenna violations
itself; ASAP7's technology LEF has no antenna rules, so ``check_antennas`` has nothing to find. After routing,
the router repairs setup and hold on extracted parasitics, keeping every cell's threshold voltage, and routes
again where cells changed, until a round gains nothing.

Final stage and checks
----------------------

Both modes hold the scan enable by case analysis, and the repairs skip constant nets, so its buffer tree is
never repaired for slew or load; sign-off checks those limits in every mode, and the partition's fifth whole
run failed on one net of it (``runs/mtb_core-signoff-5.rst``). The final stage first lifts the case analysis,
extracts, and puts a BUFx12f by the driver of each net over a limit, routes those nets again, and stops if a
limit is still missed. On the partition it buffers one net; the top has none.

The final stage then fills the rows with the plain fillers of the three threshold voltages (no decap, which can
break spacing to routed wires), connects their supplies, runs the router's rule check on the filled layout and
writes ``final_checks.txt``, one figure a line:

============================  ============================================================
Figure                        Meaning
============================  ============================================================
router_violations             markers of the router's rule check after fill
wiring_faults                 opens, dead ends and loops found by tracing the metal
unrouted_nets                 signal and clock nets of two pins or more without wire
illegal_macros                memories or partitions that are not fixed, leave the die, are off the manufacturing grid or overlap another
unconnected_supply_pins       supply pins of any instance on no net
open_grid_VDD, open_grid_VSS  the power grid check failed for the net
slvt_percent                  SLVT cells in percent of the cells, fill and taps left out
============================  ============================================================

It then writes the database, the DEF and the netlist (without fill and taps) before extraction, which drops the
router's patches, and then the SPEF and ``final.rpt``. ``flow/check.tcl`` reads the final database with each
mode's SDC in a session of its own and the SPEF, and writes ``checks_MODE.txt``: constraints that match nothing
(the SDC's warnings), unconstrained endpoints (``check_setup``) and the worst setup and hold slack at SS and FF.

The check times outputs as sign-off does. The SDC gives port delays against a reference register (the one
nearest the mean clock arrival). Sign-off's timer counts an output's delay from that register's late clock
arrival for setup and its early arrival for hold, with no credit for the clock path that it shares with the
launching register. The router's timer takes the early arrival with that credit for setup, and the late one
less the credit for hold, which read the top's ``node_data`` outputs 24 ps short of sign-off at SS. So the
check keeps the SDC's output delays that have a reference pin and, at each corner, sets them again against
the ideal clock edge, less the reference register's arrival at that corner. Inputs need no such step, since
both timers take the launch at the reference register's late arrival for setup and its early one for hold.
The comparison with the top's sign-off is recorded in ``runs/corowa_mtb-correlation.rst``.

``scripts/check_flow.py`` reads these files and the global-route log of each level and fails on overflow, any
figure above 0, SLVT over 28%, or a negative slack, unless ``signoff/pending`` lists the item, and on a missing
or unread file. Its items are named ``flow/LEVEL/ITEM`` and ``flow/LEVEL/MODE/ITEM`` (keys without a colon, so
sign-off leaves them to the project), and a row may use ``*``. A row under which nothing fails is a failure too.

CI runs ``make flow-ci``, which builds both levels at full size through the final stage, runs the checks and
then the equivalence of both final netlists. It takes under 20 minutes on 8 threads (see the results), inside
the 180 minutes of a CI run, so nothing is cut. CI as a whole took 20 to 30 minutes from clean checkouts, with the
host's load, against its aim of 30 (README, Building and testing). Detailed routing of the top is the flow's longest
step; should the flow outgrow the run, the cut is to stop the top after global routing and take its figures
there, while the partition still routes.

Partition views
---------------

The partition's views are written from its final database, one corner per session, since with several corners
loaded the fast view takes the slow corner's clock-to-output. The SDC is read without the port drivers
(``skip_port_drivers``), which the model would add to every arc, and with the clocks propagated through the
tree and the derates removed, because the top applies its own. Parasitics come from the final SPEF.

Hand-off views
--------------

``make views`` writes the views that chip integration takes, for each level, into ``build/views/LEVEL/``. Each
file is written from the level's final database or copied from the final stage, so a clean checkout builds them
through the final databases and the GDS merge:

===========================  ===============================================================================
File                         Contents
===========================  ===============================================================================
``LEVEL.gds``                a copy of ``final/LEVEL.gds``; the top's holds the partition's layout
``LEVEL.lef``                the abstract (``write_abstract_lef -bloat_occupied_layers``)
``LEVEL_{SS,TT,FF}.lib``     the timing model of the functional mode at each corner
``LEVEL.v``                  the netlist without taps and fill, for timing, simulation and equivalence
``LEVEL_pg.v``               the netlist with every instance, taps and fill included, and the VDD and VSS
                             connections, for LVS
``LEVEL_SS_TT_FF.spef``      the final stage's extraction, which serves all three corners
``LEVEL_{func,shift}.sdc``   the constraints of each mode, as plain commands
``manifest.txt``             each file above with its size in bytes and its SHA-256
===========================  ===============================================================================

The Liberty views are written one corner per session, in the same steps as the partition's own views (see
Partition views): no port drivers, clocks propagated, no derates and the final SPEF. The top's SDC sets its port
drivers without a switch, so ``set_driving_cell`` is made to do nothing in that session. For the partition the
three views and the LEF came out byte for byte the same as those that the top is built on (compared with
``cmp`` on the present layout). At the top, ``write_timing_model`` leaves out the exceptions that are given
with ``-through`` or ``-to``. Among them is the functional mode's false path through the
partitions' scan inputs, so ``scan_in[0]`` to ``scan_in[3]``, which feed ``u_core0`` directly, keep setup and
hold checks against ``clk_core`` in the top's model, which is tighter there than the SDC.

The kit has one set of RC rules, so the final stage extracts once, and its SPEF is handed over under a name
that gives the three corners rather than as three copies.

Each SDC is read on the final database with both corners and the extracted tree, as ``flow/check.tcl`` reads
it, so that the port delays take the same reference register, and is written with ``write_sdc``. The file then
holds plain constraints alone: the reference register is named, and nothing is sourced. ``write_sdc`` names the
slow corner's library on each ``set_driving_cell``, which a session at another corner does not have, so the
library name is taken out. The written SDC is then read back in a fresh session for each corner, on ``LEVEL.v``
and that corner's libraries alone (at the top, with the partition's hand-off views), and the target fails on
any warning or error, on a name that matches nothing and on a ``source`` command. The logs are in
``build/views/logs/LEVEL/``.

A revised layout is a revision of its own, ``LEVEL-NAME``, read from ``build/LEVEL-NAME/final.odb`` and written
to ``build/views/LEVEL-NAME/``; a revised top reads the partition's views of the same revision. Both revisions
are listed in ``VIEW_REVISIONS`` in ``flow/views.mk``, and make builds a revision's database first.

GDS and pictures
----------------

``scripts/merge_gds.py`` reads the final DEF in KLayout with the platform's layer map and the LEF files that the
final stage lists in ``final/lef.list``, given by their full paths (relative ones lose the vias), empties every
cell and reads the kit's cell layouts over them. The memories have no layout and stay empty, as black boxes. At
the top the partition's cell is filled from ``build/mtb_core/final/mtb_core.gds``, its instances tied to the cells
of the same names. The level's own pin shapes, on the pin datatype 251, are copied to the drawing datatype 0, so
that a wire of the level above meets drawn metal wherever it meets the pin; the kit's deck reads datatype 0
alone.

``doc/mtb_core.png`` and ``doc/corowa_mtb.png`` are generated files: ``make images`` draws them from the
placement in the final DEFs with ``scripts/layout_image.py``, and each carries that command in a PNG text chunk.
Every cell is drawn as the box of its LEF size and coloured by its unit, which is read from the start of its
instance name (``u_engine.g_lane`` is a lane, ``g_spine`` a spine stage, ``u_arbiter.g_stage`` a node merge
stage). Clock and repair buffers, the partition's port flops and tie cells are grey, and fill and taps are left
out. A cell is far smaller than a pixel (1.33 um in the top's picture), so each pixel takes the colour of the
unit with the most cell area in it and stays white where cells cover less than 15% of it; the memories are
drawn whole. The top's picture draws the partition's own DEF inside each of its six instances, at the
instance's origin and orientation, and frames the die and the partitions. A legend below the die names the
colours.

Equivalence
-----------

``make equivalence-LEVEL`` proves the final netlist of the level, as the final stage writes it, against the RTL,
with the partition as a black box at the top and the memories compared at their pins. The reference has no
``scan_out`` ports, since only the stitched netlist drives them, the netlist copy has them as inner wires, and
the scan enable is held low. The settings are in ``tools/README.rst``; the run ends in ``equivalence/pass`` only on a
proof.

Flat timing
-----------

Sign-off times the top with the partition as its Liberty view. ``flow/flat.tcl`` times it with the six
partitions as netlists instead. It reads both final netlists, links ``corowa_mtb`` with its hierarchy from
Liberty alone, and reads the top's SPEF and then the partition's SPEF once for each of ``u_core0`` to
``u_core5`` (``read_spef -path``), so that a net through a partition's pin carries the wiring of both levels.
The SDC of the mode is read after the parasitics, so the mean clock arrival that sets the port budgets is that
of the extracted tree. Each session takes one mode and one corner (``MODE``, ``CORNER``), about 1.5 minutes
and 3 GB on 3 threads.

The port budgets count from the clock at the block's boundary, as the top's own constraints set it: the SDC
takes the register nearest the mean clock arrival of the registers that it sees. With the partition as its view
the top sees only its own registers, but flat the SDC would see the partitions' 68,000 registers as well and take
one of those. So ``flow/flat_reference.tcl`` first reads the top with the partition's view in the same mode and
corner, and writes the reference register of each clock to ``build/flat/reference_MODE_CORNER.txt``.
``flow/flat.tcl`` then reads the SDC with that register in place of its own choice (``flow/flat_ports.tcl``),
and fails if a clock has none. Output delays are then set again against the ideal clock edge, less the
reference register's late arrival for setup and its early arrival for hold, as sign-off times them (see
Final stage and checks).

A session writes ``build/flat/flat_MODE_CORNER.txt`` and, in ``flat_MODE_CORNER.rpt``, the worst paths and
then those through the partitions' pins. Paths are counted in four classes, and a path may be in two:

=========  ========================================================
Class      Paths
=========  ========================================================
ports      that start or end at a port of the top
boundary   through any pin of a partition
partition  that start and end in the same partition
top        between registers of the top
=========  ========================================================

For setup and for hold the file gives the worst slack (``setup_wns``, positive where met), the TNS and the
failing endpoints over all paths, and the worst slack and failing endpoints of each class
(``boundary_hold_wns``, ``boundary_hold_violations``). ``unannotated_nets`` counts the nets that drive a load
and miss some or all of their parasitics, ``unmatched_constraints`` the SDC's names that match nothing.

Results of ``make check-flat`` on the final layouts of the partition of commit 829e445 and the top of commit
3223523, worst slack in ps, beside the level's own check (the top with the partition's view, and the partition
alone, from ``scripts/check_flow.py``):

=========================  ===========  ===========  ===========  ===========
Figure                     func SS      func FF      shift SS     shift FF
=========================  ===========  ===========  ===========  ===========
setup, all paths           +18.75       +202.85      +231.00      +575.70
setup, ports               +35.45       +202.85      +888.89      +893.74
setup, boundary            +41.80       +419.67      +5,276.82    +5,629.87
setup, partition           +18.75       +299.13      +9,109.75    +9,390.13
setup, top                 +28.37       +387.75      +231.00      +575.70
setup TNS                  0            0            0            0
hold, all paths            +18.67       +6.52        +18.67       +6.52
hold, ports                +24.81       +6.59        +24.81       +6.59
hold, boundary             +106.85      +38.69       +106.85      +38.69
hold, partition            +18.67       +6.52        +18.67       +6.52
top with the view, setup   +28.37       +202.74      +231.00      +575.70
top with the view, hold    +20.72       +6.70        +20.72       +6.70
partition alone, setup     +18.73       +288.25      +5,680.00    +5,835.52
partition alone, hold      +18.67       +6.52        +18.67       +6.52
=========================  ===========  ===========  ===========  ===========

Hold inside a partition reads the same flat as alone, to the hundredth of a ps, at both corners; the 4 to
6 ps that the hold margin was set for did not appear on these layouts. The worst setup path flat is inside a
partition and ends at ``g_lane[1].u_lane.group_sum_q[3][58]`` (+18.75 in ``u_core1``, +18.81 in ``u_core2`` to
``u_core5`` and +18.82 in ``u_core0``). Between top registers the worst reads +28.37 at SS, as in the top's own
check, whose worst path runs from ``u_arbiter.head_level[3]`` to ``u_merger.job_left[254]``. The worst hold path
flat is the partition's scan link from ``g_lane[1].u_lane.result[1]`` to ``result[3]`` at FF (+6.52 in all six),
followed by the port ``reg_wdata[12]`` into the register port (+6.59). Between top registers hold reads +7.05 at
FF. Every class meets in both modes at both corners, and ``unannotated_nets`` and ``unmatched_constraints`` are 0.

Four nets read without parasitics on their top part: ``u_core5``'s ``scan_out[0]`` to ``scan_out[3]`` to their
buffers at the top. The top's SPEF names them ``scan_out[0]`` to ``scan_out[3]``, which in its netlist are the
nets of the output ports (the netlist calls the inner nets ``net_scan_out_0_`` and so on), so their wiring is
added to the port nets instead.

Clock report
------------

``flow/clock_report.tcl`` reads one level and one corner a session (``LEVEL`` is ``mtb_core``,
``corowa_mtb`` with the partition's view, or ``flat``), in the functional mode and with the derates removed,
so that the arrivals are those of the tree, as in the partition's views. For each clock it gives the
insertion over the register clock pins, memories, clock gates and partition views left out, as its minimum,
maximum and mean, and the skew as the maximum less the minimum, in ``build/flat/clock_LEVEL_CORNER.txt``.
The report adds ``report_clock_skew`` and ``report_clock_latency``.

For each partition, the registers at either end of every timed path through its pins (clock and scan pins
left out) are taken on both sides: the top's spine and merge registers that talk to it, and its own port
registers. ``u_coreN_tap_offset`` is the mean of the partition's side less that of the top's side, and
``u_coreN_tap_skew`` the largest difference between a register on one side and one on the other, which the
specification bounds at 30 ps. Flat, ``u_coreN_tap_path_skew`` is the largest difference on one path. At the
top alone the partition's side is its clock pin's arrival plus the view's shortest and longest inner tree
paths, which span the whole partition, so that figure is only a bound. The memories' lead is the mean of their
partition's registers less the arrival at their clock pin.

On the final layouts of the partition of commit 829e445 and the top of commit 3223523 (``make check-flat``):

====================  ===========================  =====================  ===========================
Clock insertion (ps)  mtb_core SS / FF             corowa_mtb SS / FF     flat SS / FF
====================  ===========================  =====================  ===========================
clk_core registers    11,295                       12,542                 80,312
clk_core min          171.6 / 114.0                556.1 / 395.0          556.1 / 395.0
clk_core max          183.5 / 123.7                590.8 / 420.9          590.8 / 424.4
clk_core mean         176.1 / 118.4                575.8 / 409.2          573.5 / 411.5
clk_core skew         11.9 / 9.7                   34.7 / 25.9            34.7 / 29.4
clk_reg mean, skew    (none)                       81.3, 1.8 / 52.3, 1.6  81.3, 1.8 / 52.3, 1.6
memory lead           55.4 to 57.1 / 38.3 to 39.6                         55.3 to 57.1 / 38.3 to 39.6
====================  ===========================  =====================  ===========================

The memories lead by the same amount flat as alone in every partition. The clock stage's own estimate of the
leads is 31.6 to 37.8 ps at FF and 47.9 to 54.6 ps at SS, against its aims of 50.0 and 75.1 ps
(``build/mtb_core/cts.log``); sign-off's hold checks at the memories' pins pass. On the partition of commit
c235917 the 15 ps skew bound made the tree 32 ps longer at SS than a bound of 30 ps.

==========  ======================  ======================  ======================
Partition   offset SS / FF (ps)     tap skew SS / FF        on a path SS / FF
==========  ======================  ======================  ======================
u_core0     -13.3 / -6.6            22.2 / 15.9             20.9 / 14.5
u_core1     -1.0 / +1.4             14.4 / 9.0              12.9 / 8.3
u_core2     +4.3 / +6.6             14.2 / 17.5             12.8 / 17.0
u_core3     -6.7 / -3.0             18.1 / 13.7             17.0 / 12.4
u_core4     -1.7 / +0.2             22.6 / 20.0             21.2 / 18.9
u_core5     +13.5 / +13.9           19.9 / 20.5             19.2 / 19.5
==========  ======================  ======================  ======================

Flat, every tap is within the 30 ps of the specification. The widest is ``u_core4``'s at SS (22.6 ps, 7.4 ps
inside the bound) and ``u_core5``'s at FF (20.5 ps). At the top alone, where the partition's side spans its
whole tree, the bound reads 21.9 to 30.2 ps at SS and 14.5 to 25.6 ps at FF, and at SS those of ``u_core0`` and
``u_core4`` exceed 30 ps (30.2 ps each). A partition's own port registers lie within 5.1 ps of one another. On the
routed layout, before the tap stage, the top's registers at a tap spread over 14 to 23 ps, and the stage sets
each partition's clock pin to the middle of them (``build/corowa_mtb/eco.log``).

Floorplan figures
-----------------

``scripts/floorplan_figures.py`` reads the placement of both final DEFs with the LEF files of
``final/lef.list`` (the partition's abstract from the same build folder) and writes
``build/flat/floorplan.txt``. Standard cells are counted as the flow counts them, without tie cells, fill and
taps. The utilization is their area over the box of the rows less the memories or partitions inside it; the
row utilization is their area over the rows less the taps, as the floorplan check takes it. The gaps are
those between two blocks that face each other with no block between them, and at the top also from the last
partition to the outline.

On the final layouts of the partition of commit 829e445 and the top of commit 3223523:

=============================  ======================  ======================
Figure                         mtb_core                corowa_mtb
=============================  ======================  ======================
standard cells                 91,160                  66,584
standard cell area             12,763.2 um2            9,947.5 um2
core box less blocks           19,954.5 um2            81,974.8 um2
utilization                    64.0%                   12.1%
row utilization                67.2%                   13.8%
gaps between blocks            0.576 um (stacked       9.966 to 10.014 um
                               memories) to 162.4 um   (channels, and after
                               (columns)               u_core5 to the outline)
SLVT share                     19.7%                   9.2%
=============================  ======================  ======================

The SLVT shares agree with ``final_checks.txt``. Over the whole block, six partitions and the top, 18.5% of
613,544 cells are SLVT. The top's utilization counts the channels, halos and strip over the partitions, where
no rows stand.

Check
-----

``scripts/check_flat.py`` reads these files and fails on a negative worst slack of any class, on a net
without parasitics, on an unmatched constraint, on a flat tap skew over 30 ps, and on a missing or unread
figure, unless ``signoff/pending`` lists the item. Its items are named ``flat/MODE/CORNER/FIGURE``,
``flat/clock/LEVEL/CORNER/FIGURE`` and ``flat/floorplan/FIGURE``, and a row may use ``*``. A row under which
nothing fails is a failure too.

Revision ECO
------------

The revised issue rule reaches the partition as an ECO on its routed database, so that the base's RTL, scripts
and database stay as they are. ``eco/eco.mk`` applies the patches in ``eco/`` to a copy of the RTL in
``build/revision/``, and ``flow/revision.mk`` takes it from there into ``build/mtb_core-eco/``:

=============  ===========================================  ==================================================
Step           Script                                       Result in ``build/mtb_core-eco/``
=============  ===========================================  ==================================================
synthesis      ``tools/synth.tcl`` on the patched RTL       ``synth/mtb_core.v``, ``synth/stages/``
edit list      ``scripts/eco_cones.py``                     ``edits.txt``, ``edits.log``
revision       ``flow/mtb_core/revision.tcl``               ``route.odb``, ``route.def``, ``revision.log``
final, check   ``flow/final.tcl``, ``flow/check.tcl``       as for a level, through ``flow/mtb_core-eco/setup.tcl``
gds            ``scripts/merge_gds.py``                     ``final/mtb_core.gds``
ECO limits     ``scripts/check_eco.py``                     ``eco_check.txt``, only when every limit is met
equivalence    ``tools/equivalence_revision.tcl``           ``equivalence/``, with ``equivalence/pass`` after a proof
=============  ===========================================  ==================================================

``make eco-mtb_core`` runs them all and the scan shift test of the revised netlist (``scan-mtb_core-eco``); each
has a target of its own (``synth-``, ``route-``, ``final-``, ``gds-``, ``check-`` and ``equivalence-mtb_core-eco``,
and ``check-eco-mtb_core``).

The edit list comes from simulation, since no tool computes a functional patch and synthesis of a changed
module moves cells in every other. The revised synthesis and the base's final netlist are simulated on the same
8,192 random patterns, with registers, memory outputs and ports that match by name taking the same values, and
every register, clock-gate or memory input and output port whose values differ is an endpoint that the
revision changed. Its cone is copied from the revised synthesis down to registers, memories, ports and nets
that the layout already carries with the same values; nets with fewer than 64 ones or zeros are never taken
that way, since rare values agree by chance. Simulation can miss a change, and the equivalence proof of the
final netlist is what rules that out.

The revision stage reads the base's final database, takes the fill out, applies the edits and removes the gates
that nothing reads any more. New cells start at the mean place of the cells that they connect to, inside the
issue select's box, and join its group; every other cell is locked while the rows are legalized. Each new flop
takes the clock leaf and scan enable of the nearest issue select register, with at most two new flops on a leaf,
and the new flops enter one chain just ahead of the issue select register nearest to them. The stage prints each
chain's length, which the scan test reads. Every net whose pins changed loses its wires and is routed again
incrementally. Setup and hold are then repaired on extracted wires in up to three rounds, by new cells and by
resizing existing logic in place, with storage, memories and the clock tree held and no cell moved by the
repair (``tools/revision_hooks.tcl``). The repair can still push an unchanged neighbour of a resized cell aside by
a site, so every cell that a round neither added nor resized goes back to its place before the rows are legalized
with the unchanged cells locked.

``scripts/check_eco.py`` compares the revised final DEF with the base's, fill and taps left out. It fails over
300 cells added or resized, on any flop moved, on a new cell that drives a clock net and on a new flop whose
clock net the base lacks. It also fails on a memory that moved or went and on any change of the supply nets'
wiring, since the power grid is frozen and sign-off's frozen table has no item for it. The results are in
``runs/mtb_core-revision-eco.rst``.

Revised top
~~~~~~~~~~~

The ECO leaves the partition's outline, pins and obstructions as they were, so the revised top is the base top's
layout with the revised partition's views and GDS, in ``build/corowa_mtb-eco/`` (``flow/revision_top.mk``):

===========  ==============================================  =================================================
Step         Script                                          Result
===========  ==============================================  =================================================
views        ``flow/abstract.tcl``, ``LEVEL=mtb_core-eco``   ``build/mtb_core-eco/views/``, as the base's views
LEF check    ``scripts/compare_lef.py``                      ``views/lef_check.txt``, only if outline, pins and
                                                             obstructions equal the base's abstract
top          copies of the base top's final files            ``final.odb``, ``final/corowa_mtb.{def,v,spef}``,
                                                             ``synth/corowa_mtb.v``, ``final_checks.txt``
gds          ``scripts/merge_gds.py``                        ``final/corowa_mtb.gds``, the base top's DEF with
                                                             the revised partition's GDS in its six instances
check        ``flow/check.tcl``, ``LEVEL=corowa_mtb-eco``    ``checks_MODE.txt``, with the revised views
===========  ==============================================  =================================================

The top's check reads the base top's database through ``flow/corowa_mtb-eco/setup.tcl``, which takes the top's
settings and puts the revised partition's views in place of the base's. The top's list of LEF files names the
revised abstract, and the GDS merge waits for the LEF check. The top's synthesized netlist is copied as well,
since the patches touch no module of the top, and the top's synthesis reads the partition as a black box.

The revision's flat timing, clock reports and floorplan figures (``make check-flat-eco``) are the base's rules
of ``flow/flat.mk``, run on a folder of links, ``build/levels-eco/``, in which ``mtb_core``, ``corowa_mtb`` and
``flat`` lead to ``mtb_core-eco``, ``corowa_mtb-eco`` and ``flat-eco``. ``scripts/check_flat.py`` names their
items ``flat-eco/...``, so ``signoff/pending`` can list a miss of the revision apart from the base's. The scan
shift test of the revised top (``make scan-corowa_mtb-eco``) traces the top's chains through the revised
partition's netlist with the chain lengths of its revision log, and ``make reset-netlist-mtb_core-eco`` runs the
four-state reset simulation on the revised partition's netlist. The revised partition has no placed DEF, so
``make check-floorplan-eco`` holds its final DEF to the floorplan and scan targets, under items named
``floorplan/mtb_core-eco/...``. Results are in ``runs/corowa_mtb-revision-top.rst``.

Results
-------

The partition of commit 829e445 and the top of commit 3223523 routed at full size (``make gds-mtb_core``,
``make gds-corowa_mtb``, ``make check-flat`` and the flow checks of ``scripts/check_flow.py``), with every check
passing and both final netlists proved equal to the RTL (``make equivalence-mtb_core equivalence-corowa_mtb``).
Slacks are on extracted parasitics, in ps, with the SDC's derates.

=============================  ======================  ======================
Figure                         mtb_core                corowa_mtb
=============================  ======================  ======================
outline                        195.858 x 119.880 um    1,315.170 x 170.100 um
cells synthesized              82,221                  43,221 (commit 829e445)
cells routed                   91,160                  66,584
standard cell area             12,763 um2              9,948 um2
utilization of the free rows   67.2%                   13.8%
SLVT share                     19.7%                   9.2%
setup at SS, func              +18.7                   +28.4
hold at FF, func               +6.5                    +6.7
setup at SS, shift             +5,680                  +231
TNS                            0                       0
global-route overflow          0                       0
router markers after fill      0                       0
unrouted nets                  0                       0
clock insertion at SS, FF      176, 118                576, 409
hold buffers in the netlist    823                     5,038
equivalence to the RTL         proved                  proved
=============================  ======================  ======================

Cells routed exclude fill and taps; the top's area excludes the partitions. The top's utilization counts the
strip and channels, where little logic stands. Over the whole block, six partitions and the top, 18.5% of
613,544 cells are SLVT. The synthesized counts are the sign-off's (eighth run of the partition, sixth of the top,
both on the RTL of commit 829e445), which leave buffers and ties aside. The hold buffers are the instances that
hold repair added, counted in the final netlists.

The memories lead the partition's registers' mean by 38 to 40 ps at FF and 55 to 57 ps at SS (Clock report).

At the top the spine and merge registers at each tap and the partition's port registers arrive within 30 ps,
measured flat after the tap stage; the figures are those of the Clock report section above. A positive offset
is a partition whose port registers are later than the tap's registers. On the top of commit 3223523 the tap
stage added no buffer. It resized the leaf buffers that feed the pins of ``u_core1`` to ``u_core5`` and one leaf
buffer that serves the taps of ``u_core1`` and ``u_core2``. That narrowed ``u_core1``'s tap at the top alone from
19.6 to 12.6 ps at SS, but the widest tap went from 19.6 ps (``u_core1``) to 24.2 ps (``u_core5``) at SS and from
20.7 to 24.7 ps at FF (``u_core5`` both), within the 30 ps. Before its nets were routed again, the stage had
estimated ``u_core5``'s at 19.9 ps (``flow/eco.tcl``, ``build/corowa_mtb/eco.log``; the method's records are in
``runs/corowa_mtb-clock-taps.rst`` and ``runs/corowa_mtb-exit-taps.rst``).
After the taps' edits the same stage takes hold buffers off the port paths that are under 30 ps at SS, while the
hold slack through each buffer less its delay at FF stays at 20 ps, and on this layout it took one off, on a
path from the row inputs into the row distributor (``u_distributor.row_entry[232]``). On the layouts of commit
c235917 the earlier stages' hold rounds had left the row inputs 40 to 75 ps of hold at FF, and sign-off read input
port paths 7 to 16 ps worse than the flow's extraction (``runs/corowa_mtb-grid-ports.rst``).

Flat timing in the functional mode at SS, on the partition of commit 829e445 and the top of commit 3223523,
meets inside the partitions (+18.75), between top registers (+28.37), across the partitions' pins (+41.80) and on
the ports (+35.45); hold flat is +18.67 at SS and +6.52 at FF (see Flat timing). The top alone takes
``u_merger.entry_digest[3817]`` at SS and ``u_merger.entry_digest[1639]`` at FF as the reference register of
``clk_core``, and flat timing takes the same.

On the layouts of commit c4d8aa7, ``node_data[24]`` read +25.74 flat at SS, against -26.62 with a partition's
register as the reference, +1.61 with the top's register and the router's own timing of outputs, +25.72 in the
top's own check and +23.16 in sign-off.

A run of the partition from its floorplan and of the top from synthesis takes about 35 minutes on 6 threads, and
the partition rebuilt so gave the same DEF, byte for byte apart from its header, as the run before it.

These figures rest on the memories' typical-only views, timed with a 10% derate, and on the partition's views at
the top.
