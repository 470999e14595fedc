mtb_core, second whole sign-off
===============================

The whole sign-off of the partition, ``signoff run signoff/mtb_core.toml -j 4 --record``, on the routed and filled
layout of the flow of commit aedd867 (RTL of commit e8df81b), with the configuration of commit 2afa3e8. It took
99 minutes. The layout is the same, DEF for DEF, as the one that the flow of commit 92b4c7f rebuilds.

Every check passed except two items that were only stale rows of the pending list, which the run itself said to
remove: the GDS now holds fill and wiring, so DRC passed (no marker beyond the 11 rules that stock blocks break),
and the run wrote the first figures to ``runs/signoff.csv``. Both rows are gone from ``signoff/pending``.

==========================  ======================================================================
Figure                      Value
==========================  ======================================================================
setup slack, func           +39.5 ps SS, +234.3 ps TT, +316.1 ps FF
hold slack, func            +20.2 ps SS, +12.0 ps TT, +6.3 ps FF (shift the same)
clock                       latency 164 ps at SS, skew 11.9 ps, clock slew 29.3 ps, port skew 4.1 ps
power                       69.8 mW on the workload, 28.4 mW of it the four memories, 6.9 mW clock
static IR drop              0.68% (4.75 mV) against 1.0%
routing                     no router marker; 630 mm of wire on M2 to M6, none above
utilization                 69.4% as the sign-off counts it, 89,812 cells placed
function                    bench 12 of 12; coverage 99.5% lines, 98.5% branches;
                            mutants 29 of 30 and 16 of 20 (survivors as in the verification
                            document); gatesim 18 of 18 on the synthesized and final netlists
rtl                         7 of 7, with the lanes and external layer listed as retimed; 835 of
                            34,637 compare points rest on 20,000 random cycles, not a proof
==========================  ======================================================================

Lines from the report::

    PASS  slack        36 of 36 items passed, 1567 s
    PASS  clocks       10 of 10 items passed, 3812 s
    PASS  ir           2 of 2 items passed, 4132 s
    PASS  rtl          7 of 7 items passed, 4287 s
    FAIL  drc          3 of 4 items passed, 5447 s
            fail pending/gds/*: nothing fails under the pending row mtb_core:drc:gds/*: remove the row
            note: the deck ran on 48 of the die's 240 windows; --seed draws others
            note: 26269 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5957 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row mtb_core:record: remove the row
    SIGNOFF FAIL mtb_core (not signed off): 26 passed; failed: drc, record

The memories' views are typical only, so paths that touch them, power and IR drop are estimates. The DRC deck ran
on a sample of 48 windows of 240, as the command chooses. The testbench of this run is that of commit 2afa3e8;
the bench changes of commit 4473ee9 were judged by the function checks alone (mutants and coverage pass at both
levels). No rerun of the whole sign-off was made after the pending rows were removed.
