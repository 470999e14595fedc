corowa_mtb, sixth whole sign-off
================================

The whole sign-off of the top, ``signoff run signoff/corowa_mtb.toml -j 8 --record``, on the layouts of commit
829e445, in the build folder in which the partition's eighth run had just passed on the same partition layout
(``mtb_core-signoff-7.rst``). The top's RTL changed in the register crossing: each flag of the other domain's reset
now passes two plain stages in the using clock, so that every flop of the register port sees its assertion on one
edge, and the hold registers are loaded only as a crossing starts. The sign-off's reset entry was split to match:
the pins into their own domain's synchronizer, and the pins into the other clock's synchronizer with four stages
(a ``--only crossings`` run on the first layout of the new RTL passed its 7 items). The partition changed in the
compression unit. Both levels were synthesized and laid out again from the floorplan, with the flow's settings
unchanged. The run took 103 minutes, from 06:36 to 08:19, on eight cores beside simulations on three.

The verdict was ``SIGNOFF PASS``::

    PASS  bench        14 of 14 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 794 s
    PASS  crossings    7 of 7 items passed, 1824 s
    PASS  power        4 of 4 items passed, 2872 s
    PASS  drc          3 of 3 items passed, 3182 s
    PASS  slack        42 of 42 items passed, 3979 s
    PASS  ir           2 of 2 items passed, 4414 s
            note: static, with ideal supplies: VDD over its 64 pin shapes on M9; VSS over its 64 pin shapes on M9
    PASS  routing      5 of 5 items passed, 6181 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS corowa_mtb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==============================  ==============================
Figure                      Fifth run (fc9a261)             Sixth run (829e445)
==========================  ==============================  ==============================
Setup, worst (SS)           +22.1 ps (top register path)    +28.0 ps (``row_data[26]``)
Output setup (SS)           +40.3 ps                        +75.3 ps (``node_valid``)
Hold, worst (FF)            +6.2 ps (``reg_wdata[9]``)      +5.9 ps (``reg_wdata[15]``)
Static IR drop, VDD / VSS   1.82% / 1.88%                   1.81% / 1.80%
Power (workload, TT)        442.5 mW                        441.6 mW
Synthesized cells           43,295                          43,311
Cell area                   9,570 um2                       9,648 um2
Coverage, lines / branches  99.5% / 98.6%                   99.7% / 98.8%
Mutants, all / control      27 of 30, 18 of 20              27 of 30, 18 of 20
==========================  ==============================  ==============================

The worst drop is again at the top's own cells at the west end's east edge, by ``u_core0``'s halo (x = 74.1 um),
where the rows end 9.7 um east of the last M5 pair below the strip; the grid was not changed. The worst setup path
is now a row input, whose hold buffers the top's ECO stage trims to 30 ps of setup slack in the flow's check. The
surviving mutants are 1 (the merger's match term), 8 (a residue select in ``u_core2``), 25 (an address bit of
``u_core4``'s pending memory), and two control mutants of the row distributor's job credits, which no run reaches
(README, weaknesses).
