Corowa-MTB specification
========================

Corowa-MTB builds Poseidon2 Merkle trees over the Goldilocks field for a STARK prover. Rows of the low-degree
extension arrive on the row stream, a sponge hashes each row into a leaf digest, and digests are paired level by
level up to the root. Every node leaves the block once on the node stream. The block is six identical hash-core
partitions (``mtb_core``, instances ``u_core0`` to ``u_core5``) and a top level (``corowa_mtb``), in ASAP7 at
1.1 GHz. The ports and registers are specified in the interface page; this page specifies the function, the
micro-architecture and the implementation targets.

Function
--------

==================  ==============================================================================================
Item                Definition
==================  ==============================================================================================
Field               p = 2^64 - 2^32 + 1
Permutation         Poseidon2, width 8, S-box x^7: external layer M_E on the input, 4 full rounds, 22 partial
                    rounds, 4 full rounds
Full round          add 8 constants, S-box on all 8 elements, M_E
Partial round       add 1 constant to x0, S-box on x0, M_I
External layer      M_E = [[2 M4, M4], [M4, 2 M4]], M4 = [[5,7,1,3], [4,6,1,1], [1,3,5,7], [1,1,4,6]]
Internal layer      M_I = diag(d) + J: y_i = d_i x_i + (x_0 + ... + x_7), d = (-4, -2, 1, 2, 4, 8, 16, 32)
Round constants     86, from the Grain LFSR of the Poseidon paper, ordered as the interface page gives
Leaf hash           sponge, rate 4, capacity 4, overwrite mode, zero initial state; each 4-element chunk of the row
                    overwrites state[0..3] and is followed by a permutation; the digest is state[0..3]
Compression         state = (left digest, right digest), one permutation, node = state[0..3]
Tree                N = 2^n leaves; chunks of 2^S leaves; 1 <= S <= 6, S <= n <= S + 14, 2^S L <= 512,
                    L = 4k with 1 <= k <= 64
==================  ==============================================================================================

Every d_i is a signed power of two, so the internal layer needs only shifts and modular adds. The diagonal was
chosen as the first of a short list of such diagonals that meets the Poseidon2 paper's conditions on the internal
matrix (Poseidon2, section on the internal matrix): M_I is invertible, and the characteristic polynomial of M_I^k is
irreducible of degree 8 for k = 1 to 16, so no subspace trail of any length exists. The reference model runs this
check (``python3 -m model check-diagonal``).

A tree of N leaves of length L takes N L / 4 + N - 1 permutations and gives 2N - 1 nodes. Chunk c is the leaves
c 2^S to (c + 1) 2^S - 1. Its whole subtree, up to the chunk root at level S, is built in core c mod 6. The tree
merger pairs chunk roots and the nodes above them and sends each pair back to a core as a compression job, up to
the root at level n.

Units
-----

=====  ===================  ================================================================================
Level  Module               Job
=====  ===================  ================================================================================
top    row_distributor      takes rows, deals each chunk to its core, sends jobs and constant writes east on
                            one bus, keeps each core's credits, checks row order and length
top    tree_merger          holds nodes of level S and above until their sibling arrives, issues the pair as a
                            job, holds the 16-chunk window
top    node_arbiter         the chain of node_merge_stage instances and the output register of the node stream
top    node_merge_stage     one per core tap: joins that core's nodes to the westward node bus
top    reg_port             register decode in clk_reg, handshake crossing, core-domain registers
top    spine_stage          one register stage per core tap for the eastward bus, settings, reset and the
                            westward credits and status
top    reset_sync           one per reset and domain: asynchronous assertion, release in the domain
core   row_tile             two 256x64 tile memories, even elements in tile 0, odd in tile 1
core   leaf_sponge          starts rows on free contexts and loads each 4-element chunk
core   compress_unit        pending-node memory, sibling match, merger jobs
core   rc_store             128x64 constant memory, written by broadcast, read at issue
core   state_rf             four contexts of 8 x 64 bits in flip-flops
core   issue_select         picks the context and lane each cycle, keeps the lane reservation table, drives the
                            lanes' operand muxes
