Release 1.2
===========

Release 1.2 of ``zambezi_pct`` is the layout of run signoff-31
(``runs/closure_classes.rst``, section Run signoff-31): a clean checkout of
commit f651882 whose stages up to the hold ECO are those of run signoff-30
(commit 5053125), found up to date by content, with the shift trim and
everything after it run at f651882. ``make signoff`` gave

.. code-block:: text

   SIGNOFF PASS zambezi_pct: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and every own check passed. It ended with exit code 1 only because the
shift-arrival check passed while its row was still in ``signoff/pending``.

The release bars, a second ``make signoff`` and the hand-off views were then
run in a clean checkout of commit f73574d in the project's folder (which
changes only documents, the pictures, ``runs/signoff.csv`` and
``signoff/pending`` after f651882), with the build of signoff-31 copied in.
``make finish`` found every stage from synthesis to the picture up to date,
and ``make views VIEWS_RUN=signoff-31`` (4 threads), ``make signoff
SIGNOFF_JOBS=4`` and ``signoff run signoff/zambezi_pct.toml --release -j 6``
ran side by side.

The release run took 33 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        51 of 51 items passed, 371 s
   PASS  drc          3 of 3 items passed, 1019 s
   PASS  mutants      2 of 2 items passed, 1068 s
   PASS  clocks       30 of 30 items passed, 1957 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS zambezi_pct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second ``make signoff``, in the project's folder so that the lock is
compared, ended with exit code 0 after 46 minutes:

.. code-block:: text

   SIGNOFF PASS zambezi_pct: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   shift arrivals SS: pass
   shift arrivals FF: pass
   clock report func SS: pass
   vt mix: SLVT 6.0% of cells, at most 28%: pass
   hold buffers: 4.64% of cell area, under 8%: pass
   scan_shift_tb: PASS 16 chains, 733 shift cycles
   shift ir: pass
   func ir: pass
   check_chains: PASS
   check_floorplan: PASS
   reset_sim: PASS

The views took 7 minutes, on the manifest's commit f73574d and run
signoff-31; their check reported

.. code-block:: text

   abstract: 1881 pins (2 supplies), 13 layers blocked, 0 problems with the outline or the reading
   ss model: 1881 ports, 0 abstract pins without a port, 0 of the wrong kind, 0 warnings
   tt model: 1881 ports, 0 abstract pins without a port, 0 of the wrong kind, 0 warnings
   ff model: 1881 ports, 0 abstract pins without a port, 0 of the wrong kind, 0 warnings

The project's own checks all pass on this layout, with the figures of
signoff-31:

.. list-table::
   :header-rows: 1

   * - Own check
     - Limit
     - Release 1.2
   * - Shift-group arrivals at SS
     - gaps of 200 ps or more, span of 900 ps or less, spread of 75 ps or less
     - gaps 204.1, 205.6 and 201.6 ps, span 893.1 ps, spread 73.4 ps
   * - Shift-group arrivals at FF
     - the same
     - gaps 228.2, 227.5 and 221.5 ps, span 881.4 ps, spread 59.7 ps
   * - Clock report
     - macro clock lead of -110 ps or more at FF
     - -49.1 ps at worst (``u_line_buffer.g_macro[0]`` ``wclk``)
   * - Chains
     - 16 within 2% of the mean
     - 532 to 533 flip-flops
   * - Hold-buffer area
     - under 8% of the cell area
     - 4.64% (3,160 cells)
   * - Vt mix
     - SLVT 28% of cells or less
     - 6.0%
   * - Shift drop
     - 2.4% of each rail
     - 0.24% and 0.28%
   * - Functional drop, every macro at its specified power
     - 2.4% of each rail
     - 0.88% and 0.81% (estimate)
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

Deliverables
------------

