Verification
============

The block is verified at its ports by a self-checking testbench, module ``corowa_mtb_tb`` in
``tb/corowa_mtb_tb.sv``. It was written from the Interface and Specification pages, without reference to the RTL.
The bench drives the row stream and the register port, takes every node from the node stream, and checks nodes,
registers and handshakes against a behavioural reference of its own. It instantiates the block once, as ``dut``,
and never looks inside it. The hash-core partition is tested where it stands (``dut.u_core0`` to ``dut.u_core5``).

Reference
---------

``tb/poseidon2_ref_pkg.sv`` holds the reference in SystemVerilog. It contains the Goldilocks field on 64-bit words
(the 128-bit product is reduced by the prime's form), M4, M_E, M_I with d = (-4, -2, 1, 2, 4, 8, 16, 32), the
permutation, the leaf sponge and the compression. The bench builds the expected tree for each run from the rows that
it sends.

At time 0 of every run, before the block is touched, the reference is checked against these known answers:

- 400 field products and sums, edge values included, against a plain 128-bit remainder;
- every case of ``perm_kat.hex``, ``leaf_kat.hex``, ``tree_kat_n3_s1_l8.hex`` and ``tree_kat_n4_s2_l4.hex`` in
  ``tests/cases``, which the reference model writes.

The round constants are read from ``tests/cases/round_constants.hex`` and loaded into the block through the
register port. A missing or short file fails the run. Row elements are the bench's own: a hash of the seed, the
tree, the row and the element, reduced below p. One run also sends elements at and above p.

Checks
------

==========================  ==========================================================================================
Item                        Rule
==========================  ==========================================================================================
node digests                every node (l, i) equals the reference, with l <= n and i < 2^(n-l)
node count                  every node exactly once; the root last, after the other 2N - 2; no node offered after the
                            root until the next START
node handshake              ``node_valid``, ``node_data``, ``node_level`` and ``node_index`` unchanged until taken
row handshake               ``row_ready`` low before START, after the N-th row and from 12 cycles after
                            ``rst_core_n`` falls until the next START; the bench holds each beat until taken
register handshake          ``reg_ack`` rises only on a request and stays high while it is held; ``reg_rdata``
                            stable while ``reg_ack`` is high; ``reg_ack`` low from the fourth falling ``clk_reg``
                            edge of ``rst_reg_n``
registers after a tree      ``STATUS`` = IDLE, LOADED and the errors that the run caused; ``PERMS`` = N L/4 + N - 1;
                            ``NODES`` = 2N - 1; ``CYCLES`` within 2 of the cycles from the START access to the root
registers during a tree     ``STATUS`` = RUNNING and LOADED with only the errors that can arise; ``PERMS`` never
                            falls and is not below the permutations that the nodes sent imply; ``NODES`` between the
                            counts at request and acknowledge; ``CYCLES`` within the same bounds; ``ID`` and ``TREE``
reset values                ``ID``, ``TREE`` and ``STATUS`` = IDLE, with ``PERMS``, ``NODES`` and ``CYCLES`` at 0,
                            after power-on and after every core reset
unknown values              ``row_ready``, ``node_valid`` and ``reg_ack`` known once the resets have acted
pending words               a node that waits for its pending word holds a younger pair than the word's owner (see
                            Pending words)
==========================  ==========================================================================================

The bench samples the block's outputs and drives its inputs at the falling clock edges, and judges each transfer at
a rising edge from the values seen at the falling edge before it. It judges no output before the power-on reset has
acted, so it also runs on netlists from a random start state. Every wait has a limit. A tree fails when no row or
node moves for 6,000 + 1,500 (L/4 + S + 2) cycles, a register access fails after 400 ``clk_reg`` edges, and a
watchdog ends a run after 400,000 ``clk_core`` cycles. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and a
non-zero exit.

Runs
----

Each run loads the 86 constants at least once. The core domain then has nothing to do but serve the register
crossing, so the bench runs ``clk_core`` at the register clock's period (4.0 ns) during a load, which then takes 1,718
``clk_core`` cycles instead of 4,536. The workload run loads at the stated period, because its activity gives the
power figure. Every other step of every run uses the stated periods. Cycle counts below are those of the current RTL
(see Simulation time for the time they take).

==============================  ===========================================================  ===========
Plusargs                        Content                                                      Cycles
==============================  ===========================================================  ===========
``+test=workload``              n = 8, S = 4, L = 8, rows offered in every cycle,            40,000
                                ``node_ready`` high; prints the throughput figure
``+test=throughput_s2``         a tree n = 4, S = 1, L = 4, then the workload at S = 2,      39,000
                                the smallest S held to 36 cycles. The first tree leaves
                                an odd number of chunks in the tiles of cores 2 to 5, so
                                the larger chunks of the second need each tile's ring to
                                start again at slot 0. Its seven jobs also move the job
                                round robin, which, kept across trees, sends the
                                level-8 root job to core 3
                                (to core 2 in the workload run, core 0 in the deep run)
``+test=backpressure +seed=1``  random gaps in ``row_valid`` and random ``node_ready``,      13,000
                                register reads during both trees; the next tree's first
                                beat waits while the first tree drains; settings drawn
                                from the seed
``+test=reset_core +seed=3``    ``rst_core_n`` alone at its minimum length in mid-tree;      9,000
                                a row beat and a ``node_ready`` change at the first edge
                                after release; ``ID`` read during the reset; reset values,
                                a new constant load and a new tree
``+test=reset_reg +seed=4``     ``rst_reg_n`` alone at its minimum length in mid-tree,       10,000
                                during a read, which is abandoned; a read started in the
                                first ``clk_reg`` cycle after release; the tree completes
``+test=reset_sweep +seed=5``   each reset alone and both together, at the minimum length,   14,000
                                asserted at a random point of each of the first nine
                                ``clk_reg`` cycles of a ``TREE`` write or ``CTRL`` write
                                and of a ``TREE`` read; a repeated access shows in the
                                reads that follow; accesses while the core domain is held
                                in reset; constant writes cut by ``rst_reg_n``; a tree.
                                Each swept ``TREE`` read follows a read of ``ID``, so a
                                read that the core reset cuts off must return 0 and not
                                the ``ID`` left in ``reg_rdata``
``+test=errors``                a start with 85 constants, six settings out of range, two    13,000
                                ``CONST_LO`` writes before ``CONST_HI``; a tree with two
                                rows swapped, an early and a missing ``row_last``, and
                                ``TREE``, ``CONST`` and START writes refused while it runs;
                                a tree with elements at and above p; a refused start that
                                keeps the counters; unlisted addresses
``+test=limits``                n = S = 1 and L = 256: one chunk that fills the tile, rows   44,000
                                of 128 beats, the row-length field at its largest
``+test=deep``                  n = 8, S = 1, L = 4, the deepest tree at S = 1 within the    25,000
                                time; node (7, 0) must leave while rows are still taken,
                                so merger jobs at levels up to 7 meet chunks in progress
``+test=pending_wait``          n = 7, S = 3, L = 4, with ``node_ready`` low for 1,000       27,000
                                cycles after START, then high 6 cycles in every 175 until
                                the first pending-word wait shows, then high. Fails when
                                no wait shows (see Pending words)
``+test=pending_pulses``        the tree of ``+test=pending_wait`` with ``node_ready`` low   39,000
                                for 1,000 cycles after START, then high 2 cycles in every
                                230, waits or not, until 26,000 cycles after START, then
                                high. Listed for the partition only (see Pending words)
==============================  ===========================================================  ===========

The minimum reset length is the larger of 16 ``clk_core`` and 4 ``clk_reg`` periods (16 ns in func), as the
Interface page gives it. After a release the bench waits 12 ``clk_core`` and then 3 ``clk_reg`` cycles before it
expects register contents instead of the in-reset response.

