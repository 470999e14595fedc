corowa_mtb: M6 straps in the top's grid
=======================================

The top's second whole sign-off failed its DRC deck on the stacked vias from the M5 straps over the top's
cells to the M8 mesh: M6 drawn 1.6 um tall against the 0.64 um of M6.W.2, and V6 cuts 34 nm apart against
the 45 nm of V6.S.1-2-3 (``corowa_mtb-signoff-2.rst``). Stacks with fewer cuts passed the deck but raised the
drop to 2.48%, over the top's 2% (``corowa_mtb-grid-vias.rst``). The connection needed more legal via area,
not less.

The grid now has M6 straps over the top's cells, which cross both the M5 straps below them and the M7 straps
above. M5 joins M6, and M6 joins M7 with V6 at a 0.078 um cut pitch, so the current reaches the cells through
many small arrays instead of one stack per crossing. There is no longer any connection from M5 straight to M8.
The first grid of this kind (0.216 um M5, 0.288 um M6) routed on the partition of the frozen RTL but overflowed
on the partition rebuilt after the compression unit's change; the committed grid has 0.12 um M5 straps and
0.16 um M6 straps placed clear of the west end's exit (below).

Choice of the straps
--------------------

Each variant was judged by the router's own drop analysis on the routed top of commit c4d8aa7 (the layout of
the second whole sign-off), with the grid taken up and built again in the same session and every other shape
kept: static, at TT, the router's default switching activity, all M9 straps as sources, and M8 and M9 given
the extraction rules' resistance. The router's currents are higher than sign-off's, so its percentages are
larger, but the worst point lies where sign-off found it (the west end's east edge, x = 74 um), and rebuilding
the committed grid gave the same figures bit for bit.

=========================================================  ===============  =====================
Grid over the top's cells                                  Drop VSS / VDD   Sign-off, same grid
=========================================================  ===============  =====================
M5 0.12 um, stack to M8 (committed until now)              4.34% / 4.67%    1.85% / 1.61%
M5 0.12 um, stack of 4 rows at 78 nm (trial)               6.38% / 6.68%    2.48% / 2.31%
M5 0.12 um, M6 0.288 um at 10.8 um                         3.84% / 3.94%    not run
M5 0.12 um, M6 0.544 um at 10.8 um                         3.61% / 3.68%    not run
M5 0.216 um, M6 0.288 um at 10.8 um (chosen)               3.05% / 3.11%    see below
M5 0.12 um, M6 0.288 um at 5.4 um                          2.55% / 2.57%    not run
=========================================================  ===============  =====================

The straps at 5.4 um would take twice the M6 tracks of the north strip, where every net out of the west end
runs east on M2, M4 and M6. The chosen grid takes about 8 M6 straps across the strip, some 44 of its M6
tracks, which leaves about 2,930 tracks at the west end's exit for the 2,716 nets that one placement sent there.
Wider M5 straps cost vertical tracks only.

First build
-----------

The top was rebuilt from the floorplan on (commit 72ee533). Global route ends without overflow (M6 resource
6.5% lower, its usage 18.3%); the router leaves no marker; the flow's last check meets setup at SS by 49.1 ps
and hold at FF by 6.0 ps. On the router's analysis of the new routed top the drop is 2.99% (VSS) and 2.90%
(VDD), against 4.34% and 4.67% on the old one.

==============================  ==========================  ==========================
Figure                          Layout of commit c4d8aa7    Layout of commit 72ee533
==============================  ==========================  ==========================
Cells at the top                62,370                      57,464
Standard-cell area              9,608 um2                   9,308 um2
Setup at SS, flow check         +1.60 ps (old check)        +49.11 ps
Hold at FF, flow check          +7.32 ps                    +5.98 ps
Flat tap skew, worst            28.1 ps (u_core5, FF)       25.4 ps (u_core2, SS)
Flat port setup at SS           -26.62 ps (old reference)   +48.98 ps
Drop, router's analysis         4.34% / 4.67%               2.99% / 2.90%
==============================  ==========================  ==========================

The flow check of the older layout was made before the check took output delays as sign-off does
(``corowa_mtb-correlation.rst``), so its setup figure is not comparable with the new one.

Second build
------------

With the partition rebuilt after the compression unit's change (its views move by a few picoseconds), the
same grid overflowed at global route: 2,723 nets had to leave the west end, against the 2,885 tracks that the
router counted, and the worst gcells (169%) lay at the partition's north-west corner (79.8, 116.3 um), where
the west end's nets turn north and then east into the strip. Each grid below was placed and routed globally from
the same netlist and views (four threads each, side by side):

==========================================================  =====================  ==================
Grid over the top's cells                                   Global route            Worst gcell
==========================================================  =====================  ==================
M5 0.216 um, M6 0.288 um at 1.0 um offset (first build)     overflow                169%
M5 0.216 um, M6 0.288 um at 6.0 um offset                   overflow                170%
M5 0.216 um, M6 0.16 um at 1.0 um offset                    overflow                169%
M5 0.216 um, M6 0.16 um at 6.0 um offset                    overflow                166%
M5 0.12 um, M6 0.288 um at 1.0 um offset                    overflow                152%
M5 0.12 um, M6 0.288 um at 6.0 um offset                    overflow                161%
M5 0.12 um, M6 0.16 um at 6.0 um offset (committed)         no overflow             119%
M5 0.12 um, stacks to M8 (before the M6 straps)             no overflow             120%
==========================================================  =====================  ==================

The wider M5 strap in the channel beside the partition and the M6 straps in the strip both take tracks from
the corner, and the offset of 6.0 um keeps M6 straps out of the band of rows just below the partition's top
edge. The committed grid routes with no router marker, and the flow's last timing meets setup at SS by 8.8 ps
and hold at FF by 6.5 ps (floorplan of commit 5c0e171; final stage of the top). On the router's analysis of
that routed top the drop is 4.43% (VSS) and 4.56% (VDD), at the west end's north-east corner (73.7, 119.9 um),
about the figures of the old stacks on their layout (4.34% and 4.67%, which sign-off read as 1.85% and 1.61%).
The margin to the top's 2% is therefore small, and sign-off's ir check decides it; a grid that feeds that corner
without taking its tracks (M6 straps below the partition's top edge only, with legal stacks elsewhere, read
4.71% and 5.22% on the same layout) was not better.

Sign-off's ir check alone (``signoff run signoff/corowa_mtb.toml --only ir -j 4``, 38 minutes) on the committed
grid and the layouts of commit a5ab486 passed::

    PASS  ir           2 of 2 items passed, 2291 s
            note: static, with ideal supplies: VDD over its 66 pin shapes on M9; VSS over its 66 pin shapes on M9

==========================  ==========================  ==========================
Drop                        Stacks to M8 (c4d8aa7)      M6 straps (a5ab486)
==========================  ==========================  ==========================
VDD                         1.61%                       1.83% (12.8 mV)
VSS                         1.85%                       1.84% (12.9 mV)
Worst point                 u_merger (73.8, 53.7 um)    u_arbiter.node_data[11] (73.7, 119.9 um)
==========================  ==========================  ==========================

The worst point is the corner that the router's analysis named, and the margin to 2% is 0.16 points. The DRC
deck has not run on this grid: two runs of drc and ir beside the partition's whole run were stopped when memory
ran short.
