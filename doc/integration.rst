Integration
===========

Corowa-MTB is delivered as one hard block, ``corowa_mtb``, which holds six placed copies of the hash-core
partition ``mtb_core`` (``u_core0`` to ``u_core5``) and the top's own logic. The row stream comes from the LDE
engine, which abuts the block's north edge, and the node stream goes to the proof memory across the die. The
behaviour at the ports is specified in the interface page, and the layout flow in the flow document.

.. image:: corowa_mtb.png
   :width: 800

Unless another source is named, layout figures on this page are read from the top's final DEF of commit 3223523,
which holds the partition's layout of commit 829e445. The partition's width is held at 195.858 um (run record
"Outline frozen at RTL freeze"), so the outline is that of RTL freeze.

Outline
-------

==========================  ===============================================================================
Item                        Value
==========================  ===============================================================================
outline                     1,315.170 x 170.100 um (0.2237 mm2), origin at the south-west corner
orientation                 R0 as delivered: the long side runs east to west, the west end holds the ports
partitions                  six ``mtb_core``, 195.858 x 119.880 um each, in R0 along the south edge from
                            x = 80 um, with 10 um channels
west end                    the 80 um at the west edge: row distributor, tree merger, register port, node
                            output and reset synchronizers
north strip                 the 50 um above the partitions: spine and node merge stages at each tap, and the
                            buses between them
cell rows                   0.216 um inside the west and east edges and 0.54 um inside the north and south
                            edges
==========================  ===============================================================================

The outline is about 7.7:1 against a planned 6:1, because the partition holds more cells than planned (flow
document, Top floorplan). No cell, rail or supply strap reaches the outline, so the neighbours to the north
and south can abut it. The views describe the block in R0.

Pins
----

Signal pins are 84 x 24 nm rectangles at the outline, on M4 at the west edge and on M5 at the north edge, 0.096 um
apart. The row stream sits on the north edge above the west end, where the LDE engine's outputs come down, and
every other pin is on the west edge.

==============  ===============================================  =====  =====  =====  ===================
Interface       Ports                                            Pins   Edge   Layer  Span (um)
==============  ===============================================  =====  =====  =====  ===================
row stream      row_valid, row_ready, row_last,                  163    north  M5     x = 59.388 to 74.940
                row_index[31:0], row_data[127:0]
scan            scan_en, scan_in[7:0], scan_out[7:0]             17     west   M4     y = 155.868 to 159.036
clocks          clk_core, clk_reg                                2      west   M4     y = 152.124 to 152.220
node stream     node_valid, node_ready, node_level[5:0],         296    west   M4     y = 119.868 to 152.028
                node_index[31:0], node_data[255:0]
resets          rst_core_n, rst_reg_n                            2      west   M4     y = 39.996 to 40.092
register port   reg_req, reg_ack, reg_write, reg_addr[9:0],      77     west   M4     y = 29.052 to 36.348
                reg_wdata[31:0], reg_rdata[31:0]
supply          VDD, VSS                                         2      (all)  M9     whole height
==============  ===============================================  =====  =====  =====  ===================

That is 557 signal pins. The order along the west edge, north to south, is set by the top's floorplan script
(``flow/corowa_mtb/floorplan.tcl``), and the positions within each group by the pin placer. ``node_index[31:20]``
and ``node_level[5]`` are driven low at all times, since a tree has at most 2^20 leaves, and the ports keep the
widths of the interface page.

Clocks
------

==========  ==================  ============  =====================================================
Clock       Period (func)       Period        Logic
                                (shift)
==========  ==================  ============  =====================================================
clk_core    909 ps (1.1 GHz)    10 ns         everything but the register side of the register port
clk_reg     4.0 ns (250 MHz)    10 ns         register decode of the register port
==========  ==================  ============  =====================================================

The two clocks are asynchronous, and every crossing between them lies inside the register port. No clock leaves
the block, and the block divides none. The clock inputs are timed as driven by a BUFx4 of the kit
(``constraints/corowa_mtb.common.sdc``).

