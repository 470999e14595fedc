mtb_core and corowa_mtb: port buffers
======================================

The first whole sign-off of the partition failed its electrical check on two input ports, ``in_valid`` and
``node_ready``, which met logic with no buffer between. Synthesis put a buffer at every port, and the placement
repair took out those two where they did not pay.

The partition's place stage now buffers every input port (``buffer_ports -inputs``) and tells the repairs to keep
the ports' buffers. The outputs leave through the inverter behind each flop. In the routed partition every input
port drives one buffer, and the partition still meets timing.

The top got the same at first and lost on both counts. Told to keep the ports' buffers, the repairs left the
inverters at the node outputs at their synthesized size, and one output missed by 75 ps on the global routes,
so detailed routing did not start; with the buffers alone, the nets out of the west end overflowed its exit
(``corowa_mtb-west-end.rst``). The top adds no port buffers, and whether sign-off accepts its inputs is open.

==========================================  ===============  ============  =========  ===========================
Run                                         setup SS (ps)    hold FF (ps)  SLVT       inputs without a buffer
==========================================  ===============  ============  =========  ===========================
partition, before                           +24.1            +6.1          21.1%      2 (found by sign-off)
partition, input buffers kept               +28.1            +6.3          26.2%      0
top, input buffers kept (global routes)     -74.7            +5.3          -          -
top, input buffers (global routes)          overflow         -             -          -
top, none                                   +0.03            +6.0          7.4%       not counted
==========================================  ===============  ============  =========  ===========================
