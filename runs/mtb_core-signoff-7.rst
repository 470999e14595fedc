mtb_core, seventh and eighth whole sign-off
===========================================

The partition's RTL changed in the compression unit: finishing contexts at one pending word are now served oldest
pair first (Specification, Contexts and phases), where they had been served round robin by context number, which
let a younger pair take a shared word after a ``node_out`` stall and an older node wait on it. Both runs were
``signoff run signoff/mtb_core.toml -j 8 --record`` on eight cores, in the build folder that ``make`` had filled
from the committed files, beside the helpers' simulations on the other cores.

Seventh run
-----------

On the first version of the mend (commit d31f880, a combinational age comparison in the pick), from 04:45 to 05:22,
with the testbench of commit d6824e4::

    FAIL  bench        12 of 13 items passed, 86 s
            fail run/test=pending_wait: BENCH FAIL: 1 errors, after: 48635.3 ns ERROR no context waited for
            its pending word before the first merger job; the run misses its aim
    ERROR coverage     1 of 2 items passed, 94 s
    ERROR mutants      0 of 1 items passed, 188 s
    FAIL  gatesim      18 of 20 items passed, 1844 s
    SIGNOFF FAIL mtb_core (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

Every other check passed (setup +36.8 ps at SS, hold +6.7 ps at FF, IR and DRC). ``+test=pending_wait`` had
relied on the round-robin service: its stalls held several finished leaves of core 0, and leaf 48 of chunk 12
waited on pair 12's word. With the older pair served first, level-0 nodes no longer wait, and the run's aim was out
of reach. The bench now follows the pending words through the whole tree, merger jobs included, and the run is a
tree n = 7, S = 3, L = 4 whose stalls make node (1, 42) wait in core 4 on the base and node (1, 38) in core 3 on
the revision (Verification, Pending words). The compression unit's pair order was also registered (commit
893d97c), which the formal check proves in its final form.

Eighth run
----------

On the layout of commit 829e445 with the bench of commit 1399a81, from 06:04 to 06:35 (31 minutes). The verdict was
``SIGNOFF PASS``::

    PASS  bench        13 of 13 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  slack        36 of 36 items passed, 328 s
    PASS  drc          3 of 3 items passed, 1238 s
            note: the deck ran on 48 of the die's 240 windows; --seed draws others
    PASS  gatesim      20 of 20 items passed, 1513 s
    PASS  mutants      2 of 2 items passed, 1577 s
    PASS  power        3 of 3 items passed, 1766 s
    PASS  ir           2 of 2 items passed, 1885 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mtb_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========================  ==========================
Figure                      Sixth run (c235917)         Eighth run (829e445)
==========================  ==========================  ==========================
Synthesized cells           79,920                      82,475
Setup, worst (SS)           +32.2 ps                    +26.0 ps
Hold, worst (FF)            +7.7 ps                     +6.3 ps
Setup at TT / FF            +258.7 ps / +334.0 ps       +212.6 ps / +293.1 ps
Port skew (SS)              3.4 ps                      3.4 ps
Static IR drop              0.68% (4.8 mV)              0.68% (4.75 mV)
Power (workload, TT)        69.4 mW                     69.3 mW
Cell area                   12,802 um2                  12,763 um2
Coverage, lines / branches  99.2% / 98.2%               99.5% / 98.5%
Mutants, all / control      29 of 30, 16 of 20          28 of 30, 16 of 20
DRC                         0 (48 of 240 windows)       0 (48 of 240 windows)
==========================  ==========================  ==========================

The worst setup path runs from the issue select's ``select_a[3]`` into a lane's carry-save sum, as before the
change; the compression unit's pick is not among the worst paths. The surviving mutants are 18 (the pending
memory's write enable stuck at 1), 20 (a constant bit of ``level`` in the compression unit's ``next_word``, the
word that the pair order compares) and four control mutants, among them 96 in the leaf sponge's read turn. Mutant
20 is new with the pair order and has no better test yet: it only changes which contexts defer to one another, and
no run of the bench shows the difference at the ports.

Revision ECO on this base
-------------------------

``make eco-mtb_core`` on the layout of commit 829e445 first failed its check with one flop moved: the first setup
repair round resized a neighbour of ``u_engine.u_issue.order_q[0]`` and moved that flop one site to the left,
although storage was held from sizing and the repair was told to move no cell. Probes of the location after each
step showed the move inside the repair itself, and a run with the held cells FIRM instead of LOCKED moved it the
same way. The stage now takes every cell's place before a repair round and puts back each cell that the round did
not add or resize (commit 3f9c274)::

    cells added or resized                        161 PASS
    flops moved                                     0 PASS
    new clock tree cells                            0 PASS

Setup at SS reads +16.4 ps and hold at FF +6.5 ps in the flow's check, and the netlist is proved equal to the
patched RTL. The sign-off's ``frozen`` check of the revision (``--only`` run) then failed on the gates that the ECO
removed, which synthesis had named afresh, and on the four resized cells that legalization moved; with the
``[frozen]`` table naming them (commit a7c134c) it passes, 7 of 7. The same ``--only`` run passed placement,
equivalence, LVS, electrical (13), slack (36), clocks (10) and routing (5).
