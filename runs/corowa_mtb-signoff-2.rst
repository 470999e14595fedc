corowa_mtb, second whole sign-off
=================================

The whole sign-off of the top, ``signoff run signoff/corowa_mtb.toml -j 10 --record``, on the layout of the flow
of commit c4d8aa7 (RTL of commit e8df81b), which puts a buffer behind each input port, with the configuration,
pending list and nine-run testbench of commit 36657d3. The partition was read through its routed views and GDS.
It started at 11:22 and took 170 minutes; the DRC deck over 476 windows and the routing check took most of it.

The layout was built with 4 threads up to global routing and 5 after it. A clean checkout's CI run of commit
017ffb3, at the Makefile's default of 8 threads, rebuilt the same final DEF byte for byte.

The verdict was ``SIGNOFF FAIL``: 27 checks passed and two failed, drc and levels. The first whole run's electrical
miss, 44 ports without a buffer, is gone.

==========================  ======================================================================
Figure                      Value
==========================  ======================================================================
setup slack, func           +28.0 ps SS (``row_valid`` into the distributor), +152.8 ps TT,
                            +205.7 ps FF; outputs +23.2 ps SS (``node_data[24]``)
hold slack, func            +23.1 ps SS, +13.0 ps TT, +7.3 ps FF (``reg_wdata[11]`` into the
                            register port); shift the same
clock                       12,631 clock pins; port-register skew 20.7 ps SS against 45.5 ps;
                            clock slew 34.1 ps at TT against 60 ps
electrical                  no pin over its slew or capacitance limit; every input drives a buffer
power                       25.3 mW on the workload at TT, the partitions by their views
static IR drop              1.61% on VDD, 1.85% on VSS, against 2.0%, both at
                            ``u_merger.entry_digest[4406]`` in the west end (73.8, 53.7 um)
routing                     no router marker, no open or short, nothing above M7
drc                         344 markers of M6.W.2 and 23,885 of V6.S.1-2-3, on 476 windows of 2,376
levels                      fails: no run of the partition judged this GDS in the same build folder
function                    bench 9 of 9 runs; coverage 99.6% lines, 98.8% branches; mutants 27 of 30
                            and 18 of 20; gatesim on the synthesized and final netlists
equivalence, rtl            12,625 registers, 329 outputs and 1,152 macro inputs proved equal, with
                            ``scan_en`` low
==========================  ======================================================================

Lines from the report::

    FAIL  drc          3 of 5 items passed, 5214 s
            fail rule/M6.W.2: 344 of 'Max. vertical width of M6 : 640nm' at (76.12, 144.54) in corowa_mtb,
            (76.31, 147.74) in corowa_mtb, (76.12, 124.54) in corowa_mtb and 341 more; stock blocks have none
            fail rule/V6.S.1-2-3: 23885 of 'Min. spacing between V6 : 45nm' at (76.31, 147.97) in corowa_mtb,
            (76.31, 147.44) in corowa_mtb, (76.31, 147.84) in corowa_mtb and 23882 more; stock blocks have none
            (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    PASS  electrical   13 of 13 items passed, 7068 s
    PASS  slack        42 of 42 items passed, 7073 s
    PASS  ir           2 of 2 items passed, 9810 s
    PASS  routing      5 of 5 items passed, 10140 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mtb_core: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL corowa_mtb (not signed off): 27 passed; failed: drc, levels; not applicable: frozen, antenna,
    rebuilt, faults, record

The DRC markers lie in the stacked vias from the top's M5 straps to its M8 straps. The stack takes the M8 strap's
1.6 um on M6, where a shape may be 0.64 um tall at most, and its V6 array had 24 rows at 66 nm pitch, 34 nm apart
where the deck wants 45. The positions repeat at the M8 straps' 20 um pitch (124.5, 144.5 um) on the M5 straps of
the west end. The fix gives that connection a 78 nm cut pitch and at most four rows; its layout and checks are in
``corowa_mtb-grid-vias.rst``.

The levels check wants a whole run of the partition, on the same GDS, in the same build folder as the top's run.
The partition's second whole run judged the same GDS in another folder, and its verdict was FAIL on two stale
pending rows, so the check would not have passed on it either.

The routing check's tile reports on its way held end-of-line keep-out and spacing markers on M4 and M5 in the
west end, as in the first run; its verdict counts no violation. The DRC deck ran on 476
of the die's 2,376 windows, as the command chooses. The partitions are timed by their Liberty views, not flat,
and the memories' views are typical only, so power and IR drop are estimates.