core   round_ctrl           round counter and phase of each context
core   mulred_lane          LANES copies, each a pipelined 64x64 product with Goldilocks reduction
core   linear_layer         external layer, internal layer
core   node_out             node buffer toward the spine
=====  ===================  ================================================================================

The sizing parameter is ``LANES`` of ``mtb_core``, planned 2, accepted 1 or 2. The top instantiates ``mtb_core``
without a parameter override.

Core
----

Contexts and phases
~~~~~~~~~~~~~~~~~~~

A core runs four contexts. A context holds one 8-element state in ``state_rf`` and runs one permutation at a time
through these phases: load, external layer, full rounds 0 to 3, partial rounds 0 to 21, full rounds 4 to 7, done.
Each phase's work is issued by ``issue_select`` and written back into the context's state. A context's constant
pointer starts at 0 with each permutation and advances by one with each S-box issued, which gives the constant order
of the interface page.

Work reaches a free context in this order of priority: a merger job that has both of its words in the pending
memory, then the next row whose beats have all arrived. A context that finishes a leaf's last permutation, or a
compression, holds a node (l, i) and handles it as follows:

1. The node is written into ``node_out``. If ``node_out`` is full the context waits.
2. If the node came from a merger job, or l = S, the context is free.
3. Otherwise the sibling (l, i xor 1) is looked up in the pending memory, at word {l[2:0], pair[1:0]} with
   pair = i >> 1. If it is there, the context reads it, loads the pair (left digest in elements 0 to 3, right in 4 to
   7) and starts the parent's compression at once, on the same context. If the word is free, the node is written
   there and the context is free. If the word holds another pair, the context waits and tries again.

Finishing contexts are served one at a time, so two siblings that finish together cannot both miss each other.
The pair tag of a node is bits 12 to 3 of its index, compared modulo 2^10 for age. Service goes round robin by
context number, but a finishing node below S is deferred while a node of an older pair at the same word is
finishing. A word is therefore offered to the finishing pairs in age order, whatever the order in which their nodes
finished and however long ``node_out`` held them. A matched digest needs neither a free context nor a free pending
word, so leaves that hold every context cannot block the pairs that would free them.

The argument that no context waits for ever needs one property of the core's leaf order: the first node of a pair
at a word finishes before a node of a younger pair at that word is served. A context then waits only for an older
pair. The owner of the word is older than the waiting context's pair and its sibling is in progress, so the
sibling finishes without waiting on the younger pair.

Internal round
~~~~~~~~~~~~~~

The partial round is a recurrence of exactly 17 cycles: a context that issues its S-box in cycle 0 can issue the
next partial round in cycle 17.

======  ==================================================================================================
Cycle   Step
======  ==================================================================================================
0       issue select; x_e read from state_rf into the operand register; constant address to u_rc
1       constant from u_rc added to x_e modulo p
2 to 5  wave 1 on lane L: x^2 (three multiply stages, one reduction stage)
6 to 9  wave 2: x^3 = x^2 x on lane 0, x^4 = x^2 x^2 on lane 1
10..13  wave 3 on lane L: x^7 = x^3 x^4
14      internal layer, stage A: x1..x7 read from state_rf, total of the eight elements
15      internal layer, stage B: reduction of y0..y7
16      write-back of y0..y7 into state_rf
======  ==================================================================================================

The value x is saved in a four-stage delay line from cycle 2 to cycle 6 for wave 2. x1 to x7 are not copied: the
context's state is not written by anything else while its round is in flight, so stage A reads them from
``state_rf`` by the context tag that travels with the S-box.

A full round issues its eight S-boxes, elements 0 to 7 in order, in any cycles that the lanes allow. Each result
passes stage A and B unchanged and is written into its element in cycle 16; the element's input is not needed
again in that round. When the eighth result is written, the context asks for the external layer. The external
layer reads the context's 8 elements in cycle E, has three pipeline stages and is written back in cycle E + 3; the
context may issue again from cycle E + 4. One external layer starts per cycle, oldest context first. The load of a
new permutation ends with the same external layer.

With LANES = 1, x^4 is issued one cycle after x^3 on the same lane, x^2 and x^3 are held in registers for it, and
x^7 comes out in cycle 15. The internal layer then has one cycle, and write-back stays in cycle 16.

