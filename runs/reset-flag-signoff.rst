Register domain's reset flag: the top laid out again
=====================================================

Commit b94def4 passes the register domain's own reset through two plain stages (``u_reg_reset_flag``) before
the register port, so that every flop of the port sees its assertion on one ``clk_reg`` edge. It changes the
top's RTL alone. Synthesis of the partition ran again from the new RTL, gave the same netlist and kept its date
(commit 5a64151), so the partition's layout, GDS and views stayed byte-identical to those of commit 829e445 and
only the top was laid out again, from synthesis. All runs below were made in the project's build folder on
eight to eleven cores.

Partition
---------

The partition's bench is the top's, so its whole run had to be repeated on the new RTL: the top's levels item
(``--only levels``) failed at first with "changed since: rtl/corowa_mtb.sv, rtl/reg_port.sv". The partition's
tenth whole run, ``make signoff-mtb_core SIGNOFF_JOBS=8`` from 00:35 to 01:09::

    PASS  bench        14 of 14 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  mutants      2 of 2 items passed, 1760 s
    PASS  gatesim      22 of 22 items passed, 1773 s
    PASS  power        3 of 3 items passed, 1897 s
    PASS  ir           2 of 2 items passed, 2041 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mtb_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the recorded ones: setup +26.0 ps at SS, hold +6.3 ps at FF, 69.30 mW, 35.55 cycles a
permutation, 29 of 30 and 16 of 20 mutants, 99.5% of lines and 98.5% of branches.

Top layouts
-----------

==========================  ======================  ======================  ======================
Figure (flow check)         b94def4                 e5fed1a                 3223523
==========================  ======================  ======================  ======================
Setup at SS                 +13.33 ps               +2.53 ps                +28.37 ps
Hold at FF                  +6.41 ps                +6.26 ps                +6.70 ps
Flat tap skew, worst        23.4 ps (u_core3, SS)   29.5 ps (u_core3, SS)   22.6 ps (u_core4, SS)
Cells routed                64,006                  64,190                  66,584
Scan chain 7                82 flops                80 flops                80 flops
==========================  ======================  ======================  ======================

The first layout stitched the two new stages into scan chain 7, so the first stage fed a hold register's scan
input as well as the second stage. They are kept off the chains since commit e5fed1a, as are the plain stages
behind the other domain's reset flags, and the top was laid out again.

The first whole run on that layout failed in the crossing check on its configuration alone: the entry of the
core reset's own synchronizer still named ``rst_reg_n``, which then matched nothing (commit 2fb8a3e). The next
run, from 02:19, passed that check and every check up to the clock checks, with slack met, but failed the static
drop, and was stopped while its routing check ran::

    FAIL  ir           0 of 2 items passed, 5040 s
            fail drop/VDD: 2.1779 % (at most 2), 15.2 mV at clkbuf_12_0_0_clk_core (74.088, 107.73)
            fail drop/VSS: 2.3404 % (at most 2), 16.4 mV at u_arbiter.node_data[209]$_DFFE_PP_ (74.169, 121.5)

The drop is at the place that the README named as the tightest, the west end's rows east of the last M5 pair
(x = 65.3 um), which end at the first partition's halo (x = 75 um) and are fed along the M1 and M2 rails from one
side. The new placement put a clock buffer and node output flops there. One more M5 pair now stands in the west
end's east edge. At 73.7 um, where it first stood, it ran up through the strip's entrance, whose M5 tracks carry
the nets out of the west end; the global route then missed setup by 46.3 ps and the route stage stopped at its
floor of 45 ps. It stands at 70.4 um, west of the entrance.

The top's whole run on that layout, ``signoff run signoff/corowa_mtb.toml -j 8 --record`` from 04:38 to 06:03::

    PASS  mutants      2 of 2 items passed, 739 s
    PASS  crossings    7 of 7 items passed, 2888 s
    PASS  ir           2 of 2 items passed, 3713 s
    PASS  slack        42 of 42 items passed, 3950 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS corowa_mtb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==============================  ==============================