``+leaves_log=N`` and ``+chunk_log=S`` change the tree of the workload runs (``+leaves_log`` also that of the deep
run) and lift the watchdog. S = 6 with L = 8 needs n >= 9 to give work to all six cores, which more than doubles
the workload's time. So the listed workload runs at S = 4.

Simulation time
---------------

Nearly all of a run's time goes to evaluating the block, whether it is busy or idle, so the time follows the cycles
simulated. In a profile of ``+test=workload`` (perf on the sign-off's build of the bench), the functions of the six
cores and their multiply-reduce lanes took 91 % of the samples, and half of all samples fell in Verilator's helper for
shifts of words wider than 64 bits, which the lanes' carry-save trees call in every cycle. The top's own logic and the
bench's processes took 5 %, the scheduler and the assertions the rest. The bench's reference checks at time 0 take
about 30 ms a run, and each run prints a few lines. The sign-off builds the bench in 40 to 140 s, which its limit of
40 s does not count.

The model's code is 4.4 MB, more than a core's second-level cache, so a cycle takes longer the busier the machine
is. ``+test=workload`` took 3.8 s alone at a load average of 11 and 3.5 to 5.9 s inside the sign-off's bench check
(three runs at a time) at load averages of 11 to 16. Single checks therefore scatter widely. The figures below are
the sign-off's bench check (``signoff run signoff/corowa_mtb.toml --only lock,design,bench -j 3``, or
``--only design,bench`` for the earlier commit run from an exported copy) with the load average at its start and end:

==================================  =================  ===============================================
Bench                               Cycles, ten runs   Run time (load average)
==================================  =================  ===============================================
commit 3646843, loads at 0.909 ns   251,000            38.5 s (13 to 17), 27.6 s (12 to 11),
                                                       36.4 s (9 to 7), 27.5 s (24), 37.5 s (18 to 15)
commit 10ba0e2, loads at 4.0 ns     222,700            20.0 s (11), 22.9 s (11), 25.0 s (11 to 9),
                                                       29.4 s (7 to 9), 31.0 s (24 to 18), 29.6 s (16),
                                                       25.1 s (16 to 14)
==================================  =================  ===============================================

The remaining cycles are set by the trees and the RTL. ``+test=limits`` runs 64 permutations of each leaf in series
(42,280 cycles), the two workload trees take 35,208 and 33,093 cycles and the deep tree 23,340. The constant loads
take 21,800 cycles of the ten runs, 4,536 of them in the workload run.

Throughput
----------

The workload runs print ``FIGURE cycles_per_permutation`` as the Interface page's Throughput section defines it.
It is measured from the transfer of the (N/4)-th level-0 node to that of the (3N/4)-th, with the cycles divided by
(N/2) (L/4 + 1). Both runs fail above the specification's 36 cycles. The workload run also gives the activity for
power.

The sign-off's bench runs them on trees of 256 leaves (n = 8), which keeps its runs within 40 s. ``make
throughput-large`` builds the same bench and runs both on trees of 1,024 leaves (``+leaves_log=10``), the size
at which the Interface page states the figure, and ``make throughput-large-eco`` does the same on the revision.
Each fails unless every run ends in BENCH PASS with a figure. On the RTL of commit 829e445 they read:

==============  ===================  =======================
Revision        ``+test=workload``   ``+test=throughput_s2``
==============  ===================  =======================
base            35.31 (S = 4)        35.23 (S = 2)
revision        35.10 (S = 4)        35.21 (S = 2)
==============  ===================  =======================

Pending words
-------------

A node below level S is looked up in its core's pending memory, at the word of its level and pair (Specification,
Contexts and phases). The word is free, holds the node's sibling, or holds another pair, and in the last case the
context waits and tries again. The bench follows the 32 in-chunk words of every core from the nodes that it takes. A
node (l, i) with l < S comes from chunk i >> (S - l), so from core (i >> (S - l)) mod 6. A core serves its finishing
contexts one at a time and sends each node out in the cycle in which it acts on its word, and its nodes keep their
order to the port, so the order in which the bench takes a core's nodes is the order of that core's lookups:

================================  ================================
Word at the lookup                Outcome
================================  ================================
free                              stored, the word holds the pair
holds the sibling                 matched, the word is free
holds another pair                the context waits
================================  ================================

A merger job's words are written from the spine to the job slots (words 32 to 47), which no lookup reads, and the
in-chunk words change only at a store or a match. A job's word write takes the memory for a cycle, and a node whose
lookup falls in that cycle is held back together with its lookup, unsent, and then acts on the word it read. Neither
the in-chunk words nor the order of a core's lookups change, so the bench follows the words through the whole tree,
merger jobs included, and the held cycle is not a wait. The bench stops following a core at the core's first wait,
because the retry that ends the wait does not show at the port. At every wait that it sees, the pair in the word
must be older than the waiting node's pair, or the run fails.

Within a core the leaves start in row order, issue oldest first and do equal work, and finishing nodes at one word
are served oldest pair first, so level-0 nodes do not wait. In the runs below every wait fell at level 1 with S = 3,
between a core's first and second chunk, whose level-1 pairs share two words. ``+test=pending_wait`` runs n = 7,
S = 3, L = 4. ``node_ready`` is low for 1,000 cycles after START and then high for 6 cycles in every 175
(``+ready_width`` and ``+ready_period``) until the first wait shows. The two revisions wait in different cores:

==========  ====================================  ====================  ===========================
Revision    Wait                                  Shows at the port     Tree, cycles from START
==========  ====================================  ====================  ===========================
base        node (1, 42) in core 4, word 5,       25,738.1 ns           25,137
            held by pair 9
revised     node (1, 38) in core 3, word 7,       21,601.3 ns           24,238
            held by pair 7
==========  ====================================  ====================  ===========================

On the base the wait begins at 24,161.5 ns, about 18,580 cycles after START. The wait is narrow in the period. On a
grid of periods from 150 to 260 cycles in steps of 5 and widths of 2, 3, 5, 6, 7, 9, 11 and 14 cycles (184 points),
both revisions waited only at the periods 155 (widths 2 and 3), 175 and 220 (widths 5 to 7 each), the base alone at
14 more points and the revised alone at 6. At a width of 6, the periods 170 and 180 give no wait on either. Seeds 3
to 6, which move the resets, the register clock's phase and so the start, gave the same wait as seed 1 within 5
cycles on both revisions, and seed 2 gave none. The sign-off runs seed 1.

The tracking was compared with the compression unit's own wait condition, counted in each core by a copy of the
base's bench that reads the cores' signals and is not part of the project. In 53 runs (n = 6 to 8, S = 2 to 4,
periods of 150 to 350 cycles, widths of 1 to 10, holds of 0 and 1,000 cycles, seeds 1 to 6), the bench reported 21
waits, each of them the first wait that its core had, and no core had a wait that the bench missed.

Both checks were seen to fail. ``+ready_period=180`` gives no wait, and the run fails with "no context waited for
its pending word; the run misses its aim" after a correct tree. With the age comparison inverted in a copy of the
bench, the run fails at the wait of node (1, 42).

A fault in the deferral itself mostly stays inside the rules above. In mutant 20 of the partition's draw, context 1
compares its node at the word of context 3's level, so some deferrals are missed and others are taken against the
wrong word. It was studied on a copy of the RTL with the same change, which gives the same runs as the sign-off's
mutated partition. Finishing nodes go out in another order, which the Interface page leaves free. In 360 random
stall patterns (n = 6 to 8, S = 2 and 3) every wait of the copy was on an older pair, as the compression unit's
own wait condition showed. Level-0 nodes waited at the port in 33 of those patterns and never on the RTL, but no
rule forbids such a wait: it needs the leaves of a core to finish in row order, which is seen and not specified.

