Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked
concrete cases through it. A second set of cases came from a later reading of the plan. Each finding below was
checked against the plan and fixed in the specification. The last column names the test, assertion or run that
covers it; bench runs are named by their plusargs.

First review
------------

=====  ========  ==========================================  ==========================================  ===========================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================================
DR-1   serious   With a chunk larger than a core's tile      A chunk must fit one tile (2^S L <= 512);   ``test=workload`` (S = 6) and
                 (L = 8, S = 12), in-order rows stall on     rows arrive in index order and a row out    ``test=throughput_s2``; ``test=errors``
                 core 0 while five cores idle, and other     of order is a specified error; trees up to  (row out of order); the model's merger
                 row orders deadlock on the chunk window.    n = S + 14 with a 24-entry merger table.    peak at n - S = 14; the merger's overflow
                                                                                                         assertion
DR-2   serious   The top's units left reset about 7 cycles   One reset pipeline of equal depth to every  ``test=reset_core`` (row beat and
                 before the far core; a row beat taken in    clk_core flop; row_ready and node_valid     node_ready change in the first cycle
                 the first cycle was dropped and the tree    low until the whole domain is out.          after release, tree restarted)
                 hung.
DR-3   serious   Settings in clk_reg registers changed       Settings and the constants' load state in   ``test=reset_reg``, ``test=reset_sweep``,
                 under a running tree at a register reset;   clk_core registers; each handshake side     ``test=errors``
                 a core reset during a register write ran    cleared by the other domain's reset; a
                 the write twice.                            defined response in reset; writes refused
                                                             while busy.
DR-4   moderate  With one lane the footprint lets only       The 17 cycles are the loop's latency;       assertion in the engine (write-back 16
                 three contexts keep a 17-cycle cadence,     issue may wait for slots; the one-lane      cycles after issue); the model's schedule
                 so the 60-cycle one-lane figure was         rate is derived again in the model.         estimate for LANES = 1 and 2
                 unsupported.
DR-5   moderate  A full round's 32 products did not fit a    Every S-box issues as one unit with one     assertion in issue_select (no slot
                 17-cycle reservation table.                 footprint; the table spans 12 cycles.       granted twice); ``test=workload``
DR-6   moderate  With S = 1 and an 8-chunk window the        Window of 12 chunks (16 since R3-1); 36     ``test=throughput_s2``
                 rate lands above 36 cycles.                 cycles held for 2 <= S <= 6 at L = 8.
DR-7   moderate  In the revised rule a leaf that became      The timer counts while a leaf waits; the    ``test=leaf_wait`` and the other runs of
                 ready just after the timer wrapped waited   aging flops set at 52 (44 with one lane);   the revision's bench (wait assertion in
                 past 71 cycles.                             compressions blocked while any aging flop   ``issue_select``); ``make leaf-wait`` at
                                                             is set.                                     both lane counts
DR-8   moderate  Pending words addressed by {level[3:0],     Words 0 to 31 for in-chunk levels, 32 to    ``test=deep``; assertion on u_pending's
                 slot} let a merger job at level 16          47 for the pairs of up to 8 jobs.           address map
                 overwrite level-0 digests.
DR-9   moderate  A synchronous reset on every flop costs     Only control and valid state is reset.      first synthesis cell counts in runs/;
                 about 7,700 cells at the top and over                                                   four-state reset simulation
                 2,000 per core.
DR-10  minor     The SRAMs' 50 ps hold against a scan        SRAM clock pins on an early branch, about   partition hold report at FF after the
                 flop's 42 ps clock-to-output: about 485     50 ps ahead of the registers.               clock tree (layout of commit aedd867):
                 inputs per core miss hold.                                                              memory clocks lead the registers by 36
                                                                                                         to 40 ps at FF and 54 to 59 ps at SS;
                                                                                                         205 endpoints under 0 before repair,
                                                                                                         none at a memory pin; 544 hold buffers
                                                                                                         at the tree, 187 more at global route
=====  ========  ==========================================  ==========================================  ===========================================

Second review
-------------

=====  ========  ==========================================  ==========================================  ===========================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================================
R2-1   serious   The plan did not say which unit gets a      A digest whose sibling is pending is        ``test=backpressure`` (node_ready
                 free context. After a node-stream stall,    compressed at once on the context that      stalls); ``test=pending_wait`` (a context
                 four leaves could hold every context with   holds it, so it needs no free context and   waits for its pending word and the tree
                 digests that had no pending word, while     no pending word. Only unmatched digests     completes); assertion on the pending map
                 the pairs that would free the words         are stored. Finishing contexts are served
                 needed a context: the core hung.            one a cycle, so siblings cannot miss each
                                                             other.
