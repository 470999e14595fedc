mtb_core, third whole sign-off
==============================

The whole sign-off of the partition, ``signoff run signoff/mtb_core.toml -j 4 --record``, on the same routed
layout and GDS as the second run (the flow of commit 92b4c7f, RTL of commit e8df81b), with the configuration,
pending list and ten-run testbench of commit 5fa4d98. It ran in a scratch build folder from 14:17 and took 98
minutes.

The verdict was ``SIGNOFF PASS``: 27 checks passed, and frozen, antenna, rebuilt, levels, goals, faults and record
had nothing to judge. The figures that it wrote to ``runs/signoff.csv`` equal those of the second run.

==========================  ======================================================================
Figure                      Value
==========================  ======================================================================
setup slack, func, SS       +39.5 ps
hold slack, func, FF        +6.3 ps
power                       69.8 mW on the workload at TT
static IR drop              0.66% on VDD, 0.68% on VSS, against 1.0%
function                    bench through the top, ten runs; coverage 99.5% lines, 98.5% branches;
                            gatesim 20 of 20; mutants as in the verification document
==========================  ======================================================================

Lines from the report::

    PASS  gatesim      20 of 20 items passed, 5458 s
    PASS  drc          3 of 3 items passed, 5558 s
    PASS  mutants      2 of 2 items passed, 5894 s
    SIGNOFF PASS mtb_core: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run's folder was not the top's, so the top's levels check cannot use it; ``make signoff`` runs both in one
folder. The memories' views are typical only, so power and IR drop are estimates, and the DRC deck ran on a sample
of the die's windows, as the command chooses.