What the fault can break at the ports is progress. ``+test=pending_pulses`` builds the tree of
``+test=pending_wait``, pulses ``node_ready`` 2 cycles in every 230 from 1,000 to 26,000 cycles after START,
whatever waits show, and then holds it high, so that each core's contexts finish in groups over most of the tree.
The run has no check beyond the bench's stall limit. On the RTL the tree completes in 36,686 cycles. On the
sign-off's mutated partition with mutant 20, core 1 holds leaf (0, 63) on context 1 while context 3 waits at
level-1 word 7 for pair 15, whose second node needs that leaf, and contexts 0 and 2 wait at word 3 for the leaf's
own pair. Context 1 is deferred behind context 3 by the wrong word, and the tree stops at 239 of 255 nodes. The
period is narrow. With pulses that end at the first wait, as in ``+test=pending_wait``, only the periods 230 and
255 stalled the copy among 200 to 270 cycles at widths of 1 to 4, and seeds 2 and 7 gave no stall. With the
revised issue rule the copy stalled only at 213 cycles, and only after more than 32,000 cycles of pulses, so the
revision's runs leave ``+test=pending_pulses`` out.

Formal check of the compression unit
------------------------------------

``make formal-compress_unit`` (``formal/``) checks the order of the pending-word lookups on ``compress_unit``
alone, in SymbiYosys. The unit's concurrent assertions are cut from a copy of its source, since the reader takes
none, and the one that the check is about is restated beside the properties. The memory wrapper is replaced by a
stub whose read data is free; it reaches only the digest path, which no property reads.

======  ================================================================  ===========================
Task    Property                                                          Engine
======  ================================================================  ===========================
order   once a node has gone out, no other context looks up its word      abc pdr, unbounded
        before it does
age     ``wait_on_older_pair``: a context waits only on an older pair     k-induction, depth 2, Yices
trip    the same assertion without the helper invariants                  abc bmc3, 16 cycles
reach   covers of a wait, a match, a blocked store beside another         cover, 16 cycles
        context at the same word, and two unsent nodes of different
        pairs at one word
======  ================================================================  ===========================

The inputs follow the Interface and Specification pages: reset in the first cycle, S from 1 to 6 and held, a
job's four beats in consecutive cycles for one free slot with at most eight jobs outstanding, a free context
taking a stored job first, one leaf a row on a context running that row, and only the core's own chunks. Node
digests, ``node_full`` and the cycles in which leaves and compressions finish are free. The age, trip and reach
tasks watch one freely chosen word and keep leaf indices below 2^12, so that pair tags do not wrap.

They also take one premise from the core, the property of its leaf order on which the specification's argument
rests (Specification, Contexts and phases). A node that finishes at the watched word, while no node of its pair is
stored there or finishing, must not be of a pair older than one whose node the unit has already picked at that
word. The premise is needed. Without it the bounded run fails ``wait_on_older_pair`` at step 12, because a younger
pair's node can then be stored before the first node of an older pair finishes, and no order of service can
prevent that. The unit's own order of service is not assumed, and the proof covers it with every pattern of
``node_full``.

The check was seen to fail on the unit before the deferral. With the same premise the bounded run fails
``wait_on_older_pair`` at step 15, where a younger pair is picked and stored while an older pair's node at the word
waits for room in ``node_out``. The induction, with the helpers that do not read the deferral's order register,
fails at ``stores_in_age_order``. On the frozen RTL the order proof had failed because a job's word write in a
node's act step sent the node without its store (design review, L-8). All four tasks pass in 6.0 min with two jobs,
and the check is in CI.

Unit bench of the compression unit
----------------------------------

``make unit-compress_unit`` runs ``tests/unit/compress_unit_tb.sv`` on ``compress_unit`` alone, with S = 2. Leaves
(0, 30) and (0, 54) share level-0 word 3 and finish while ``node_full`` holds them, the younger on context 0, which
the round robin reaches first. The case runs with either leaf finishing first and with ``node_full`` falling in
each of eight consecutive cycles, which covers every phase of the service. Leaves (0, 31) and (0, 55) then finish,
and each compression ends 40 cycles after its load. At the ports the bench checks that (0, 30) goes out first, that
no node finds a younger pair in its word when it goes out, the digests of both pair loads, the four releases and
the words of the parents (1, 15) and (1, 27).

======================================================  ================================================
Run                                                     Result
======================================================  ================================================
before the deferral                                     (0, 54) goes out first, (0, 30) waits on it and
                                                        ``wait_on_older_pair`` stops the run
before the deferral, assertions not stopping the run    216 passed, 32 failed (8 of the 16 cases)
present RTL                                             240 passed, 0 failed
======================================================  ================================================

Coverage and mutants
--------------------

The sign-off's coverage and mutant checks were run with the nine runs before ``+test=pending_wait`` on the RTL of
commit 0466897 (``signoff run signoff/corowa_mtb.toml --only coverage`` and ``--only mutants``, the same for
``signoff/mtb_core.toml``, default draw). The partition is judged as ``dut.u_core0`` of the same bench. Both checks
were run again with all ten runs at commit 3794d7d, at both levels, and at commit 10ba0e2, whose runs load the
constants with the slower clock (``--only lock,design,bench,coverage,mutants -j 3``). They gave the figures below
again, with the same unreached lines and survivors, and no mutant was first caught by ``+test=pending_wait``.

============  ======  ========  =================  =================
Design        Lines   Branches  Mutants, all       Mutants, control
============  ======  ========  =================  =================
corowa_mtb    99.6 %  98.8 %    27 of 30 (85 %)    18 of 20 (70 %)
mtb_core      99.5 %  98.5 %    29 of 30 (85 %)    16 of 20 (70 %)
============  ======  ========  =================  =================

The bar of each draw is given in parentheses. Unreached lines and branches are the default item of the leaf
sponge's read state (no input leads to its three unused codes), a job read held back by a job write or a node store
in the same cycle, a slot whose rows finish reading before those of the older slot, the condition of the double-booking
assertion in ``issue_select``, which holds only on a fault, and, at the top, a register request held high after ``reg_ack`` has risen.

Since the pair order was added to the compression unit, the partition's draw holds mutant 20, a constant bit of
``level`` in ``next_word``, which survived the ten runs (28 of 30). ``+test=pending_pulses`` catches it (see Pending
words). At commit 607495a, with eleven runs, ``signoff run signoff/mtb_core.toml --only bench,coverage,mutants -j
4`` gave 99.5 % of lines, 98.5 % of branches, 29 of 30 mutants and 16 of 20 control mutants, with the partition's
survivors listed below. The eleven runs took 20.6 s of simulation at a load average of about 12, 3.0 s of it in
``+test=pending_pulses``.

The job-credit mutant caught at the top (``row_distributor``, line 275) is caught only by the throughput limit
of ``+test=throughput_s2``: the run reads 36.12 cycles per permutation against 35.16 without it (35.21 before
commit 10ba0e2, whose load moves the start by a few cycles).

The survivors are listed below.

================================================  ==============================================================
Survivor                                          Reason
================================================  ==============================================================
``tree_merger``, match of table entry 8 ignores   Entry 8 is used only while entries 0 to 7 hold waiting nodes.
valid and level (top)                             The listed runs reach at most six. A tree n = 6, S = 1,
                                                  L = 4 with ``node_ready`` high in 3 % of cycles reaches eight,
                                                  but needs 16,000 cycles and depends on the cycle in which the
                                                  tree starts, so it is not a run.
``residue_select`` of the internal layer          The third candidate is chosen only when the folded sum lies in
(d = 4, core 2), third candidate lost (top)       [2p, 3p), which needs the low words of the total and of 4 x4
                                                  both within about 2^38 of 2^64. That is a chance near 2^-50 per
                                                  round, and the layer's inputs come out of earlier rounds, so no
                                                  row can steer them.
``u_pending`` address bit 1 inverted at every     The words are only permuted inside the macro. The sign-off sets
access (top, core 4)                              such a mutant aside on smaller designs.
``row_distributor``, bit 0 of core 3's job        The register's own hold and update also read the inverted
credit inverted (top, control)                    bit, so the count that the distributor reads for core 3
                                                  wanders from the true one. Until core 3 holds eight jobs that
                                                  only moves jobs between cores. The mutant shows only when a
                                                  ninth job is dealt to core 3 while eight wait there, which
                                                  needs all eight credits in use (see below).
