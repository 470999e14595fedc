Multiply-reduce lanes and linear layers
=======================================

Each core holds ``LANES`` copies of ``mulred_lane`` and one ``linear_layer``. A lane multiplies two canonical
Goldilocks elements and reduces the 128-bit product in a fixed pipeline of four register stages, one operation a
cycle. The linear layer holds the internal layer of the partial rounds (two stages) and the external layer M_E
(three stages), both fully pipelined. Neither module has a reset, a valid or an enable. Every value at their ports
is canonical (0 <= v < p, p = 2^64 - 2^32 + 1). Both are built from four small modules:

=================  ===============================================================================================
Module             Job
=================  ===============================================================================================
goldilocks_pkg     the modulus and the internal diagonal d = (-4, -2, 1, 2, 4, 8, 16, 32) as shift and sign
carry_save_tree    full adders on whole rows, three rows to two per level, until two rows are left
residue_select     sum of non-negative rows plus a constant, reduced by forming z - k p for every k of a given
                   range at once and choosing the one in [0, p)
fold_reduce        reduction of a binary value of up to 95 bits: the high part h is folded as h (2^32 - 1), and
                   the fold and the fold minus p are formed side by side
=================  ===============================================================================================

Multiply-reduce lane
--------------------

=========  =========  ====  ==========================================================================
Port       Direction  Bits  Timing
=========  =========  ====  ==========================================================================
clk        in         1     core clock
op_a       in         64    valid in cycle c, about 120 ps after the edge (a flop and a 4:1 mux)
op_b       in         64    valid in cycle c
result     out        64    a b mod p, canonical, from a flop, valid in cycle c + 4
=========  =========  ====  ==========================================================================

A new pair of operands may be presented in every cycle. The result of the operands of cycle c is on ``result``
for the whole of cycle c + 4 and is replaced in the next cycle.

=====  ======================================================  ================================  ==========
Stage  Logic                                                   Registers                         Flip-flops
=====  ======================================================  ================================  ==========
1      64 partial-product rows (op_b bit AND op_a) in four     group_sum_q[0:3] (bits 78:0),     608
       groups of 16 rows, each group compressed to two rows    group_carry_q[0:3] (bits 79:7)
       by six levels of full adders
2      the eight group rows, aligned at 16 g, compressed to    product_sum_q (127:0),            245
       two rows of 128 bits by four levels                     product_carry_q (127:11)
3      128-bit carry-propagate adder                           product_q (127:0)                 128
4      Goldilocks reduction with three candidates              result (63:0)                     64
=====  ======================================================  ================================  ==========

The register ranges hold only bits that can be non-zero for the tree as written. The other bits are zero by the
structure of the rows (a carry row starts one bit above the second-lowest row it compresses), so no flip-flop
holds a constant. A change of row order in ``carry_save_tree`` can move these ranges, and the testbench then fails.

Stage 4 splits the product x = h1 2^96 + h0 2^64 + l, with h1 and h0 of 32 bits. Since 2^64 = 2^32 - 1 and
2^96 = -1 (mod p),

    z = l + h0 (2^32 - 1) - h1 = l + {h0, ~h0} + ~h1 - 2 (2^32 - 1)

in which ``{h0, ~h0}`` and ``~h1`` are plain rows, so three rows and a constant are summed. For any 128-bit x,
z lies between -(2^32 - 1) and 2^65 - 2^33, which is below 2p. The stage forms z + p, z and z - p with three
67-bit adders side by side and takes the one in [0, p) by the signs of z and z - p. No correction waits for another.

Linear layer
------------

==========  =========  ====  ========================================================================
Port        Direction  Bits  Timing
==========  =========  ====  ========================================================================
clk         in         1     core clock
int_sbox    in         64    x0 after its S-box, valid in cycle 14 of the round
int_rest    in         448   x1 to x7, element i at bits 64 (i - 1) + 63 : 64 (i - 1), valid in cycle 14
int_full    in         1     valid in cycle 14; 1 passes int_sbox to int_out[63:0] unchanged
int_out     out        512   y0 to y7, element i at bits 64 i + 63 : 64 i, from a flop, valid in cycle 16
ext_in      in         512   element i at bits 64 i + 63 : 64 i, valid in cycle E
ext_out     out        512   M_E ext_in, from a flop, valid in cycle E + 3
==========  =========  ====  ========================================================================

With ``int_full`` at 1 only ``int_out[63:0]`` is defined. Both layers take new inputs in every cycle.

Internal layer
~~~~~~~~~~~~~~

