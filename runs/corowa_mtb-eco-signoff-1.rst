corowa_mtb-eco, first whole sign-off
====================================

The revised top's whole sign-off, ``signoff run signoff/corowa_mtb-eco.toml -j 8 --record``, on the base top's
layout of commit 829e445 with the revised partition's views and GDS (ECO of commit 3f9c274), in the build folder in
which the revised partition's second whole run had given SIGNOFF OPEN (``mtb_core-eco-signoff-1.rst``). It ran
from 10:53 to 12:19 on eight cores::

    OPEN  bench        15 of 16 items passed, 40 s
    OPEN  coverage     1 of 2 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 77 s
    FAIL  gatesim      0 of 24 items passed, 306 s
            fail synth/test=workload: fails from seed2: %Error: issue_select.sv:453: Assertion failed in
                 corowa_mtb_tb.dut.u_u_core0.u_engine.u_issue.g_wait_check[2]: 'assert' failed.
            fail final/test=workload: fails from seed1, seed2: ... u_u_core4.u_engine.u_issue.g_wait_check[2] ...
    OPEN  mutants      0 of 1 items passed, 394 s
    PASS  power        4 of 4 items passed, 2381 s
            note: each mtb_core counts with the 69.56 mW of its own run
    PASS  crossings    7 of 7 items passed, 2497 s
    PASS  drc          3 of 3 items passed, 2820 s
    PASS  ir           2 of 2 items passed, 3347 s
    PASS  lvs          7 of 7 items passed, 3601 s
    PASS  slack        42 of 42 items passed, 3894 s
    PASS  routing      5 of 5 items passed, 5138 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL corowa_mtb-eco (not signed off): 24 passed; failed: gatesim; open: bench, coverage, mutants, levels

Every check outside gate simulation passed or was open on the listed ``throughput_s2`` rows (levels is open
because the revised partition's own verdict is OPEN). Setup at SS read +28.0 ps (``row_data[26]``), hold at FF
+5.9 ps (``reg_wdata[15]``), static drop 1.81% with each partition at the revised partition's 69.56 mW, and
power 443.1 mW on the workload (35.52 cycles a permutation).

Gate simulation failed every run from the random starts: on the synthesized netlist from seed 2, on the final
netlist from seeds 1 and 2, at 1,000 ps, before the bench's reset had acted. The partitions are simulated from the
patched RTL at this level, and the failing check is the revised issue select's leaf-wait assertion, whose counter
is a simulation-only register with no reset. The checks are enabled once ``rst`` has been high at an edge
(``reset_seen``), which a random start of the reset path can give for a cycle ahead of the real reset; the
control registers are then cleared, but the counter kept its random value and read above 64 on the next edge.
This reading was not traced in a waveform; the mend below removes every failure of the run. The partition's own gate
simulation never saw it, since its netlists hold no assertion, and the RTL runs start from zero.

The mend (commit efb05c9) clears the counter while ``rst`` is high. The synthesized revised partition is
byte-identical, as are the ECO's DEF, netlist and views (GDS streams differ only in their dates). On them:

- ``--only gatesim`` of the revised top passed 22 of 24 items; the two open ones are the ``throughput_s2`` run on
  each netlist (36.87 cycles a permutation, listed), whose pending rows now name both revised levels.
- ``--only bench,coverage,mutants,equiv`` of the revised partition gave the results of its whole run: equivalence
  6 of 6, the other three open on the listed ``throughput_s2`` rows.

The figures of this run were written to ``runs/signoff.csv`` by ``--record``.

A second whole run with ``--record``, on the mend (commit 865d241) and the same layouts, ran from 14:44 to 16:06
on eight cores::

    OPEN  gatesim      22 of 24 items passed, 365 s
    PASS  power        4 of 4 items passed, 2862 s
            note: the power of mtb_core is only what Liberty and power.macro_mw state, if anything, so power and
                  IR drop are estimates
    PASS  ir           2 of 2 items passed, 4505 s
    PASS  routing      5 of 5 items passed, 4895 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mtb_core: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL corowa_mtb-eco (not signed off): 24 passed; failed: levels; open: bench, coverage, mutants, gatesim

Gate simulation was open on the listed rows alone, and every other check passed with the first run's timing
figures. It failed on the levels item: rebuilding the revision after the mend streamed the revised partition's GDS
again from the same DEF, and the new stream differs in its dates (same size, DEF and netlist byte-identical), so
the partition's own whole run no longer matches it. For the same reason the power check counted no partition power
(25.8 mW for the top's own cells) and the static drop was judged without it; the first run's 443.1 mW and 1.81%
stand as the figures with the partitions. Its recorded figures were not kept in ``runs/signoff.csv``, which holds
the first run's. A whole run of the revised partition on the current GDS, followed by the top's, closes it.

A third whole run with ``--record``, on the RTL of commit 7bd9605 and the same layouts, in the build folder in
which the revised partition's third whole run had just judged the current GDS (``mtb_core-eco-signoff-1.rst``),
ran from 19:34 to 20:51 on eight cores::

    OPEN  bench        15 of 16 items passed, 62 s
    OPEN  coverage     1 of 2 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 210 s
    OPEN  gatesim      22 of 24 items passed, 375 s
    OPEN  mutants      0 of 1 items passed, 454 s
    PASS  power        4 of 4 items passed, 1900 s
    PASS  lvs          7 of 7 items passed, 2238 s
    PASS  crossings    7 of 7 items passed, 2345 s
    PASS  slack        42 of 42 items passed, 2698 s
    PASS  drc          3 of 3 items passed, 3099 s
    PASS  ir           2 of 2 items passed, 3769 s
    PASS  routing      5 of 5 items passed, 4608 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail mtb_core: build/signoff/mtb_core-eco/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN corowa_mtb-eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every item that is not open passed, and the open ones are the listed ``throughput_s2`` rows, at this level and,
through the levels item, at the revised partition's. The figures are the first run's: setup +28.0 ps at SS, hold
+5.9 ps at FF, 443.1 mW with each partition at its own run's 69.56 mW, and static drop 1.81% on VDD (12.7 mV at
``u_arbiter.node_data[10]``) and 1.80% on VSS, so ``runs/signoff.csv`` is unchanged.

The top's GDS had been streamed again before this run, since the abstracts' comparison, on which it depends, was
remade for the new file date of its script in a fresh checkout. That comparison and the ECO's limits check now
depend on stamps of their scripts' contents (commit 461be9c).