``row_distributor``, the round robin's term for   This is one of the unrolled comparisons. Core 1 is chosen
core 1 at the second place in turn stuck at 1     instead of the right core only when the next core in turn has
(top, control)                                    no job credit, which no run reaches (see below), and then only
                                                  the core that runs the job changes.
``u_pending`` write enable stuck at 1             A read also writes the current node into the word it reads.
(partition)                                       The macro returns the old word, and the word read is never
                                                  read again before it is rewritten (a sibling's word is freed,
                                                  a job's word is read once).
``leaf_sponge`` read round robin, three           The contexts that need a chunk are read in a fixed order
variants (partition, control)                     instead of in turn. Each still gets its two reads within a few
                                                  cycles, so only the timing and order of nodes change.
``credit_job`` not reset (partition, control)     The output can differ only in the first cycle of reset, when
                                                  the distributor that counts it is in reset too.
================================================  ==============================================================

Not reached by any run: a core with all eight job credits in use. A credit is in use from the job's dispatch until
both its words are read into a context, and merger jobs take free contexts ahead of rows. Jobs are dealt in turn to
every core with credit, so the first core to run out has had at least 43 jobs dealt since it last held all eight
credits, its own eight and one for each of the five other cores between every two of them. This step is proved
(see below). The 43 jobs must thus form while that core keeps a credit in use. Such a core starts a row only while
a taken job's two words are read, or while no job waits, so the rows of its next chunk start late. That chunk
then holds the 16-chunk window, or no further chunk arrives at all, and only the pairs of about 16 chunks and the
levels above them are left to form jobs. This second step is argued and not proved.

In the copy of the bench that reads the distributor's credit counts, 29 traffic patterns reached at most two
credits in use in one core: trees n = 6 to 10 with S = 1 to 3 and L = 4 to 128, rows offered in every cycle or in
20 to 70 % of cycles at random, and ``node_ready`` always high, high in 10 % of cycles at random, or high for 1 to
300 cycles in every 7 to 4,300. Six further patterns held the node stream off from START for 3,000 or 8,000
cycles, while the rows filled the window, and then let nodes go in every cycle, in one cycle of 2, 4 or 8, for 40
cycles in 400, or for 300 cycles in 3,000 (n = 8 and 9, S = 1 and 2, L = 4 and 8). None had more than one credit
in use in any core.

Another 83 runs of the same copy on the RTL of commit 27955a5 drew trees n = 4 to 12 with S = 1 to 6 and L = 4 to
256, rows offered in 15 to 100 % of cycles, and ``node_ready`` high at random in 3 to 100 % of cycles, in periodic
windows after a hold, or in two phases, first in 0.3 to 5 % of cycles for 3,000 to 50,000 cycles, which keeps the
port busy so that cores 4 and 5 are served last and the merger's table fills, and then in 20 to 100 % of cycles.
None had more than one credit in use in any core. In the 63 of them that also counted the jobs dealt while one core
kept a credit in use, there were at most 6 such jobs, against the 43 needed, and at most 10 nodes in the merger's
table. The bench's ten runs give the same, one credit in use at most and at most 6 jobs (``+test=deep``).

``make formal-job_credits`` (``formal/``) proves the first step. Its task ``rounds`` takes ``row_distributor``
alone, with the assertions cut from a copy of its source, every input free, reset in the first cycle only, and the
premise that a core returns a credit only while it holds a job. It proves by induction of depth 8 (z3) that the
first core to have no job credit has had at least 43 jobs dealt since it last held all eight. Helper invariants keep
every count at eight or below and tie the jobs dealt to the place of the round robin. With 44 in place of 43 the
induction fails. Task ``credit`` proves the premise on ``compress_unit``, in the environment of its own formal check
(abc pdr), as the rule that a job credit leaves the unit only while a job whose beats have arrived is outstanding.
On its way to the distributor each credit pulse passes one register in the partition and one in each spine stage.
With two jobs ``rounds`` took 18 s and ``credit`` 4.6 min (8.9 min on a busier machine), and the check is in CI.
In a CI trial of commit 5dae8ba, beside two function checks at full priority, ``credit`` timed out at its limit of
900 s with 406 s of processor time. CI has run those checks at a lower priority since (README, Building and
testing), and the limit is 1,800 s; a time-out still fails the check. It was seen to fail on bad copies: a round
robin replaced by a fixed priority fails ``rounds`` 6 cycles after reset, and a credit raised in every cycle of a
job's read fails ``credit`` 9 cycles after reset.

No proof covers the second step. It would need the cores' contexts, job queues and tiles, with the indices of
their chunks and jobs, in one model with the merger's table, and that model was not built. The two mutants that
act only in this state therefore stay survivors.

Readings of the Interface page
------------------------------

Where the Interface page leaves room, the bench takes the reading below.

=============================================  =======================================================================
Point                                          Reading
=============================================  =======================================================================
``TREE`` reset value                           The register table gives 0x00010402 (S = 4, not a legal tree with
                                               n = 2); the text gives n = 2, S = 1, L = 8. The bench expects
                                               0x00010102.
``STATUS`` reset value 0                       IDLE reads 1 once the core domain is out of reset, since no tree runs;
                                               every other bit reads 0.
``row_ready`` "during either reset"            Checked low during the core reset only. During ``rst_reg_n`` the bench
                                               keeps offering rows and checks that the tree completes.
transfers just after ``rst_core_n`` falls      The reset reaches the logic through the synchronizer and the
                                               eight-stage pipeline, so transfers stay allowed for 12 cycles and the
                                               nodes taken then must still be correct.
register contents after ``rst_core_n``         The delay until a core register returns its contents rather than 0
                                               is not given; the bench waits as stated under Runs.
the host during ``rst_reg_n``                  The host shares the register domain's reset, so the bench drops
                                               ``reg_req`` when ``rst_reg_n`` is asserted.
``TREE`` out of range                          The written value is stored and read back; only START checks it.
``IDLE`` after the root                        Not timed by the page; ``STATUS`` is read 32 cycles after the root.
``CYCLES`` end points                          2 cycles of slack on either side.
reading ``CTRL``                               Not specified, so not read.
=============================================  =======================================================================

Not checked: ``STATUS`` W1C in the cycle in which an error is raised, which a ``clk_reg`` access cannot be placed
on; a start at n = S + 14, whose tree is far too long to simulate; the revised issue rule, which has a bench of its
own.

Scan chains
-----------

The layout swaps every flop for the SDFH scan flop of the same size after the floorplan and stitches the chains
by location after the first global placement. The SDFH has only the QN output, so every flop inverts the data
that it shifts, and the repairs after placement add buffers and inverters on the links. ``make scan-mtb_core``
and ``make scan-corowa_mtb`` check the chains of each level's final netlist. At the top, the partition's final
netlist is simulated in all six places, about 600,000 cells. On the partition of commit 829e445 and the top of
commit 3223523 the chains are:

==========  =======  ========  ===================================================  ======  ============
Level       Chains   Clock     Path                                                 Flops   Output
==========  =======  ========  ===================================================  ======  ============
mtb_core    0, 1, 2  clk_core  ``scan_in[k]`` to ``scan_out[k]``                    2,824   not inverted
mtb_core    3        clk_core  ``scan_in[3]`` to ``scan_out[3]``                    2,823   inverted
corowa_mtb  0, 1, 2  clk_core  ``u_core0`` to ``u_core5``, then 1,791 of the top's  18,735  inverted
corowa_mtb  3        clk_core  ``u_core0`` to ``u_core5``, then 1,791 of the top's  18,729  inverted
corowa_mtb  4        clk_core  the top's own flops                                  1,791   inverted
corowa_mtb  5, 6     clk_core  the top's own flops                                  1,790   not inverted
corowa_mtb  7        clk_reg   the top's own flops                                  80      not inverted
==========  =======  ========  ===================================================  ======  ============

The output column tells whether ``scan_out`` gives the complement of the bit shifted in, from the number of
flops and inverters on the path. Sixteen flops of the top are not in scan: the eight reset synchronizer flops,
which have an asynchronous reset, and the eight plain stages that the layout keeps off the chains (flow document,
Scan). The memories are not in scan either.

``tests/scan/scan_chains.py`` traces each chain from its ``scan_out`` port through QN, SI, buffers and
inverters to its ``scan_in`` port, and at the top through the partitions by the partition's own trace. The
trace must find every flop of the placement log's line for the chain (``scan chain N (clock): M flops``), and
at the top chains 0 to 3 must also pass six partitions, each with the count of the partition's chain of the
same number. Every flop on a chain must take SE from ``scan_en`` and CLK from the chain's clock through
buffers alone, and every scan flop must be on a chain. The script writes the testbench's chain table, a wrapper
that holds the resets inactive and ties the other inputs low, and modules that map the LVT and SLVT cells onto
the kit's RVT models into ``build/scan/LEVEL``.

``tests/scan/scan_tb.sv`` runs on the kit's cell models in four states from an unknown start, with
``scan_en`` high and only the clock of the chains under test toggling. For each clock it first shifts zeros
through every chain, which leaves the chain's polarity at its output, and then a single one, whose arrival
gives the measured length. It then shifts random bits, twice the longest chain's length (the seed is
``SCAN_SEED``), and compares every output bit with the bit sent one chain length earlier, inverted where the
chain inverts. The chains of the other clock must hold their outputs meanwhile. A chain passes when the trace
passes, the measured length and polarity equal the expected ones, and every compared bit is right. The target
prints one line a chain and exits non-zero on any fault.

