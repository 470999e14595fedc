Interface
=========

Corowa-MTB takes the rows of a Merkle tree's leaves on the row stream, hashes them with Poseidon2 over the
Goldilocks field, and sends every node of the tree once on the node stream. The register port sets up the tree,
loads the round constants and reads status. This page gives what is seen at the ports and registers, with the
rules that a testbench needs to check the block.

Ports
-----

All ports of the row and node streams are sampled and driven on the rising edge of ``clk_core``. The register port
belongs to ``clk_reg``. Scan ports are used only in shift mode.

================  =====  =====  ========  ==================================================================
Port              Dir    Bits   Clock     Use
================  =====  =====  ========  ==================================================================
clk_core          in     1                core clock, period 909 ps or longer
clk_reg           in     1                register clock, period 4.0 ns or longer, asynchronous to clk_core
rst_core_n        in     1                core-domain reset, active low, asynchronous assertion
rst_reg_n         in     1                register-domain reset, active low, asynchronous assertion
row_valid         in     1      clk_core  a row beat is offered
row_ready         out    1      clk_core  the block takes the offered beat
row_data          in     128    clk_core  element 2j in bits 63:0, element 2j+1 in bits 127:64
row_index         in     32     clk_core  leaf index of the row, the same on every beat of the row
row_last          in     1      clk_core  last beat of the row
node_valid        out    1      clk_core  a node is offered
node_ready        in     1      clk_core  the receiver takes the offered node
node_data         out    256    clk_core  digest element j in bits 64j+63 : 64j
node_level        out    6      clk_core  level of the node, 0 for leaf digests
node_index        out    32     clk_core  index of the node within its level
reg_req           in     1      clk_reg   access request
reg_ack           out    1      clk_reg   access done
reg_write         in     1      clk_reg   1 for a write, 0 for a read
reg_addr          in     10     clk_reg   word address
reg_wdata         in     32     clk_reg   write data
reg_rdata         out    32     clk_reg   read data, valid while reg_ack is high
scan_en           in     1                scan shift enable, 0 in functional mode
scan_in           in     8                chain inputs; chains 0 to 6 are clk_core, chain 7 is clk_reg
scan_out          out    8                chain outputs, inverted data (the scan flop has an inverting output)
================  =====  =====  ========  ==================================================================

Field elements are canonical (0 to p - 1, with p = 2^64 - 2^32 + 1) on every port. An element equal to or above p
in a row is hashed as its value reduced modulo p.

Row stream
----------

A beat is transferred on each rising edge of ``clk_core`` at which ``row_valid`` and ``row_ready`` are both high.
The source must hold ``row_data``, ``row_index`` and ``row_last`` stable, and ``row_valid`` high, until the beat is
transferred. ``row_ready`` may rise and fall in any cycle, independently of ``row_valid``.

A row of L elements takes L/2 beats, and ``row_last`` marks its last beat. Rows must arrive in index order, 0 to
N - 1, each exactly once. The block checks every row against this order:

- The expected index is counted by the block. A first beat whose ``row_index`` differs from it sets
  ``ERR_ROW_ORDER`` in ``STATUS``. The row is still taken and hashed as the expected index.
- Beats are counted against L. A beat whose ``row_last`` does not match that count sets ``ERR_ROW_LENGTH``. Framing
  follows the count, never ``row_last``.

``row_ready`` is low while no tree is running, after all N rows of the running tree have been taken, and while the
core domain is in reset. A beat offered then waits. The register domain's
reset does not affect the row stream.

Node stream
-----------

A node is transferred on each rising edge of ``clk_core`` at which ``node_valid`` and ``node_ready`` are both high.
Once ``node_valid`` is high, the block holds it and the node's data and tags stable until the node is transferred.
``node_ready`` may change in any cycle.

Node (l, i) is the digest of leaves i 2^l to (i + 1) 2^l - 1. Level 0 holds the leaf digests and level n the root.
Every node of the running tree is sent exactly once, 2N - 1 nodes in all. The order of nodes is free, except that
the root is the last node of a tree. The receiver must not rely on any other order: it depends on the cores'
scheduling, and the revised revision of the issue rule changes it.

