mtb_core: repair effort and the SLVT share
==========================================

With the memories moved apart, the placement repair at its default price of area stopped 25 ps short of the
clock on the external layer's adders, with room to spare in the rows, and the miss after the clock tree grew to
47 ps (``place.rpt`` and the clock stage's log)::

    corner default: setup -25.09 hold -9.64
    endpoints failing setup 86, hold 67
    ...
    u_engine.g_internal_two_cycles.u_linear.u_external.out0_q[1][43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1175.34 1222.54  -47.20 (VIOLATED)

The repairs now may spend 10% of area on 1% of the period (``area_per_period`` in ``setup.tcl``). The placement
then met its 15 ps margin, but the repair bought the time with SLVT cells, and the routed partition had 31.0% of
them against the limit of 28%. ``limit_slvt`` now follows each setup repair: it gives SLVT cells with 40 ps of
slack or more their LVT twin, 500 at a time and timed again after each round, until SLVT is 26% of the cells.
One round of 4,573 swaps at a 30 ps margin had left setup at -15 ps; in rounds of 500 the same share cost 14 ps
of the 21 ps in hand.

==========================================  ==========  ==========  ========  ======
Run                                         place WNS   final WNS   hold FF   SLVT
==========================================  ==========  ==========  ========  ======
default area per period                     -25.1 ps    (not run)   -         16.1%
area per period 10                          +30.5 ps    +17.2 ps    +7.3 ps   31.0%
area per period 10 and the SLVT limit       +17.9 ps    +34.2 ps    +8.2 ps   25.7%
==========================================  ==========  ==========  ========  ======

WNS is at SS and hold at FF; the final figures are on extracted parasitics.