``SCAN_BREAK=CHAIN:FLOP`` runs the check on a copy of the level's netlist in ``build/scan/LEVEL_break``, in
which the SI of that flop, counted from the scan output, takes the QN of the flop two places nearer the input.
The check then fails on that chain, both in the trace and in the shift, with the length one short; this was
seen at both levels (``SCAN_BREAK=2:100`` on the partition, ``SCAN_BREAK=0:40`` at the top).

With ``SCAN_THREADS`` = 3, ``make scan-mtb_core`` took 16 to 21 s and 0.7 GB, and ``make scan-corowa_mtb``
took 60 to 113 s and 2.0 to 2.2 GB, on the final netlists of the layout of commit 0466897.

Not checked: capture with ``scan_en`` low, and any timing, since the cells run with zero delays and shift
timing is a case of the timer's shift mode. The expected polarity comes from the netlist alone, so an added
inverter on a link would not be found.

Reset simulation
----------------

A short four-state simulation shows that no control output is unknown after reset, at both levels. The benches
``corowa_mtb_reset_tb`` and ``mtb_core_reset_tb`` in ``tests/reset`` are separate from the sign-off testbench.
Every register, memory word and net starts unknown. The inputs are held at idle values throughout: no row beat,
job or register request, ``node_ready`` high, ``scan_en`` and ``scan_in`` 0, and at the partition the settings of
the reset value of ``TREE`` (S = 1, L = 8). The clocks run at 0.909 ns and 4.0 ns, with the register clock at a
phase drawn from the seed. After six core cycles from the unknown start, the resets are asserted for the minimum
length and released:

==========  ==================================================  ========================  ========================
Level       Reset                                               Watch opens               Watch ends
==========  ==================================================  ========================  ========================
corowa_mtb  ``rst_core_n`` and ``rst_reg_n`` together, 16 ns,   10th ``clk_core`` and     400 ``clk_core`` cycles
            asserted off the clock edges                        2nd ``clk_reg`` edge of   after the core domain
                                                                the reset                 is out of reset, then
                                                                                          six register reads
mtb_core    ``rst_core_sync`` high for 16 cycles, as long as    2nd edge of the reset     400 cycles after the
            the shortest ``rst_core_n``                                                   release
==========  ==================================================  ========================  ========================

The watch therefore covers the end of the reset as well as the time after it. Outputs are sampled at the falling
edges of their clock. A control output is one that a neighbour acts on in every cycle: a valid or ready flag, a
credit pulse, a status bit or the register handshake. It must be known in every sample. A data output is read
only while its qualifier is high, and comes from registers that are not reset, so it is judged only then:

==========  ================================================  =====================================  ============
Level       Control outputs, every sample                     Data outputs, while qualified          Not judged
==========  ================================================  =====================================  ============
corowa_mtb  ``row_ready``, ``node_valid``, ``reg_ack``        ``node_data``, ``node_level`` and      ``scan_out``
                                                              ``node_index`` while ``node_valid``;
                                                              ``reg_rdata`` while ``reg_ack``
mtb_core    ``credit_tile``, ``credit_job``, ``node_valid``,  ``node_data``, ``node_level`` and      ``scan_out``
            ``stat_idle``, ``stat_perm_done``                 ``node_index`` while ``node_valid``
==========  ================================================  =====================================  ============

The top's status and error bits are seen only through the register port. After its idle window the top's bench
therefore reads ``ID``, ``TREE``, ``STATUS``, ``PERMS``, ``NODES`` and ``CYCLES``, and each read must be
acknowledged within 400 ``clk_reg`` cycles and return the register's reset value with no unknown bit.
``scan_out`` shows the last flop of each chain in function mode. That flop may hold data that is never reset,
so the port is printed but not judged.

The partition's final netlist (``build/mtb_core/final/mtb_core.v``) runs in the same bench, with the kit's cell
models and their timing blocks off. The platform models only the RVT cells, so the make fragment writes copies
renamed to the LVT and SLVT cells into ``build/reset/cells``, which share the RVT cells' logic.

``reset-rtl`` also runs ``crossing_reset_tb``, in which each reset alone cuts register accesses. It runs 16 rounds
at each of six pairs of clock periods:

=========  ======  ======  ======  =====  =====  ======
clk_core   909     12,000  909     4,100  2,300  30,000
clk_reg    4,000   4,000   37,000  4,000  9,100  3,100
=========  ======  ======  ======  =====  =====  ======

Periods are in ps. In each round one reset falls during a ``TREE`` write, or for the core reset sometimes a
``STATUS`` read, at a random time or 1 to 20 ps before a rising edge of either clock. It is held for the minimum
length or up to two ``clk_reg`` periods longer, and while ``rst_reg_n`` is low the host drives another ``TREE``
value. An access follows in the first ``clk_reg`` cycle after the release. A zero-delay simulation cannot split
flops inside their aperture, so the bench checks instead that every reset that ``reg_port`` takes as data, its own
domain's and each flag of the other domain's, changes only in the time step of a rising edge of the clock that
samples it. It also checks that
``cross_request`` is low a cycle after the register side sees the core reset, that no request from before a reset
is pending when the core side leaves it, and that every access in flight at a core reset completes. ``TREE`` must
then hold its reset value or the value written after the release (core reset), or the value from before the round
or the one being written, and never the value driven during the reset (register reset).

The runs are::

    make -f Makefile -f tests/reset/reset.mk reset-rtl
    make -f Makefile -f tests/reset/reset.mk reset-netlist-mtb_core

Each run prints one verdict line, such as ``reset mtb_core netlist: PASS``, or ``FAIL`` with the outputs that were
unknown, and the target exits non-zero. A run passes only when the simulator exits with 0 and the bench prints
its closing pass line, so an assertion of the RTL, a time-out (``RESET_TIMEOUT``, 900 s) or a missing netlist or
cell model fails it. Each run takes two simulator threads (``RESET_THREADS``), which ``CPUS`` pins.
``RESET_SEED`` sets the seed (1 by default), and ``RESET_PLUSARGS`` passes plusargs to the bench.

