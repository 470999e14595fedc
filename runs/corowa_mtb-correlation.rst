corowa_mtb: flow check against sign-off
=======================================

On the top's final layout of commit c4d8aa7 the flow's last timing check (``flow/check.tcl``,
``checks_func.txt``) met setup at SS by +1.60 ps, where the top's second whole sign-off read +23.16 ps. Both
had the same worst path, from ``u_arbiter.node_data[24]`` to the output ``node_data[24]``, and the same data
path within 2 ps. The flow check's report of that path, in ps (``check_func.rpt``, SS):

.. code-block:: text

      0.00    0.00   clock clk_core (rise edge)
    617.07  617.07   clock network delay (propagated)
      0.00  617.07 ^ u_arbiter.node_data[24]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
      7.98 1003.40 ^ node_data[24] (out)
           1003.40   data arrival time
    909.00  909.00   clock clk_core (rise edge)
    525.72 1434.72   clock network delay (propagated)
    -27.00 1407.72   clock uncertainty
     52.29 1460.00   clock reconvergence pessimism
           1460.00 ^ u_merger.entry_pair[126]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -455.00 1005.00   output external delay
           -1003.40   data arrival time
              1.60   slack (MET)

Sign-off's report of the same path, in ns (``timing/func/SS/setup.rpt``):

.. code-block:: text

                                 0.0000    0.0000   clock clk_core (rise edge)
                       0.0408    0.0018    0.6547 ^ u_arbiter.node_data[24]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
                       0.0607    0.0082    1.0393 ^ node_data[24] (out)
                                           1.0393   data arrival time
                                 0.9090    0.9090   clock clk_core (rise edge)
                       0.0349    0.0014    1.5445 ^ u_merger.entry_digest[2018]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0270    1.5175   clock uncertainty
                                 0.0000    1.5175   clock reconvergence pessimism
                                -0.4550    1.0625   output external delay
                                           1.0625   data required time
                                           1.0625   data required time
                                          -1.0393   data arrival time
                                           0.0232   slack (MET)

Cause
-----

The SDC gives the node outputs 455 ps against a reference register, the one nearest the mean clock arrival.
The two timers count from that register differently. Sign-off's timer takes its late arrival for setup (635.5
ps at ``entry_digest[2018]``) with no credit for the clock path that it shares with the launching register. The
router's timer, which the flow check runs in, takes its early arrival (525.7 ps at ``entry_pair[126]``) and adds
that credit (52.3 ps), and for hold it takes the late arrival less the credit. Read in the router's timer with
sign-off's own SPEF, the path gives -1.69 ps. The late arrivals of the two reference registers differ by only
0.5 ps there, so the registers chosen are not the cause. The difference in treatment is 24.3 ps, and the
extraction is the other 3.3 ps.

The router's extraction gives the clock tree about 6% less delay than sign-off's (launch clock at 617.1 ps
against 654.8 ps). Total resistance and capacitance of each net agree within 1 to 2%, but sign-off's extraction
merges long straight wires into single resistors and hangs their coupling at one end, so its wire delays are
longer. The router's extraction has no setting that matches this (``-max_res`` and older extraction versions
were tried). Inputs and paths between registers are timed alike by both timers.

Fix
---

``flow/check.tcl`` keeps the SDC's output delays that have a reference pin and, at each corner, sets them again
against the ideal clock edge, less the reference register's late arrival (setup) or early arrival (hold) at
that corner, which is how sign-off times them. Flat timing (``flow/flat.tcl``) does the same. No constraint
file and no stage of either level changed.

Results
-------

Worst slack in ps on the same layout, functional mode. "On sign-off's SPEF" is the changed check with the
SPEF of the sign-off run read in its place.

=================================  =========  ============  ===========  ====================
Figure                             Sign-off   Flow before   Flow after   On sign-off's SPEF
=================================  =========  ============  ===========  ====================
setup at SS, all paths             +23.16     +1.60         +23.29       +22.64
``node_data[24]`` setup at SS      +23.16     +1.60         +25.72       +22.64
``node_data[21]`` setup at SS      +37.64     +11.18        +25.48
``row_entry[78]`` setup at SS      +28.01     +24.29        +24.29       +28.07
``row_entry[83]`` setup at SS      +28.40     +23.29        +23.29       +28.45
hold at SS                         +23.06     +23.17        +23.17       +23.08
setup at FF                        +205.67    +192.21       +205.38
hold at FF                         +7.27      +7.32         +7.32
=================================  =========  ============  ===========  ====================

Over the 49 endpoints with setup slack under 40 ps at SS, the changed check reads on average 4.3 ps below
sign-off, from 12.2 ps below (``node_data[21]``) to 2.6 ps above (``node_data[24]``). On sign-off's SPEF all of
them agree within 0.5 ps, and hold agrees within 0.7 ps. The worst slack now agrees within 0.2 ps, partly by
chance, since the worst path differs (``row_entry[83]`` in the check, ``node_data[24]`` in sign-off).

The shift mode moved by nothing. Its worst setup at SS, the register port's bounded path into
``u_reg_port.core_rdata[23]``, reads +203.61 in the check and +215.64 in sign-off, all of it from the
extraction. The partition's own check is unchanged in the functional mode (+28.10 at SS, an inner path) and
moved from +5,592.37 to +5,612.47 at SS in shift.

Not done
--------

The extraction difference stays: the check still reads near-critical paths a few ps either side of sign-off,
up to 12 ps on single paths. The partition's sign-off was not compared path by path. The top's repair stages
still time outputs with the router's own treatment, so they see the node outputs about 24 ps worse than
sign-off does.