R2-2   moderate  In the revised rule, with two waiting       Compressions are blocked until every        ``test=leaf_wait`` of the revision's bench;
                 leaves, compressions resumed once the       aging flop is clear, and the timer          ``make leaf-wait`` (57 cycles, and 117
                 first aged leaf issued, and the second      restarts when the flops are set.            with the weaker rule); the model's wait
                 leaf waited about 108 cycles.                                                           bound
=====  ========  ==========================================  ==========================================  ===========================================

Later change
------------

The row tile and the chunk window were changed after the first full-size runs, and the change was checked the same
way, with its failing case worked through the bench and the reference model.

=====  ========  ==========================================  ==========================================  ===========================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================================
R3-1   serious   At S = 2 and L = 8 the block gave 39.5      The tile holds two chunks where they fit,   ``test=throughput_s2`` (35.36);
                 cycles a permutation against 36. The tile   with a tile credit per slot returned in     the merger model's peak (21 of 24 at
                 held one chunk, so a core idled 21% of the  fill order; the window grows to 16 chunks,  n - S = 14) and its overflow assertion;
                 time behind the in-order deal; with two     which the merger's pair bookkeeping         the tile's slot assertions
                 slots the 12-chunk window then held the     already covers. Two slots alone gave 39.34
                 distributor for 13,925 of 15,100 cycles.    and a wider window alone 39.53.
=====  ========  ==========================================  ==========================================  ===========================================

Layout review
-------------

The first pass of both levels to GDS, with the whole sign-off on each and the flat checks, found these faults in
the implementation. Each fix is in the flow or the constraints; none needed an RTL change.

=====  ========  ==========================================  ==========================================  ===========================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================================
L-1    moderate  Flat, ``u_core1``'s port registers were     A stage after routing measures each tap on  ``make clock-report`` and
                 clocked 28 ps ahead of the top's registers  extracted wires and resizes or adds the     ``make check-flat`` (tap skew at most
                 at its tap (tap skew 48.7 ps against 30).   buffer at each partition's clock pin        25.4 ps); ``runs/corowa_mtb-clock-taps.rst``
                 The tree aimed at the view's longest path,  (``flow/eco.tcl``).
                 and routing moved the pins 23 to 32 ps.
L-2    moderate  The nets out of the west end (2,716 on one  The strip over the partitions is 40 um      the global-route overflow check of
                 placement) overflowed the 2,381 tracks of   high, 50 um with the channel, about 2,980   ``make flow-ci``;
                 the strip at its exit.                      tracks.                                     ``runs/corowa_mtb-west-end.rst``
L-3    minor     Scan chain 0 ended on the first stage of    The first stages of both handshake          sign-off ``crossings``; ``make
                 the register port's request synchronizer,   synchronizers stay out of scan.             scan-corowa_mtb``
                 which must feed its second stage alone.
L-4    minor     The scan hop from ``u_core1`` to            False path through the partitions'          ``make equivalence-mtb_core`` with
                 ``u_core2`` was timed at 909 ps in the      ``scan_in`` in the functional mode; the     ``scan_en`` low; the shift mode's timing
                 functional mode and missed by 7 ps flat.    partition's state does not depend on it
                                                             while ``scan_en`` is low.
L-5    minor     Each memory clock buffer and the net it     The nets are named ``NAME_clock_net_K``.    sign-off ``rtl``, ``equiv``, ``power``,
                 drove had one name, so the netlist could                                                ``ir`` and ``parasitics``
                 not be read by the sign-off's checks.
L-6    minor     44 of the top's input ports reached logic   After the placement repairs, a buffer       sign-off ``electrical``
                 with no buffer between.                     behind each input that still reaches
                                                             logic, placed by its port.
L-7    moderate  The stacked vias from the top's M5 straps   M6 straps (0.288 um, 10.8 um pitch) join    sign-off ``drc`` and ``ir``;
                 to M8 draw M6 1.6 um tall and V6 cuts 34    the M5 straps to the M7 straps through      ``runs/corowa_mtb-grid-m6.rst``
                 nm apart (24,229 DRC markers).              small arrays; the M5 straps widen to
                                                             0.216 um. No stack from M5 to M8 remains.
L-8    serious   A job's word write in a node's act step     The node waits in its act step, unsent,     ``make formal-compress_unit`` (order and
                 sent the node without its store; the round  for the cycle that the write holds the      age proofs, 16-cycle bounded run)
                 robin then served a younger pair of the     memory, and goes out with its store or
                 same word, and the older node's retry       read (RTL change after freeze).
                 waited on it (``wait_on_older_pair``).
=====  ========  ==========================================  ==========================================  ===========================================
