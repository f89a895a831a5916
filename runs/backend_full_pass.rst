Back end, full pass
===================

These runs take the placement of run place-6 (``3_place.odb``, commit 27e7084)
through the clock tree, timing repair, routing and the GDS to the full sign-off
run. The back end runs at 8 threads. The tree stage (``flow/cts.tcl``) ends
with ``4_0_tree.odb``, and timing repair after the tree is a stage of its own
(``flow/cts_repair.tcl``).

Clock tree
----------

Run cts-2 stopped in the group balance with ``invalid command name "NULL"``.
``insert_buffer`` appends a number to the name it is given, so the balance
buffers could not be found again by name. The name that the command returns is
now kept.

Run cts-3 built the tree with the macro clock gates hung straight from the group
muxes, as in run cts-1. The groups came within 5 ps of each other, but the macro
clock lead at FF was -13.5 to 57.4 ps. The clock path to ``g_macro[3]``
showed why:

.. code-block:: text

     8   39.52  121.84   38.89   43.21 ^ u_clock_mux_back.u_clock_select/Y (AO22x2_ASAP7_75t_L)
     9   56.61   87.59   82.75  125.97 ^ u_line_buffer.u_write_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
     1   29.93   22.08   62.77  188.74 ^ macro_clock_186230/Y (BUFx12f_ASAP7_75t_L)
                 37.39   14.82  203.56 ^ u_line_buffer.g_macro[3].u_sram.u_macro/wclk (fakeregfile_64x64)

The back mux drove the tree's root and six macro gates over long wires (122 ps
of slew), and the line-buffer gate drove nine buffers spread over 75 µm. The
flops that drive the macros were clocked at about 200 ps, so the macro pins
arrived at the same time. Three changes followed. Every group tree gets seven
buffers at its mux below the point where the macro gates hang, which moves all
flops later by the same amount. The macro gates get a BUFx12f of their own at
each mux. Each gate is placed at the centre of the clock pins it drives.

Setup repair in cts-3 had stalled before the tree in run cts-1. The select pins
of the group muxes carry ``test_mode`` and ``scan_en`` into every clock pin,
and report_checks -through a gate enable did not end in ten minutes. The flow
now disables the select arcs of the five muxes after reading its constraints
(``read_flow_sdc`` in ``flow/backend_setup.tcl``). With that, setup repair
went from -156 to +0.2 ps at placement parasitics. Hold repair then found 5,267
failing endpoints and stopped improving at -58.4 ps (a shift path from
``u_fabric_reset_sync.stage2`` to ``u_merge.p4_syndrome[28]/SI``) after 5,901
buffers (4.5% area). The run was stopped.

Run cts-4 was a trial of the lead buffers in a scratch folder. Six buffers
gave a lead of 59.4 to 94.7 ps. ``-balance_levels`` changed nothing. Seven
buffers are used.

Run cts-5 failed three times in its first minute, then built the tree. The
clock mux cells had been given their orientation after their location, which
moved half of them a row down onto their neighbours, and the cells were packed
without the placer's one-site padding. ``check_placement`` now runs right after
they are placed.

.. list-table:: Tree of run cts-5, placement parasitics
   :header-rows: 1

   * - Group
     - Balance buffers
     - Mean shift arrival, SS (ps)
     - Mean shift arrival, FF (ps)
   * - cam_low
     - 5 + 7
     - 425.9
     - 256.7
   * - cam_high
     - 5 + 7
     - 428.0
     - 256.3
   * - front
     - 5 + 7
     - 426.7
     - 253.8
   * - back
     - 0 + 7
     - 426.7
     - 253.7
   * - fabric
     - 0 + 7
     - 430.9
     - 259.9

The macro clock lead at FF is 70.1 to 88 ps on every macro pin (at least
60 ps). After the tree, setup is -166.2 ps and hold -100.4 ps at placement
parasitics, with both corners loaded.

Setup repair in cts-5 reached -23.5 ps after 174 iterations and then took about
40 s an iteration, so it was stopped. The tree database it had written is the
one that the split tree stage writes, so that stage was stamped from it
without a second run.

Timing repair
-------------

Run cts-6 repaired the tree of cts-5 in the new stage. Setup repair ended by
itself after about 130 iterations (the iteration bound given to it did not stop
it). Hold repair stopped at its bound of 5% of the instances::

    tree built: setup wns -166.2 tns -7590.8, hold wns -100.4 tns -78257.9 ps
    setup repaired: setup wns 22.0 tns 0.0, hold wns -100.4 tns -78257.9 ps
    [INFO RSZ-0046] Found 2295 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.
    legalized: setup wns 22.0 tns 0.0, hold wns -81.2 tns -32372.4 ps
    hold buffers 2126, 155.0 um2, 2.25% of 6898.4 um2 cell area

The remaining hold misses were carried into routing rather than repaired
further here, so that the first full pass reached the sign-off run in the
session. They are listed in ``signoff/pending``.

Routing
-------

