Outline frozen at RTL freeze
============================

After the compression unit's change the partition's width, which the floorplan took from the synthesized cell
area at 62% of the free rows, came out one site wider (195.912 um) and broke both locked die areas (23,486 um2
against 23,480, and 223,766 against 223,720 at the top). The first try with the width frozen at 195.858 um routed
the partition, but the top's router stage refused to start: setup missed by 54.8 ps on the global routes, over
its 45 ps floor (``rebuild-compress-unit.rst``).

Cause
-----

The same flow, run again at four threads on the frozen outline, gave the same figures, and the path on the
top's global routes was::

     4   27.3  144.6  193.2  945.2 v u_arbiter.node_data[23]$_DFFE_PP_/QN (SDFHx3_ASAP7_75t_R)
     3   20.6  238.9  149.3 1094.6 ^ _5788_/Y (INVx1_ASAP7_75t_SL)
     1   38.5   52.7   55.0 1149.6 ^ rebuffer6827/Y (BUFx12f_ASAP7_75t_L)
               134.9   42.2 1191.8 ^ node_data[23] (out)
                           -54.8   slack (VIOLATED)

The output's inverter is still INVx1 and drives three loads. The global-route stage repaired setup, then hold
(4,970 buffers at FF), then setup and hold again, legalized, and routed globally once
more, and its last routes were never repaired. The report after that last route read -54.82 ps at SS on four
outputs.

Fix
---

The global-route stage now repairs setup (sizes only) and hold once more on the routes found after legalization,
and routes again (``groute_rounds`` 2 at the top, 1 in the partition, where the loss is not seen). Commit aace856
with the frozen width of commit 208b803.

=================================  ======================  ======================
Top, global-route stage            One round               Two rounds
=================================  ======================  ======================
setup SS after the last route      -54.82 ps (4 failing)   -1.01 ps (1 failing)
hold FF after the last route       +6.56 ps                +6.60 ps
stage time at 4 threads            2 min                   2 min 38 s
=================================  ======================  ======================

Both levels then went through the whole flow (``make all``, four threads, the same final DEF on a second run of
the partition):

==============================  ==========================  ==========================
Figure                          Previous (195.912 um)       Frozen (195.858 um)
==============================  ==========================  ==========================
mtb_core outline                195.912 x 119.880 um        195.858 x 119.880 um
mtb_core utilization, placed    67.1%                       66.5%
mtb_core setup SS, flow check   +30.81 ps                   +25.61 ps
mtb_core hold FF, flow check    +6.45 ps                    +6.44 ps
corowa_mtb outline              1,315.494 x 170.100 um      1,315.170 x 170.100 um
corowa_mtb setup SS             +9.19 ps                    +14.18 ps
corowa_mtb hold FF              +6.14 ps                    +6.12 ps
flat setup SS, ports            positive                    +59.54 ps
flat tap skew, worst            32.5 ps (u_core5, FF)       36.3 ps (u_core3, SS)
router markers                  0                           0
==============================  ==========================  ==========================

The outlines now meet the locked die areas: 23,479.5 um2 and 223,710.4 um2.

What it did not fix
-------------------

The flat tap skew misses 30 ps at four partitions at SS and two at FF (30.2 to 36.3 ps). The new partition's
port registers lie 100.4 to 137.3 ps from its clock pin at FF, against 102.4 to 116.4 ps before: the tree builder
spends its 30 ps skew bound on timing, and this time clocked the node outputs' registers (``u_node_out``) late,
in a group at 130 to 137 ps, while the input registers stayed at 100 to 106 ps. No tap setting at the top brings
a 37 ps spread within a 30 ps window.

A trial with the partition's bound at 15 ps put every port register within 125 to 135 ps at FF and kept the
partition's timing (setup +25.68 ps, hold +5.82 ps after routing), but the top built on it overflowed at global
route at the west end's exit (2,665 nets across an edge that has 2,900 tracks, 165% near the north-west corner
of ``u_core0``), so it is not in the flow. The tap skew rows stay in the pending list.

The revision's ECO
------------------

``make eco-mtb_core`` on this base added or resized 178 cells (134 added, 44 resized, 17 removed), moved no flop,
added no clock buffer and changed no supply wire; legalization moved two cells, ``remap17775`` and
``u_engine._3268_``, which now stand in the revision's [frozen] exceptions in place of the previous base's two. The
revised partition meets setup at SS by 21.2 ps and hold at FF by 6.4 ps in the flow's check, its netlist is
proved equal to the patched RTL, and sign-off's frozen check passed alone (``signoff run
signoff/mtb_core-eco.toml --only frozen``, 7 of 7).

The partition's fifth whole sign-off, on these layouts, failed its electrical check on one scan enable net
(``mtb_core-signoff-5.rst``); the final stage's fix is recorded there.