The port budgets count from the mean arrival of the clock at the block's own registers, not from the clock pin.
From ``clk_core`` the block's tree reaches the top's registers 575.8 ps later at SS and 409.2 ps later at FF on
their mean (556.1 to 590.8 ps and 395.0 to 420.9 ps), and ``clk_reg`` reaches its registers 81.3 ps and 52.3 ps
later (flow document, Clock report, top's layout of commit 3223523). The chip's tree must therefore feed
``clk_core`` that much earlier than the
registers that face the row and node streams, in the same way as the top feeds its partitions. The Liberty views
carry the insertion of the delivered layout, which supersedes these figures.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in their own domain, so
the chip needs no timing between a reset's release and either clock. Either reset may be asserted alone. The
behaviour during and after reset is given in the interface page (Resets).

============  =============================================  ============  ====================================
Reset         Minimum assertion                              In shift      After release
============  =============================================  ============  ====================================
rst_core_n    16 clk_core periods and 4 clk_reg periods      160 ns        core domain out of reset within 10
              (16 ns in func)                                              clk_core cycles
rst_reg_n     4 clk_reg periods and 16 clk_core periods      160 ns        register domain out of reset within
              (16 ns in func)                                              5 clk_reg cycles; an access may
                                                                           start in the first cycle
============  =============================================  ============  ====================================

The minimum lengths are those of the interface page (Resets), and the shift column applies them at the 10 ns shift
period. Inside the block the wire from each reset pin to its synchronizers is bounded at 900 ps without a hold
check (``constraints/corowa_mtb.crossings.sdc``). The resets are timed as driven by a BUFx2.

Scan
----

The block has eight scan chains. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0 to 6
belong to ``clk_core`` and chain 7 to ``clk_reg``, and chains 0 to 3 pass through the six partitions in order. Every
scan flop inverts the data that it shifts, and so do some of the buffers on the links, so whether a chain's
output is inverted depends on the chain. The verification document (Scan chains) lists the length and the
inversion of each chain. ``scan_en`` must be held at 0 in functional mode, where the timing views assume it.

Power
-----

The supply pins are the M9 straps of the block's M8 and M9 mesh, 1.6 um wide, which covers the whole block. VDD
and VSS each have 64 straps on M9 at a 20.586 um pitch, running north to south from y = 0.531 um to 169.569 um,
with the first VSS strap centred at x = 11.657 um and the first VDD strap at x = 14.857 um; one pair stands astride
the middle of each partition. The chip's grid must join every strap. The M8 straps (1.6 um) come in pairs every
7.5 um. Below the mesh the block has M7 straps (0.544 um at a 10.835 um pitch, one pair astride each partition's
middle) over its whole area, M5 and M6 straps over the top's cells, and M1 and M2 rails. Each partition joins the
M7 straps from its own M6 supply pins. The grid is built by the top's floorplan script.

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add. It is counted from
the block's M9 pins, with 4 mW for each SRAM, and the chip's own drop up to those pins is not part of it.

=============  =====  ==================  ================================================
Level          Share  Measured VDD / VSS  Run
=============  =====  ==================  ================================================
corowa_mtb     2.0%   1.81% / 1.80%       corowa_mtb, sixth whole sign-off
mtb_core       1.0%   0.68%               mtb_core, eighth whole sign-off
=============  =====  ==================  ================================================

Both runs were made on the layouts of commit 829e445.

The top's figure is the drop from its M9 pins, with each partition drawing the 69.3 mW of its own run: 1.81% and
1.80% at the top's own cells (the west end's east edge). At the partitions' supply terminals the top's fifth whole
sign-off, on the top's layout of commit fc9a261, read 0.91 to 0.99%, to which the partition's own 0.68% adds.
Sign-off joins each partition's supply at the middle of each of its M6 pin shapes; the top's M7 and M9 pairs stand
astride those middles (``runs/corowa_mtb-grid-ports.rst``). A chip grid that feeds the M9 straps along their
length keeps these figures; one that feeds them at a few points adds its own drop.

The same runs give 69.3 mW for each partition and 441.6 mW for the block on the testbench's workload at TT. The
memories have typical-only views, so the power and drop figures are estimates.

Layers and keep-outs
--------------------

========  =================================================================================
Layer     Use in the block
========  =================================================================================
M1, M2    cell pins and supply rails
M2 to M6  signals inside the partitions, which block these layers over their whole area
M2 to M7  signals of the top, of which only M7 crosses the partitions
M6, M7    clock trunks of the top
M5 to M7  supply straps of the top; the M7 straps reach the partitions' supply pins on M6
M8, M9    the supply mesh, no signal
========  =================================================================================

Every layer up to M9 is used over the block's area, so the chip routes no signal across it. The layers above M9
are not used. The LEF abstract marks the occupied layers as obstructed over the outline and leaves the pins open.
Pins are reached from outside the outline, on M4 from the west and on M5 from the north.

Port budgets
------------

The budgets are set in ``constraints/corowa_mtb.func.sdc`` and ``constraints/corowa_mtb.shift.sdc``. Each is
the part of the clock period that the chip uses outside the block, counted from the mean clock arrival at the
block's registers (see Clocks). Every minimum delay is 0. The block meets the rest of the period with a setup
uncertainty of 27 ps, a hold uncertainty of 8 ps and 5% derates on cells and wires
(``constraints/corowa_mtb.common.sdc``).