Lane booking
~~~~~~~~~~~~

Every S-box, in a full or a partial round, is issued as one unit with one footprint of lane slots, relative to its
issue cycle t:

========  ===============================  ======================================
LANES     Slots                            Lane L
========  ===============================  ======================================
2         (L, t+2), (0, t+6), (1, t+6),    0 if both its slots are free, else 1
          (L, t+10)
1         (0, t+2), (0, t+6), (0, t+7),    0
          (0, t+11)
========  ===============================  ======================================

``issue_select`` keeps a reservation table of each lane's slots for the next 12 cycles, and issues an S-box only
when every slot of its footprint is free. At most one S-box issues per cycle. Among contexts with an S-box ready
whose footprint fits, the base revision issues the oldest context, the one whose permutation started first.
Four S-boxes issued in consecutive cycles fill both lanes completely for eight cycles, so the table never limits a
dense full round below the lanes' own rate.

Throughput
~~~~~~~~~~

A permutation needs 8 x 8 + 22 = 86 S-boxes of four products each, 344 products. With two lanes a core needs at
least 172 cycles a permutation, and six cores at least 28.7 cycles. The requirement of 36 cycles holds only while
the lanes are at least 80% busy. Partial rounds alone fill 16 of 34 slots in 17 cycles, so the oldest-first rule
must keep contexts staggered between full and partial rounds; the reference model's schedule estimate and the
testbench's workload figure measure it. With S = 1 a chunk needs three permutations in series before it can merge
and the 16-chunk window then limits the rate, so S = 1 is not held to 36 cycles.

Memories
~~~~~~~~

=============  =================  ===========  ====================================================================
Instance       Macro              Wrapper      Use
=============  =================  ===========  ====================================================================
u_tile0        fakeram_256x64     sram_256x64  even elements of the rows, one or two chunks
u_tile1        fakeram_256x64     sram_256x64  odd elements
u_pending      fakeram7_64x256    sram_64x256  words 0 to 31: pending nodes at {level[2:0], pair[1:0]};
                                               words 32 to 47: job j's left digest at 32 + 2j, right at 33 + 2j;
                                               words 48 to 63 unused
u_rc           fakeram7_128x64    sram_128x64  round constants at 0 to 85
=============  =================  ===========  ====================================================================

Every macro is single-ported: one access a cycle, read data in the next cycle, unknown after a cycle without an
access. A write that arrives from the spine has priority, since the bus has no backpressure, and a read of a tile
or of the pending memory that loses is retried in the next cycle. Constant writes reach the cores only while no
tree runs, so ``u_rc`` has no retry.

The tile holds one chunk in each of its slots. It has two slots when two chunks fit in its 256 words
(2^S L <= 256) and one slot otherwise. Chunks fill the slots in ring order, and the ring starts again at slot 0
whenever the tile is empty. Row r, beat b of the chunk in slot k is written to both tiles at address
k 2^S L/2 + r L/2 + b, with r the row's index within the chunk. A 4-element chunk of the row is read in two
cycles. A row is started only after its last beat has been written, and rows start in arrival order across the
slots. Each slot keeps its chunk's base index and a count of its rows read, because the rows of two chunks can
finish reading out of order. ``credit_tile`` pulses once for a slot when every row of its chunk has been read,
and the distributor may then send the core another chunk. The pulses follow the order in which the slots were
filled: a slot read out first waits for the older slot's pulse, since the next chunk is written into the older
slot.

A merger job arrives as four beats for job slot j: beats 0 and 1 carry the left digest's elements 0, 1 and 2, 3,
beats 2 and 3 the right digest's. The core gathers two beats in a 256-bit register and writes one word. Jobs start
in arrival order, and ``credit_job`` pulses once a job's two words have been read into its context. At most eight
jobs are outstanding per core. The distributor fills job slots in ring order, and the core takes a job in any free
slot.

Partition interface
~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and a spine or merge stage register faces it at the top.

