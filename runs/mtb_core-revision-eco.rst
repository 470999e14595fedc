mtb_core: revised issue rule as a layout ECO
============================================

The revised issue rule (specification, "Revised issue rule") is applied to the routed base partition by
``make eco-mtb_core``; the figures below are from the run of commit 10bce61. The base database is the partition of the third whole sign-off, copied into the build folder. Synthesis
of the patched RTL gives 81,213 cells, and ``scripts/eco_cones.py`` finds 19 endpoints whose function the
revision changes: the four ``grant_q`` registers of the issue select, which already existed, and 15 new
registers (``timer_q[5:0]``, ``aged_q[3:0]``, ``compression_q[3:0]`` and ``start_compress_q`` in ``mtb_core``,
which the base netlist lacks since nothing read it there). Every other register, memory pin and output agreed
with the routed netlist on 8,192 random patterns.

The cones of those endpoints took 126 logic cells; 34 of their inputs are nets that the layout already
carried, found by the same simulation. The revision stage placed all 141 new cells in the issue select's box,
removed 19 gates of the old ``grant_q`` cones that nothing read any more, hung the new flops on all eight existing
leaves of the issue select's registers (at most two on each) and put them into scan chain 3 ahead of
``grant_q[1]``. The first route left setup at SS 166 ps short on the timer, whose next state waits on the whole
priority decision:

::

    after the edits:
    corner SS: setup -166.19 hold 20.04
    endpoints failing setup 14, hold 0
    repair: 0 cells added, 39 existing cells resized
    after repair round 1:
    corner SS: setup 18.27 hold 20.04

One round of repair on extracted wires closed it, mostly by threshold voltage. The repair may size new cells
and resize existing logic in place. It moves no cell, and storage, memories and the clock tree are held. The
resized cells were the drivers of the nets that the edits took from the layout, such as ``u_engine._3355_``,
whose new loads had raised its slew to 135 ps.

Counts
------

``scripts/check_eco.py`` against the base's final DEF, fill and taps left out:

======================================  =====  =======
Figure                                  Count  Limit
======================================  =====  =======
cells added (15 flops, 126 logic)       141
cells resized (33 of them in Vt alone)  39
cells added or resized                  180    300
cells removed                           19
cells moved (resized ones, no flop)     8
flops moved                             0      0
new clock tree cells                    0      0
added flops off the base's clock nets   0      0
======================================  =====  =======

Before and after
----------------

Timing is from ``flow/check.tcl`` on each final layout with its extracted SPEF, in ps.

=========================================  ==========  ==========
Figure                                     Base        Revision
=========================================  ==========  ==========
func setup SS                              +28.10      +18.27
func hold SS                               +20.04      +20.04
func setup FF                              +316.21     +316.20
func hold FF                               +6.31       +6.31
shift setup SS                             +5592.37    +5598.66
shift hold FF                              +6.31       +6.31
router markers (final ``drt::check_drc``)  0           0
wiring faults, unrouted nets, antennas     0           0
SLVT share                                 26.2%       26.3%
cells (fill and taps left out)             89,812      89,934
cell area without memories (um2)           12,797      12,813
scan chain 3                               2,820       2,835
=========================================  ==========  ==========

The worst setup endpoint of the revision is ``u_engine.u_issue.timer_q[0]`` at +18.27 ps; the base's worst,
``u_external.out1_q[0][65]``, keeps its +28.10 ps. Both detailed routes (after the edits and after the repair) ended with no violation, and
the final check counted none. The scan shift test passes through all four chains of the revised netlist, and
``make equivalence-mtb_core-eco`` proves the revised final netlist equal to the patched RTL (exit 0,
EQUIVALENT). The same netlist against the base RTL is NOT-EQUIVALENT (exit 1, 609 points that differ),
so the proof does see the change.

Trials on the way
-----------------

- Comparing the cones of the base and revised synthesized netlists by structure marked 10,135 endpoints
  changed, since a change in one module moves synthesis everywhere. Random simulation against the routed
  netlist found the 19.
- The router's own repair on routed layouts, with existing flops marked dont_touch, moved 10 flops, resized
  214 cells and added 275, and still missed setup by 50 ps. ``scripts/check_eco.py`` failed it.
- Hold repair also padded 311 untouched ends that met the margin narrowly, with 283 buffers. It now repairs
  missed ends alone.
- With new cells alone, the repair first met setup at +27 ps, but with delay cells and xp sizes that the
  flow's barred list excludes. With that list in force it stopped at -42.6 ps, which led to resizing existing
  logic in place.

``scripts/check_eco.py`` was seen to fail on two bad inputs made from the revised DEF. Moving one flop by a
site (``sed 's/^\(    - u_engine\.u_issue\.busy_q\\\[3\\\]\$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( \)82566 /\182620 /'``)
gave "flops moved 1 FAIL", and renaming a leaf buffer as if it were new
(``sed 's/clkbuf_leaf_81_clk_core /eco_clkbuf_81 /g'``) gave "new clock tree cells 1 FAIL". Both ended with
ECO CHECK FAIL and exit 1.

A [frozen] table that keeps ``placement`` will see the 19 removed gates (``u_engine.u_issue._569_`` to
``_600_``, printed as ``removed:`` lines in ``revision.log``) and the 8 resized cells that legalization moved
(``u_engine._3312_``, ``_3355_``, ``_3370_``, ``_3378_``, ``_3383_``, ``u_engine.u_issue._522_``, ``_527_`` and
``rebuffer5492``, listed by ``scripts/check_eco.py``); they need its except list.

Not run
-------

The revision's whole sign-off, with its [frozen] table, was not run, nor the top with the revised partition,
its views or flat timing. The final stage writes one SPEF, as for the base, since the kit's extraction rules
hold one model; it serves both corners. The revised netlist was not simulated with the testbench here.