=============  ================================  ========  ===============  ===============  ==================
Interface      Ports                             Clock     Input (func)     Output (func)    Driver, load
=============  ================================  ========  ===============  ===============  ==================
row stream     row_*                             clk_core  364 ps           364 ps           BUFx4, 2 fF
node stream    node_*                            clk_core  455 ps           455 ps           BUFx4, 10 fF
register port  reg_*                             clk_reg   1.8 ns           1.8 ns           BUFx2, 4 fF
scan           scan_in[6:0], scan_out[6:0]       clk_core  364 ps           364 ps           BUFx2, 4 fF
scan           scan_in[7], scan_out[7]           clk_reg   1.6 ns           1.6 ns           BUFx2, 4 fF
=============  ================================  ========  ===============  ===============  ==================

In shift mode every port has 4.0 ns of the 10 ns period (40%), on the clock of the logic behind it. The node
outputs are timed into 10 fF, so the chip must buffer them near the block before the long route to the proof
memory. In the top's sixth whole sign-off, on the layout of commit 829e445, the inputs meet setup at SS by 28.0 ps
or more (``row_data[26]``) and the outputs by 75.3 ps or more; hold at FF is met by 5.9 ps (``reg_wdata[15]`` into
the register port).

Hand-off views
--------------

``make views`` builds the views of both levels from their final databases. The chip needs those of
``corowa_mtb``, and the partition's are delivered beside them for timing the block with its partitions as
netlists.

===============  =================================================================================================
View             Contents
===============  =================================================================================================
GDS              the whole layout: the kit's cells, the routing, the power grid and, in each of the six
                 instances, the partition's layout. The memories are the kit's models, which have no layout,
                 and stay empty cells named after their macros.
LEF abstract     outline, pins with their layers and shapes, supply straps on M9, and the obstruction of every
                 occupied layer
Liberty          one library for each of SS, TT and FF, written one corner a session from the final database
                 and its parasitics, with the clocks propagated through the tree and without derates, which the
                 chip applies. The SDC that it is written from has no driving cells, whose delay the chip counts
                 on its side of the pin.
Verilog          the final netlist, without fill and tap cells. The top's netlist instantiates ``mtb_core``,
                 whose own netlist is delivered beside it.
SPEF             the extracted parasitics of the final layout, one file for each corner
SDC              one file for each mode (func and shift), which stands alone and sources no other file: the
                 clocks, case analysis, port budgets, drivers and loads, uncertainty, derates and the bounds on
                 the crossings and resets
===============  =================================================================================================

=======  =======  ===========
Corner   Supply   Temperature
=======  =======  ===========
SS       0.63 V   100 C
TT       0.70 V   25 C
FF       0.77 V   0 C
=======  =======  ===========

The corners are those of the kit's cell libraries, which ``flow/platform.tcl`` names. Setup and hold are signed
off at SS and FF, and the power figures are taken at TT. The memories have a typical view only, which is read at every
corner and timed with a 10% derate, so every figure of a path through a memory is an estimate.

Revised revision
----------------

Both revisions of the block are delivered. The revised one changes only the partition's issue select
(specification, Revised issue rule). Compression contexts take priority over leaf contexts, and a timer with one
aging flop per context keeps every leaf's wait within 64 cycles. The change is made as an ECO on the routed
partition, which keeps the outline, pins, memories, power grid and clock tree of both levels, and a full set of
views is delivered for each revision. No port, register or register value changes, and ``ID`` reads the same in
both revisions.

What changes at the node stream is the order in which nodes leave the block. The receiver must accept the 2N - 1
nodes of a tree in any order, identify each by ``node_level`` and ``node_index`` alone, and take the node at level
n as the last node of the tree (interface page, Node stream). The valid and ready rules and the port budgets stay
the same. The reference model estimates 33.9 to 34.4 block cycles a permutation for the revised rule at L = 8
and S = 2 to 6, against 34.6 for the base rule (reference model, Issue select model).

The revised revision is built by ``make eco-mtb_core top-eco``. On the layouts of commit 3f9c274 the ECO adds 136
cells and resizes 25 (161 of the 300 allowed), removes 18 and moves no flop, and the revised partition meets setup
at SS by 16.4 ps and hold at FF by 6.5 ps in the flow's own check. The revised top of commit 3f9c274, the base
top's layout with the revised partition's views, meets setup at SS by 17.7 ps and hold at FF by 6.2 ps flat
(``make check-flat-eco``), and its scan test passes. Its outline, pins, memories, power grid and clock tree are
those of the base, so its Liberty views differ from the base's only in the arcs that the change touches. The
revised top's whole sign-off on the base top of commit 3223523 read a static drop of 1.27% (VDD) and 1.16% (VSS)
and 443.3 mW at TT, and left open only the listed rows of the revision (README, Open items; run record
``runs/reset-flag-signoff.rst``).

Open items
----------

The sign-off status of both revisions and the open items, each with its figure and cause, are given in the README
(Status, Open items) and in the sign-off's pending list (``signoff/pending``), and this page does not repeat them.