==============  =========================================================================================
Port            Meaning
==============  =========================================================================================
rst_core_sync   synchronous reset, active high
in_valid        a beat for this core
in_kind         0 row beat, 1 job beat, 2 constant write, only while the core is idle
in_data         row: two elements; job: two elements; constant: the value in bits 63:0
in_index        row: the row's leaf index; job: the parent node's index; constant: the address in bits 6:0
in_level        job: the parent node's level
in_slot         job: its slot (0 to 7)
in_beat         job: beat number (0 to 3)
in_last         row: last beat of the row
credit_tile     one-cycle pulse: a tile slot is free
credit_job      one-cycle pulse: one job slot is free
node_*          a push interface: see below
cfg_chunk_log   S
cfg_row_quads   L/4 - 1
stat_idle       no context busy, no beat of a row, job or constant write held, no node pending or buffered
stat_perm_done  one-cycle pulse for each permutation completed
==============  =========================================================================================

A field that the beat's kind does not use is ignored.

``node_valid`` pushes one node in each cycle in which it is high; the receiver must take it. The receiver drives
``node_ready`` from a register. The core pushes only while its registered copy of ``node_ready`` is high, so up to
two pushes may still arrive after ``node_ready`` has fallen, and the receiver must keep room for them. The same
rule holds between the merge stages at the top.

Top
---

Row distributor
~~~~~~~~~~~~~~~

The distributor counts rows and beats against the settings, checks ``row_index`` and ``row_last`` as the interface
page specifies, and sends the beats of chunk c to core c mod 6. It keeps a count of tile credits for each core, set
at START to the core's number of tile slots, less one for each chunk that it starts on the core and plus one for
each ``credit_tile`` pulse. It starts chunk c only while core c mod 6 has a tile credit and c < c_old + 16, with
c_old the oldest chunk whose root has not yet been paired or sent as the tree's root. Job beats and constant writes
share the eastward bus. A job's four beats go out in consecutive cycles, and a job may go out between two beats of
a row. A constant write goes to every core. A job goes to the core with job credit that is next in round-robin
order.

Tree merger
~~~~~~~~~~~

The merger watches the node stream at the block's output and acts on each transferred node (l, i) with S <= l < n.
If its sibling is in the table, the pair is removed and queued as a job for (l + 1, i >> 1); otherwise the node is
stored. The table has 24 entries. With chunks started in order and the 16-chunk window, the table holds at most
about n - S + 10 nodes (21 of 24 at n - S = 14 in the reference model); the reference model reports the peak and an assertion checks that the table never overflows.
A node at level n is the root, and its transfer ends the tree. Because the merger acts only on transferred nodes,
the root is the last node to leave the block.

Node output
~~~~~~~~~~~

A merge stage sits at each core tap. Stage k takes nodes from core k and from stage k + 1, alternating priority
between them when both wait, and pushes one node a cycle west. Stage 0 drives the block's node stream from a
register with the valid/ready protocol of the interface page.

Spine
~~~~~

One register stage per tap carries the eastward bus with a destination field, the settings and the reset
eastward, and each core's credits and status westward. Core k sees its bus beats after k + 1 stages.

Clocks and resets
-----------------

=============  ========  ========  ================================================
Clock          func      shift     Logic
=============  ========  ========  ================================================
clk_core       0.909 ns  10 ns     all but the register domain of reg_port
clk_reg        4.0 ns    10 ns     register decode of reg_port
=============  ========  ========  ================================================

Either clock may run at a longer period than the table gives, at any ratio to the other.

The clocks are asynchronous. The only crossings are inside ``reg_port``: a four-phase request and acknowledge
handshake, each direction through a two-flop synchronizer, with the access's address and data held stable while the
request is up. Settings, the load state of the constants and the status live in clk_core registers.