Register port
-------------

An access is a four-phase handshake in the ``clk_reg`` domain:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
   high.
3. The host lowers ``reg_req``, and may then change the other inputs.
4. The block lowers ``reg_ack``. The host raises ``reg_req`` again only after it has seen ``reg_ack`` low.

Registers that live in the core domain are reached through a handshake crossing, so their accesses take several
``clk_reg`` cycles. Once the register domain is out of reset (Resets), ``ID``, unlisted addresses and, while the
register port sees the core domain in reset, the core registers raise ``reg_ack`` at the first ``clk_reg`` edge
that samples ``reg_req`` high. An access to an address that is not listed reads 0 and ignores the write.

While the core domain is in reset, an access to a core-domain register completes with ``reg_rdata`` = 0, and a
write is not performed. Settings and constant writes are refused while a tree runs: the write is not performed,
``ERR_REFUSED`` is set and the access completes normally.

Registers
---------

Addresses are word addresses on ``reg_addr``. Reset values are those after ``rst_core_n`` for the core-domain
registers.

=============  ==========  ======  ==========  ============================================================
Address        Name        Access  Reset       Content
=============  ==========  ======  ==========  ============================================================
0x000          ID          R       0x4D544201  block identifier and revision (register domain)
0x001          CTRL        W       0           bit 0 START: write 1 to start a tree
0x002          TREE        RW      0x00010102  bits 4:0 LEAVES_LOG (n), bits 10:8 CHUNK_LOG (S),
                                               bits 21:16 ROW_QUADS (L/4 - 1)
0x003          STATUS      R/W1C   0x00000001  bit 0 IDLE, bit 1 LOADED, bit 2 RUNNING (read only);
                                               bit 4 ERR_ROW_ORDER, bit 5 ERR_ROW_LENGTH,
                                               bit 6 ERR_REFUSED, bit 7 ERR_SETTINGS (write 1 to clear);
                                               IDLE reads low until 7 clk_core cycles after the core
                                               domain leaves reset (at most 17 after rst_core_n rises)
0x004          PERMS       R       0           permutations completed in the current or last tree
0x005          NODES       R       0           nodes sent in the current or last tree
0x006          CYCLES      R       0           clk_core cycles from the cycle in which the core domain
                                               performs START (within the START access) to the root's
                                               transfer
0x100 + 2k     CONST_LO    W                   constant k (0 to 85), bits 31:0
0x101 + 2k     CONST_HI    W                   constant k, bits 63:32; the write commits the constant
=============  ==========  ======  ==========  ============================================================

Bits that the table does not list read 0 and ignore writes. ``TREE`` holds any field value written, and ``START``
checks the range. Reads of ``CTRL`` and of the constant addresses return 0.

The reset value of ``TREE`` gives n = 2, S = 1 and L = 8. ``IDLE`` is high when no tree runs and every core is empty.
``IDLE`` may read low in the 20 ``clk_core`` cycles after a constant write. ``LOADED`` is high once each of the 86
constants has been committed since the core domain left reset.

``STATUS``, ``PERMS`` and ``NODES`` follow their events within 16 ``clk_core`` cycles. ``ERR_ROW_ORDER`` and
``ERR_ROW_LENGTH`` are set when the distributor deals the beat to its core, which can be later than the beat's
transfer while the row's chunk waits for a tile credit or for the 16-chunk window (specification, Row
distributor), and before the row's leaf node is sent.

A constant is written as ``CONST_LO`` and then ``CONST_HI`` of the same k. The ``CONST_HI`` write commits the 64-bit
value, with the last ``CONST_LO`` data, to the constant memory of every core. Constants are refused while a tree
runs.

Writing 1 to ``START`` starts a tree when all of these hold: no tree runs, ``LOADED`` is 1, 1 <= S <= 6,
S <= n <= S + 14 and 2^S L <= 512. Otherwise the write is refused: ``ERR_SETTINGS`` is set if the settings are out
of range or the constants are not loaded, ``ERR_REFUSED`` if a tree runs. A start clears ``PERMS``, ``NODES`` and
``CYCLES`` and the row count. The tree runs until its root has been transferred on the node stream.

