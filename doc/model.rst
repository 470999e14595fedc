Reference model
===============

The reference model is the Python package in ``model/``. It computes the
block's function exactly (the Goldilocks field, the Poseidon2 permutation, the
leaf sponge, the compression and whole trees), generates the round constants
and the known-answer files, checks the linear layers, and holds two performance
models: one of the tree merger's table and one of a core's issue select. It
needs Python 3.11 and its standard library. sympy is used only as a second,
independent test of irreducibility, and the matrix check fails if sympy is
missing.

Every command runs from the repository root, uses at most two processes and
has fixed seeds, so its output is repeatable.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Run time
   * - ``python3 -m model generate``
     - writes the files in ``tests/cases`` (formats in ``tests/cases/README.rst``)
     - 1 s
   * - ``python3 -m model diagonal [--diagonal d0,...,d7]``
     - matrix checks, ``DIAGONAL CHECK PASS`` or ``FAIL`` (exit 1)
     - 4 s
   * - ``python3 -m model trace [--input x0,...,x7]``
     - the state after every layer of one permutation
     - 1 s
   * - ``python3 -m model check``
     - the model's own tests, including a comparison with the committed files
     - 20 s
   * - ``python3 -m model merger [--seeds N]``
     - peak occupancy of the merger table, ``MERGER TABLE PASS`` or ``FAIL``
     - 25 s
   * - ``python3 -m model schedule [--seeds N]``
     - cycles per permutation and longest leaf wait, ``SCHEDULE PASS`` or ``FAIL``
     - 40 s

Every command exits non-zero when one of its checks fails.

Function
--------

The permutation follows the specification. The state is written x0 to x7, and
x0 is the element of the partial rounds' S-box. The external layer is
M_E = [[2 M4, M4], [M4, 2 M4]] with M4 of the Poseidon2 paper, and the internal
layer is y_i = d_i x_i + (x_0 + ... + x_7) with d = (-4, -2, 1, 2, 4, 8, 16, 32).
The sponge overwrites x0..x3 with each 4-element chunk of the row, and a
compression takes the left digest in x0..x3 and the right one in x4..x7. A
digest is x0..x3 after the last permutation.

``model.field.reduce128`` is the reduction of the lanes, l - h1 + h0 (2^32 - 1)
with its corrections for a 128-bit product h1 2^96 + h0 2^64 + l. It is tested
against the plain remainder on 40,000 values.

Round constants
---------------

The constants come from the Grain LFSR of the Poseidon paper ("Poseidon: A New
Hash Function for Zero-Knowledge Proof Systems", the appendix on round
constants). The model's generator is written from that description.

.. list-table:: Initial state, 80 bits, each field most significant bit first
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 0 to 1
     - field type (prime)
     - 1
   * - 2 to 5
     - S-box type (x^alpha)
     - 0
   * - 6 to 17
     - n
     - 64
   * - 18 to 29
     - t
     - 8
   * - 30 to 39
     - R_F
     - 8
   * - 40 to 49
     - R_P
     - 22
   * - 50 to 79
     - fill
     - all ones

The register is clocked with b(i+80) = b(i+62) + b(i+51) + b(i+38) + b(i+23) +
b(i+13) + b(i) (mod 2), and the first 160 output bits are discarded. The output
is then taken in pairs, and a pair (1, b) yields b while a pair (0, b) yields
nothing. Each candidate constant is 64 such bits, most significant first, and a
candidate of p or more is dropped.

The stream is generated as for t values in every round. It gives
(R_F + R_P) t = 240 accepted values, taken 8 at a time in the permutation's
round order (full rounds 0 to 3, partial rounds 0 to 21, full rounds 4 to 7).
A full round uses its 8 values for elements 0 to 7. A partial round keeps the
first of its 8 values for x0 and drops the other seven. Partial round r
therefore gets accepted value 8(4 + r), and full round r of the second half
gets values 8(22 + r) to 8(22 + r) + 7. The constant memory holds the 86 values
that are kept, at the addresses given in ``tests/cases/README.rst``.

The generator reproduces the first published constant of the paper's BN254
instances with t = 3 and t = 2, which is part of ``python3 -m model check``.

Matrix checks
-------------

``python3 -m model diagonal`` checks the internal matrix M_I = diag(d) + J
against the conditions of the Poseidon2 paper ("Poseidon2: A Faster Version of
the Poseidon Hash Function", the section on the internal matrix):

* M_I is invertible over GF(p)
* for k = 1 to 16 (2t), the minimal polynomial of M_I^k has degree 8 and is
  irreducible over GF(p), the sufficient test for the absence of infinitely
  long invariant subspace trails.

The minimal polynomial is found as the first linear dependence among
I, A, A^2, ... by elimination over GF(p), so it is not assumed to equal the
characteristic polynomial. Irreducibility is decided by Rabin's test (x^(p^8) = x
modulo f, and gcd(x^(p^4) - x, f) = 1), and every answer is compared with
sympy's. A disagreement fails the check. The command also checks that M4 is
MDS (all 69 square submatrices nonsingular) and that M_E is invertible.

