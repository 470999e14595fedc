mtb_core: stacked memories and the router
=========================================

The first detailed route of the partition, on the floorplan with the stacked memories abutting, ended with two
M4 spacing markers that the router could not mend, one at each stacked pair::

    violation type: Metal Spacing
        srcs: net:_3200_ inst:u_row_tile.u_tile0.u_macro
        bbox = (16.6960, 42.0000) - (16.7200, 42.0480) on Layer M4
    violation type: Metal Spacing
        srcs: net:u_engine._2409_ inst:u_compress_unit.u_pending.u_macro
        bbox = (177.8650, 46.8000) - (177.9740, 46.8480) on Layer M4

The lowest pins of the upper memory (``rd_out[0]`` at 48 nm above its edge) face the obstruction of the lower one
closer than the M4 spacing, so every wire into them breaks the rule. A gap of 0.54 um (two rows) between the
memories of a column then stopped detailed routing at the start, with no access point for 277 pins: the upper
memories' M4 pins were off the M4 tracks, whose pitch is 48 nm. The gap is now 0.576 um, 12 M4 pitches.

=============================  ==============  ================  ================
Gap                            Router markers  Pins not reached  Stage reached
=============================  ==============  ================  ================
0 (abutting)                   2               0                 route
0.54 um                        -               277               route (stopped)
0.576 um                       0               0                 final
=============================  ==============  ================  ================

The gap also holds at the east column, where u_rc stands on u_pending.
