corowa_mtb: partition pins on the tracks
========================================

The first detailed route of the top stopped before it began: the router found no access point for any of the
2,892 pins of the six partitions (482 each), from ``u_core0/credit_tile`` on.

The partitions stood at x = 80 + k (w + 10) um, and neither 80 um nor the partition's width is a whole number of
M5 pitches (48 nm), so the partition's M5 pins, which lie on its own tracks, fell between the top's. Each
partition now starts on a whole number of M5 pitches; the channels differ from 10 um by less than a pitch.