The round constants are Poseidon2's 86 constants in this order: full rounds 0 to 3 at k = 0 to 31 (round r,
element e at 8r + e), the 22 partial rounds at k = 32 to 53, and full rounds 4 to 7 at k = 54 to 85. The values
are listed in tests/cases/round_constants.hex.

Where requests meet
-------------------

============================================  ===============================================================
Case                                          Outcome
============================================  ===============================================================
TREE or CONST write while a tree runs         refused, ERR_REFUSED set, access completes
START while a tree runs                       refused, ERR_REFUSED set
START with settings out of range or without   refused, ERR_SETTINGS set
constants loaded
STATUS W1C in the cycle an error is raised    the error stays set (set wins)
Two writes to CONST_LO before CONST_HI        the last CONST_LO is used
Nodes of several cores ready together         order free; every node is sent once
Row beat offered while row_ready is low       waits; nothing is lost
Access to a core register in core reset       completes with reg_rdata 0; a write is not performed
============================================  ===============================================================

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain.

``rst_core_n`` resets the core domain: every core, the row distributor, the tree merger, the node output and the
core-domain registers. A running tree is abandoned, its rows and nodes in flight are lost, ``TREE`` returns to its
reset value and ``LOADED`` to 0, so the constants must be loaded again. The whole core domain enters reset on one
``clk_core`` edge, at most nine edges after ``rst_core_n`` falls, and leaves it on one edge. Beats and nodes
transferred before the domain enters reset are lost with the tree. ``row_ready`` and ``node_valid`` are low from
the edge that enters reset until a tree runs again, so no beat is taken and no node is offered by logic that is in
reset. A register access in flight across the crossing completes once, with
``reg_rdata`` 0 if the core side had not answered.

``rst_reg_n`` resets the register domain alone. The register domain enters reset at the third ``clk_reg`` edge
after ``rst_reg_n`` falls, or the fourth if the fall meets the first edge, since the assertion passes two plain
stages so that every flop of the register port sees it on one edge. An access in flight before that edge can
still complete, and one still in flight at it is abandoned there. ``reg_ack`` is low from that edge. The release
passes the same stages: the register domain stays in reset through the fourth ``clk_reg`` edge after
``rst_reg_n`` rises, or the fifth if the rise meets the first edge, and a request raised before then is answered
from the next edge. Settings,
constants, status and a running tree are unaffected, because they live in the core domain. The core side of the
crossing is cleared by the register domain's reset, so a half-done access is neither repeated nor left pending.

============  ============================================================  ==================================
Reset         Minimum assertion                                             Why
============  ============================================================  ==================================
rst_core_n    16 clk_core periods and 4 clk_reg periods (16 ns in func)     reset pipeline, crossing handshake
rst_reg_n     4 clk_reg periods and 16 clk_core periods (16 ns in func)     crossing handshake in both domains
============  ============================================================  ==================================

The core domain leaves reset at most 10 ``clk_core`` cycles after ``rst_core_n`` rises (two synchronizer stages and
the eight-stage reset pipeline). From then on ``row_ready`` may rise once a tree is started. The register port
answers core-domain registers as in reset until at most five ``clk_reg`` edges after ``rst_core_n`` rises.
A register access may start in the first ``clk_reg`` cycle after ``rst_reg_n`` rises. It is answered once the
register domain has left reset, and for a core register once the core side's flag of the register reset has
released the crossing too.

Throughput
----------

With L = 8 and 2 <= S <= 6, the block completes at least one permutation every 36 ``clk_core`` cycles in steady
state, with ``node_ready`` held high and rows offered at every cycle. A tree of N leaves takes N L / 4 + N - 1
permutations. The figure is measured on a tree of at least 1,024 leaves, over a window of the level-0 node
transfers: from the transfer of the (N/4)-th level-0 node to that of the (3N/4)-th, the cycles counted are divided
by (N/2) (L/4 + 1).
