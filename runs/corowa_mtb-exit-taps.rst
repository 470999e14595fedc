West end's exit, scan enable slew and flat tap skew
===================================================

Three misses were tied together. The partition's fifth whole sign-off failed electrical on one scan enable net
(``mtb_core-signoff-5.rst``); its fix changed the partition's views, and the top built on them overflowed at
global route where the nets out of the west end enter the north strip. The flat tap skew missed 30 ps
(``outline-freeze.rst``); its fix, a tighter skew bound in the partition, overflowed the top at the same place.

Cause at the exit
-----------------

The west end's buses leave eastwards through the strip above ``u_core0``: 2,665 to 2,760 nets, depending on
the partition's views, cross a gcell edge column with 2,900 tracks at x = 78 to 80 um. The timing-driven placer
put repair buffers and spine cells on that column, so each variant of the views moved the overflow between
0 and 142 gcells.

Fix
---

A soft placement blockage over the strip's entrance (x 74 to 84 um, from above the partitions' halo to the top
edge), made in the top's floorplan before the taps, keeps cells off those tracks (commit 7fa8759). With it the
final-stage scan enable fix of 38a75ad comes back: on the partition it puts a BUFx12f by the driver of net188
and routes it again, and the net is no longer over a limit with ``scan_en`` free. Then the partition's tree
bound went from 30 to 15 ps (commit c235917): the port registers lie within 8 ps of each other at SS, and the
top's post-route tap stage can bring both sides of each tap within 30 ps.

Both were judged first at global route of the top, then through the whole flow (eight threads; the partition's
final DEF of c235917 was rebuilt in the main build and matched the trial build's byte for byte, sha256 8dc8655c).

=====================================  =======================  =======================  =======================
Figure                                 aace856 (before)         7fa8759 (blockage, fix)  c235917 (bound 15 ps)
=====================================  =======================  =======================  =======================
partition setup SS / hold FF, final    +25.61 / +6.44 ps        +25.61 / +6.44 ps        +25.67 / +7.98 ps
partition nets over a limit, scan_en   1 (net188)               0                        0
partition port registers, spread SS    38.2 ps                  38.2 ps                  8.1 ps
top global route overflow              0 (on the unfixed views) 0                        0
top tightest gcell                     -                        121% at 79.8, 136.8 um   120% at 78.7, 136.8 um
top router markers                     0                        0                        0
top setup SS / hold FF, final          +14.18 / +6.12 ps        +9.83 / +6.07 ps         +8.90 / +8.58 ps
flat ports setup SS / hold FF          +59.54 / - ps            +28.73 / +6.09 ps        +8.90 / +11.50 ps
flat tap skew, worst SS                36.3 ps                  53.7 ps (u_core2)        28.5 ps (u_core0)
flat tap skew, worst FF                over 30 ps at two        52.6 ps (u_core2)        23.5 ps (u_core4)
=====================================  =======================  =======================  =======================

With the blockage alone the tap skew grew to 53.7 ps: the top's tap registers of ``u_core1`` and ``u_core2``
spread over 31 to 39 ps, because the spine and merge registers that the blockage pushed east of the entrance hang
on other leaves, and a 38 ps spread in the partition left the tap stage no room. With the 15 ps bound the
partition's side is narrow, and the tap stage's edits brought the flow's own estimate to 10.6 to 28.5 ps; the
flat check read 18.0 to 28.5 ps at SS and 13.2 to 23.5 ps at FF (``make check-flat``, all checks passing once
the tap skew row was removed from the pending list).

What it costs
-------------

The top's worst setup path is now a port path, at +8.9 ps at SS in flat timing against +28.7 ps before: the
partition's tighter tree clocks its port registers at the middle of their old spread, so the node outputs lose
some of the late clock they had. Sign-off's own figures are in the whole runs that follow these layouts.

The commit message of 9e05e70 names the trial build as 6b1d0bd's content; the commit is c235917.
