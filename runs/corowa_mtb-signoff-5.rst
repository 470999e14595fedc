corowa_mtb, fifth whole sign-off
================================

The whole sign-off of the top, ``signoff run signoff/corowa_mtb.toml -j 8 --record``, on the layouts of commit
fc9a261 (grid astride the partitions and hold buffers off the port paths, ``corowa_mtb-grid-ports.rst``), with
the pending list of commit 1c648cc, which no longer lists the top's IR and setup rows. It ran in the main build
folder, in which the partition's sixth whole run had passed on the same partition layout
(``mtb_core-signoff-6.rst``), from 14:22 to 17:05 (163 minutes), beside a clean clone's CI run on five cores
for its first 42 minutes and ``make views`` on four.

The verdict was ``SIGNOFF PASS``::

    PASS  slack        42 of 42 items passed, 5561 s
    PASS  power        4 of 4 items passed, 6135 s
            note: each mtb_core counts with the 69.4 mW of its own run
    PASS  drc          3 of 3 items passed, 6338 s
            note: the deck ran on 476 of the die's 2376 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 9062 s
            note: static, with ideal supplies: VDD over its 64 pin shapes on M9; VSS over its 64 pin shapes on M9
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_cycles_per_permutation=35.55 synth_cells=43295 die_area_um2=2.2371e+05 core_area_um2=2.2222e+05
      cell_area_um2=9569.9 wire_length_um=1.0716e+06 power_mw=442.46 period_ns=0.909 setup_slack_ns=0.022083
      hold_slack_ns=0.006157 timed_endpoints=53236 exceptions=9 excepted_endpoints=1544 max_delays_ns=0.9
    SIGNOFF PASS corowa_mtb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Static IR drop
--------------

::

    pass drop/VDD: 1.8173 % (at most 2), 12.7 mV at g_spine[0].u_stage.bus_index_out[6]$_DFF_P_ (73.683, 119.07)
    pass drop/VSS: 1.884 % (at most 2), 13.2 mV at u_arbiter.node_data[23]$_DFFE_PP_ (74.061, 118.8)

==========================  ==================  ==================
Terminal                    Fourth run (VDD)    Fifth run (VDD / VSS)
==========================  ==================  ==================
the top's own cells, worst  1.70%               1.82% / 1.88%
``u_core0``                 3.40%               0.96% / 0.94%
``u_core1``                 3.71%               0.96% / 0.95%
``u_core2``                 3.37%               0.94% / 0.96%
``u_core3``                 3.92%               0.99% / 0.91%
``u_core4``                 3.72%               0.96% / 0.92%
``u_core5``                 4.01%               0.97% / 0.92%
==========================  ==================  ==================

The partitions' terminals (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) now read 0.91 to 0.99%, about 0.3
points under the model's 1.20 to 1.28% (``scripts/supply_model.py``), as on the old layout. The worst drop is now
at the top's own cells at the west end's east edge, by ``u_core0``'s halo (x = 73.7 to 74.2 um, y = 119 um),
where the fourth run read 1.70% at its worst: 1.82% and 1.88% pass the 2% with 0.12 points to spare. In
``ir/VSS.current.csv`` the current there comes from the last M5 strap of the west end (x = 65.3 um) along the M1
and M2 rails, since the rows end at the halo (x = 75 um) and the next M5 pair (x = 76.1 um) starts only at
y = 122 um, above the partition's halo; the M6 and M7
straps that feed that M5 strap moved with the new pitches. Not changed: an M5 pair by the rows' east end would
be the fix. The partition's own 0.68% comes on top of its
terminal's figure, within the 3% of both levels.

Setup and hold
--------------

Worst slack of each corner, functional mode, against the flow's check on the same layout:

===============================  ========================================================  =========  =======
Item                             Path                                                      Sign-off   Flow
===============================  ========================================================  =========  =======
setup/func/SS                    ``u_arbiter.head_index[5]`` to ``u_merger.job_left[187]``  +22.1 ps   +8.4
setup, SS, 4th worst             ``u_core2`` to ``...u_core_buffer.head_data[263]``         +24.6 ps   +7.8
setup, SS, worst input           ``row_valid`` to ``u_distributor.row_entry[64]``           +29.8 ps   +30.9
output_setup/func/SS             ``u_arbiter.node_data[33]`` to ``node_data[33]``           +40.3 ps   -
setup/func/TT, FF                ``node_ready`` to ``u_merger.pair_done[3]``                +130.5, +179.3 ps
hold/func/SS, TT                 ``...ready_copy`` to ``g_spine[1]...row_quads_out[0]/SI``  +18.8, +11.8 ps
hold/func/FF                     ``reg_wdata[9]`` to ``u_reg_port.hold_data[9]``           +6.2 ps    +6.15
===============================  ========================================================  =========  =======

The three input endpoints that missed in the fourth run now have margin: the port ECO took the excess hold
buffers off, and the worst input path reads 1.1 ps under the flow's check, where the fourth run read 14.7 ps
under it. The top's own register paths and the partitions' outputs read 14 to 17 ps better in sign-off than in
the flow.

The other checks passed as in the fourth run: electrical, clocks (tap skew, slew), sdc, exceptions,
constrained, crossings, LVS (traced), DRC on the sampled windows, routing (no marker), the function checks
(bench 14 of 14; coverage 99.46% of lines; mutants 27 of 30 and 18 of 20; gatesim 20 of 20) and equivalence.
The figures went to ``runs/signoff.csv``.

This is the first ``SIGNOFF PASS`` of the top. It is a run in the project's build folder, which ``make`` had
built from committed files, with the partition's run of the sixth record in the same folder; it is not yet the
clean checkout's ``make signoff`` that the closure asks for.

The revised top on the same layout
----------------------------------

The revised top keeps this layout with the revised partition's views and GDS (``make top-eco``). Its
configuration was run for the three checks that the base's misses had touched, ``signoff run
signoff/corowa_mtb-eco.toml --only power,ir,slack -j 8`` with its own output folder, from 17:06 to 18:29 in the
same build folder::

    PASS  power        4 of 4 items passed, 3389 s
            note: the power of mtb_core is only what Liberty and power.macro_mw state, if anything, so power and
            IR drop are estimates
    FAIL  slack        42 of 43 items passed, 3740 s
            fail pending/setup/func/SS: nothing fails under the pending row corowa_mtb-eco:slack:setup/func/SS: remove the row
    FAIL  ir           2 of 3 items passed, 5001 s
            fail pending/drop/*: nothing fails under the pending row corowa_mtb-eco:ir:drop/*: remove the row
    figures: power_mw=26.102 period_ns=0.909 setup_slack_ns=0.022083 hold_slack_ns=0.006157

Every timing item passed, with the same worst setup (+22.1 ps) and hold (+6.2 ps) as the base. The IR check read
1.82% on VDD and 1.88% on VSS, at the top's own cells, but it counted no power in the partitions: the build folder
held no whole run of the revised partition, so the partitions drew nothing (power 26.1 mW, the top's own). With
69.4 mW a partition the base top read 0.91 to 0.99% at the partitions' terminals on the same grid, under the
top's own cells' figure. Both rows of the revised top were taken off the pending list. The revised top's IR drop
with its partition's power is judged only in a whole run of the revision.