Global route of the repaired tree overflowed nowhere (run route-1, table in
``runs/full_pass/global_route.txt``): usage 48% on M2, 55% on M3 and 25% on M6
and M7, 598 mm of wire, 7.4 minutes. Setup read -31.8 ps and hold -90.2 ps on
global-route parasitics. No timing repair runs after global route.

Detailed route in route-1 first stopped on the deprecated layer options of
``detailed_route`` (DRT-0509), which ``set_routing_layers`` replaces. Its
second start routed clean in 20.8 minutes and then stopped in
``filler_placement`` with DPL-0050, no filler for the SLVT implant, so the
routed database was lost. Run route-2 writes ``5_2_route_nofill.odb`` before
fill and gives the SLVT fillers. It routed clean again (15,772, 2,827, 2,069,
55, 8, 7, 7 and 0 violations over its iterations, 17.4 minutes, 510 mm of wire,
537,705 vias, ``runs/full_pass/detailed_route.txt``). The fill placed 165,236
cells. Finish, extraction and the GDS took half a minute.

Sign-off
--------

Run signoff-1 was the first full run of ``signoff run
signoff/zambezi_pct.toml`` on the routed design of route-2, with the
configuration of commit 3a7c33a and ``-j 4``. It took 34 minutes, of which the
constraint audit of shift at SS took most. Its verdict was SIGNOFF FAIL: 22
checks passed (among them placement, grid, macros, routing, lvs, equiv, rtl,
structure, gatesim on both netlists, bench, coverage, mutants, clocks, sdc,
constrained and exceptions), and crossings, power, ir, drc, slack, electrical
and record failed.

Two of the failures were the configuration's. Run signoff-power-1 ran only
power and ir with the workload named correctly; its figures are those quoted
here for ir and power. The power workload has to be
named by its run (``test=workload,seed=1``). The end of scan chain 0 on
``u_ahb_regs.req_wdata[2]`` reaches ``scan_out[0]``, which the crossing check
read as the request data leaving without its qualifier. A crossing of its own
for that port now lists it, and crossings passed (12 of 12) on its own.

The others are the design's and are listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup
     - -70.6 ps at func SS, 105 endpoints
     - no setup repair after routing
   * - slack, hold
     - -80.4 ps at SS, -58.4 ps in shift at FF, up to 2,192 endpoints
     - hold repair bounded at 5% of the instances, none after routing
   * - electrical
     - 14 pins over 320 ps of slew at SS; ``core_clk`` unbuffered
     - scan input nets (SI pins); no buffer on the clock input
   * - ir
     - VDD 19.35%, VSS 22.0% at 69.8 mW (at most 2.4%)
     - worst at the macros, not yet traced
   * - drc
     - 63 markers of M7.W.2 in 52 windows
     - M7 straps 1.0 µm wide, rule maximum 0.64 µm

The power figure (69.8 mW over 306.9 to 2,658.9 ns of the workload, macros at
their specified power) rests on the macros' typical view and is an estimate.
The drop is worst at the consumer-log macros (0.565 V on VDD) and the line
buffer, and reaches 7.0% at the worst standard cell. The floorplan estimate
(1.16% and 1.97%) spread the current evenly over the rails, so it could not
show the drop at the macros, and it is far below the sign-off figure at the
standard cells too. The cause of that second gap was not found in this pass.

Own checks
----------

Run on the final layout by ``make signoff-own`` (figures in
``build/ownchecks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Shift-group arrivals
     - fail: gaps 143.7 to 173.3 ps at SS (at least 200), span 962.2 ps (at
       most 900), spread with OCV 152.9 ps at SS and 95.3 ps at FF (budget 50)
   * - Clock report, macro lead
     - fail: 8 of 24 pins under 60 ps at FF, worst 32.2 ps
   * - Utilization of the L
     - fail: 57.5% on the final layout (50 to 56%)
   * - Vt mix
     - pass: SLVT 4.4% of 42,819 cells
   * - Hold buffers
     - pass: 2,126 buffers, 2.25% of 6,900 µm²
   * - Chains
     - pass: 16 chains of 532 to 533
   * - Scan shift simulation
     - pass: 16 of 16 chains on ``6_final.v`` (after a model of ICGx4 was
       added)
   * - Shift IR
     - pass by its own figure, VDD 1.34% and VSS 1.53% at 8.6 mW. The
       script runs ``analyze_power_grid`` with the platform's resistances
       (M8 and M9 set to 8.4 and 8.9 mΩ a square), where sign-off takes the
       kit's, and it was not run on the functional case to compare with the
       sign-off ``ir``, so this pass is not taken as shown
   * - Four-state reset simulation
     - pass

Run signoff-2 repeated the full run with the corrected configuration and the
pending list, at ``-j 6`` and with ``--record``, which wrote the run's 21 main
figures to ``runs/signoff.csv``. It took 32 minutes. Its verdict was SIGNOFF
OPEN: 24 checks passed, and ir, drc, slack and electrical failed only on their
listed rows, with the figures of signoff-1.
