Both levels after the compression unit's change
===============================================

``make formal-compress_unit`` failed on the frozen RTL: a job's word write in a node's act step sent the node
without its store and returned the service to idle, the round robin served a younger pair of the same word, and
the older node's retry waited on it (``wait_on_older_pair`` 14 cycles after reset, S = 1, in the bounded run;
the order proof failed on the same pattern). The unit now holds the node in its act step, unsent, for the cycle
that the write takes the memory (commit 3307db8, design review L-8). All four formal tasks pass on the changed
unit, and the ten bench runs pass at both levels with the workload's figure unchanged (35.55 cycles a
permutation). Both levels were synthesized and laid out again from that RTL.

Partition
---------

The change is two gates and a state transition, but synthesis of the whole partition came out differently: its
estimate of the worst path fell from -127 ps to -181 ps, on the lanes' carry-save paths (``u_issue.select_b`` to
``group_sum_q``), which the change does not touch. The layout repairs then took more area:

==============================  ==========================  ==========================
Figure                          Frozen RTL (flow 92b4c7f)   After the change (3307db8)
==============================  ==========================  ==========================
Cells, synthesized              80,099                      79,924
Synthesis estimate, worst       -127 ps                     -181 ps
Cells, routed                   89,812                      91,506
SLVT share                      26.2%                       24.4%
Utilization, placed             65.9%                       67.1%
Outline width                   195.858 um                  195.912 um
Setup at SS, flow check         +28.10 ps                   +30.81 ps
Hold at FF, flow check          +6.31 ps                    +6.45 ps
Router markers                  0                           0
==============================  ==========================  ==========================

The width follows from the synthesized cell area at 62% of the rows that the memories leave, and 0.04% more area
took one more site. That broke the locked outlines (23,486 um2 against 23,480 at the partition, 223,766 against
223,720 at the top). A flow with the width frozen at 195.858 um routed the partition (62.0% at the floorplan), but
the top then missed setup at global route by 54.8 ps on ``node_data[23]``, whose register's clock came 76 ps after
the port's reference register and whose inverter (INVx1, 239 ps slew) the repairs left, and the router stage
refused to start (its guard is 45 ps). With about two hours left in the session that flow was reverted, and the
two goals and the placed utilization (67.1% against 62% within 4 points) stand in the pending list.

Top
---

On the rebuilt partition the top's first grid of M6 straps overflowed at global route at the partition's
north-west corner; the grid was changed as ``corowa_mtb-grid-m6.rst`` records. The final top:

==============================  ==========================
Figure                          Commit a5ab486 layouts
==============================  ==========================
Cells                           61,673 (SLVT 9.9%)
Setup at SS, flow check         +9.19 ps (u_core4 to a spine stage)
Hold at FF, flow check          +6.14 ps
Router markers                  0
Flat setup and hold             met in both modes and corners
Flat tap skew, worst            32.5 ps (u_core5, FF), against 30
Drop, router's analysis         4.43% VSS, 4.56% VDD
==============================  ==========================

The top's layouts were built at four and eight threads in different folders and in a clean clone's CI run, and
gave the same final DEF each time.

What was not run
----------------

No whole sign-off of the top has been made on these layouts, and the DRC deck has not run on the top's new grid.
The partition's fourth whole sign-off gave SIGNOFF OPEN, with only the outline goal open
(``mtb_core-signoff-4.rst``); the top's ir check alone passed at 1.84% (``corowa_mtb-grid-m6.rst``).
