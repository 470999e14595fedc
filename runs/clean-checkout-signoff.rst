Base revision from a clean checkout
===================================

Both levels of the base revision were built and signed off from a clean checkout of main, with an empty build
folder, to show that the committed files alone give the signed-off result.

``make all THREADS=6`` at commit 461be9c rebuilt both levels from synthesis through GDS, with the partition's
views and the layout checks, from 18:52 to 19:23 beside another level's sign-off. Its final DEFs, synthesized
and final netlists and SPEF files are byte-identical to those of the project's build folder, on which the
partition's eighth and the top's sixth whole runs had passed (``mtb_core-signoff-7.rst``,
``corowa_mtb-signoff-6.rst``).

The checkout was then moved to commit b6a0ff9, which adds ``+test=pending_pulses`` to the partition's bench and
changes no input of the layout, and ``make signoff-mtb_core signoff-corowa_mtb SIGNOFF_JOBS=8`` ran both whole
sign-offs in that folder without ``--record``, so that the record check compares their figures with
``runs/signoff.csv``.

The partition's ninth whole run, from 20:51 to 21:33::

    PASS  bench        14 of 14 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  lvs          7 of 7 items passed, 364 s
    PASS  slack        36 of 36 items passed, 401 s
    PASS  drc          3 of 3 items passed, 1929 s
    PASS  gatesim      22 of 22 items passed, 2079 s
    PASS  mutants      2 of 2 items passed, 2139 s
    PASS  power        3 of 3 items passed, 2325 s
    PASS  ir           2 of 2 items passed, 2476 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mtb_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the recorded ones (setup +26.0 ps at SS, hold +6.3 ps at FF, 69.30 mW, 35.55 cycles a
permutation). The mutant check caught 29 of 30 mutants (mutant 20 by ``+test=pending_pulses``) and 16 of 20
control mutants, and coverage read 99.5% of lines and 98.5% of branches. Gate simulation ran the eleven runs on
both netlists.

The top's seventh whole run, in the same folder, from 21:33 to 22:56::

    PASS  bench        14 of 14 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  gatesim      20 of 20 items passed, 307 s
    PASS  crossings    7 of 7 items passed, 391 s
    PASS  mutants      2 of 2 items passed, 951 s
    PASS  lvs          7 of 7 items passed, 2869 s
    PASS  power        4 of 4 items passed, 3109 s
    PASS  drc          3 of 3 items passed, 3309 s
    PASS  slack        42 of 42 items passed, 3358 s
    PASS  ir           2 of 2 items passed, 4584 s
    PASS  routing      5 of 5 items passed, 4940 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS corowa_mtb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the recorded ones: setup +28.0 ps at SS, hold +5.9 ps at FF, 441.6 mW, static drop 1.81% on
VDD (12.7 mV at ``u_arbiter.node_data[10]``) and 1.80% on VSS, 27 of 30 and 18 of 20 mutants, 99.7% of lines
and 98.8% of branches. The levels item read the partition's run above.

Not run from this checkout: the revision's levels (``make signoff-mtb_core-eco signoff-corowa_mtb-eco``) and the
project's own checks that ``make signoff`` runs after them (``own-checks``), for lack of time in the session. The
revision's whole runs were made in the project's build folder (``mtb_core-eco-signoff-1.rst``,
``corowa_mtb-eco-signoff-1.rst``).