The figures below come from the runs on the RTL of commit 0466897 and on the final netlist that the layout made
from that RTL.

=========================================  ====================================================  =========
Run                                        Result                                                Wall time
=========================================  ====================================================  =========
``reset-rtl``, corowa_mtb, seed 1          PASS, 580 ``clk_core`` and 133 ``clk_reg`` samples    under 1 s
``reset-rtl``, mtb_core, seed 1            PASS, 416 samples                                     under 1 s
``reset-netlist-mtb_core``, seed 1         PASS, 416 samples                                     8 s
``reset-rtl``, seeds 2 to 8                PASS at both levels
=========================================  ====================================================  =========

The check was seen to fail on bad inputs. ``RESET_FAULT=1`` replaces ``rtl/node_out.sv`` with a copy in
``build/reset/fault`` whose entry count is not reset. ``reset-rtl`` then fails at both levels: at the partition
``node_valid`` and ``stat_idle`` are unknown from the release on, and at the top ``node_valid`` is unknown and
``STATUS`` reads ``0000000X``. ``RESET_PLUSARGS=+skip_reset`` leaves the resets inactive and fails all three runs.

Four-state RTL simulation is optimistic where an unknown value selects an ``if`` or ``case`` branch. Without any
reset, ``reg_ack`` became known in the RTL through the default branch of the register port's state machine. The
netlist run has no such optimism, but only the partition's netlist is simulated; the top's netlist is not. Each
reset alone is not run here. Resets shorter than the minimum were run by hand with ``+reset_core_ns``,
``+reset_reg_ns`` and ``+reset_cycles``: the control outputs stay known, but the row tile's assertion
``no_rows_beyond_slots`` fails after a partition reset of one cycle (not after two) and, at the top, in
``u_core4`` and ``u_core5`` after 2 ns of ``rst_core_n``.

Flat timing check
-----------------

``make check-flat`` times the top with the six partitions as netlists and judges the figures with
``scripts/check_flat.py`` (see the flow document, Flat timing). The check was seen to fail on bad inputs, each
given to it in a copy of ``build/flat`` from the run of commit c4d8aa7's layouts that passes:

==================================================================  ===================================================
Bad input                                                           Result
==================================================================  ===================================================
``ports_setup_wns`` of ``flat_func_SS.txt`` set to -26.62           ``FAIL flat/func/SS/ports_setup_wns -26.62``, exit 1
the line ``top_hold_wns`` taken out of ``flat_func_SS.txt``         ``FAIL ... unread: 'top_hold_wns'``, exit 1
the old row ``flat/func/SS/ports_setup_wns`` back in the pending    FAIL, listed but nothing under it fails, exit 1
list
a reference file naming a register that does not exist              ``flow/flat.tcl`` stops, reference pin not found,
(``u_merger.entry_pair[9999]``)                                     exit 1
==================================================================  ===================================================

The first three were run as ``python3 scripts/check_flat.py --build COPY --pending LIST``, the last as
``flow/flat.tcl`` in the router with ``BUILD_DIR`` pointing at a folder whose ``flat/reference_func_SS.txt``
held the bad name.

Revised issue rule
------------------

The revision's RTL and bench are the frozen files with the patches of ``eco/`` applied to a copy (``make
revision`` writes it under ``build/revision``). Its sign-off configurations, ``signoff/mtb_core-eco.toml`` and
``signoff/corowa_mtb-eco.toml``, run the same bench with two more runs. ``+test=issue_order`` checks the priority
at the ports (see Order of issue). ``+test=leaf_wait`` is a tree n = 6, S = 1, L = 8, in which merger jobs reach
the cores while their leaves hash. The bench cannot see a leaf's wait at the ports, and the sign-off runs it on
netlists too, so the wait is held in two other places:

- An assertion in ``issue_select`` counts the cycles in which each leaf context is ready and not issued, and fails
  a run in which the count reaches 65. It is active in every run of the revision's bench.
- ``make leaf-wait`` runs the revised ``perm_engine`` alone (``eco/leaf_wait_tb.sv``), in one simulation at
  LANES = 2 and one at LANES = 1, and fails when either fails. Each runs three mixes of contexts: contexts 0 and 1
  compress beside two leaf contexts, then context 0 beside three, then all four hash leaves. In every mix each
  context is started again after a random gap of up to 0, 17, 34 and 51 cycles in four spells of 60,000 cycles,
  and the engine drains between spells. The bench takes each leaf S-box's wait from ``ready_next`` and
  ``issue_grant``, prints ``FIGURE longest_leaf_wait`` and fails above 64, when two compressions in full rounds
  never meet two ready leaves, or when no expiry of the timer ages four leaves at once.

The weaker rule of the review (compressions blocked only until one aged leaf has issued) was built in a copy of
the revised RTL to see both checks fail:

==================================================  ================  ================
Run                                                 Revised rule      Weaker rule
==================================================  ================  ================
``make leaf-wait``, longest leaf wait, LANES = 2    57 cycles         117 cycles, fails
``make leaf-wait``, longest leaf wait, LANES = 1    61 cycles         227 cycles, fails
``make leaf-wait``, cycles with two compressions    7,826 and 13,382  6,432 and 7,292
in full rounds and two leaves ready, LANES = 2
and 1
sign-off bench, wait assertion                      holds in all      fails in ``workload``,
                                                    eleven runs       ``throughput_s2``, ``deep``,
                                                                      ``pending_wait`` and the
                                                                      tree of ``leaf_wait``
==================================================  ================  ================

The ``make leaf-wait`` rows of the weaker rule were run with the wait assertion taken out of that copy, so the
bench failed on its own limit. With the two-lane threshold of 52 at both lane counts, the one-lane simulation
stopped on the wait assertion in its first spell with three leaf contexts. A copy of the bench whose three mixes
all have two compression contexts failed its check on four aged leaves (at most two were aged at once). A copy of
the top bench that reads each core's issue select, which is not part of the project, found at most 57 cycles in
the sign-off runs of the revision, and 44 to 102 cycles of two compressions in full rounds against two ready
leaves in four of the six cores in the tree of ``+test=leaf_wait``.

Unit bench of the engine
~~~~~~~~~~~~~~~~~~~~~~~~

``make unit-perm_engine-eco`` runs the engine's unit bench on the revised RTL. ``make revision`` copies
``tests/unit/perm_engine_tb.sv`` and applies ``eco/perm_engine_tb.patch``, which gives the bench's cycle model the
revised rule as ``issue_select`` decides it. Each context keeps the kind of its last start. In a cycle in which an
S-box fits, the oldest ready compression issues unless an aging flop is set, then the oldest aged leaf, then the
oldest leaf. The timer counts the cycles in which a leaf is ready and not issued, and when it reads the aging
threshold (52 with two lanes, 44 with one) it ages every such leaf and starts again. An issued leaf's aging flop
clears. The bench compares every done pulse with the model's, and its order check starts four equal permutations
in consecutive cycles with each of the 16 patterns of kinds and expects the compressions first, each kind in start
order. Built at LANES = 1 (``-GLANES=1``, outside make) on the revision, the bench gave 501 passed, 0 failed.
``make unit-perm_engine`` keeps the base's bench on the base RTL. The revised bench was seen to fail on the base
RTL and on a copy of the patched ``issue_select`` in which the three revised-logic mutants of the sign-off's draw
(see Coverage and mutants below) can be switched on one at a time, the kind flops' one for all four contexts:

===============================================  ==================================================================
Run                                              Result
===============================================  ==================================================================
``make unit-perm_engine``, base bench, base RTL  381 passed, 0 failed
``make unit-perm_engine-eco``                    501 passed, 0 failed
base bench on the revised RTL                    378 passed, 3 failed (done pulse and two completion orders)
revised bench on the base RTL                    489 passed, 12 failed (done pulse and 11 of the 16 orders)
revised bench, kind flops' condition inverted    489 passed, 12 failed, as on the base RTL
revised bench, aging compare stuck at 1          done pulse off the model in cycle 1,397, then the wait assertion
                                                 stops the run