Figure                      Sixth run (829e445)             This run (3223523)
==========================  ==============================  ==============================
Setup, worst (SS)           +28.0 ps (``row_data[26]``)     +29.5 ps (top register path)
Output setup (SS)           +75.3 ps (``node_valid``)       +69.0 ps (``node_data[81]``)
Hold, worst                 +5.9 ps FF                      +6.5 ps FF
Static IR drop, VDD / VSS   1.81% / 1.80%                   1.27% / 1.16%
Power (workload, TT)        441.6 mW                        441.7 mW
Synthesized cells           43,311                          43,287
Cell area                   9,648 um2                       9,952 um2
Coverage, lines / branches  99.7% / 98.8%                   99.7% / 98.8%
Mutants, all / control      27 of 30, 18 of 20              27 of 30, 18 of 20
==========================  ==============================  ==============================

The worst drop moved to clock buffers inside the west end (VDD 8.86 mV at ``clkbuf_15_9__f_clk_core``, 48.8 um).

Revised revision
----------------

The revised partition's whole run, ``make signoff-mtb_core-eco SIGNOFF_JOBS=7`` from 03:57 to 04:38 beside the
third top layout, gave SIGNOFF OPEN on the listed ``throughput_s2`` rows alone (bench, coverage, mutants and gate
simulation), with the recorded figures (setup +25.1 ps, hold +6.3 ps, 69.56 mW).

The revised top's whole run on the top of commit 3223523, ``signoff run signoff/corowa_mtb-eco.toml -j 8
--record`` at commit 2caef46 in the same build folder, from 06:37 to 08:02 on eleven cores::

    OPEN  bench        15 of 16 items passed, 40 s
    OPEN  coverage     1 of 2 items passed, 40 s
    OPEN  gatesim      22 of 24 items passed, 394 s
    OPEN  mutants      0 of 1 items passed, 547 s
    PASS  crossings    7 of 7 items passed, 1444 s
    PASS  lvs          7 of 7 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 2730 s
    PASS  slack        42 of 42 items passed, 3328 s
    PASS  ir           2 of 2 items passed, 3592 s
    PASS  routing      5 of 5 items passed, 5088 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN corowa_mtb-eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

Every open item is a listed row: ``+test=throughput_s2`` at 36.87 cycles a permutation (bench, gate simulation,
and coverage and mutants, which are not judged while it fails), and the levels item, which reads the revised
partition's OPEN run. Every other check passed.

==========================  ==============================  ==============================
Figure                      Third run (829e445)             This run (3223523)
==========================  ==============================  ==============================
Setup, worst (SS)           +28.0 ps                        +29.5 ps (top register path)
Output setup (SS)           -                               +69.0 ps (``node_data[81]``)
Hold, worst                 +5.9 ps FF                      +6.5 ps FF
Static IR drop, VDD / VSS   -                               1.27% / 1.16%
Power (workload, TT)        443.1 mW                        443.3 mW
Synthesized cells           43,311                          43,287
Cell area                   9,648 um2                       9,952 um2
==========================  ==============================  ==============================

Clean checkout
--------------

A clean clone of commit 2caef46 with an empty build folder ran ``make all THREADS=4`` on four cores from 06:38
to 06:52, beside the revised top's whole run. Its synthesized and final netlists, final DEFs and SPEF files of
both levels, and the partition's Liberty views at SS and FF, are byte-identical to those of the build folder in
which the runs above were made. ``make own-checks eco-mtb_core flow-ci THREADS=4`` then ran in the same clone from
07:33 to 07:45 and passed: the floorplan checks, flat timing and scan-shift tests of both revisions, the reset
simulation of both partitions' final netlists, the revision's ECO with its checks and equivalence proof, and the
flow's checks with the equivalence of both final netlists. No whole sign-off was run in that clone.
