corowa_mtb: grid over the partitions and hold buffers on the ports
==================================================================

The top's fourth whole sign-off (``corowa_mtb-signoff-4.rst``) failed two checks on the layouts of commit
c235917: static IR drop, 4.01% on VDD and 4.02% on VSS against the top's 2%, and setup at SS, -2.0 ps on three
input port paths where the flow's check read +8.9 to +12.7 ps. Both are fixed on the top alone (commits
cea918c and fc9a261); the partition's layout and views are those of its sixth whole run.

IR drop: cause
--------------

Sign-off's current file of that run (``ir/VDD.current.csv``) shows how it joins a hard block: each partition's
supply terminal is tied to the middle of each of its 22 M6 pin shapes a rail, so all of its current (69.4 mW,
about 99 mA) leaves the top's grid there. In ``u_core5`` the largest M6 segments (2.9 mA) are the two 5.4 um
pieces either side of the middle, fed by V6 arrays on the M7 straps at x = 1201.848 and 1212.648 um, while the
middle is at 1207.257 um: half the 10.8 um pitch of the M7 pairs away. A 0.288 um M6 pin has 7.1 ohm over those
5.4 um, so that segment alone lost about 20 mV. The M8 straps, 1.6 um at a 20 um pitch, then carry the current
along up to 10 um to the nearest M9 strap. The distance of the nearest M7 pair to each partition's middle
(2.1 to 5.4 um) ranked the partitions' drops as sign-off read them.

IR drop: fix
------------

The top's floorplan script (``flow/corowa_mtb/floorplan.tcl``) now puts one M7 pair and one M9 pair astride the
middle of every partition. The partitions repeat every 205.86 um (mean), so the pitches are stretched to hold a
whole number of pairs: 19 M7 pairs of 10.835 um and 10 M9 pairs of 20.586 um, with offsets computed from the
placed partitions. The M8 pairs go from 20 um to 7.5 um. The straps' widths, spacings and vias are unchanged,
and the M9 pins are still the supply pins, now 64 a net. Each VDD and VSS strap of the pair lies 0.389 to 0.443
um from a middle (floorplan DEF).

``scripts/supply_model.py`` solves a resistor model of that path for each partition and net from the top's DEF
and the partition's LEF (the kit's sheet and via resistances, M9 held at the supply as sign-off holds it). It was
used to choose the pitches; sign-off's own check decides.

=====================================  ======================  ======================  ======================
Drop at the partitions' terminals      Sign-off, fourth run    Model, old layout       Model, new floorplan
=====================================  ======================  ======================  ======================
VDD, ``u_core0`` to ``u_core5``        3.37 to 4.01%           3.67 to 4.24%           1.25 to 1.28%
VSS, worst                             4.02% (``u_core3``)     4.23% (``u_core3``)     1.23% (``u_core2``)
=====================================  ======================  ======================  ======================

The model reads the old layout 0.2 to 0.3 points above sign-off, since it leaves out straps more than 60 um
from a partition. With the M8 pitch at 10 um in place of 7.5 it gave 1.46%, and with the M9 pairs left at their
old positions up to 2.0%.

Port paths: cause
-----------------

On the old layout the row inputs into ``u_distributor.row_entry`` carried five to nine hold buffers each, and the
router's timer read 40 to 75 ps of hold slack at FF through them (``row_data[15]``: +71.4 ps hold at FF, +12.7 ps
setup at SS). They were put in by the tree stage's, the global route's and the routed repair's hold rounds, each
against the clocks and wires of its time. Timed in the router's timer with sign-off's own SPEF of the fourth run,
every input port path under 60 ps read 6.7 to 15.8 ps worse than with the flow's extraction (220 paths, mean
-12.2 ps), where the top's own register paths read 1.2 ps worse to 7.5 ps better (38 paths, mean +3.5 ps): sign-off's extraction makes the top's
tree slower, and the input delays count from the reference register's later clock.

Port paths: fix
---------------

The top's ECO stage (``flow/eco.tcl``), after the taps' edits and before the routed repair, now takes hold
buffers off every port path under 30 ps at SS (``port_setup_goal``), from the port side, as long as the hold
slack through the buffer less its delay at FF stays at 20 ps (``port_hold_floor``), and routes the nets again.
On the old layout, as a trial in a scratch session, it took 51 buffers out, and ``row_data[15]`` went from +12.7
to +53.7 ps at SS. On the new layout it took 4 out (``row_entry[287]``, ``[266]`` and two on ``[116]``).

Flow results
------------

Layouts of commit fc9a261, the whole top flow on eight threads (14 minutes from the floorplan), with ``make
check-flat`` (all checks passing) and ``make check-floorplan`` (passing):

=====================================  ======================  ======================
Figure                                 c235917                 fc9a261
=====================================  ======================  ======================
global route overflow                  0                       0
tightest gcell                         120% at 78.7, 136.8 um  120% at 78.7, 126.5 um
router markers                         0                       0
setup SS / hold FF, final (flow)       +8.90 / +8.58 ps        +3.34 / +6.15 ps
setup SS, flow's check                 +8.90 ps                +7.83 ps
worst port path, flow's check          +8.90 ps                +30.93 ps (row_entry[64])
flat setup SS: ports / boundary / top  +8.90 / +7.5 / +8.4 ps   +30.9 / +9.58 / +8.4 ps
flat hold SS / FF                      +18.4 / +6.3 ps         +18.79 / +6.15 ps
flat tap skew, SS / FF                 18.0-28.5 / 13.2-23.5   13.9-21.8 / 12.0-22.0 ps
=====================================  ======================  ======================

The worst path in the flow's check is now ``u_core2`` into ``u_arbiter.g_stage[2]...head_data[263]`` (+7.83 ps),
a partition's output into the top; with sign-off's SPEF such paths read better than the flow's (+15.3 ps on the
one that both lists held). Sign-off's figures on these layouts are in ``corowa_mtb-signoff-5.rst``.
