Revision: the ECO on the rebuilt partition, and the revised top
===============================================================

The base partition was rebuilt after the fix in ``compress_unit`` (commit 3307db8), which made it 0.054 um wider
(195.912 um), and the base top was rebuilt on it. Both final layouts were copied into a scratch build folder, and
the revision was built there with the targets of ``flow/revision.mk`` and ``flow/revision_top.mk`` on 2 to 3
threads: ``gds-mtb_core-eco``, ``check-eco-mtb_core``, ``check-mtb_core-eco``, ``abstract-mtb_core-eco``,
``top-eco``, ``scan-mtb_core-eco``, ``scan-corowa_mtb-eco``, ``reset-netlist-mtb_core-eco``, ``check-flat-eco`` and
``check-floorplan-eco``, with the base's ``check-flat`` and ``check-mtb_core`` beside them for comparison.

Revision stage
--------------

The first run stopped in the revision stage, after the edits, while it counted the chains for the scan test::

    Error: revision.tcl, 339 scan_out[3]: chain runs through rebuffer947 (CKINVDCx20_ASAP7_75t_R)

The rebuilt partition's placement repair had put a clock inverter on chain 3, and the stage's trace took only
``BUF``, ``INV`` and ``HB`` cells. It now takes ``CKINV`` as well, as the scan test does, and the stage ran
through. On the rebuilt base the edit list has the same 19 endpoints and 15 new registers as before, with 119 new
logic cells. Setup at SS was 136 ps short after the edits and met after one round of repair, which resized 32
cells::

    after the edits:
    corner SS: setup -136.27 hold 20.70
    after repair round 1:
    corner SS: setup 10.66 hold 20.70

``scripts/check_eco.py``, which now also compares the supply nets' wiring and the memories' places:

======================================  ======  =======
Figure                                  Count   Limit
======================================  ======  =======
cells added (15 flops, 119 logic)       134
cells resized                           32
cells added or resized                  166     300
cells removed                           17
cells moved (resized, no flop)          2
flops moved                             0       0
new clock tree cells                    0       0
memories moved or removed               0       0
supply wiring segments changed          0       0
======================================  ======  =======

``make equivalence-mtb_core-eco`` proved the revised final netlist equal to the patched RTL (exit 0,
EQUIVALENT, scan enable held low). The 56,641 segments of the supply wiring are the base's. A copy of the revised DEF with one M5 strap moved by
3 nm failed the check with two segments changed, and a copy with ``u_compress_unit.u_pending.u_macro`` moved by
one site failed it with one memory moved.

Revised top
-----------

The revised partition's LEF, written by ``flow/abstract.tcl`` from its final database, is the base's byte for
byte; its Liberty views differ in their timing. ``scripts/compare_lef.py`` passed it, and failed the older
partition's LEF against the rebuilt one (outline 195.858 against 195.912 um, 490 pins and 24 obstruction shapes
different). The top's GDS was merged from the base top's DEF with the revised partition's GDS; only the three
memories are without a layout, as in the base.

Timing in ps, from ``flow/check.tcl`` on each final layout (the top with the base's or the revised partition's
views) and from ``make check-flat`` and ``make check-flat-eco``:

===============================  ===========  ===========
Figure                           Base         Revision
===============================  ===========  ===========
partition, func setup SS         +30.81       +10.66
partition, func hold FF          +6.45        +6.45
partition, shift setup SS        +5,608.47    +5,608.49
top, func setup SS               +9.19        +9.16
top, func hold FF                +6.14        +6.14
top, shift setup SS              +253.56      +253.56
flat, func setup SS              +10.93       +10.67
flat, func setup SS, partition   +30.81       +10.67
flat, func hold FF               +6.17        +6.17
flat, shift setup SS             +253.56      +253.56
flat tap skew, u_core5, SS / FF  27.6 / 32.5  27.6 / 32.6
partition cells                  91,506       91,623
partition row utilization        67.7%        67.8%
===============================  ===========  ===========

The revision's worst path in the partition is the timer, ``u_engine.u_issue.timer_q[0]``, at +10.66 ps. At the
top and flat the revision reads within 0.3 ps of the base outside the partition.

``check-flat-eco`` fails on one item, ``flat-eco/clock/flat/FF/u_core5_tap_skew`` at 32.6 ps against the
specification's 30. The base fails the same item at 32.5 ps on the rebuilt top, so the miss is the rebuilt top's
tap balance at ``u_core5`` and not the ECO's. The revision's row is listed in ``signoff/pending``.

Sign-off items
--------------

Run with ``--only``, each in an output folder of its own:

================================================================  =======================================================
Run                                                               Result
================================================================  =======================================================
``mtb_core-eco.toml --only frozen,lock,design``                   PASS, frozen 7 of 7 items in 275 s
``mtb_core-eco.toml --only placement,routing -j 1``               PASS, placement 4 of 4 (93 s), routing 5 of 5 (1,476 s)
``corowa_mtb-eco.toml --only frozen,lock,design,placement``       frozen N/A, lock, design and placement (205 s) PASS
``corowa_mtb-eco.toml`` with a [frozen] table, ``--only frozen``  ERROR, frozen.start is the final layout itself
================================================================  =======================================================

A trial of the partition's table with ``layers`` on M1 to M6 and V1 to V5 failed every layer item (243 changes
on M1, 272 on M2, 69 on M6), since the changed nets are routed on all of them, and the items take every wire;
``figures: nets_rerouted=281``. The grid is therefore compared by ``scripts/check_eco.py``. The top's layout is
a copy of the base's, and sign-off stops a table whose start is the final layout itself, so the top's
configuration has none.

Other checks
------------

``make check-floorplan-eco`` on the revised partition's final DEF passed 16 items and failed one, the
utilization, at 67.8% of the free rows against 62% within 4 points. The base's final DEF gives 67.7% and its
placed DEF 67.1%, so the base's ``make check-floorplan`` fails the same item on the rebuilt partition. Both
misses are listed in ``signoff/pending``, the revision's under ``floorplan/mtb_core-eco/utilization``. The scan
shift tests of the revised partition and top and the reset simulation of the revised netlist passed (see the
verification document, Netlists of the revision).

Not run
-------

The whole sign-off of either level of the revision, and the top's routing, DRC and LVS items. The rebuilt
partition's outline, 195.912 x 119.88 um, is 23,486 um2 against the goal of 23,480, and the top's die is 223,766
um2 against 223,720, on the base and the revision alike; no goals check was run here.

On the base of commit c235917
-----------------------------

The base's partition changed (the final stage's scan enable buffer and the 15 ps tree bound,
``corowa_mtb-exit-taps.rst``), so the revision was built again on it (``make eco-mtb_core top-eco
abstract-mtb_core-eco own-checks``, commit 9078a44's configuration):

==========================================  ==========================================================
Figure                                      Value
==========================================  ==========================================================
cells added, resized, removed               134, 42, 17 (176 added or resized of 300)
flops moved, new clock cells, grid changes  0, 0, 0
cells moved by legalization                 ``remap17775`` (resized) and ``u_engine.u_issue._588_``,
                                            one site each
revised partition, flow check               setup +22.97 ps SS, hold +6.61 ps FF
revised top, flow check                     setup +8.90 ps SS, hold +8.58 ps FF
equivalence to the patched RTL              proved (``equivalence-mtb_core-eco``)
own checks of the revision                  flat (tap skew 13.1 to 28.4 ps), scan, reset passed;
                                            floorplan utilization 67.5% (pending row)
==========================================  ==========================================================

``signoff run signoff/mtb_core-eco.toml --only frozen,electrical,slack,lvs,equiv -j 2`` failed only frozen, on
the old exception list (``u_engine._3268_`` no longer moves; ``u_engine.u_issue._588_`` does); with the list of
commit 9078a44 ``--only frozen`` passed 7 of 7 items. Electrical (13 items), slack (36), LVS (7) and equivalence
(6) passed.

The revised top's function checks were run on a copy of its configuration whose design description leaves out
``+test=throughput_s2`` (``signoff run ... --only bench,coverage,mutants -j 4``, bench of commit 9078a44, beside
the base top's whole sign-off):

=================================  ============================================================
Check                              Result
=================================  ============================================================
bench                              15 of 15 items, eleven runs, 32.1 s, 35.52 cycles/permutation
coverage                           99.5% of lines, 98.6% of branches
mutants, all                       24 of 30 (80%, bar 85%): FAIL
mutants, control                   18 of 20
=================================  ============================================================

The kind-flop mutant of the revised issue select (control 109, ``compression_next`` written on the inverted
start condition) is caught by ``+test=issue_order``. The six survivors of the whole draw: 1 (the merger's match
with the level compare stuck true), 8 (a residue select's sign bit) and 25 (a pending memory's address bit) are
the base's survivors too; 10 (bit 3 of a job credit's decrement stuck at 0) is caught on the base only by
``+test=throughput_s2``, which is left out here; 4 (bit 3 of the level that the fourth spine stage passes, stuck at
0) and 7 (``u_core5``'s row tile never restarting when empty) are new to this draw and were not analysed further.
No new test has been written for them yet.
