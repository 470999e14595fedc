corowa_mtb: the top's clock tree
================================

The first tree of the top spread its registers over 330 ps and left slews of 320 to 384 ps at them. The clock
buffers of the west end stood outside it: clock and repair buffers join no group, and the west end's guide, an
inclusive region, pushed them out of its box. A leaf buffer at (82.5, 123.4) um drove 39 registers between
x = 6.6 and 82.5 um::

    39   43.47   22.38   39.42  889.80 ^ clkbuf_leaf_98_clk_core/Y (BUFx24_ASAP7_75t_R)
                337.74  100.82  990.62 ^ u_merger.entry_pair[218]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

The guide holds the west end's units during placement only and is now dropped before the tree. The registers
then lay within 12 ps of one another at SS (817 to 829 ps), and the largest slew at a register fell to 38 ps.

The tree must feed each partition's clock pin early by the partition's inner insertion, so the registers wait
for the trunk to the far end plus that insertion. With LVT buffers and trunks on M4 to M7 that came to 1,022 ps
at SS. Port budgets are taken against the registers' mean arrival, without reconvergence credit, so every port
path paid the 10% of derates on the whole insertion: after repair on the global routes, setup still missed by
83 ps at SS and hold by 60 ps, on input ports that needed hold buffers and had no setup room for them::

    row_data[86] (in) ... seven hold buffers ... u_distributor.row_entry[86]$_DFFE_PP_/D   -75.08 (VIOLATED)

Trunks on M6 and M7 and a tree of SLVT buffers, in the partition too, brought the mean arrival down:

=========================================  ===================  ===================
Tree                                        mean at SS (ps)      mean at FF (ps)
=========================================  ===================  ===================
LVT, trunks on M4 to M7                     1,022                624
LVT, trunks on M6 and M7                    937                  565
LVT BUFx24 root, trunks on M6 and M7        853                  575
SLVT, trunks on M6 and M7                   728                  518
SLVT, and the partition's tree in SLVT      614                  443
=========================================  ===================  ===================

The spine and merge registers at each tap should arrive within 30 ps of the partition's port registers (the
pin's arrival plus the view's longest tree path). With the memories' branch in the partition's views, the view's
shortest tree path was that branch, and the tree builder, which aims each partition at the middle of its
shortest and longest paths, clocked the taps early: u_core5's registers came 35.3 ps after its tap at FF. The
views now leave the branch out, since no port path passes a memory:

==========  ======================  ======================
Partition   branch in views SS/FF   branch left out SS/FF
==========  ======================  ======================
u_core0     +13.5 / +18.0           -4.0 / +2.1
u_core1     +19.2 / +20.7           -1.7 / +5.0
u_core2     +8.7 / +7.1             -3.3 / +4.9
u_core3     +6.5 / +7.8             -2.7 / +6.7
u_core4     +13.9 / +22.4           +7.4 / +16.1
u_core5     +27.2 / +35.3           +8.5 / +17.7
==========  ======================  ======================

The top's tree is at 606 ps at SS and 432 ps at FF. The top then routed with setup at +12.1 ps at SS and hold
at +6.2 ps at FF.
