Runs
====

Each row is one run of the flow that decided something. Slack is setup at SS with
the flow constraints (``constraints/flow.sdc``), ideal clocks before the tree
and propagated clocks after it, both corners loaded. Hold is the worst hold slack
at the same point.
Overflow is the global-route overflow count. Area is the standard-cell area
without taps and macros. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (µm²)
     - Record
   * - synth-1
     - 48fc517
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,457.5
     - :doc:`trial_placement`
   * - place-1
     - 48fc517
     - placement, no scan
     - -101.1
     - -5,664.5
     - -
     - -
     - -
     - 5,833.6
     - :doc:`trial_placement`
   * - place-2
     - a3674b6
     - placement, scan
     - -1,731.7
     - -6,028,589
     - -
     - -
     - -
     - 6,697.5
     - :doc:`flow_constraints`
   * - place-3
     - ea23f5d
     - placement, scan
     - -88.5
     - -4,929.1
     - -
     - 754
     - -
     - 6,689.9
     - :doc:`trial_placement`
   * - place-4
     - 98b8f69
     - placement, scan
     - +11.0
     - 0
     - -
     - 884
     - -
     - 6,397.6
     - :doc:`trial_placement`
   * - cts-1
     - 98b8f69
     - clock tree, global route
     - -142.4
     - -6,144
     - -119.3
     - 1,476
     - -
     - -
     - :doc:`backend_first_pass`
   * - place-5
     - 21d1b9e
     - placement, scan
     - +29.6
     - 0
     - -
     - 4
     - -
     - 6,350.6
     - :doc:`congestion`
   * - place-6
     - 27e7084
     - placement, scan
     - +41.8
     - 0
     - -
     - 17
     - -
     - 6,348.1
     - :doc:`congestion`
   * - cts-2
     - 2c5fba4
     - clock tree, stopped in the group balance
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`backend_full_pass`
   * - cts-3
     - 2c5fba4, balance fix
     - clock tree, repair stopped by hand
     - +0.2
     - 0
     - -58.4
     - -
     - -
     - -
     - :doc:`backend_full_pass`
   * - cts-4
     - c023452 (scratch copy)
     - clock tree, six lead buffers
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`backend_full_pass`
   * - cts-5
     - 2241494
     - clock tree, repair stopped by hand
     - -23.5
     - -
     - -100.4
     - -
     - -
     - -
     - :doc:`backend_full_pass`
   * - cts-6
     - bf0d446
     - timing repair after the tree
     - +22.0
     - 0
     - -81.2
     - -
     - -
     - 6,898.4
     - :doc:`backend_full_pass`
   * - route-1
     - bf0d446, drt fix
     - global route; detailed route lost in fill
     - -31.8 (global route)
     - -385.6
     - -90.2
     - 0
     - 0 (router)
     - 6,898.4
     - :doc:`backend_full_pass`
   * - route-2
     - 3a7c33a
     - detailed route, fill, GDS
     - -70.6 (sign-off, func SS)
     - -3,574.8
     - -80.4
     - 0
     - 0 (router), 63 (deck)
     - 6,900.0
     - :doc:`backend_full_pass`
   * - signoff-1
     - 3a7c33a
     - full sign-off run, FAIL
     - -70.6
     - -3,574.8
     - -80.4
     - -
     - 63
     - 6,900.0
     - :doc:`backend_full_pass`
   * - signoff-2
     - 586c5b3
     - full sign-off run with ``--record``, OPEN
     - -70.6
     - -
     - -80.4
     - -
     - 63
     - 6,900.0
     - :doc:`backend_full_pass`
   * - signoff-3
     - 8b6c606, clean checkout
     - ``make signoff`` in one piece, OPEN
     - -70.6
     - -3,574.8
     - -80.4
     - 0
     - 63
     - 6,900.0
     - :doc:`closure_pass`
   * - ir-2
     - 676e0cc (scratch copy)
     - floorplan estimate with the macros' power
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_pass`
   * - grt-2
     - 3c7d0cb (scratch copy)
     - timing repair on global route parasitics, stopped
     - +30.1 (global route)
     - 0
     - -57.1
     - -
     - -
     - -
     - :doc:`closure_pass`
   * - mend-1
     - 22f74cf (scratch copy)
     - hold buffers at the pin, global route of route-2
     - -31.8 (global route)
     - -
     - -61.1
     - -
     - -
     - -
     - :doc:`closure_pass`
   * - eco-1
     - 3c7d0cb (scratch copy)
     - routed repair, stopped in setup repair
     - -3.0 (extracted)
     - -
     - -79.6
     - -
     - -
     - -
     - :doc:`closure_pass`
   * - eco-2
     - 22f74cf (scratch copy)
     - routed repair, detailed route of the changed nets failed
     - -48.7 (estimated)
     - -
     - -49.7
     - -
     - 2,212,352 (router)
     - -
     - :doc:`closure_pass`
   * - eco-3
     - d540b66 (scratch copy)
     - routed repair with hold mends, detailed route stopped
     - -48.7 (estimated)
     - -
     - -20.8 (estimated)
     - -
     - 13,869 (router, 5th iteration)
     - -
     - :doc:`closure_pass`
   * - signoff-4
     - 1fa2ba5 to d540b66, clean checkout
     - eleven lead buffers, stopped in the repair after the tree
     - -35.8
     - -
     - -186.7 (tree)
     - -
     - -
     - -
     - :doc:`closure_pass`
   * - signoff-5
     - 7555cf0, clean checkout
     - global route repair; stopped in the hold mends
     - +25.6 (global route)
     - 0
     - -76.7
     - -
     - -
     - -
     - :doc:`closure_pass`
   * - mend-2
     - 7555cf0 and the mend order of the next commit (scratch copy)
     - hold mends ahead of the incremental route, global route of route-2
     - -31.8 (global route)
     - -
     - -36.2
     - -
     - -
     - -
     - :doc:`closure_pass`
   * - hb-1
     - 7555cf0 (scratch copy)
     - hold repair with HB delay cells on the tree of signoff-5, bound 0.3%
     - -169.2 (tree)
     - -
     - -92.6
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - chain-1
     - 351043b (scratch copy)
     - placement with the fabric flops first in group 3
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - mutants-1
     - af8e537
     - mutants check alone, 30 of 30 and 20 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - mutants-2
     - 57aed7e
     - mutants check alone, 30 of 30 and 20 of 20; seed 2, 29 of 30 and 20 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - hold-classes-1
     - a85a620 on the route-2 databases
     - hold misses by class, three modes at SS and FF
     - -
     - -
     - -80.4
     - -
     - -
     - -
     - :doc:`hold_setup_classes`
   * - trace-1
     - a85a620 on the route-2 databases
     - worst setup path of func SS from placement to the final parasitics
     - -70.6
     - -
     - -
     - -
     - -
     - -
     - :doc:`hold_setup_classes`
   * - signoff-6
     - bcaf412, clone of signoff-5
     - global route repair and mends; stopped in detailed route
     - +3.1 (global route)
     - 0
     - -14.3
     - 305 edges (963)
     - 1,397 (router, 13th iteration)
     - -
     - :doc:`closure_classes`
   * - cts-7
     - 062b627 (scratch copy)
     - tree with sink clusters of 30 within 50 µm
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - signoff-7
     - 062b627, clean checkout
     - delay-cell hold repair at global route; stopped in its 13th pass
     - +31.5 (global route)
     - 0
     - -18.1 (global route)
     - -
     - -
     - 6,945.5 (after the tree)
     - :doc:`closure_classes`
   * - cts-8
     - 105e425 placement (scratch copy)
     - tree in SLVT without the lead string, and its repair
     - +1.7
     - 0
     - -19.4
     - -
     - -
     - 6,940.9
     - :doc:`closure_classes`
   * - signoff-8
     - 105e425, clean checkout
     - hold repair at global route; stopped in its second pass
     - +31.5 (global route)
     - 0
     - -18.1 (global route)
     - -
     - -
     - 6,945.5 (after the tree)
     - :doc:`closure_classes`
   * - signoff-10
     - 48196f0, clean checkout
     - hold repair at global route; stopped at its 1,170th endpoint
     - +30.7 (global route)
     - 0
     - -25.2 (global route)
     - -
     - -
     - 6,940.9 (after the tree)
     - :doc:`closure_classes`
   * - signoff-11
     - 10008fe, clone of signoff-10
     - sign-off; global route in two stages, bounded hold repair
     - -38.8
     - -484.9
     - -54.5
     - 0
     - 0
     - 7,090.2
     - :doc:`closure_classes`
   * - eco-4
     - 8bb8646 on the signoff-11 database (scratch copy)
     - routed-design ECO; detailed route crashed
     - +1.9 (estimated)
     - 0
     - -2.9 (estimated)
     - -
     - 2,525,420 (router, 0th iteration)
     - -
     - :doc:`closure_classes`

   * - rc-1
     - 48196f0 databases of signoff-11, timed by hand
     - global route against routed parasitics, no repair
     - -38.75 (global route with the fitted capacitance)
     - -283.9
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - cts-9
     - 05c5676 step on the signoff-11 tree
     - early clock leaves after the tree
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - eco-5
     - 8eccc21 on the signoff-11 database (scratch copy)
     - routed-design ECO; detailed route broke
     - +1.1 (estimated)
     - 0
     - -2.9 (estimated)
     - -
     - checkConnectivity breaks
     - -
     - :doc:`closure_classes`
   * - signoff-12
     - 05c5676, clean checkout
     - sign-off; release 1.0 layout
     - +11.7
     - 0
     - -29.7
     - 0
     - 0
     - 7,001.8
     - :doc:`closure_classes`
   * - eco-6
     - trial forms of the 109a105 ECO stage on the signoff-12 database (scratch copy)
     - hold ECO, whole-design route
     - +5.9 (func SS, mode constraints)
     - 0
     - -6.3 (shift FF, mode constraints)
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - ir-1
     - 3a60c0e with the M9 offset at 0.42 µm
     - floorplan and its IR estimate
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - signoff-13
     - c27c741, clean checkout, stages to detailed route from signoff-12
     - sign-off after the hold ECO; power and IR stopped on the configuration
     - +3.3
     - 0
     - +1.3
     - 0
     - 0
     - 7,127.6
     - :doc:`closure_classes`
   * - signoff-14
     - 8a5008e in the signoff-13 clone, every flow stage up to date
     - sign-off of the signoff-13 layout
     - +3.3
     - 0
     - +1.3
     - 0
     - 0
     - 7,127.6
     - :doc:`closure_classes`
   * - ir-2
     - bec1510, supply grid variants on the signoff-13 routed database
     - grid analysis (own check) and a global route of the tree database
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`closure_classes`
   * - cts-10
     - bec1510 with the fabric tree from ``ahb_hclk``, mux and gate drivers, placement of signoff-13, 4 threads
     - tree
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - cts-11
     - cts-10 with the small gated trees rebuilt and early leaves from 12 ps, 4 threads
     - tree
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - signoff-15
     - 35fe027 (60f261c from the sign-off command on), clean checkout, synthesis from signoff-13
     - sign-off; SIGNOFF FAIL on hold at FF, slew and a port buffer
     - +2.5
     - 0
     - -3.8
     - 8 at first global route, 0 after repair
     - 0
     - 7,128.2
     - :doc:`closure_classes`
   * - ndr-16
     - 35fe027 with clock nets at twice width and spacing, tree of signoff-15
     - first global route, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - signoff-17
     - 35fe027 with the macro M6 at 10.8 µm
     - global route, stopped
     - -
     - -
     - -
     - -
     - -
     - 6,912.8 after the tree repair
     - :doc:`closure_classes`
   * - signoff-18
     - 3480256, clean checkout, stages to detailed route from signoff-15
     - sign-off; SIGNOFF FAIL on one shift hold endpoint, slew and a port buffer
     - +5.5
     - 0
     - -1.1
     - 0
     - 0
     - 7,129.6
     - :doc:`closure_classes`
   * - cts-12
     - aee3faf, placement of commit 3480256, 4 threads
     - tree
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - grt-19
     - 7151713, clean checkout, placement of signoff-18
     - global route with its repair and hold stage
     - +6.8
     - 0
     - +0.6
     - 8 at first global route, 0 after repair
     - -
     - 6,863.1 after the tree repair
     - :doc:`closure_classes`
   * - signoff-19
     - 7151713 to detailed route (grt-19), abcd2a4 from the hold ECO on
     - sign-off; SIGNOFF FAIL on slew at one clock pin and pending rows that now pass
     - +17.0
     - 0
     - +1.1
     - 0
     - 0
     - 7,038.2
     - :doc:`closure_classes`
   * - grt-20
     - tree of grt-19, first global route only, clock nets on M4 to M7 and on M5 to M7, 4 threads
     - first global route
     - -
     - -
     - -
     - 3 and 0
     - -
     - -
     - :doc:`closure_classes`
   * - signoff-20
     - 734fa9c to detailed route (placement of grt-19), 2da5a7a from the hold ECO on
     - sign-off; SIGNOFF FAIL on one setup and one shift hold endpoint, both from the ECO
     - -19.1
     - -19.1
     - -5.1
     - 0
     - 0
     - -
     - :doc:`closure_classes`
   * - signoff-21
     - b0698ee, clean checkout, stages to detailed route from grt-19
     - sign-off; SIGNOFF PASS, own checks fail on the shift arrivals and utilization
     - +13.7
     - 0
     - +2.7
     - 0
     - 0
     - 7,038.3
     - :doc:`closure_classes`
   * - release-1.1
     - 6ad3af6, build of signoff-21 copied in
     - release bars and views; SIGNOFF PASS, 29 passed
     - +13.7
     - 0
     - +2.7
     - 0
     - 0
     - 7,038.3
     - :doc:`release_1_1`
   * - rp-1
     - global route of signoff-21, 4 threads
     - ``repair_timing -recover_power`` on global route, stopped after 22 minutes
     - +11.3
     - 0
     - -48.1
     - -
     - -
     - -1.3% of the tool's area
     - :doc:`closure_classes`
   * - signoff-22
     - be88161, clean checkout, synthesis to placement from signoff-21
     - sign-off; SIGNOFF FAIL on one setup endpoint at func SS; ECO round 1 at 19 endpoints
     - -1.6
     - -1.6
     - +1.8
     - 0
     - 0
     - 7,000.4
     - :doc:`closure_classes`
   * - se-1
     - d628fe0, floorplan of signoff-21, 4 threads
     - placement with the ``scan_en`` tree by location
     - +40.8
     - 0
     - -
     - -
     - -
     - 6,145.5
     - :doc:`closure_classes`
   * - signoff-23
     - d628fe0, clean checkout, synthesis and floorplan from signoff-21
     - sign-off; SIGNOFF FAIL on hold in shift at FF after the ECO's second round stopped (DRT-1231)
     - +1.9
     - 0
     - -12.1
     - 0
     - 0
     - 6,832.6
     - :doc:`closure_classes`
   * - signoff-24
     - 5583145, clean checkout, synthesis and floorplan from signoff-21, 6 threads
     - sign-off; SIGNOFF FAIL on slew and hold at FF after the ECO's second round stopped (DRT-1231)
     - +5.2
     - 0
     - -1.4
     - 0
     - 0
     - 6,827.4
     - :doc:`closure_classes`
   * - signoff-25
     - c482c21, clean checkout, stages to detailed route from signoff-24, 8 threads
     - sign-off; SIGNOFF PASS, 27 passed; own checks open: shift arrivals, utilization 57.1%
     - +6.2
     - 0
     - +3.4
     - 0
     - 0
     - 6,830.9
     - :doc:`closure_classes`
   * - signoff-26
     - 760c9b0, clean checkout, stages to detailed route from signoff-25, 8 threads
     - sign-off; SIGNOFF PASS, 27 passed; own checks open: shift arrivals, utilization 57.1%
     - +17.5
     - 0
     - +1.8
     - 0
     - 0
     - 6,827.8
     - :doc:`closure_classes`
   * - clock-1
     - 760c9b0 with a trial script, final database of signoff-25, 6 threads
     - clock ECO trial: event and read-data gates one level up; group 3 window at SS 124.4 to 159.3 ps, not taken
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - clock-2
     - 760c9b0 with a trial script, final database of signoff-25, 6 threads
     - clock ECO trial: five nets routed again on M6 and M7; the global route took up none, not taken
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - clock-3
     - cc4aa32 in development, routed design of signoff-25, 6 threads
     - clock ECO in one session; route from 1.6 million violations after an extraction in the session, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - clock-4
     - 760c9b0 with a trial script, final database of signoff-25, 2 threads
     - early branches to LVT alone; SS windows 71.7, 71.6, 68.3, 119.4 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - clock-5
     - cc4aa32 in development, routed design of signoff-25, 6 threads
     - clock ECO through the swaps; four nets routed again, SS span 977.6 to 927.9 ps; stopped in the string search
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - clock-6
     - cc4aa32 in development, first-step database of clock-5, 6 threads
     - swaps and strings; stopped on a fault of the string search
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - clock-7
     - cc4aa32, first-step database of clock-5, 6 threads
     - clock ECO done; SS gaps 200.3, 203.3, 201.3 ps, span 895.0 ps, spread 79.8 ps, ahead of the hold ECO
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - clock-8
     - 07a3e71, clean checkout (first start of signoff-27), 8 threads
     - clock ECO swaps: SS windows 62.8, 65.7, 76.7, 71.5 ps, predicted room -5.4 ps; stopped
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - clock-9
     - 8bd06d6 with the launch-slack gate at 10 ps, first-step database of clock-5, 6 threads
     - clock ECO done; SS gaps 201.4, 202.7, 205.6 ps, span 891.8 ps, spread 77.9 ps, ahead of the hold ECO
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - signoff-27
     - 8bd06d6 (first start at 07a3e71), clean checkout, stages to detailed route from signoff-26, 8 threads
     - sign-off; SIGNOFF FAIL, slack (hold -1.2 ps func and capture FF); shift arrivals at FF pass, at SS gap 199.3 ps, span 914.1 ps
     - +4.9
     - 0
     - -1.2
     - 0
     - 0
     - 6,832.1
     - :doc:`closure_classes`
   * - eco-10
     - 8bd06d6, third-round database of signoff-27, 6 threads
     - hold ECO round 4 and closing timing; one chain, two nets routed
     - +4.9 (func SS, mode constraints)
     - 0
     - +1.2 (func FF, mode constraints)
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - signoff-28
     - c4fcb9e, clean checkout, stages to detailed route from signoff-27, 8 threads
     - sign-off; SIGNOFF PASS, 27 passed; SS gaps 200.8, 204.0, 204.7 ps, span 913.1 ps; FF passes; utilization 57.1%
     - +12.3
     - 0
     - +1.1
     - 0
     - 0
     - 6,832.9
     - :doc:`closure_classes`
   * - area-1
     - before 993bba2, clock-ECO database of signoff-27, 4 threads
     - area recovery, one pass: 4,561 cells, 147.8 µm²; route of the changed nets stopped
     - +13.6 (func SS, before the route)
     - -
     - -
     - -
     - 19,699 in the second iteration
     - -
     - :doc:`closure_classes`
   * - area-2
     - 993bba2 without the route, clock-ECO database of signoff-27, 2 threads
     - area recovery: 6,814 cells, 231.0 µm² (kept slack 40 ps); 6,680 cells, 226.6 µm² (30 ps)
     - +18.6 (func SS, before the route)
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - area-3
     - 61c578d without the route, clock-ECO database of signoff-27, 2 threads
     - area recovery with the limit check: 0 slew and 0 capacitance violations at SS before and after
     - +18.6 (func SS, before the route)
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - clock-10
     - 993bba2, routed design of signoff-24 and signoff-25, 4 threads
     - clock ECO with the leaf split (2 leaves); SS gaps 201.4, 202.7, 207.6 ps, span 894.6 ps, ahead of the hold ECO
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - clock-11
     - 993bba2 with every late branch routed again (10 ps, ratio 1.0), routed design of signoff-24 and signoff-25, 4 threads
     - clock ECO; group 2 window 64.4 ps after the swaps; SS gaps 212.1, 197.8, 198.3 ps after the strings; not taken
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - signoff-29
     - 993bba2 (61c578d from the area recovery), clean checkout, stages to detailed route from signoff-28, 8 threads
     - hold ECO round 1 on an extraction without the changed nets (992 chains); stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - signoff-30
     - 5053125, clean checkout, stages to the clock ECO from signoff-29, 8 threads
     - sign-off; SIGNOFF PASS, 27 passed; utilization 55.7%; SS gaps 199.8, 203.9, 210.5 ps, span 895.6 ps, spread 80.3 ps; FF passes
     - +10.8
     - 0
     - +1.2
     - 0
     - 0
     - 6,595.3
     - :doc:`closure_classes`
   * - tune-1 to tune-3
     - 5053125, final database of signoff-30, 4 threads
     - shift arrivals with string and copy cells replaced in place, no route; best SS spread 75.2 ps; not made
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - tune-4 and tune-5
     - 93aa5f9, final database of signoff-30, 4 threads
     - shift arrivals with each string cell and the ``scan_clk3`` port buffer replaced in place, no route; HB1xp67 LVT on group 2 +5.1 ps, BUFx6f SLVT port buffer -3.3 ps at SS
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - trim-1
     - 93aa5f9 with the first version of the stage, hold ECO database of signoff-30, 8 threads
     - shift trim: 4 cells changed, 8 nets routed, 0 router violations; SS gaps 204.1, 205.6, 201.6 ps, span 893.1 ps, spread 73.4 ps after the route (predicted 73.3)
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - signoff-31
     - f651882, clean checkout, stages to the hold ECO from signoff-30, 8 threads
     - sign-off; SIGNOFF PASS, 27 passed; every own check passes; SS gaps 204.1, 205.6, 201.6 ps, span 893.1 ps, spread 73.4 ps; FF span 881.4 ps, spread 59.7 ps
     - +10.8
     - 0
     - +1.2
     - 0
     - 0
     - 6,595.2
     - :doc:`closure_classes`
   * - trim-neg
     - f651882, report step on the databases of signoff-31, 4 threads
     - the shift trim's decision with the room before set to 99.0 ps: not kept, as it must
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - release-1.2
     - f73574d, clean checkout in the project's folder, build of signoff-31, 4 and 6 threads
     - release bars, a second make signoff and views; SIGNOFF PASS, 29 passed, every own check passes
     - +10.8
     - 0
     - +1.2
     - 0
     - 0
     - 6,595.2
     - :doc:`release_1_2`
   * - eco-11
     - bbd055a with ECO_HOLD_MARGIN_PS="6 4", area-recovery database of signoff-30, 8 threads
     - hold ECO only; hold +4.3 ps, setup +8.0 ps on the ECO's timing, 3,250 hold cells (4.73%); not taken
     - +8.0 (func SS, mode constraints)
     - 0
     - +4.3 (func FF, mode constraints)
     - -
     - 0 router violations
     - 6,601.9
     - :doc:`closure_classes`
   * - eco-7
     - 1675867 and 342bde4 (round 2), e1998ac (round 3), first-round database of signoff-23, 4 threads
     - hold ECO from round 2; its route stopped (DRT-1231) and the round was routed again whole
     - +15.3 (func SS, mode constraints)
     - 0
     - +4.3 (shift FF, mode constraints)
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - eco-8
     - e1998ac, first-round database of signoff-23, 4 threads
     - hold ECO from round 2, changed nets routed
     - +6.0 (func SS, mode constraints)
     - 0
     - +3.2 (func FF, mode constraints)
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - eco-9
     - e1998ac, second-round database of signoff-22, 4 threads
     - hold ECO round 3 with the setup repair, changed nets routed
     - +6.8 (func SS, mode constraints)
     - 0
     - +1.8 (func FF, mode constraints)
     - -
     - 0 router violations
     - -
     - :doc:`closure_classes`
   * - cts-13
     - f813f43 with the change, placement of signoff-24, 4 threads
     - tree (each group mux at the centre of its registers, with trunks); windows on placement parasitics, not taken
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - cts-14
     - f813f43 with the change, placement of signoff-24, 4 threads
     - tree (clock gates at the centre of their registers); windows on placement parasitics, not taken
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - cts-15
     - f813f43 with the change, placement of signoff-24, 4 threads
     - tree (leaf nets buffered from 7 ps ahead of the mean); windows on placement parasitics, not taken
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - cts-16
     - f813f43 with the change, placement of signoff-24, 4 threads
     - tree (gate pins clustered in twos within 15 um); windows on placement parasitics, not taken
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - grt-25
     - c482c21 with the change, tree of signoff-24, 8 threads
     - global route with the group balance, stopped after it; range of the means 29.8 to 13.4 ps, not taken
     - -116.7
     - -10,638.8
     - -47.6
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - grt-25b
     - c482c21 with the change, tree of signoff-24, 8 threads
     - global route with the group balance, trial buffers routed first, stopped after it; range 18.5 ps, not taken
     - -116.7
     - -10,638.8
     - -47.6
     - -
     - -
     - -
     - :doc:`closure_classes`
   * - signoff-32
     - c2d477f, clean checkout, 8 threads
     - sign-off with core_rst_n timed against ahb_hclk in capture; SIGNOFF PASS, 27 passed; own shift arrivals fail at SS (gap 2 to 3 200.0 ps, spread 75.0 ps)
     - +27.9
     - 0
     - +3.2
     - 0
     - 0
     - 6,584.8
     - :doc:`closure_classes`
   * - signoff-33
     - 829bb6e, checkout of signoff-32, stages to the hold ECO reused, 8 threads
     - shift trim with 1.0 ps of route allowance, sign-off; SIGNOFF PASS, 27 passed; every own check passes; SS gaps 204.5, 202.6, 202.8 ps, span 890.6 ps, spread 74.4 ps
     - +27.8
     - 0
     - +3.2
     - 0
     - 0
     - 6,584.7
     - :doc:`closure_classes`
   * - release-1.3
     - 69665aa, clean checkout in the project's folder, build of signoff-33, 4 and 6 threads
     - release bars, a second make signoff and views; SIGNOFF PASS, 29 passed, every own check passes
     - +27.8
     - 0
     - +3.2
     - 0
     - 0
     - 6,584.7
     - :doc:`release_1_3`
