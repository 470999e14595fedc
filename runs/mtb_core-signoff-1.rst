mtb_core, first whole sign-off
==============================

The first whole run of the sign-off command on the partition, made on the routed layout of the flow at commit
dfbe135 (the RTL before the two-slot tile and the assertion guards), with ``signoff run signoff/mtb_core.toml -j 4``.
It took 82 minutes. Its purpose was to see every class of violation at once.

======================  =========  ==========================================================================
Check                   Verdict    Figure or cause
======================  =========  ==========================================================================
slack                   pass       setup +35.4 ps at SS, hold +8.1 ps at FF, both modes
clocks                  pass       skew 20.6 ps, latency 292 ps, clock slew 27.8 ps at TT
ir                      pass       0.76% static drop against the partition's 1.0% (5.3 mV)
power                   pass       70.0 mW on the workload, 28.4 mW of it the four memories
routing, placement      pass       no router marker; utilization 70.9%
grid, macros, sdc,      pass
constrained,
exceptions, equiv,
crossings, structure
bench                   open       throughput_s2 at 39.53 cycles a permutation (since fixed)
coverage, mutants       fail       could not run while throughput_s2 failed
gatesim                 fail       node_buffer's overflow assertion fired before the pipelined reset
rtl                     fail       1,242 registers of the external layer and lanes unmatched
electrical              fail       45 pins at 0.3287 ns slew against 0.32; in_valid and node_ready unbuffered
drc, lvs                fail       the GDS did not hold the database's fill and wiring (GDS written before
                                   fill); no deck marker beyond the 11 rules that stock blocks break
record                  fail       no row yet in runs/signoff.csv
======================  =========  ==========================================================================

Lines from the report::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 45 pins over; worst rebuffer24/A 0.3287 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: in_valid, node_ready
    FAIL  rtl          5 of 6 items passed
            fail registers: 1242 of 11230 registers' next states differ from the RTL:
            u_engine.g_internal_two_cycles.u_linear.u_external.ext_out[128], ...
    FAIL  gatesim      0 of 18 items passed
            %Error: node_buffer.sv:40: Assertion failed in
            corowa_mtb_tb.dut.u_arbiter.g_stage[1].g_inner.u_stage.u_core_buffer.no_overflow

Fixes that followed: the assertions now wait for the pipelined reset (commit e8df81b; all nine bench runs pass
from a random start), and the S = 2 figure came back to 35.36 with the two-slot tile and the 16-chunk window. The
GDS order, the port buffers and the slew margin are flow work; the rtl failure needs the equivalence proof of the
trimmed registers before they can be listed as retimed. None of these was rerun in this session.
