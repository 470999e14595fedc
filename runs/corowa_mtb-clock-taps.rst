corowa_mtb: clock taps balanced after routing
=============================================

The spine and merge registers at each partition's tap must be clocked within 30 ps of the partition's port
registers. The flat clock report (``make clock-report``) on the layout of commit 0466897 gave tap skews up to
48.7 ps, at ``u_core1``. Two causes were found. The clock stage aims each partition's clock pin at the view's
longest inner tree path, which lies about 6.5 ps past the port registers at SS (port registers 152.9 to 159.3 ps
after the pin, longest path 162.5 ps), and even on its own estimates it left the pins 9 ps early to 10 ps late
against the tap. Routing then moved the pins 23 to 32 ps earlier and the tap registers only 13 to 28 ps earlier:
the pins are fed almost wholly by the trunk, which is routed on M6 and M7 but estimated on M5. The tap registers'
spread also grew from about 16 ps to 31 to 38 ps.

A correction at the clock stage alone cannot hold through routing, so the top gets a stage after detailed
routing (``flow/eco.tcl`` with ``flow/corowa_mtb/taps.tcl``). On extracted wires, with the derates off, it
measures each tap against the port registers' clock window that ``flow/corowa_mtb/port_clock.tcl`` takes from
the partition's own extraction. It resizes the buffer that drives each partition's clock pin (each drives that
pin alone), inserts one buffer in front of the pin where resizing falls short, and makes the leaf buffers of
the earliest tap registers of late partitions smaller while no partition's skew grows. The touched nets are
routed again, and setup and hold are repaired on extracted wires. In the trial one buffer was added
(``u_core1_clk_delay``), eight were resized, and the repair added 18 buffers on data paths, since the moved
clocks had taken the scan hop from ``u_core1`` to ``u_core2`` to -18.4 ps at SS.

Flat tap skew in ps, from the trial in a build folder of its own:

==========  ======================  ======================
Partition   before, SS / FF         after, SS / FF
==========  ======================  ======================
u_core0     24.9 / 27.8             24.9 / 27.8
u_core1     48.7 / 47.4             17.9 / 26.4
u_core2     30.1 / 30.7             17.7 / 21.1
u_core3     19.2 / 20.6             17.6 / 19.9
u_core4     18.0 / 22.7             17.6 / 20.8
u_core5     24.8 / 30.0             17.5 / 19.8
==========  ======================  ======================

Top setup with the partition's view went from +0.03 to +1.52 ps at SS, hold stayed at +24.8 ps SS and +6.1 ps FF.
Flat setup at SS in the functional mode went from -29.00 ps (8 endpoints) to -8.30 ps (7); the misses left were
scan inputs between partitions and two ``node_data`` outputs at up to -2.83 ps. ``u_core0`` keeps 27.8 ps at FF,
2.2 ps under the bound, because the stage measures it 3.4 ps more kindly than the flat report and left it.

The scan hops between partitions are now a false path in the functional mode (see the constraints), since with
``scan_en`` low the partition's equivalence proof shows that nothing reads ``scan_in``; shift mode times them.
The trial's stage scripts were not seen to fail on a bad input; they stop with an error on a missing figure or an
empty register set. The figures of the full flow with this stage are in the results table of the flow document.