.. list-table::
   :header-rows: 1

   * - Diagonal
     - det(M_I)
     - Minimal polynomials of M_I^1 .. M_I^16
     - Result
   * - (-4, -2, 1, 2, 4, 8, 16, 32)
     - 581632
     - all of degree 8 and irreducible
     - PASS
   * - (1, 1, 1, 1, 1, 1, 1, 1)
     - 9
     - all of degree 2, (x - 1)(x - 9) for k = 1
     - FAIL, exit 1

Tree merger model
-----------------

``python3 -m model merger`` runs whole trees with n - S = 14 (16,384 chunks)
for S = 2 to 6 at L = 8, through an event-driven model of the row distributor
and the tree merger. The table, the window and the order rules are those of the
specification. The timing is deliberately simple:

* a core hashes one chunk at a time, in 216 cycles per permutation (six times
  the block's 36), scaled by a random factor per chunk
* rows arrive in index order at 2 elements a cycle, and the rows of chunk k
  wait until chunk k - 6c has finished, where c chunks fit in one tile
* a chunk root reaches the merger 20 cycles after its chunk finishes
* a compression job's result returns after a uniformly random latency
* merger jobs add no time to the cores' chunks.

.. list-table:: Peak table occupancy over 20 seeds (of 24 entries), 16-chunk window
   :header-rows: 1

   * - Timing
     - S = 2
     - S = 3
     - S = 4
     - S = 5
     - S = 6
   * - chunk time within 10%, jobs 600 to 1,200 cycles
     - 18
     - 18
     - 18
     - 17
     - 15
   * - chunk time within 40%, jobs 450 to 2,400 cycles
     - 20
     - 19
     - 19
     - 18
     - 16
   * - as above, core 0 at half rate
     - 20
     - 19
     - 19
     - 17
     - 15
   * - as above, jobs 1,000 to 5,000 cycles
     - 21
     - 21
     - 20
     - 17
     - 15

The peak is 21 of 24 entries, at S = 2 and n = 16. At most 10 compression
jobs were in flight over the whole block. The window was 12 chunks in the first
design and is 16 since the tile holds two chunks; with 12 the peak was 19.

With compressions taken as instant, the table holds one entry for every
maximal finished subtree. The oldest unpaired chunk m is then even, the chunks
below m form popcount(m) such subtrees, and the 16 chunks of the window add at
most one for each pair, which gives an exact worst case over every completion
order of 20 entries (at m = 8190). The model computes this figure and checks
its decomposition against an exhaustive search for n - S up to 6. A result that
is slow to return can hold its sibling in the table longer, which is why the
simulated peak reaches 21. The table therefore has 3 entries of margin under
these assumptions. It is not a proof for every latency, so the RTL assertion on
table overflow remains necessary.

Issue select model
------------------

``python3 -m model schedule`` steps one core cycle by cycle. The model follows
the core's micro-architecture:

* 4 contexts, each running one permutation (initial M_E, 4 full rounds,
  22 partial rounds, 4 full rounds)
* at most one S-box issue per cycle over all contexts, with the lane footprint
  of the specification (two lanes: lane L at +2, both at +6, lane L at +10
  one lane: +2, +6, +7 and +11) and the result at +16, and an issue only when
  every slot of the footprint is free
* a partial round may issue 17 cycles after the previous one of its context
* a full round's 8 S-boxes issue as slots allow, its M_E starts 16 cycles
  after the last of them, lasts 4 cycles, and the next round may issue when it
  ends
* one M_E start per cycle over all contexts, oldest context first.

The work follows the specification's rules. A leaf of L = 8 is two
permutations in series on one context. When a context finishes a node whose
sibling is pending, it compresses the pair at once. Otherwise it takes a
waiting merger job and, failing that, the next leaf. The model adds these
assumptions:

* a new permutation's input is ready 2 cycles after the context is free (the
  row tile or pending-node read)
* rows are always available, because the row stream is far faster than a core
* each chunk root returns one merger job to the same core 40 cycles later,
  which matches the block's count of one job per chunk
* with two lanes, lane 0 is chosen when both fit.

The rate is measured over 2,400 permutations after 400 of warm-up.

.. list-table:: Steady state, L = 8
   :header-rows: 1

   * - LANES
     - S
     - Rule
     - Core cycles per permutation
     - Block cycles per permutation
   * - 2
     - 2
     - oldest (base revision)
     - 207.5
     - 34.6
   * - 2
     - 6
     - oldest (base revision)
     - 207.5
     - 34.6
   * - 2
     - 2
     - revised
     - 203.5
     - 33.9
   * - 2
     - 6
     - revised
     - 206.2
     - 34.4
   * - 1
     - 2
     - oldest (base revision)
     - 344.8
     - 57.5
   * - 1
     - 6
     - oldest (base revision)
     - 344.8
     - 57.5
   * - 1
     - 2
     - revised
     - 352.1
     - 58.7
   * - 1
     - 6
     - revised
     - 350.1
     - 58.4