The internal layer computes y_i = d_i x_i + (x_0 + ... + x_7) mod p.

=====  =====  ============================================================  ================================
Stage  Cycle  Logic                                                         Registers
=====  =====  ============================================================  ================================
A      14     total T = x_0 + ... + x_7 (below 8p, 67 bits) by a            total_q (66:0), element_q[0:7],
              carry-save tree of four levels and one adder                  full_q
B      15     for each element, fold of T and d_i x_i at 2^64 and           int_out (511:0)
              reduction with three or four candidates
=====  =====  ============================================================  ================================

Stage B forms, for each element, the rows T_lo, D_lo and the folded high parts of T and D, where D = 2^k x_i for
d_i = 2^k, and D = 2^k ~x_i for d_i = -2^k. The complement makes D exactly 2^k (2^64 - 1) too large, and 2^64 - 1
= 2^32 - 2 (mod p), so the constant -2^k (2^32 - 2) is added with the reduction offset. All rows are non-negative
integers, so the folded sum z = T_lo + D_lo + (T_hi + D_hi)(2^32 - 1) + offset is congruent to y_i and has a
small range:

=======  ==========  ===========================  =====================
Element  d           Range of z                   Candidates k
=======  ==========  ===========================  =====================
0        -4          [-2^34 + 8, 2^65 + 2^38)     -1, 0, 1, 2
1        -2          [2, 2^65 + 2^38)             0, 1, 2
2 to 7   1 to 32     [0, 2^65 + 2^38)             0, 1, 2
=======  ==========  ===========================  =====================

For element 1 the lower bound holds because T contains x1 itself: if 2 ~x1 reaches 2^64, then x1 < 2^63 and
T_lo + D_lo is at least 2^63. Every candidate in the table is reached by some input, and the testbench reaches
each of them (a directed vector takes element 0 to k = -1).

With ``int_full`` at 1 the output register of element 0 takes the registered int_sbox instead of y_0. The other
seven outputs are computed as usual and are not written back.

External layer
~~~~~~~~~~~~~~

With u and v the halves x0..x3 and x4..x7, M_E x = (M4 w, M4 w') with w = 2u + v and w' = u + 2v. Each M4 row is
written over t0 = w0 + w1, t1 = w2 + w3, w1 and w3:

    M4 w = (5 t0 + t1 + 2 w1 + 2 w3, 4 t0 + t1 + 2 w1, t0 + 5 t1 + 2 w1 + 2 w3, t0 + 4 t1 + 2 w3)

=====  =====  ============================================================  ================================
Stage  Cycle  Logic                                                         Registers
=====  =====  ============================================================  ================================
1      E      t0, t1 (67 bits), w1, w3 (66 bits) for both halves            pair_low_q, pair_high_q, w1_q,
                                                                            w3_q (532 flip-flops)
2      E + 1  the eight exact outputs, below 48p (70 bits), each one sum    out0_q to out3_q (556)
3      E + 2  fold at 2^64 and reduction (fold_reduce)                      ext_out (512)
=====  =====  ============================================================  ================================

Rows 0 and 2 of M4 w differ by 4 (t0 - t1), so row 2 keeps only bits 69:2 and takes its two low bits from row 0.
In stage 3 a value V = h 2^64 + l with h of 6 bits gives z = l + h (2^32 - 1), below 2^64 + 2^38 and so below 2p.
``fold_reduce`` forms l + h (2^32 - 1) and l + (h + 1)(2^32 - 1), which is z - p + 2^64. The carry out of the
second sum shows that z is at least p.

Timing
------

The figures come from one run, lane-alone synthesis, 25 December 2026. Each module was synthesized alone with the
ASAP7 SS NLDM libraries (0.63 V, 100 C) of LVT, or of LVT and SLVT, with the sequential cells of the same Vt,
without the kit's xp and x1p cells, with registers kept in their written polarity. It was then timed by OpenSTA
on the synthesized netlist, without wires, against this constraint set:

======================  ===================================================================
Item                    Value
======================  ===================================================================
clock                   909 ps on clk, ideal
setup uncertainty       27 ps
late derate             5% on cells and nets
input delay             120 ps on every data input, 25 ps transition
output delay and load   0 ps and 2 fF on every output
======================  ===================================================================

Synthesis ran twice per Vt choice: once against this set, which gives the least area, and once against the same
set with a 780 ps clock, which leaves the margin for placement. Slack below is at 909 ps in every case. Arrival is
the time at the D pin after the clock edge, and includes the 120 ps input delay in stages that start at inputs.

Multiply-reduce lane:

==================  ============  ============  ============  ============
Synthesis clock     780 ps        780 ps        909 ps        909 ps
Vt                  LVT           LVT, SLVT     LVT           LVT, SLVT
==================  ============  ============  ============  ============
cells               13,201        12,522        12,626        12,409
flip-flops          1,045         1,045         1,045         1,045
area (um2)          1,810.9       1,751.9       1,748.5       1,729.0
SLVT cells          0             4,361 (35%)   0             589 (4.7%)
stage 1 slack (ps)  204.9         234.6         180.1         173.8
stage 2 slack       487.8         487.8         491.0         491.0
stage 3 slack       240.6         208.8         102.7         106.4
stage 4 slack       185.5         182.5         73.3          80.2
worst arrival (ps)  678.0         683.5         792.6         794.8
==================  ============  ============  ============  ============

Linear layer (internal and external together):

==================  ============  ============  ============  ============
Synthesis clock     780 ps        780 ps        909 ps        909 ps
Vt                  LVT           LVT, SLVT     LVT           LVT, SLVT
==================  ============  ============  ============  ============
cells               25,089        28,306        27,518        25,847
flip-flops          2,692         2,692         2,692         2,692
area (um2)          3,278.8       3,371.0       3,321.8       3,127.7
SLVT cells          0             10,003 (35%)  0             6,112 (24%)
internal A slack    212.1         211.2         78.1          91.1
internal B slack    169.5         198.8         73.8          97.9
external 1 slack    223.2         227.0         96.0          113.0
external 2 slack    179.4         194.3         65.4          73.8
external 3 slack    201.8         214.4         96.2          107.1
worst arrival (ps)  695.8         672.0         800.0         792.5
==================  ============  ============  ============  ============

Alone, at a 780 ps synthesis clock and LVT only, the internal layer took 14,033 cells (1,603.5 um2) and the
external layer 12,202 cells (1,688.3 um2).

LVT alone meets 909 ps in every stage with at least 169 ps of slack once synthesis aims at 780 ps, and keeps every
stage within 700 ps of logic. Given SLVT as well, synthesis puts up to 35% of the cells on it for slack changes of
about 30 ps either way. These modules should therefore be built from LVT, which leaves the block's SLVT share (at
most 28%) to other logic. Stage 2 of the lane has about 490 ps to spare at every setting, so stage 1 is the one to
watch after placement, where op_a and op_b each fan out to 64 gates across the array. Stage A of the internal
layer reads x1 to x7 from the state file and counts on the same 120 ps as the lane operands.

