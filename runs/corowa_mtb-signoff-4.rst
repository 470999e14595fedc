corowa_mtb, fourth whole sign-off
=================================

The whole sign-off of the top, ``signoff run signoff/corowa_mtb.toml -j 8 --record``, on the layouts of commit
c235917 (entrance blockage, scan enable buffer, 15 ps partition tree bound; ``corowa_mtb-exit-taps.rst``), with
the pending list of commit 9e05e70, in the build folder in which the partition's sixth whole run had just passed
(``mtb_core-signoff-6.rst``). It started at 09:00 and took 154 minutes, beside the revision's flow and
``--only`` runs and a clean clone's CI run on five cores.

The verdict was ``SIGNOFF FAIL``: 27 checks passed, and ir and slack failed. The levels item, open in the third
run, passed on the partition's sixth run::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... synth_cells=43295 cell_area_um2=9859.7 power_mw=442.61 setup_slack_ns=-0.002008 hold_slack_ns=0.008441 ...
    SIGNOFF FAIL corowa_mtb (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

Both misses now stand in the pending list with their figures and causes.

Two misses came out that the flow's checks and the earlier runs had not shown.

Static IR drop
--------------

::

    FAIL  ir           0 of 2 items passed, 8451 s
            fail drop/VDD: 4.0129 % (at most 2), 28.1 mV at u_core5 (1207.26, 58.137)
            fail drop/VSS: 4.0246 % (at most 2), 28.2 mV at u_core3 (795.513, 57.753)
            note: static, with ideal supplies: VDD over its 66 pin shapes on M9; VSS over its 66 pin shapes on M9
    PASS  power        4 of 4 items passed, 6515 s
            note: each mtb_core counts with the 69.4 mW of its own run

This is the first whole run of the top with a partition's run in the same build folder, and so the first in
which each partition draws the 69.4 mW of its own run through the top's grid. The third run counted the
partitions by their views, which hold no power, and read 1.66% at the west end on the top's 25.8 mW alone.

In ``ir/VDD.voltage.csv`` of this run each partition is one entry, its supply terminal at the middle of its
outline (the reported location of the worst drop), and the top's cells have one entry each:

==========================  ==========
Terminal                    Drop (VDD)
==========================  ==========
the top's own cells, worst  1.70%
u_core0                     3.40%
u_core1                     3.71%
u_core2                     3.37%
u_core3                     3.92%
u_core4                     3.72%
u_core5                     4.01%
==========================  ==========

So the top's grid alone loses 3.4 to 4.0% on the way to the partitions' supply, and the partition's own 0.68%
(from ideal supplies on its M6 pins) comes on top of it. The largest currents in ``ir/VDD.current.csv`` are on
the M8 straps (up to 7.2 mA a segment, near x = 788 and 381 um); the grid there is the M8 and M9 mesh (1.6 um
straps at a 20 um pitch) and the M7 straps (0.544 um at a 10.8 um pitch) that reach the partitions' 22 pin
shapes a rail. The block draws about 443 mW; the grid was sized on the top's own current. Not fixed yet: the
top's grid over the partitions needs more metal from M7 to M9 or more connections to the partitions' pins, and
a whole run to judge it.

Setup at SS on the row inputs
-----------------------------

::

    FAIL  slack        41 of 42 items passed, 4562 s
            fail setup/func/SS: -0.002008 ns (at least 0), row_data[15] to u_distributor.row_entry[15]$_DFFE_PP_/D;
            3 of 26274 endpoints miss, by 0.002604 ns in all

The three endpoints are ``u_distributor.row_entry[15]`` (-2.0 ps), ``row_entry[45]`` (-0.5 ps) and
``u_merger.entry_valid[11]`` from ``node_ready`` (-0.1 ps). The flow's own check reads +12.7 ps and +8.9 ps on
the first and last. The input delays count from a reference register at the mean clock arrival; sign-off takes
``u_arbiter.g_stage[1]...u_east_buffer.head_data[257]``, whose clock it reads at 712.6 ps (late, SS), and a session
of the flow's check takes ``u_arbiter.node_data[161]`` at 656.5 ps, with either one or both corners loaded. The same
register reads 651.6 ps in the flow, so most of the gap is in the clock tree itself: stage by stage sign-off
reads the top's tree 8 to 12% slower (``clkbuf_1_0_0_clk_core`` 45.9 against 42.3 ps, ``clkbuf_4_0_0_clk_core``
62.4 against 55.4 ps). The top's registers now sit 17 buffers and about 637 ps (mean, SS) from the clock pin,
against about 560 ps on earlier layouts, since the partition's longer tree (15 ps bound) is fed earlier, so the
gap has grown with the tree. The capture register's clock moves less (644.5 against 604.1 ps early), so the
input paths lose about 15 ps. The row inputs also carry five hold buffers each (about 250 ps at SS) ahead of
their input buffer, since the west end's registers are clocked about 30 ps after the reference.

Not fixed yet. The flow's repair should aim past the gap on port paths, or the west end's registers
should be clocked nearer the reference so that the hold buffers can go.

Passed
------

==========================  ======================================================================
Figure                      Value
==========================  ======================================================================
setup slack, func           -2.0 ps SS (row inputs, above), +104.8 ps TT, +158.6 ps FF
hold slack, func            +19.6 ps SS, +8.4 ps FF
outline                     1,315.170 x 170.100 um, 223,710.4 um2 against 223,720
electrical                  13 of 13 items passed
power                       442.6 mW on the workload at TT, each partition with its own run's 69.4 mW
routing, drc, lvs           no router marker; DRC deck clean on its sampled windows; LVS 7 of 7
levels                      passed: the partition's sixth run judged the same GDS in this folder
function                    bench 14 of 14 items, 34.0 s; coverage 99.5% lines, 98.6% branches;
                            mutants 27 of 30 and 18 of 20; gatesim 20 of 20
==========================  ======================================================================

The record's figures moved with the partitions' power (25.8 to 442.6 mW) and were written to
``runs/signoff.csv`` by ``--record``.
