mtb_core, fourth whole sign-off
===============================

The whole sign-off of the partition, ``make signoff-mtb_core SIGNOFF_JOBS=8`` in the project's build folder, on
the layout rebuilt after the compression unit's change (RTL of commit 3307db8, flow and configuration of commit
a5ab486, the same layout that a clean clone's CI run rebuilt). It started at 21:31 and took 53 minutes. An earlier
run on the same layout was stopped when the disk filled under its activity compile, and one before it was stopped
when the outline freeze was tried.

The verdict was ``SIGNOFF OPEN``: 28 checks passed, and the one item that failed, the outline goal, is in the
pending list::

    OPEN  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 23486 (at most 23480) [open: 23,486 um2 against the outline at RTL freeze ...]
    SIGNOFF OPEN mtb_core (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==========================  ==========================
Figure                      Third run (frozen RTL)      Fourth run (3307db8)
==========================  ==========================  ==========================
Setup, worst (SS)           +39.5 ps                    +37.6 ps
Hold, worst (FF)            +6.3 ps                     +6.3 ps
Setup at TT / FF            not kept                    +212.5 ps / +296.2 ps
Clock skew, port skew       not kept                    18.6 ps, 7.9 ps
Static IR drop, VDD / VSS   0.66% / 0.68%               0.66% / 0.69%
Power (workload, TT)        69.8 mW                     69.7 mW
Placed cells                89,812                      91,506
Die area                    23,479 um2                  23,486 um2 (goal 23,480)
Coverage, lines / branches  99.5% / 98.5%               99.2% / 98.2%
Mutants, all / control      29 of 30, 16 of 20          29 of 30, 16 of 20
Bench, ten runs             35 s                        26.1 s
DRC                         0 (48 of 240 windows)       0 (48 of 240 windows)
==========================  ==========================  ==========================

Coverage fell by 0.3 points, since the new hold in the act step is taken only when a job's word write meets a
node's act step; the runs reach it, but not every branch around it. The rtl check again proves the registers
except a few hundred compare points (851 of 34,637) that rest on random simulation; the final netlist is proved
equal to the RTL by ``make equivalence-mtb_core``. The DRC deck ran on a sample of windows, as the command chooses.