Verification
------------

Each testbench has its own reference arithmetic on 128-bit integers, checks every output in the exact cycle that
the ports above give, and ends with a line ``N passed, N failed`` (a failure also stops the simulator with a
non-zero exit status). From the top of the repository:

.. code-block:: sh

   verilator --binary --timing -j 4 -Mdir build/lanes/mulred_lane_tb --top-module mulred_lane_tb rtl/goldilocks_pkg.sv rtl/carry_save_tree.sv rtl/residue_select.sv rtl/mulred_lane.sv tests/unit/mulred_lane_tb.sv && build/lanes/mulred_lane_tb/Vmulred_lane_tb +verilator+quiet

   verilator --binary --timing -j 4 -Mdir build/lanes/linear_layer_tb --top-module linear_layer_tb rtl/goldilocks_pkg.sv rtl/carry_save_tree.sv rtl/residue_select.sv rtl/fold_reduce.sv rtl/internal_layer.sv rtl/external_layer.sv rtl/linear_layer.sv tests/unit/linear_layer_tb.sv && build/lanes/linear_layer_tb/Vlinear_layer_tb +verilator+quiet

==================  ======================================================================  ================
Testbench           Stimulus                                                                Result
==================  ======================================================================  ================
mulred_lane_tb      all pairs of 22 corner values (0, 1, p - 1, 2^32, 2^32 - 1, 2^48,       41,484 passed,
                    2^63 and values near p), 30,000 random products, 10,000 with long       0 failed
                    runs of ones or zeros in one half, 1,000 corner-by-random products;
                    one new pair a cycle, each result checked exactly 4 cycles later
linear_layer_tb     three directed vectors, every element at one of 10 corner values, one   51,627 passed,
                    element at a corner and the rest at another (800 vectors), 25,000       0 failed
                    random vectors with int_full at 1 in one of eight; int_out checked 2
                    cycles and ext_out 3 cycles after their inputs
==================  ======================================================================  ================

Each simulation runs in about a second. Compilation took 10 to 25 s, depending on the load of the machine.
