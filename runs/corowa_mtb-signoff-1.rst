corowa_mtb, first whole sign-off
================================

The first whole sign-off of the top, ``signoff run signoff/corowa_mtb.toml -j 4 --record``, on the routed and
filled layout of the flow of commit 92b4c7f (RTL of commit e8df81b), with the configuration and testbench of commit
af3a743, the partition read through its routed views and GDS. It started at 05:45 and ran for more than 2.5 hours;
the DRC deck over the top's windows and the routing check take most of it.

Verdicts printed by the run (time from its start):

=============  =======  ========================================================================
Check          Verdict  Figure or cause
=============  =======  ========================================================================
lock, design   pass
bench          pass     13 of 13 items
coverage       pass     3 of 3 items
structure      pass     7 of 7; the 13 constant outputs (``node_index[31:20]``, ``node_level[5]``)
                        listed
equiv, rtl     pass     compared with ``scan_en`` low
placement      pass
gatesim        pass     18 of 18 on the synthesized and final netlists
grid, lvs      pass     the partition traced to its pins, not inside
mutants        pass     27 of 30 and 18 of 20
crossings      pass     6 of 6, with the register port's handshake listed
macros         pass
power          pass     the partitions' power only as their views state it
electrical     fail     44 ports meet logic with no buffer (``node_ready``, ``reg_addr[1]`` ...)
parasitics     pass
slack          pass     42 of 42: setup +11.2 ps at SS (``row_data[108]`` into the distributor),
                        hold +5.4 ps at FF, func and shift; the partition by its views
corners        pass
ir             pass     static, VDD and VSS fed over their 66 pin shapes on M9
routing, drc,  open     not reported when this record was written: after 3 hours the run was in the
clocks, sdc,            DRC deck, at window 333 of the top
constrained,
exceptions,
levels,
goals, record
=============  =======  ========================================================================

The electrical miss is the top's input ports, which drive logic without a buffer. Buffers there were tried when the
strip above the partitions was 30 um high and overflowed the west end's exit (``corowa_mtb-west-end.rst``); with the
40 um strip they have not been tried again. It stands in ``signoff/pending``.

Before this run, checks run alone on the layout of commit 0466897 had found three faults that the flow of commit
92b4c7f fixed: a scan chain ending on the first stage of the register port's request synchronizer (crossings),
four inner nets that kept the names of the ``scan_out`` ports (structure, parasitics), and the register port's
crossings unlisted. While this run's routing check ran, its tile reports showed router markers on M5 above
``u_core3`` (``net3757``, ``net4340``, spacing and end of line) and two corner spacings on M3 and M7, which the
flow's own check of the final database (``drt::check_drc``) does not show.

The run had not ended when this record was written, so the verdicts of the routing, DRC, clock, SDC and record
checks, the top's row of ``runs/signoff.csv`` and the final verdict line are not in it. The top is therefore not
signed off, and whether its layout holds router markers that the flow's check misses is open.
