Release 1.3
===========

Release 1.3 of ``zambezi_pct`` is the layout of run signoff-33
(``runs/closure_classes.rst``, section Capture timing of core_rst_n): the
checkout of run signoff-32 (commit c2d477f) brought to commit 829bb6e, whose
stages up to the hold ECO were found up to date by content, with the shift
trim and everything after it run at 829bb6e on 8 threads. ``make signoff
SIGNOFF_RECORD=1 SIGNOFF_JOBS=6`` gave

.. code-block:: text

   SIGNOFF PASS zambezi_pct: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ended with exit code 0, every own check passing.

Release 1.3 differs from release 1.2 in two ways. In capture ``core_rst_n``
is timed against ``ahb_hclk`` as well as ``core_clk``, so that its paths
through the test-mode bypass into the AHB slave and the fabric
synchronizers' first stages have a hold check, and the flow constraints give
hold repair the same reference. The shift trim allows 1.0 ps of route shift
for each group when it chooses its cells.

The release bars, a second ``make signoff`` and the hand-off views were then
run in a clean checkout of commit 69665aa in the project's folder (which
changes only documents, the pictures and ``runs/signoff.csv`` after
829bb6e), with the build of signoff-33 copied in. ``make signoff
SIGNOFF_JOBS=4``, ``make views VIEWS_RUN=signoff-33 VIEWS_THREADS=4`` and
``signoff run signoff/zambezi_pct.toml --release -j 6`` ran side by side.

The release run took 57 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        51 of 51 items passed, 896 s
   PASS  drc          3 of 3 items passed, 1566 s
   PASS  mutants      2 of 2 items passed, 1667 s
   PASS  clocks       30 of 30 items passed, 3411 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS zambezi_pct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second ``make signoff``, in the project's folder so that the lock is
compared, ended with exit code 0 after 65 minutes:

.. code-block:: text

   SIGNOFF PASS zambezi_pct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   shift arrivals SS: pass
   shift arrivals FF: pass
   clock report func SS: pass
   clock report capture FF: pass
   vt mix: SLVT 6.2% of cells, at most 28%: pass
   hold buffers: 4.15% of cell area, under 8%: pass
   scan_shift_tb: PASS 16 chains, 733 shift cycles
   shift ir: pass
   func ir: pass
   check_chains: PASS
   check_floorplan: PASS
   reset_sim: PASS

The views took 13 minutes, on the manifest's commit 69665aa and run
signoff-33; their check reported

.. code-block:: text

   abstract: 1881 pins (2 supplies), 13 layers blocked, 0 problems with the outline or the reading
   ss model: 1881 ports, 0 abstract pins without a port, 0 of the wrong kind, 0 warnings
   tt model: 1881 ports, 0 abstract pins without a port, 0 of the wrong kind, 0 warnings
   ff model: 1881 ports, 0 abstract pins without a port, 0 of the wrong kind, 0 warnings

The project's own checks all pass on this layout, with the figures of
signoff-33:

.. list-table::
   :header-rows: 1

   * - Own check
     - Limit
     - Release 1.3
   * - Shift-group arrivals at SS
     - gaps of 200 ps or more, span of 900 ps or less, spread of 75 ps or less
     - gaps 204.5, 202.6 and 202.8 ps, span 890.6 ps, spread 74.4 ps
   * - Shift-group arrivals at FF
     - the same
     - gaps 228.6, 225.2 and 224.0 ps, span 875.8 ps, spread 54.6 ps
   * - Clock report
     - macro clock lead of -110 ps or more at FF
     - -20.2 ps at worst (``u_line_buffer.g_macro[1]`` ``rclk``)
   * - Chains
     - 16 within 2% of the mean
     - 532 to 533 flip-flops
   * - Hold-buffer area
     - under 8% of the cell area
     - 4.15% (2,871 cells)
   * - Vt mix
     - SLVT 28% of cells or less
     - 6.2%
   * - Shift drop
     - 2.4% of each rail
     - 0.24% and 0.28%
   * - Functional drop, every macro at its specified power
     - 2.4% of each rail
     - 0.85% and 0.81% (estimate)
   * - Utilization of the L
     - at most 56% final
     - 55.7%
   * - Scan shift simulation on the final netlist
     - every chain
     - 16 of 16
   * - Four-state reset simulation
     - no control output unknown after reset
     - passes

``signoff/pending`` is empty. The release meets the sign-off command's bars
and the specification's own figures in full.

Hold of core_rst_n in capture
-----------------------------

The capture timing reports (``build/flow/reports/timing_capture_*.txt``)
list every endpoint that ``core_rst_n`` reaches against ``ahb_hclk``. On the
final layout:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - ``u_core_port_reset_sync.stage1``
     - +42.0 ps
     - +30.8 ps
     - +22.0 ps
   * - ``u_ahb_regs.error_first``
     - +223.3 ps
     - +151.0 ps
     - +107.0 ps
   * - ``u_ahb_regs.hresp``
     - +250.5 ps
     - +170.1 ps
     - +121.9 ps
   * - ``u_ahb_regs.req``
     - +271.6 ps
     - +184.1 ps
     - +135.8 ps
   * - ``u_cdc.u_core_reset_sync.stage1``
     - +338.7 ps
     - +231.4 ps
     - +168.4 ps
   * - ``u_ahb_regs.u_request_gate.u_icg`` ``ENA``
     - +369.1 ps
     - +265.9 ps
     - +200.4 ps

