Runs
====

Each row is a run that decided something, in order. Figures are from the last stage reached: WNS and TNS of
setup at SS, the worst hold at FF, the global route's overflow, the router's markers, and the cell area of the
level without its memories or partitions, in um2. Each record holds the cause and the fix.

========================================  ===================================  ==============  ========  ========  =======  ============  ===  ==========
Run                                       Record                               Stage           WNS (ps)  TNS (ps)  Hold FF  Overflow      DRC  Area (um2)
========================================  ===================================  ==============  ========  ========  =======  ============  ===  ==========
mtb_core, memories abutting               ``mtb_core-memory-gap.rst``          route           +27.4     0         +4.1     0             2    -
mtb_core, 0.54 um gap                     ``mtb_core-memory-gap.rst``          route, stopped  -         -         -        0             -    -
mtb_core, tree aimed at FF only           ``mtb_core-memory-branch.rst``       cts             -0.1      -         +6.1     -             -    -
mtb_core, default area price              ``mtb_core-vt-mix.rst``              cts             -47.2     -5,348    +2.4     -             -    12,551
mtb_core, area price 10                   ``mtb_core-vt-mix.rst``              final           +17.2     0         +7.3     0             0    12,876
mtb_core, SLVT limit                      ``mtb_core-vt-mix.rst``              final           +34.2     0         +8.2     0             0    13,137
corowa_mtb, first tree                    ``corowa_mtb-clock-tree.rst``        cts             -81.0     -         -114.2   -             -    -
corowa_mtb, first spine stage free        ``corowa_mtb-west-end.rst``          groute          -         -         -        1,004 gcells  -    -
corowa_mtb, LVT tree                      ``corowa_mtb-clock-tree.rst``        groute          -83.2     -18,899   -50.3    0             -    -
corowa_mtb, SLVT tree                     ``corowa_mtb-partition-tracks.rst``  route, stopped  -14.6     -         -5.5     0             -    -
mtb_core, first whole sign-off            ``mtb_core-signoff-1.rst``           sign-off        +35.4     -         +8.1     -             0    -
mtb_core, SLVT tree, pin in the middle    ``mtb_core-memory-branch.rst``       final           +24.1     0         +6.1     0             0    12,818
corowa_mtb, branch in the views           ``corowa_mtb-clock-tree.rst``        final           +4.8      0         +6.0     0             0    -
corowa_mtb, branch out of the views       ``corowa_mtb-clock-tree.rst``        final           +12.1     0         +6.2     0             0    9,887
mtb_core, input buffers kept              ``mtb_core-port-buffers.rst``        final           +28.1     0         +6.3     0             0    12,797
corowa_mtb, input buffers kept            ``mtb_core-port-buffers.rst``        route, stopped  -74.7     -         +5.3     0             -    -
corowa_mtb, input buffers                 ``corowa_mtb-west-end.rst``          groute          -         -         -        overflow      -    -
corowa_mtb, no port buffers               ``mtb_core-port-buffers.rst``        final           +0.03     0         +6.0     0             0    10,010
corowa_mtb, strip 30 um, new scan         ``corowa_mtb-west-end.rst``          groute          -         -         -        2,716 nets    -    -
corowa_mtb, tap stage (trial)             ``corowa_mtb-clock-taps.rst``        final           +1.5      0         +6.1     0             0    -
corowa_mtb, strip 40 um, tap stage        ``corowa_mtb-clock-taps.rst``        final           +6.3      0         +6.3     0             0    9,503
mtb_core, second whole sign-off           ``mtb_core-signoff-2.rst``           sign-off        +39.5     -         +6.3     -             0    -
corowa_mtb, first whole sign-off          ``corowa_mtb-signoff-1.rst``         sign-off        +11.2     -         +5.4     -             -    -
corowa_mtb, input buffers by the ports    ``corowa_mtb-west-end.rst``          final           +5.1      0         +7.0     0             0    9,608
corowa_mtb, second whole sign-off         ``corowa_mtb-signoff-2.rst``         sign-off        +23.2     -         +7.3     -             0    9,612
mtb_core, third whole sign-off            ``mtb_core-signoff-3.rst``           sign-off        +39.5     -         +6.3     -             0    12,734
corowa_mtb, grid vias at 78 nm (trial)    ``corowa_mtb-grid-vias.rst``         final           +3.6      0         +6.7     0             0    9,252
corowa_mtb, check with sign-off timing    ``corowa_mtb-correlation.rst``       check           +23.3     0         +7.3     -             -    -
mtb_core, revision ECO                    ``mtb_core-revision-eco.rst``        final           +18.3     0         +6.3     -             0    12,813
mtb_core, revision ECO, rebuilt base      ``corowa_mtb-revision-top.rst``      final           +10.7     0         +6.5     -             0    12,876
corowa_mtb, revised top                   ``corowa_mtb-revision-top.rst``      check           +9.2      0         +6.1     -             0    9,278
corowa_mtb, M6 straps of 0.288 um         ``corowa_mtb-grid-m6.rst``           final           +35.5     0         +6.4     0             0    9,308
corowa_mtb, same grid, rebuilt partition  ``corowa_mtb-grid-m6.rst``           groute          -         -         -        169%          -    -
mtb_core, compression-unit change         ``rebuild-compress-unit.rst``        final           +30.8     0         +6.5     0             0    12,862
mtb_core, outline frozen (reverted)       ``rebuild-compress-unit.rst``        final           -         -         -        0             0    -
corowa_mtb, on the frozen outline         ``rebuild-compress-unit.rst``        groute          -54.8     -119.5    +6.6     0             -    -
corowa_mtb, M6 straps of 0.16 um          ``corowa_mtb-grid-m6.rst``           final           +8.8      0         +6.5     0             0    9,278
mtb_core, fourth whole sign-off           ``mtb_core-signoff-4.rst``           sign-off        +37.6     -         +6.3     -             0    12,862
mtb_core, outline frozen                  ``outline-freeze.rst``               final           +25.6     0         +6.4     0             0    13,015
corowa_mtb, two global-route rounds       ``outline-freeze.rst``               final           +14.2     0         +6.1     0             0    9,786
mtb_core, skew bound 15 ps (trial)        ``outline-freeze.rst``               final           +25.7     0         +5.8     0             0    -
corowa_mtb, on that partition (trial)     ``outline-freeze.rst``               groute          -         -         -        165%          -    -
mtb_core, fifth whole sign-off            ``mtb_core-signoff-5.rst``           stopped         +32.6     -         +6.2     -             -    -
mtb_core, scan enable buffer              ``mtb_core-signoff-5.rst``           electrical      +32.6     -         +6.2     -             -    -
mtb_core, revision ECO, frozen outline    ``outline-freeze.rst``               final           +21.2     0         +6.4     -             0    -
corowa_mtb, third whole sign-off          ``corowa_mtb-signoff-3.rst``         sign-off        +17.4     -         +6.6     -             0    9,790
corowa_mtb, entrance blockage             ``corowa_mtb-exit-taps.rst``         final           +9.8      0         +6.1     0             0    -
mtb_core, skew bound 15 ps, scan fix      ``corowa_mtb-exit-taps.rst``         final           +25.7     0         +8.0     0             0    -
corowa_mtb, on that partition             ``corowa_mtb-exit-taps.rst``         final           +8.9      0         +8.6     0             0    -
mtb_core, sixth whole sign-off            ``mtb_core-signoff-6.rst``           sign-off        +32.2     -         +7.7     -             0    12,802
corowa_mtb, fourth whole sign-off         ``corowa_mtb-signoff-4.rst``         sign-off        -2.0      -2.6      +8.4     -             0    9,860
corowa_mtb, grid astride, port ECO        ``corowa_mtb-grid-ports.rst``        final           +3.3      0         +6.2     0             0    9,566
corowa_mtb, fifth whole sign-off          ``corowa_mtb-signoff-5.rst``         sign-off        +22.1     -         +6.2     -             0    9,570
mtb_core, pairs served oldest first       ``mtb_core-signoff-7.rst``           final           +31.0     0         +6.8     0             0    -
mtb_core, seventh whole sign-off          ``mtb_core-signoff-7.rst``           sign-off        +36.8     -         +6.7     -             0    12,988
mtb_core, registered pair order           ``mtb_core-signoff-7.rst``           final           +18.7     0         +6.5     0             0    -
mtb_core, eighth whole sign-off           ``mtb_core-signoff-7.rst``           sign-off        +26.0     -         +6.3     -             0    12,763
mtb_core, revision ECO, flop put back     ``mtb_core-signoff-7.rst``           final           +16.4     0         +6.5     -             0    -
corowa_mtb, synchronized reset flags      ``corowa_mtb-signoff-6.rst``         final           +23.2     0         +6.2     0             0    -
corowa_mtb, sixth whole sign-off          ``corowa_mtb-signoff-6.rst``         sign-off        +28.0     -         +5.9     -             0    9,648
mtb_core-eco, first whole sign-off        ``mtb_core-eco-signoff-1.rst``       sign-off        +25.1     -         +6.3     -             0    12,778
corowa_mtb-eco, first whole sign-off      ``corowa_mtb-eco-signoff-1.rst``     sign-off        +28.0     -         +5.9     -             0    9,648
corowa_mtb-eco, second whole sign-off     ``corowa_mtb-eco-signoff-1.rst``     sign-off        +28.0     -         +5.9     -             0    9,648
mtb_core-eco, third whole sign-off        ``mtb_core-eco-signoff-1.rst``       sign-off        +25.1     -         +6.3     -             0    12,778
corowa_mtb-eco, third whole sign-off      ``corowa_mtb-eco-signoff-1.rst``     sign-off        +28.0     -         +5.9     -             0    9,648
mtb_core, ninth sign-off, clean           ``clean-checkout-signoff.rst``       sign-off        +26.0     -         +6.3     -             0    12,763
corowa_mtb, seventh sign-off, clean       ``clean-checkout-signoff.rst``       sign-off        +28.0     -         +5.9     -             0    9,648
mtb_core, tenth whole sign-off            ``reset-flag-signoff.rst``           sign-off        +26.0     -         +6.3     -             0    12,763
corowa_mtb, reset flag, on scan           ``reset-flag-signoff.rst``           final           +13.3     0         +6.4     0             0    -
corowa_mtb, reset flag off scan           ``reset-flag-signoff.rst``           final           +2.5      0         +6.3     0             0    -
corowa_mtb, sign-off, IR drop failed      ``reset-flag-signoff.rst``           ir, stopped     -         -         -        -             -    -
corowa_mtb, M5 pair at 73.7 um            ``reset-flag-signoff.rst``           groute          -46.3     -770      -18.5    0             -    -
corowa_mtb, M5 pair at 70.4 um            ``reset-flag-signoff.rst``           final           +28.4     0         +6.7     0             0    -
mtb_core-eco, fourth whole sign-off       ``reset-flag-signoff.rst``           sign-off        +25.1     -         +6.3     -             0    12,778
corowa_mtb, eighth whole sign-off         ``reset-flag-signoff.rst``           sign-off        +29.5     -         +6.5     -             0    9,952
corowa_mtb-eco, fourth whole sign-off     ``reset-flag-signoff.rst``           sign-off        +29.5     -         +6.5     -             0    9,952
========================================  ===================================  ==============  ========  ========  =======  ============  ===  ==========

A dash is a figure that the run did not reach or that was not kept.
