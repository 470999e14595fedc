corowa_mtb: the grid's stacked vias
===================================

The top's second whole sign-off failed its DRC deck on the stacked vias that join the M5 straps over the top's
own cells to the M8 mesh (``corowa_mtb-signoff-2.rst``). Where a 0.12 um M5 strap crosses a 1.6 um M8 strap,
the stack drew M6 1.6 um tall, against the 0.64 um that M6.W.2 allows across its direction, and a V6 array of 24
rows and 2 columns at 66 nm pitch, 34 nm apart where V6.S.1-2-3 wants 45::

    fail rule/M6.W.2: 344 of 'Max. vertical width of M6 : 640nm' at (76.12, 144.54) in corowa_mtb ...
    fail rule/V6.S.1-2-3: 23885 of 'Min. spacing between V6 : 45nm' at (76.31, 147.97) in corowa_mtb ...

A trial flow, not committed, gave that connection a 78 nm cut pitch and at most four rows
(``add_pdn_connect -layers {M5 M8} -cut_pitch 0.078 -max_rows 4``). Each stack then holds 4 cuts on V5, V6 and
V7, against 48, 48 and 21 before. The trial was built in its own build folder from the same netlist, and judged
by sign-off runs limited to drc and to ir. The new vias moved placement and routing (60,891 cells at the top
against 62,370).

============================  ==========================  ==========================
Figure                        Flow of commit c4d8aa7      Trial, 4 rows at 78 nm
============================  ==========================  ==========================
DRC, M6.W.2 and V6.S.1-2-3    344 and 23,885 markers      none, on the same 476 windows
IR drop, VDD                  1.61%                       2.31% (16.2 mV)
IR drop, VSS                  1.85%                       2.48% (17.4 mV)
Setup at SS, own check        +1.60 ps                    +1.24 ps
Hold at FF, own check         +7.32 ps                    +6.19 ps
Flat tap skew, worst          28.1 ps (u_core5, FF)       28.9 ps (u_core2, SS)
Router markers                0                           0
============================  ==========================  ==========================

The deck passed, with no marker of a rule beyond those that stock blocks break too, but the drop rose over the
top's 2% limit, at the west end's east edge (``u_distributor._2290_`` at 72.5, 113.9 um), where the M5 straps
carry the west end's current down from M8 through those stacks alone. The stacks' cuts are now the grid's
narrowest point there, so the trial is not in the flow, and the DRC miss stays in the pending list.

A fix needs more via area between the mesh and the M5 straps within the M6 width limit: more stacks (M5 straps at
a finer pitch over the west end, or M6 straps joining M5 to the M7 straps), or several short stacks along each
crossing. None was tried. The trial's flow checks (``make flow-ci``, ``check-flat``, ``scan-corowa_mtb`` and
``early-corowa_mtb``) passed in its build folder.
