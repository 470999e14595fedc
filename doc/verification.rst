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
                            stable while ``reg_ack`` is high; ``reg_ack`` low from the second ``clk_reg`` edge of
                            ``rst_reg_n``
registers after a tree      ``STATUS`` = IDLE, LOADED and the errors that the run caused; ``PERMS`` = N L/4 + N - 1;
                            ``NODES`` = 2N - 1; ``CYCLES`` within 2 of the cycles from the START access to the root
registers during a tree     ``STATUS`` = RUNNING and LOADED with only the errors that can arise; ``PERMS`` never
                            falls and is not below the permutations that the nodes sent imply; ``NODES`` between the
                            counts at request and acknowledge; ``CYCLES`` within the same bounds; ``ID`` and ``TREE``
reset values                ``ID``, ``TREE`` and ``STATUS`` = IDLE, with ``PERMS``, ``NODES`` and ``CYCLES`` at 0,
                            after power-on and after every core reset
unknown values              ``row_ready``, ``node_valid`` and ``reg_ack`` known once the resets have acted
==========================  ==========================================================================================

The bench samples the block's outputs and drives its inputs at the falling clock edges, and judges each transfer at
a rising edge from the values seen at the falling edge before it. It judges no output before the power-on reset has
acted, so it also runs on netlists from a random start state. Every wait has a limit. A tree fails when no row or
node moves for 6,000 + 1,500 (L/4 + S + 2) cycles, a register access fails after 400 ``clk_reg`` edges, and a
watchdog ends a run after 400,000 ``clk_core`` cycles. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and a
non-zero exit.

Runs
----

Each run loads the 86 constants at least once, which costs about 5,300 ``clk_core`` cycles. Cycle counts below are
those of the current RTL. One ``clk_core`` cycle of the whole block takes 130 to 220 us to simulate in Verilator on
the project's machine, depending on its load, so the nine runs take about 30 to 42 s together.

==============================  ===========================================================  ===========
Plusargs                        Content                                                      Cycles
==============================  ===========================================================  ===========
``+test=workload``              n = 8, S = 4, L = 8, rows offered in every cycle,            40,000
                                ``node_ready`` high; prints the throughput figure
``+test=throughput_s2``         the same at S = 2, the smallest S held to 36 cycles          40,000
``+test=backpressure +seed=1``  random gaps in ``row_valid`` and random ``node_ready``,      16,000
                                register reads during both trees; the next tree's first
                                beat waits while the first tree drains; settings drawn
                                from the seed
``+test=reset_core +seed=3``    ``rst_core_n`` alone at its minimum length in mid-tree;      15,000
                                a row beat and a ``node_ready`` change at the first edge
                                after release; ``ID`` read during the reset; reset values,
                                a new constant load and a new tree
``+test=reset_reg +seed=4``     ``rst_reg_n`` alone at its minimum length in mid-tree,       13,000
                                during a read, which is abandoned; a read started in the
                                first ``clk_reg`` cycle after release; the tree completes
``+test=reset_sweep +seed=5``   each reset alone and both together, at the minimum length,   17,000
                                asserted at a random point of each of the first nine
                                ``clk_reg`` cycles of a ``TREE`` write or ``CTRL`` write
                                and of a ``TREE`` read; a repeated access shows in the
                                reads that follow; accesses while the core domain is held
                                in reset; constant writes cut by ``rst_reg_n``; a tree
``+test=errors``                a start with 85 constants, six settings out of range, two    15,000
                                ``CONST_LO`` writes before ``CONST_HI``; a tree with two
                                rows swapped, an early and a missing ``row_last``, and
                                ``TREE``, ``CONST`` and START writes refused while it runs;
                                a tree with elements at and above p; a refused start that
                                keeps the counters; unlisted addresses
``+test=limits``                n = S = 1 and L = 256: one chunk that fills the tile, rows   47,000
                                of 128 beats, the row-length field at its largest
``+test=deep``                  n = 8, S = 1, L = 4, the deepest tree at S = 1 within the    30,000
                                time; node (7, 0) must leave while rows are still taken,
                                so merger jobs at levels up to 7 meet chunks in progress
==============================  ===========================================================  ===========

The minimum reset length is the larger of 16 ``clk_core`` and 4 ``clk_reg`` periods (16 ns in func), as the
Interface page gives it. After a release the bench waits 12 ``clk_core`` and then 3 ``clk_reg`` cycles before it
expects register contents instead of the in-reset response.

``+leaves_log=N`` and ``+chunk_log=S`` change the tree of the workload runs (``+leaves_log`` also that of the deep
run) and lift the watchdog. S = 6 with L = 8 needs n >= 9 to give work to all six cores, which more than doubles
the workload's time. So the listed workload runs at S = 4.

Throughput
----------

The workload runs print ``FIGURE cycles_per_permutation`` as the Interface page's Throughput section defines it.
It is measured from the transfer of the (N/4)-th level-0 node to that of the (3N/4)-th, with the cycles divided by
(N/2) (L/4 + 1). Both runs fail above the specification's 36 cycles. The workload run also gives the activity for
power.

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

Running
-------

The sign-off builds the bench with Verilator (``--binary --timing``) and runs it from the project root once for
each plusargs entry, adding ``+period_ns`` for ``clk_core``. By hand, with the RTL and SRAM models in ``FILES``::

    verilator --binary --timing --top-module corowa_mtb_tb -o sim tb/poseidon2_ref_pkg.sv FILES tb/corowa_mtb_tb.sv
    obj_dir/sim +test=workload +period_ns=0.909

``FILES`` needs a model of ``fakeram_256x64`` whose write replaces the word, because the kit's model ORs the
write data into it; ``models/fakeram_256x64.v`` is one. Known misses of the bench stand in ``signoff/pending``.