Each reset is synchronized by ``reset_sync``: asserted asynchronously, released after two edges of its own clock.
The synchronized register reset then passes two plain stages of clk_reg, so the register port's flops are held
from the third edge after ``rst_reg_n`` falls through the fourth edge after it rises (one edge later where the
fall or the rise meets an edge).
The synchronized core reset then passes a reset pipeline of eight register stages to every clk_core flop that is
reset, including the top's units, so the whole domain leaves reset on one edge. Core k's copy runs through the
spine, and the top's units take the same number of stages locally. Each side of the crossing is also cleared by the
other domain's reset, synchronized into its own clock. That flag comes from a ``reset_sync`` of the side's own clock,
which catches even a short pulse, and two plain stages behind it, so every flop of the side sees its assertion and its
release on the same edge. The register side takes the held address, data and direction only as it raises a request,
so they stay as the core side saw them until its flag of a register reset comes through. Only control and valid state
is reset. The state file, lane stages, tables and bus data are not.

Either side can leave reset first, at any ratio of the clocks. A request that the register side raises while the core
side is still held, by the core reset or by its flag of the register reset, waits there and is performed once on
release. A core side that is released first sees no request until a new one is raised, because the request in flight
when the reset was asserted has fallen while both sides were held, which the minimum reset length ensures.

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. The kit's muxed scan flop has an inverting output,
so chains invert. Each chain holds one clock domain. The partition has four chains; the top's chains 0 to 3 pass
through ``u_core0`` to ``u_core5`` in order and then the top's clk_core flops, chains 4 to 6 hold the rest of the
top's clk_core flops, and chain 7 the clk_reg flops. Reset synchronizers stay off the chains.

Revised issue rule
------------------

The revised revision changes ``issue_select``, and ``perm_engine`` passes ``start_compress`` on to it. The issue
select keeps the kind of each context's permutation, taken from ``start_compress`` when the permutation starts.
Compression contexts (a core's own compressions and merger jobs) take priority over leaf-sponge contexts when both
have an S-box that fits. A shared 6-bit timer and one aging flop per context bound a leaf's wait:

- The timer counts while some leaf context is ready and not issued, and holds its value otherwise.
- When it reaches the aging threshold (52 with two lanes, 44 with one), the aging flop of every leaf context that
  is waiting is set, and the timer restarts from zero.
- While any aging flop is set, no new compression S-box issues. A leaf's aging flop clears when that leaf issues.
- A leaf that starts to wait while aging flops are set is covered by the restarted timer.
- Among leaves, an aged leaf issues before one that is not aged. Ordered by age alone, a leaf waited 70 cycles in
  the reference model's schedule.

The threshold is 64 cycles less the longest time that the leaves aged at one expiry can take to issue. A leaf that
starts to wait just after an expiry has waited threshold + 1 cycles when the timer next expires and ages it, so a
leaf that issues d cycles after that expiry has waited threshold + d cycles. At most four leaf contexts are aged at
one expiry, all four only when every context hashes leaves and no S-box fits in that cycle. After the expiry only
aged leaves issue, each in the first cycle in which its whole footprint is clear of the slots booked by the S-boxes
issued in the 11 cycles up to and including the expiry:

=====  =============================  ================================  ==============================  =========
LANES  Footprint                      Two S-boxes cannot issue          Last of four aged leaves        Threshold
=====  =============================  ================================  ==============================  =========
2      lane L at 2 and 10, both at 6  4 cycles apart, or 8 on one lane  at most 8 cycles after expiry   52
1      2, 6, 7 and 11                 1, 4, 5 or 9 cycles apart         at most 20 cycles after expiry  44
=====  =============================  ================================  ==============================  =========

The delays come from the reference model's search over every pattern of those bookings. With two lanes the threshold
leaves the 12 cycles of the longest lane booking, which covers the 8 cycles. With one lane each S-box holds four
slots of the single lane, so three aged leaves can take 14 cycles and four take 20, and the threshold is 64 - 20.

Blocking compressions until every aging flop is clear, and not only until one aged leaf has issued, keeps a second
waiting leaf within 64 cycles: with two compression contexts in full rounds and two leaves waiting, the weaker rule
lets the second leaf wait about 108 cycles. Synthesized alone at two lanes, ``issue_select`` grows by 95 gates
and 14 flops (the timer, four aging and four kind flops). The partition also keeps its ``start_compress``
register, which the base's synthesis removes because nothing reads it there. The change alters the order in which
nodes leave the block, so both revisions are delivered. The base revision's RTL stays frozen; the revision is a
patch and a script on the routed partition.