On the flow of release 1.2, timed with these constraints at global route
(an estimate), the first endpoint read -2.8 ps at FF.

Deliverables
------------

The files are build results and are not committed. Each is rebuilt by the
command named, from commit 69665aa or any later commit that leaves the flow's
inputs unchanged.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Built by
     - In release 1.3
   * - GDS, macros as named empty cells
     - ``make finish``
     - ``build/flow/6_final.gds``, ``build/views/zambezi_pct.gds``
   * - Final netlist and parasitics
     - ``make finish``
     - ``6_final.v`` (43,028 instances without fillers, taps and decaps),
       SPEF of 44,500 nets (one extraction rule set)
   * - Abstract
     - ``make views``
     - ``zambezi_pct.lef``: 152.28 × 152.28 µm, 1,881 pins, VDD and VSS, 19,184 shapes
       clear of the notch
   * - Timing models
     - ``make views``
     - ``zambezi_pct_ss.lib``, ``_tt.lib``, ``_ff.lib``: 1,879 signal pins,
       3,158 arcs (582 clock to output, 1,287 setup, 1,285 hold) at 0.63,
       0.7 and 0.77 V; clock to output 531.8, 394.2 and 317.7 ps on average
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
     - ``ir/VDD`` and ``ir/VSS`` of the sign-off command (1.34% and 1.97%),
       ``build/ownchecks/shift_ir.txt`` (0.24% and 0.28%)
   * - Shift-group arrivals at SS and FF
     - ``make shift-arrivals``
     - ``build/ownchecks/shift_arrivals_SS.txt`` and ``_FF.txt``
   * - Chain description
     - ``make scan-description``
     - ``doc/handoff/scan_chains.txt`` at commit 69665aa, equal line for line
       to ``build/flow/4_scan_chains.txt`` of signoff-33 and to the
       description of release 1.2
   * - Power sources of the sign-off run
     - ``scripts/power_sources.py``
     - ``signoff/zambezi_pct.power.toml`` at commit 69665aa
   * - Manifest
     - ``make views``
     - ``build/views/views.txt``, naming commit 69665aa and run signoff-33

Worst setup path
----------------

The worst setup path at func SS runs from a write-back address register of
``pct_ingress`` to the enable of CAM entry 14's write-back clock gate, +27.8
ps (data path from the sign-off command's ``timing/func/SS/setup.rpt`` of
signoff-33, the clock trees left out):

.. code-block:: text

                    0.0222    0.0007    0.3180 ^ u_ingress.wb_q_addr[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.5543    0.0327    0.0668    0.3847 v u_ingress.wb_q_addr[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     9   24.6823    0.0856    0.0409    0.4256 v place3976/Y (BUFx3_ASAP7_75t_L)
    18   40.8200    0.0953    0.1201    0.5457 v place3975/Y (BUFx5_ASAP7_75t_L)
     6   11.6581    0.0440    0.1154    0.6611 v place3974/Y (BUFx3_ASAP7_75t_L)
     ...
     1    0.8554    0.0221    0.0480    0.8550 ^ _57448_/Y (AND5x1_ASAP7_75t_L)
     1   12.3017    0.1362    0.0740    0.9290 ^ _57530_/Y (AND3x1_ASAP7_75t_SL)
     ...
     4    3.4737    0.0479    0.0507    1.1619 ^ _51379_/Y (AO21x1_ASAP7_75t_L)
     1   11.7758    0.1507    0.0817    1.2436 ^ _51380_/Y (AO21x1_ASAP7_75t_L)
                    0.1520    0.0085    1.2521 ^ u_cam.g_entry[14].u_wb_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                    0.0295    0.0031    1.3685 ^ u_cam.g_entry[14].u_wb_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                             -0.0586    1.2799   library setup time
                                        1.2799   data required time
                                        0.0278   slack (MET)

The worst hold slack, +3.2 ps at FF in func and capture, ends at
``u_merge.p3_req_id[6]$_DFF_P_/D``.

Congestion and route
--------------------

Global route left no overflowed edge, detailed route, the clock ECO, the area
recovery, the hold ECO rounds and the shift trim ended with no router
violation and no antenna violation, and the sign-off command measured 512 mm
of wire. The picture and the drop are in the README.

Changes from release 1.2
------------------------

Release 1.2 (signoff-31) was signed off with capture constraints that left
the hold check of ``core_rst_n`` into the fabric clock's flip-flops out.
Release 1.3 checks and meets it. Its setup and hold margins are wider:
+27.8 ps against +10.8 ps, and +3.2 ps against +1.2 ps. The room of the
shift arrivals at SS is smaller, 0.6 ps against 1.6 ps. The clock slew at
TT is 49.52 ps against 49.05 ps, the cell area 6,584.7 against 6,595.2 µm²,
the hold cells 2,871 against 3,160, and the macro clock lead -20.2 ps
against -49.1 ps. The placement and the chains are those of release 1.2.
The pins come from a floorplan stage whose inputs are those of release 1.2;
the two abstracts were not compared shape for shape, since the abstract of
release 1.2 is not on this machine.
