mtb_core, fifth whole sign-off
==============================

The whole sign-off of the partition, ``make signoff-mtb_core SIGNOFF_JOBS=10``, on the layout of the frozen
outline (commits 208b803 and aace856, ``outline-freeze.rst``), with the configuration and pending list of commit
5c9350f. It started at 01:56 and was stopped after 37 minutes, once its electrical check had failed and its DRC
and IR checks were still running, so that the top's whole run could start in the same session. It has no verdict
line and wrote no report.

==============================  ======================================================================
Check                           Result when stopped
==============================  ======================================================================
lock, design, size,             pass
structure, bench, coverage,
placement, grid, crossings,
equiv, macros, lvs,
parasitics, corners,
exceptions, constrained,
clocks, sdc, routing
slack                           pass: setup +32.6 ps at SS, hold +6.2 ps at FF (func)
electrical                      fails: 9 pins over the slew limit at SS, 5 at TT, in both modes
drc, ir, power, rtl,            not finished
gatesim, mutants
==============================  ======================================================================

Lines from the report::

    FAIL  electrical   9 of 13 items passed, 694 s
            fail slew/func/SS: 9 pins over; worst rebuffer190/A 0.4754 ns (at most 0.32), rebuffer6937/A 0.4695 ns (at most 0.32)
            fail slew/func/TT: 5 pins over; worst rebuffer190/A 0.3484 ns (at most 0.32), rebuffer6937/A 0.3405 ns (at most 0.32)

Cause
-----

All nine pins are on one net, ``net188``: a BUFx2 (``rebuffer188``), fed by the ``scan_en`` port, drives eight
buffers of the scan enable's tree across the partition. Both modes hold ``scan_en`` by case analysis (0 in func,
1 in shift), and the flow's repairs skip nets that are constant, so nothing sized that driver. Sign-off checks
the limits on every net. The previous outline's tree, built by the same steps, happened to stay within them.

Fix, and why it is not in the flow
----------------------------------

The final stage of commit 38a75ad lifts the case analysis on the scan enable, extracts the routed wires, and lists
the nets over a slew or capacitance limit. Each gets a BUFx12f by its driver, those nets are routed again, and the
stage stops if a limit is still missed. On this partition it found ``net188`` alone, and the router ended with no
marker; the top has no such net. The partition's LEF is unchanged, but its Liberty views are not: the pin
capacitance at ``scan_en`` rose from 7.06 to 7.13 fF, and the arcs of a few ``node_data`` pins moved, since the
router took those nets again beside the new wires. The top built on these views is therefore not the one that
the top's whole run of this session judged.

The fixed layout has not had a whole run. Its electrical and slack checks were run alone in a build folder of
their own (``signoff run signoff/mtb_core.toml --only electrical,slack -j 3``, layout of commit 38a75ad): every
slew, capacitance and fanout item passed, and the run failed only on the pending row of the fixed net, which is
now removed::

    FAIL  electrical   13 of 14 items passed, 1022 s
            fail pending/slew/*: nothing fails under the pending row mtb_core:electrical:slew/*: remove the row
    PASS  slack        36 of 36 items passed, 1024 s
    figures: period_ns=0.909 setup_slack_ns=0.032568 hold_slack_ns=0.006246

The same commit failed in a clean clone's CI run: the top, synthesized and placed on the changed views, overflowed
at global route at the west end's exit, 2,760 nets across an edge with 2,900 tracks, with 142 congested gcell
edges along x = 78 to 80 um. The trial with a 15 ps skew bound in the partition overflowed at the same edge
(``outline-freeze.rst``). The fix was therefore taken out again (commit 244a8bf), so that the flow builds the
layouts that the top's whole run of this session judged, and the slew miss stands in the pending list. It can go
back once the top's exit has room for a partition whose views change.

A last trial of the session, not in the flow: the top's floorplan with a soft placement blockage over the strip's
entrance (x from 74 to 84 um, from 1 um above the partitions' halo to the top edge), built on the partition with
the scan enable buffer (12 threads), ended global routing with no overflow; after the stage's repairs setup was
+7.6 ps at SS and hold +6.3 ps at FF, and the tightest area, at (79.8, 136.8) um, was at 121% of what detailed
routing can fill. It has not been routed in detail, nor run through CI.
