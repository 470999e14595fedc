mtb_core, sixth whole sign-off
==============================

The whole sign-off of the partition, ``signoff run signoff/mtb_core.toml -j 6 --record`` in the project's build
folder, on the layout of commit c235917 (the final stage's scan enable buffer and the 15 ps tree bound,
``corowa_mtb-exit-taps.rst``), with the pending list of commit 9e05e70. It started at 07:46 and took 73 minutes,
beside the top's flow, the revision's flow and a clean clone's CI run. A run started a minute earlier without
``--record`` was stopped and started again with it, since ``runs/signoff.csv`` still held the third run's figures
and the layout had changed since (its cell area turned out to lie 0.5% from them, within the record's 2%); a run
on the layout of commit 7fa8759 (bound 30 ps) was stopped
after 60 minutes with 18 checks passed, electrical among them, once the 15 ps bound was chosen.

The verdict was ``SIGNOFF PASS``::

    PASS  electrical   13 of 13 items passed, 1014 s
    PASS  slack        36 of 36 items passed, 1017 s
    PASS  ir           2 of 2 items passed, 3803 s
    PASS  drc          3 of 3 items passed, 3843 s
            note: the deck ran on 48 of the die's 240 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4115 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mtb_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========================  ==========================
Figure                      Fourth run (3307db8)        Sixth run (c235917)
==========================  ==========================  ==========================
Setup, worst (SS)           +37.6 ps                    +32.2 ps
Hold, worst (FF)            +6.3 ps                     +7.7 ps
Setup at TT / FF            +212.5 ps / +296.2 ps       +258.7 ps / +334.0 ps
Clock skew, port skew       18.6 ps, 7.9 ps             8.8 ps, 3.4 ps
Clock insertion (SS)        not kept                    195.5 ps
Static IR drop              0.66% / 0.69%               0.68% (4.8 mV)
Power (workload, TT)        69.7 mW                     69.4 mW
Placed cells                91,506                      90,868
Cell area                   12,862 um2                  12,802 um2
Die area                    23,486 um2 (goal 23,480)    23,479 um2
Coverage, lines / branches  99.2% / 98.2%               99.2% / 98.2%
Mutants, all / control      29 of 30, 16 of 20          29 of 30, 16 of 20
DRC                         0 (48 of 240 windows)       0 (48 of 240 windows)
==========================  ==========================  ==========================

The electrical check, which failed in the fifth run on net188 of the scan enable's tree, passed: the final stage
now buffers that net by its driver. The cell area is 0.5% below the fourth run's and 0.5% above the third's, the
figure in ``runs/signoff.csv`` when the run started (12,733.6 um2); the record's figures are now this run's.
Mutants 18 (memory write enable stuck at 1), 95, 96, 106 (the leaf sponge's read turn) and 103 (the job credit's
reset) survive as in earlier runs (see the verification document, Coverage and mutants).
