corowa_mtb, third whole sign-off
================================

The whole sign-off of the top, ``signoff run signoff/corowa_mtb.toml -j 10``, on the layouts of the frozen
outline (flow of commit aace856, RTL of commit 3307db8), with the configuration and pending list of commit
4df2d5f. The partition was read through its routed views and GDS. It started at 02:37 and took 147 minutes, beside
a clean clone's CI run on five cores. A whole run started at 00:08 on the previous, one site wider layouts was
stopped after about 105 minutes, when the frozen outline was ready, and judged nothing that this run did not.

The verdict was ``SIGNOFF OPEN``: 29 checks passed, and the only check left open is levels, which stands in the
pending list. The DRC deck passed on the grid of M6 straps, so the M6.W.2 and V6.S.1-2-3 rows of the second run
are gone, and the outline meets the locked die area.

==========================  ======================================================================
Figure                      Value
==========================  ======================================================================
setup slack, func           +17.4 ps SS (``u_arbiter.head_index[3]`` into ``u_merger.job_right``),
                            +163.4 ps TT, +210.0 ps FF
hold slack, func            +25.2 ps SS, +12.3 ps TT, +6.6 ps FF (``reg_wdata[11]`` into the
                            register port); shift the same
outline                     1,315.170 x 170.100 um, 223,710.4 um2 against 223,720
electrical                  13 of 13 items passed
power                       25.8 mW on the workload at TT, the partitions by their views
static IR drop              1.66% on VDD and 1.63% on VSS against 2.0%, at ``u_merger`` in the
                            west end (71.9, 74.8 um and 74.3, 43.7 um)
routing                     no router marker, no open or short
drc                         0 violations on 476 windows of 2,376; 284,755 markers in 17 rules that
                            stock blocks break too
levels                      open: no whole run of the partition judged this GDS in the same folder
function                    bench 14 of 14 items, 34.7 s; coverage 99.5% lines, 98.6% branches;
                            mutants 27 of 30 and 18 of 20; gatesim on the synthesized and final
                            netlists
equivalence, rtl            12,625 registers proved equal to the RTL, with ``scan_en`` low
==========================  ======================================================================

Lines from the report::

    PASS  drc          3 of 3 items passed, 5444 s
            note: the deck ran on 476 of the die's 2376 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 8532 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail mtb_core: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=25.779 period_ns=0.909 setup_slack_ns=0.017411 hold_slack_ns=0.006615 ...
    SIGNOFF OPEN corowa_mtb (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

The levels item wants a whole run of the partition on the same GDS in the same build folder with a verdict of its
own. The partition's fifth whole run was stopped once its electrical check had failed on the scan enable net
(``mtb_core-signoff-5.rst``), so that this run could start, and its report was not written.

The partition's scan enable fix changes its views, and the top built on them overflowed at global route, so this
run judged the layouts that the flow of commit 244a8bf builds; a clean clone's CI run of that commit rebuilt both
final DEFs byte for byte. The memories' views are typical only, so power and IR drop are estimates.