revised bench, timer reset stuck at 1            the wait assertion stops the run at 7,975 ns, before the model's
                                                 check has failed
===============================================  ==================================================================

The copies were built with the unit flags of ``tests/tests.mk`` in the build folder and are not part of the
project.

Order of issue
~~~~~~~~~~~~~~

The rule changes only the cycles in which S-boxes issue. Digests stay right and the order of nodes at the node
port is free, so ``+test=issue_order`` checks timing at the ports. It builds a tree n = 6, S = 2, L = 4 with rows
offered in every cycle and ``node_ready`` high, and records the cycle of every node's transfer and of every row's
last beat. Core k takes chunk k first, four rows in eight cycles, whose leaves fill its four contexts and finish in
age order. The first leaf's context then takes the first row of the core's next chunk, and the compression
(1, 2k) of the first pair starts beside three older leaves: that new one and leaves 4k + 2 and 4k + 3. The run
fails when:

- the compression (1, 2k) of a core leaves more than 760 cycles after its later child;
- one of the seven latencies of the first chunk differs by more than 12 cycles between two cores. These are the
  four leaves', from the row's last beat to the node less 2k cycles, and those of the compressions (1, 2k),
  (1, 2k + 1) and (2, k), from the later child to the node;
- the latency of the second chunk's first compression (1, 2k + 12) differs by more than 12 cycles between two of
  cores 0 to 3.

A leaf takes the lowest free context, and a compression runs on the context of the later leaf of its pair. The
first chunk's compressions therefore run on contexts 1 and 3, and the second chunk's first one on context 2,
where its second row started once the first chunk's third leaf had left it. Cores 0 to 3 take three chunks
each and cores 4 and 5 two, so only cores 0 to 3 do equal work during the second chunk.

A compression alone takes 641 cycles from its later child to its node (the last compressions of cores 4 and 5,
which run in otherwise idle cores, took 637 to 642). Beside leaves, the rule lets it fall behind only while an
aging flop is set, and the timer sets them at most once in 53 cycles, for at most the three other contexts. In
760 cycles that is at most 14 times three leaf S-boxes, each of which takes the lanes from the compression for at
most two cycles (its own and the one four cycles later, whose slots its footprint holds), so 84 cycles. The
bound of 760 = 641 + 119 leaves 35 cycles for leaf S-boxes that already hold the lanes when the compression
becomes ready, which is not bounded by the rule and was not measured apart. On the revision the compression took
684 cycles in every core, 43 above its time alone. Without its priority it waits behind its three older
companions in their full rounds. It took 855 cycles with the kind flops' condition inverted for every context,
which gives the base's order, and 918 with the aging compare stuck at 1, which ages every waiting leaf at once.

The rule acts on each core's own contexts, and every core takes the same rows at the same spacing, k + 1 spine
stages after core 0's, and sends its nodes through k + 1 merge stages. Equal work thus takes equal time in every
core once 2k cycles are taken off a leaf's latency. A merge stage can hold a node for a cycle while it passes one
from upstream, so a latency measured between two nodes can be off by up to 6 cycles at each end, 12 in all. On
the revision the latencies spread over at most 6 cycles, and those of the second chunk's compression (741 to
745 cycles) over 4. This check catches a fault in one core, such as the sign-off's draw places in the top, and
not one that every core shares.

Both checks were seen to fail on a copy of the patched ``issue_select`` in which the mutants can be switched on
one at a time, built into the sign-off's bench without assertions, as the sign-off runs its mutants, and on the
sign-off's own mutated top (its ``mutants/mutated.v``, run with ``+signoff_mutant=N``):

==================================================  ===================  ==========  ==============
Design (``+test=issue_order``)                      Compression (1, 2k)  Spread      Result
==================================================  ===================  ==========  ==============
revision                                            684 in every core    6           PASS
aging compare stuck at 1, every core                917 to 918           74          FAIL, both
aging compare stuck at 1, core 0                    918 in core 0        235         FAIL, both
timer reset stuck at 1, core 0 (sign-off, top 2)    674 in core 0        56          FAIL, spread
kind flops' condition inverted for context 2,       684 in core 3        148         FAIL, spread
core 3 (sign-off, top 109)                                               (890)
kind flops' condition inverted, all contexts,       852 in core 3        205         FAIL, both
core 3
kind flops' condition inverted, every core          855                  6           FAIL, bound
timer reset stuck at 1, every core                  672 to 675           8           PASS
==================================================  ===================  ==========  ==============

The spread is the largest over the latencies compared. The rows of the switchable copy were run before the
second chunk's comparison was added and give the largest of the first seven. The sign-off's kind mutant shows only
in the second chunk's compression, which took 890 cycles in core 3 against 741 to 745 in cores 0 to 2. The last row is a gap: without aging, the first compression runs sooner,
the oldest leaves finish sooner and the youngest later (leaf latencies 664, 712, 1014 and 1105 cycles against 676,
764, 966 and 1060), but every core does the same, and no bound taken from the rule is close enough to catch it.
The run takes 1.8 s.

Throughput
~~~~~~~~~~

The workload run gives 35.52 cycles per permutation on the revision (35.55 on the base). ``+test=throughput_s2``
gives 36.91 and fails, and stays in as a listed miss. The figure credits (N/2) (L/4 + 1) permutations to the
middle half of the level-0 nodes, which holds only while compressions keep pace with the leaves. The revised rule
runs them first, so more of them fall into the window. Counted from each core's ``stat_perm_done`` in a copy of
the bench that reads them:

=========================================  ==========  ==========
n = 8, S = 2, L = 8                        Base        Revision
=========================================  ==========  ==========
figure (cycles per permutation)            35.21       36.91
permutations done in the window            383         400
cycles per permutation done in the window  35.31       35.43
tree, START to root (cycles)               33,093      33,047
=========================================  ==========  ==========

At S = 4 the window held 387 permutations on the base and 391 on the revision, and the tree took 35,208 and 35,070
cycles.

With one lane the rate was measured on a copy of the revision's RTL in which the default of ``mtb_core``'s LANES
is 1, with the top bench, and this copy is not part of the project. Every run completed its tree with the model's
nodes and failed only on the 36-cycle limit, which is that of two lanes:

===============================================  ================  ==========================
Run (one lane, revision)                         Tree              Cycles per permutation
===============================================  ================  ==========================
``+test=workload``                               n = 8, S = 4      62.21
``+test=throughput_s2``                          n = 8, S = 2      63.07
``+test=workload +leaves_log=10 +chunk_log=2``   n = 10, S = 2     60.41
``+test=workload +leaves_log=10``                n = 10, S = 4     59.84
``+test=workload +leaves_log=10 +chunk_log=6``   n = 10, S = 6     59.05
===============================================  ================  ==========================

The one-lane requirement is a permutation every 60 cycles. The trees of 1,024 leaves meet it at S = 4 and 6 and
miss it by 0.41 cycles at S = 2. The trees of 256 leaves, in which the start and end of the tree weigh more, miss
it by 2.2 and 3.1 cycles. The reference model gives 58.4 and 58.7 (Reference model, Issue select model).

``make one-lane-rate`` makes the same copy under ``build/revision/one_lane``, with the bench's limit set to 60
cycles, and runs ``+test=workload +leaves_log=10`` at S = 2, 4 and 6 with ``eco/one_lane_rate.sv`` bound into the
bench. That file takes the cycles a permutation over the middle half of the ``stat_perm_done`` pulses of each core
and of the six cores together, and fails the run when the block's pulses give more than 60 cycles.
``scripts/check_one_lane.py`` then judges each S on three items: the bench's own figure and the block's figure,
each against 60 cycles, and the bench's errors other than those two figures' own. A log that lacks a figure or
does not end in the bench's verdict with its error count fails, and a miss stands as pending only under a row of
``signoff/pending`` (``one-lane/s2/bench`` and ``one-lane/s6/pulses``). ``make signoff`` runs it among the own
checks; CI does not. The script failed, as it should, on a log with an added error, on logs cut short before the
verdict or without the block's figure, on a missing log, and on a pending row under which nothing failed. On the
RTL of commit e5dbc19 it gave:

=====  ==========================  =============  ===============  ================================
S      Cores, cycles/permutation   Block, pulses  Bench's figure   Result
=====  ==========================  =============  ===============  ================================
2      358.65 to 362.08            60.00          60.41            miss, listed (bench's figure)
4      356.86 to 359.80            59.76          59.84            pass
6      358.34 to 360.95            60.45          59.05            miss, listed (block's pulses)
=====  ==========================  =============  ===============  ================================

The one-lane rate misses 60 cycles at S = 2 on the bench's figure and at S = 6 on the block's pulses, and meets it
at S = 4 by 0.16 to 0.24 cycles. The cores take 1.5 to 3.1% longer than the reference model at the same S (352.1,
351.6 and 350.1 cycles), and their lanes are busy 95.1 to 96.4% of the window against about 98% in the model (344
cycles of lane work a permutation).

The cause is the start of the external layer after a full round. The model starts it in the cycle in which the
round's eighth result is written, 16 cycles after that S-box issued. The RTL writes the result into ``state_rf`` in
cycle 16 and asks for the external layer in that cycle, as Internal round in the specification describes, so the
layer reads the state in cycle 17. In a copy of the bench that reads core 0's engine at S = 6, every one of its
4,608 full rounds took 17 cycles from the eighth issue to the external layer's grant. A one-lane footprint cannot
issue 1, 4, 5 or 9 cycles after another, so how densely the lane fills depends on the offsets between the contexts,
which this cycle shifts in every full round. A copy of the model that starts the external layer in cycle 17 gives
359.7, 358.8 and 358.0 cycles at S = 2, 4 and 6, and takes the base rule from 344.8 to 360.4. The RTL also takes
longer from a done pulse to the next start, mostly 6 or 7 cycles for a compression or a leaf's second chunk and 12
or 13 for a new row, against the model's 2. With 7 cycles there the model moves by at most 1.3 cycles, and by at
most 3.1 cycles, either way, together with the start in cycle 17.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off's coverage and mutant checks judge nothing while a run fails, so with ``+test=throughput_s2`` failing
they end in an error at both levels. They were run with a copy of each revision configuration that leaves that run
out, default draw, first with the ten runs before ``+test=issue_order`` (``--only bench,coverage,mutants``) and
then with the bench of commit 3a09c6d, whose ``+test=issue_order`` checked the first chunk only (``--only
lock,design,bench,coverage,mutants -j 3``, eleven runs):

======================================  ======  ========  =================  =================
Design, runs                            Lines   Branches  Mutants, all       Mutants, control
======================================  ======  ========  =================  =================
corowa_mtb, ten runs                    99.7 %  98.8 %    23 of 30 (85 %)    17 of 20 (70 %)
mtb_core, ten runs                      99.5 %  98.5 %    29 of 30 (85 %)    15 of 20 (70 %)
corowa_mtb, commit 3a09c6d              99.5 %  98.6 %    24 of 30 (85 %)    17 of 20 (70 %)
mtb_core, commit 3a09c6d                99.2 %  98.2 %    29 of 30 (85 %)    16 of 20 (70 %)
corowa_mtb, commit 9078a44              99.5 %  98.6 %    24 of 30 (85 %)    18 of 20 (70 %)
======================================  ======  ========  =================  =================

The bar of each draw is given in parentheses. The top still misses the bar of 85 % for all mutants. The 11 runs
took 35.0 s (partition) and 33.5 s (top) of simulation at load averages of 15 to 18, 1.75 s of it in
``+test=issue_order``. The unreached lines and branches lie in the base's logic: a job read held back by a
job write or a node store, the compression unit's act step held by a job's word write, the condition of the
double-booking assertion, the default item of the leaf sponge's read state, the row tile's out-of-order slot,
and at the top a register request held after ``reg_ack``. No line of the revised logic is among them.

Three survivors of the earlier run lay in the revised logic of ``issue_select``. Each changes only the order in
which S-boxes issue, the digests stay right, and the sign-off drops assertions from its mutant runs:

- the aging threshold compare stuck at 1 where it sets the aging flops (partition, control), so that every waiting
  leaf is aged at once and compressions lose their priority. ``+test=issue_order`` catches it on its bound;
- the timer's reset stuck at 1 (top, core 0), so that no leaf ever ages and compressions always go first.
  ``+test=issue_order`` catches it on the spread between cores;
- the condition of the kind flops' update inverted (top, core 3, control). In the draw it acts on context 2 alone,
  which then takes the kind of the latest start in every cycle but its own starts and so counts as a leaf. It
  survived the run of commit 3a09c6d, whose checks cover only contexts 1 and 3. The comparison of the second
  chunk's compression, which runs on context 2, was added for it, and on the sign-off's mutated top with this
  mutant the run fails (see Order of issue).

With that bench (commit d8f78fa) the top's bench check passed the copy's eleven runs in 34.4 s of simulation at a load average of 12 (``--only design,bench -j 3``). The top's
check was run again with the bench of commit 9078a44 (``--only bench,coverage,mutants -j 4``, last row of the
table, 32.1 s of simulation): the kind-flop mutant (control 109) is caught by ``+test=issue_order``, and the
control draw now misses two, both in the row distributor.

The other survivors at the top in that run are the base's five (table entry 8 of the merger, the third residue
candidate, the pending word's address bit, bit 0 of core 3's job credit, the distributor's round robin), the
job-credit mutant at
``row_distributor`` line 275, which only ``+test=throughput_s2`` catches and which these copies leave out, and two
that the base's draw did not hold: bit 3 of a spine stage's level stuck at 0 and the row tile's restart term
``!write_valid`` stuck at 0. The partition's survivors are the base's: the pending memory's write enable stuck at
1, three variants of the leaf sponge's read round robin and the job credit's reset.

Netlists of the revision
~~~~~~~~~~~~~~~~~~~~~~~~

The scan shift test and the four-state reset simulation run on the revised netlists as on the base's, each
with its own target: ``make scan-mtb_core-eco`` on the revised partition, ``make scan-corowa_mtb-eco`` on the
top's final netlist with the revised partition in its six instances, and ``make reset-netlist-mtb_core-eco`` on
the revised partition. The scan targets take the partition's chain lengths from the revision stage's log, in
which the new flops lengthen one chain by 15. ``SCAN_BREAK`` and ``RESET_FAULT`` act on the base's targets alone.
The results on the layouts of ``runs/corowa_mtb-revision-top.rst``:

=================================  ==========================================================================
Run                                Result
=================================  ==========================================================================
``scan-mtb_core-eco``, seed 1      PASS, 4 chains, chain 1 of 2,836 flops, 15 more than the base's
``scan-corowa_mtb-eco``, seed 1    PASS, 8 chains, chain 1 of 18,807 flops (2,836 in each partition)
``reset-netlist-mtb_core-eco``     PASS, 416 samples
=================================  ==========================================================================

Running
-------

The sign-off builds the bench with Verilator (``--binary --timing``) and runs it from the project root once for
each plusargs entry, adding ``+period_ns`` for ``clk_core``. By hand, with the RTL and SRAM models in ``FILES``::

    verilator --binary --timing --top-module corowa_mtb_tb -o sim tb/poseidon2_ref_pkg.sv FILES tb/corowa_mtb_tb.sv
    obj_dir/sim +test=workload +period_ns=0.909

``FILES`` needs a model of ``fakeram_256x64`` whose write replaces the word, because the kit's model ORs the
write data into it; ``models/fakeram_256x64.v`` is one. Known misses of the bench stand in ``signoff/pending``.
