Release 1.1
===========

Release 1.1 of ``zambezi_pct`` is the layout of run signoff-21
(``runs/closure_classes.rst``, section Run signoff-21): a clean checkout of
commit b0698ee whose stages up to detailed route are those of trial grt-19
(commit 7151713), found up to date by content, with the hold ECO and
everything after it run at b0698ee. ``make signoff`` gave

.. code-block:: text

   SIGNOFF PASS zambezi_pct: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release bars and the hand-off views were then run in a clean checkout of
commit 6ad3af6 (which changes only documents and ``signoff/pending`` after
b0698ee), with the build of signoff-21 copied in. ``make finish`` found every
stage from synthesis to the picture up to date, and ``make views
VIEWS_RUN=signoff-21`` (4 threads) and ``signoff run signoff/zambezi_pct.toml
--release -j 6`` ran side by side. The release run took 34 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        51 of 51 items passed, 508 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 1209 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS zambezi_pct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views took 10 minutes; their check reported

.. code-block:: text

   abstract: 1881 pins (2 supplies), 13 layers blocked, 0 problems with the outline or the reading
   ss model: 1881 ports, 0 abstract pins without a port, 0 of the wrong kind, 0 warnings
   tt model: 1881 ports, 0 abstract pins without a port, 0 of the wrong kind, 0 warnings
   ff model: 1881 ports, 0 abstract pins without a port, 0 of the wrong kind, 0 warnings

Two of the project's own checks fail on this layout and stay in
``signoff/pending`` with their figures: the shift-group arrivals (SS gap from
group 1 to 2 191.8 ps against 200, span 966.0 ps against 900, tree spread
141.0 ps against 50) and the final utilization of the L (58.3% against at most
56%). The other own checks pass: clock report, chains, hold-buffer area
(4.46%), Vt mix (7.0% SLVT), shift IR, functional IR, the scan shift
simulation (16 of 16 chains) and the four-state reset simulation. The
release therefore meets the sign-off command's bars in full and the
specification except for those two items.

Deliverables
------------

The files are build results and are not committed. Each is rebuilt by the
command named, from commit 6ad3af6 or any later commit that leaves the flow's
inputs unchanged.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Built by
     - In release 1.1
   * - GDS, macros as named empty cells
     - ``make finish``
     - ``build/flow/6_final.gds``, ``build/views/zambezi_pct.gds``
   * - Final netlist and parasitics
     - ``make finish``
     - ``6_final.v`` (44,262 instances without fillers, taps and decaps),
       SPEF of 45,734 nets (one extraction rule set)
   * - Abstract
     - ``make views``
     - ``zambezi_pct.lef``: 152.28 × 152.28 µm, 1,881 pins, VDD and VSS
   * - Timing models
     - ``make views``
     - ``zambezi_pct_ss.lib``, ``_tt.lib``, ``_ff.lib``: 1,879 signal pins,
       3,158 arcs (582 clock to output, 1,287 setup, 1,285 hold) at 0.63,
       0.7 and 0.77 V; clock to output 523.9, 388.3 and 313.2 ps on average
       at the smallest load. Each corner was written in a session of its own.
   * - Constraints
     - ``make views``
     - the three mode constraints, and the constraints written out for each
       mode and corner
   * - Timing reports per mode and corner
     - ``make backend-reports``, ``make signoff``
     - ``build/flow/reports/timing_MODE_CORNER.txt`` and the sign-off command's ``timing/``
   * - IR-drop reports, both workloads, each rail
     - ``make signoff``
     - ``ir/VDD`` and ``ir/VSS`` of the sign-off command (1.35% and 1.97%),
       ``build/ownchecks/shift_ir.txt`` (0.29% and 0.32%)
   * - Shift-group arrivals at SS and FF
     - ``make shift-arrivals``
     - ``build/ownchecks/shift_arrivals_SS.txt`` and ``_FF.txt``
   * - Chain description
     - ``make scan-description``
     - ``doc/handoff/scan_chains.txt`` at commit 6ad3af6, equal to the
       placement's ``build/flow/scan_chains.txt`` of signoff-21 (compared
       byte for byte after its header line)
   * - Power sources of the sign-off run
     - ``scripts/power_sources.py``
     - ``signoff/zambezi_pct.power.toml`` at commit 6ad3af6
   * - Manifest
     - ``make views``
     - ``build/views/views.txt``, naming commit 6ad3af6 and run signoff-21

Worst setup path
----------------

The worst setup path at func SS is again the write-back address into the
clock gate enable of a CAM entry, +13.7 ps (data path from the sign-off
command's ``timing/func/SS/setup.rpt`` of the release run, the clock tree
left out):

.. code-block:: text

                    0.0202    0.0006    0.3170 ^ u_ingress.wb_q_addr[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    2.1454    0.0385    0.0705    0.3875 v u_ingress.wb_q_addr[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2   13.4223    0.0705    0.0489    0.4364 v place4000/Y (BUFx2_ASAP7_75t_L)
     4   10.9121    0.1482    0.1024    0.5388 ^ _53479_/Y (INVx1_ASAP7_75t_L)
    17   37.3498    0.1096    0.0786    0.6174 ^ place3535/Y (BUFx5_ASAP7_75t_L)
     ...
     1   10.3065    0.0984    0.0704    1.2778 v _50853_/Y (AO21x1_ASAP7_75t_L)
                    0.0994    0.0060    1.2838 v u_cam.g_entry[18].u_wb_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                                        1.2975   data required time
                                        0.0137   slack (MET)

Congestion and route
--------------------

Global route left no overflowed edge (``congestion markers 0``), detailed
route and the three ECO rounds ended with no router violation and no antenna
violation, and the sign-off command measured 510 mm of wire. The drop per
tile and the picture are in the README.

Changes from release 1.0
------------------------

Release 1.0 (signoff-12) was not signed off: hold, the VSS drop, the clock
slew at TT, the shift arrivals and the utilization were open. Release 1.1
meets hold in every mode and corner (+2.7 ps), the drop (1.97% on VSS) and
the clock slew (56.07 ps), and its layout differs in the supply grid (M9 straps
moved, so the bump feed points of the supply pins moved with them, see
*Zambezi-PCT integration notes*, section Supplies), the clock trees and the
hold ECO. Pins, pin positions and the outline are unchanged: the abstracts of
both releases give 1,881 pins on a 152.28 µm square less the notch.