Two lanes meet the 36 cycles with 4% margin, at 83% lane occupancy (the bound
is 172 core cycles, 28.7 for the block). One lane is held by its lane, at the
bound of 344 core cycles, and cannot meet 36. Under the base rule a context is
never idle, because leaves are always available, so S does not change the
rate. The block-level effects of small chunks (the 16-chunk window at S = 1)
are outside this model. A permutation alone takes 628 cycles with two lanes
(full rounds of 31 cycles, partial rounds of 17) and 748 with one. At the ports
a lone permutation's node comes later than these figures: a lone merger job's
node is pushed 22 cycles later at the partition's ports (650 and 770 cycles
after the edge that samples its first beat), and a lone leaf's node (L = 4)
leaves the block 28 to 31 cycles later, counted from its row's first beat
(Verilator runs of single jobs and rows on the RTL of commit d6824e4).

Revised issue rule
------------------

The revised rule gives contexts running compressions (own compressions and
merger jobs) priority over leaf contexts. It is modeled as follows:

* a shared 6-bit timer counts in every cycle in which a leaf context has an
  S-box ready and does not issue, and holds otherwise
* in a cycle in which the timer reads the aging threshold (52 with two lanes,
  44 with one), the aging flop of every leaf context that is waiting in that
  cycle is set and the timer restarts from 0
* no compression S-box issues while any aging flop is set
* an aging flop clears when its context issues
* among leaves, an aged leaf goes before one that is not aged, and age decides
  otherwise.

The threshold leaves room for the time from an expiry to the issue of the last
leaf that it ages. ``aging_delay`` finds the longest such time by trying every
pattern of S-boxes issued in the 11 cycles up to the expiry, the expiry's own
cycle included, after which only the aged leaves issue, each in the first cycle
in which a footprint fits:

.. list-table:: Cycles from an expiry to the issue of the last aged leaf
   :header-rows: 1

   * - Aged leaves
     - LANES = 2
     - LANES = 1
   * - 1
     - 5
     - 7
   * - 2
     - 6
     - 10
   * - 3
     - 7
     - 14
   * - 4
     - 8
     - 20

The schedule fails when a delay exceeds what the threshold allows (12 cycles
with two lanes, 20 with one).

A leaf's wait is counted from the cycle in which it has an S-box ready (or the
cycle after its previous issue) to its issue. The leaves run against a fixed
load of two or one compression contexts, either real compressions back to back
or requesters that have an S-box ready in every cycle (a saturating load), or
beside the core's own work at S = 1, in which every context takes leaves,
compressions and merger jobs, so that up to four leaves are aged at once. Each
load runs from 20 random starting phases of 20,000 cycles.

.. list-table:: Longest leaf wait (cycles)
   :header-rows: 1

   * - Rule
     - LANES
     - Two saturating
     - Two compressions
     - One saturating
     - One compression
     - Own work
   * - revised, as above
     - 2
     - 57
     - 58
     - 57
     - 58
     - 58
   * - revised, as above
     - 1
     - 50
     - 52
     - 52
     - 57
     - 59
   * - revised, but leaves ordered by age alone
     - 2
     - 70
     - 70
     -
     -
     -
   * - compressions blocked only until one aged leaf has issued
     - 2
     - 4,612
     - 126
     -
     -
     -

The revised rule keeps every leaf within 64 cycles, also with ``--seeds 120``
(58 cycles at most with two lanes, 62 with one). Two details matter. Aged
leaves must go ahead of other leaves, because otherwise a leaf in a full round
keeps the single issue slot while the blocked period lasts, and the other aged
leaf waits 70 cycles. Compressions must stay blocked until every aging flop is
clear. With the weaker rule the older aged leaf issues, compressions resume,
and the other leaf waits for a later timer period (126 cycles), or, under a
saturating load, until the older leaf's whole permutation has ended (4,612
cycles). With one lane and the two-lane threshold of 52, the core's own work
let a leaf wait 67 cycles (``--seeds 5``).

Self-test
---------

``python3 -m model check`` runs the unit tests in ``model/test_model.py`` and
ends with a line of the form ``19 passed, 0 failed``. They cover the reduction,
the layers against their matrices, the Grain generator against the published
BN254 constants, the constant address map, the minimal polynomial and the
irreducibility test against sympy, the design diagonal (pass) and the all-ones
diagonal (fail), the sponge and tree counts (N L / 4 + N - 1 permutations,
2N - 1 nodes), the committed known-answer files, the merger's exact bound, the
single-permutation latency, the revised rule's 64-cycle limit at both lane
counts and the aging delays against the thresholds.
