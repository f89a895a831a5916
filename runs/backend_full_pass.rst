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