The files are build results and are not committed. Each is rebuilt by the
command named, from commit f73574d or any later commit that leaves the flow's
inputs unchanged.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Built by
     - In release 1.2
   * - GDS, macros as named empty cells
     - ``make finish``
     - ``build/flow/6_final.gds``, ``build/views/zambezi_pct.gds``
   * - Final netlist and parasitics
     - ``make finish``
     - ``6_final.v`` (43,318 instances without fillers, taps and decaps),
       SPEF of 44,790 nets (one extraction rule set)
   * - Abstract
     - ``make views``
     - ``zambezi_pct.lef``: 152.28 × 152.28 µm, 1,881 pins, VDD and VSS,
       every pin equal to release 1.1's
   * - Timing models
     - ``make views``
     - ``zambezi_pct_ss.lib``, ``_tt.lib``, ``_ff.lib``: 1,879 signal pins,
       3,158 arcs (582 clock to output, 1,287 setup, 1,285 hold) at 0.63,
       0.7 and 0.77 V; clock to output 535.7, 396.4 and 318.7 ps on average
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
     - ``doc/handoff/scan_chains.txt`` at commit f73574d, equal line for line
       to ``build/flow/4_scan_chains.txt`` of signoff-31
   * - Power sources of the sign-off run
     - ``scripts/power_sources.py``
     - ``signoff/zambezi_pct.power.toml`` at commit f73574d
   * - Manifest
     - ``make views``
     - ``build/views/views.txt``, naming commit f73574d and run signoff-31

Worst setup path
----------------

The worst setup path at func SS runs from a write-back valid register of
``pct_ingress`` into the stored byte enables of the merge, +10.8 ps (data
path from the sign-off command's ``timing/func/SS/setup.rpt`` of signoff-31,
the clock tree left out):

.. code-block:: text

                    0.0351    0.0081    0.3229 ^ u_ingress.wb_q_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.5059    0.0323    0.0696    0.3925 v u_ingress.wb_q_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     1    6.3994    0.0268    0.0347    0.4272 v rebuffer7803/Y (BUFx3_ASAP7_75t_L)
     6   13.2200    0.0881    0.0467    0.4740 ^ _52515_/Y (INVx2_ASAP7_75t_L)
     ...
    21   22.5840    0.0800    0.0918    1.1977 ^ eco_slew_1_09406/Y (BUFx4f_ASAP7_75t_L)
     ...
     1    1.4884    0.0463    0.0333    1.4086 v _46680_/Y (NAND3xp33_ASAP7_75t_L)
                    0.0463    0.0003    1.4089 v u_merge.p2_stored_be[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.4197   data required time
                                        0.0108   slack (MET)

The worst hold slack, +1.2 ps at FF in func and capture, ends at
``u_merge.p3_addr[24]$_DFF_P_/D``.

Congestion and route
--------------------

Global route left no overflowed edge, detailed route, the clock ECO, the area
recovery, the four hold ECO rounds and the shift trim ended with no router
violation and no antenna violation, and the sign-off command measured 515 mm
of wire. The picture and the drop are in the README.

Changes from release 1.1
------------------------

Release 1.1 (signoff-21) missed two of the specification's own figures: the
shift-group arrivals (SS gap from group 1 to 2 191.8 ps, span 966.0 ps,
spread 141.0 ps) and the utilization of the L (58.3%). Release 1.2 meets
both, through the clock ECO on the routed design, the leaf split, the area
recovery and the shift trim (*Zambezi-PCT specification*, sections Clocks and
modes and Floorplan). Its setup and hold margins are smaller: +10.8 ps
against +13.7 ps, and +1.2 ps against +2.7 ps. The clock slew at TT fell
from 56.07 to 49.05 ps, the cell area from 7,038 to 6,595.2 µm², and the
macro clock lead is -49.1 ps against -49.5 ps. Pins, pin positions, the
supply pins and the outline are unchanged: all 1,881 pins of the two
abstracts are equal. The chains differ from release 1.1's, since the chain
order by leaf clock net came back into the flow (commit f813f43), so a
netlist of one release must not be tested with the chain description of the
other.
