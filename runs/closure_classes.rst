Closure by class
================

These runs follow the closure pass (``runs/closure_pass.rst``). The outline is
now fixed, and each class of miss is worked from its own report. Trials run in
scratch folders on copies of the databases named, at the thread count given.

Outline
-------

The floorplan took its side from each synthesis until now. It is fixed at the
152.28 µm bounding box of the netlist freeze (``FLOW_DIE_SIDE``), which the
specification derives from 52% utilization of the L, and the floorplan report
gives the side that the netlist would need beside it. Run signoff-6 reran the
floorplan of the frozen netlist at the fixed side and got the same database,
so every later stage of that run was reused:

.. code-block:: text

   floorplan side 152.28 um fixed, l core 16902.0 um2; the netlist needs a side of 152.28 um for 52% utilization
   floorplan instances 37396, utilization of the l 51.7%, 6 flops left without scan

Hold: delay cells
-----------------

The platform bars the HB delay cells with its ``*xp*`` pattern, so hold repair
had only plain buffers and chose BUFx2. Trial hb-1 (4 threads) read the tree of
run signoff-5 (``4_0_tree.odb``), freed HB1xp67 to HB4xp67 and ran hold repair
with a bound of 0.3% of the instances. The repair then chose HB4xp67:

.. code-block:: text

   HB4xp67_ASAP7_75t_L is the buffer chosen for hold fixing
   Iteration | ... |   Area   |   WNS   |   TNS   | Endpoint
           0 | ... |    +0.0% | -120.216 | -92557.016 | u_error_source.rd_record[45]$_DFF_P_/D
       final | ... |    +0.1% |  -92.644 | -83255.742 | u_consumer_log.rd_record[83]$_DFF_P_/D

The 128 cells took 9.3 ns from the total, about 73 ps a cell, where the 2,129
BUFx2 of run signoff-5 took 39.7 ns, about 19 ps a cell. An HB4xp67 is 0.102
µm² against 0.073 µm² for a BUFx2, so each ps of hold costs about a third of the
area. The worst endpoints at the tree are macro read data into registers (the
error-source and consumer-log read records), whose macro clock leads by 80 to
110 ps at FF.

The repair after the tree and the one on global route parasitics now free the
delay cells for a first hold repair, bar them again, and end with a repair in
plain buffers for the endpoints whose setup slack cannot take a delay cell.
The hold-buffer check now also counts the ``hold_mend_*`` buffers of the hold
mends, which it had left out. A copy of the route-2 netlist with one hold
buffer renamed to a mend and made an AND2 failed it:

.. code-block:: text

   zambezi_pct:hold_buffers cannot measure hold buffers: hold_mend_grt_0_7 is a AND2x2_ASAP7_75t_L, not a buffer or delay cell

Hold: chain order
-----------------

The hold repair on global route parasitics stalled in runs grt-2 and
signoff-5 on ``u_ahb_regs.req_wdata[0]/SI``, a shift step from the back tree
into the fabric tree, which hangs below the back tree's scan clock and clocks
about 75 ps later at FF. The stitch toured group 3 as one set, so chains
stepped between the two trees wherever placement put them side by side. The
fabric flops now open the group 3 tour, so a chain can step only from the
later fabric tree into the back tree, which costs setup in shift (5 ns) and
no hold. Trial chain-1 placed the design of this commit at 4 threads; the
chain description came out the same at 8 threads (``make scan-description``),
and the chain check passed:

.. code-block:: text

   scan_stitch: 16 chains of 532 to 533 flops
   check_chains: 16 chains, 8527 stages, 532 to 533 a chain
   check_chains: PASS

Chain 0 now starts with the fabric flops and ends on
``u_consumer_log.rd_record[37]`` in the core domain, so the crossing entry
for ``scan_out[0]`` on the request bundle was removed.

Slew
----

Run signoff-3 found 14 pins over the 320 ps slew limit at SS, worst
``u_merge.p2_addr[20]/SI`` at 365 ps, all on nets that ``repair_design`` on
global route parasitics had left under the limit. ``repair_design`` there now
works to a 20% margin.

Mutants
-------

Three mutants of the sign-off draw survived on commit 8b6c606:

.. code-block:: text

   survivor 6 (all): rtl/pct_error_source.sv:78: u_error_source.rd_entry[0] stuck at 0 in 'es_entry == rd_entry'
   survivor 11 (all): rtl/pct_clock_mux.sv:16: u_clock_mux_cam_low.scan_clk stuck at 1 at pin B1
   survivor 16 (all): rtl/pct_line_buffer.sv:18: u_line_buffer.g_macro[0].u_sram.wen stuck at 1 in 'wen & ~shift'

The RTL is unchanged. The bench got three changes:

- The macro models return a random word for a read of the row that the write
  port writes at the same edge, until the next read, since the Liberty view
  times the ports apart and leaves that read undefined. The error-source
  register sweep of the ecc run then reads garbage under mutant 6.
- A macro clock edge with its read or write enable known low ends the run
  with an error, which catches mutant 16 in every run at the first idle edge.
  The check waits for a known enable, since the four-state reset simulation
  saw 64 false errors before the resets act. The reset simulation now fails on
  any ERROR line, which it had ignored.
- The tags run holds 18 live entries over both CAM halves and then raises
  and drops ``scan_en`` and ``test_mode`` inside one low phase of both
  functional clocks, with the scan clocks low. No clock mux may give an edge
  there, so under mutant 11 the entries of group 0 lose their state and miss
  their responses.

Run mutants-1 (``--only mutants -j 4``, commit af8e537, about 100 s) caught
all of them:

.. code-block:: text

   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

The bench runs, the trace check, the unit benches, the reset simulation, and
gate-level simulation and the scan shift simulation on the netlists of
signoff-3 passed with the new models. A second draw (seed 2) caught 22 of 30
and 16 of 20, under the bar, and mutant 6 was caught only where the sweep
landed on the write cycle, 4 of 48 register reads at the 1.176 ns period.

Surviving mutants
~~~~~~~~~~~~~~~~~

Run mutants-2 repeated both draws on commit 105e425 and again after the bench
changes below, each with 4 threads and its own output folder:

.. code-block:: text

   signoff run signoff/zambezi_pct.toml --only mutants -j 4 --out /var/cache/zambezi/mutants/default
   signoff run signoff/zambezi_pct.toml --only mutants --seed 2 -j 4 --out /var/cache/zambezi/mutants/seed2

Before, the second draw gave:

.. code-block:: text

   all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The RTL and the macro models are unchanged. Each survivor and the test that
now catches it:

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Mutant
     - Change
     - Caught by
   * - 4
     - ``data_hit[53]`` of the word 1 decoder stuck at 0 in the correction
     - injection sweep, ecc run
   * - 5
     - ``u_reg_file.waiting`` falls one cycle after a copy starts, so the
       copy is taken again
     - ERRSRC_SELECT copy one edge before the record write, ecc run
   * - 11
     - ``u_consumer_log.rd_done`` stuck at 1
     - survives, see below
   * - 21
     - ``p2_inject_word[1]`` stuck at 1 in the word select
     - injection sweep (``CORRECTED``)
   * - 23
     - ``p2_inject`` stuck at 1 in the word select
     - injection sweep, clean row behind each flip
   * - 25
     - ``line_select[5]`` stuck at 0 in the address select of the CAM
     - log addresses of every entry, log run
   * - 26
     - bit 3 of a check-bit constant inverted in the word 5 decoder
     - injection sweep
   * - 27
     - ``p2_inject_bit_b[1]`` stuck at 0
     - injection sweep, bit B pass
   * - 93
     - lost reset of ``rsp_viral``
     - core reset in test mode, reset_core run
   * - 102
     - ``u_reg_file.es_rd_req`` stuck at 1
     - error-source copy held, ecc run
   * - 103
     - ``read_pending`` of the error source inverted
     - error-source copy held, ecc run
   * - 105
     - ``core_rst_n`` stuck at 1 in the test-mode reset bypass
     - core reset in test mode, reset_core run

The ecc run now flips every bit of every word alone (576 flips, with bit B
set to another bit and not enabled) and every bit B with bit B enabled (72
flips). The other line of each entry takes the flipped bytes and a byte of
every word from the row, the counters are read after every 16 flips, and the
error-source record of each flipped entry is read back. A second entry's row
is written behind each flip, while ``INJECT`` is disarmed but still holds the
word and bits, and must read back clean. The first sweep took its byte enables
at random and missed mutant 4 where the flipped byte was not taken. The run
also checks that an ``ERRSRC_SELECT`` copy holds while its entry takes a new
record.

The copy tests need the edge at which a copy reads its macro. Every 250 core
cycles (294 ns) both clocks stand at the same phase, so a register write
posted there acts a fixed number of edges later. The bench measures that
number with ``CONTAIN_CLEAR``, whose clear shows on ``viral``, and then posts
``ERRSRC_SELECT`` (ecc run, entries 1 and 2) and ``LOG_SELECT`` (log run) at
the same phase, with the line placed so that the record is written from one
edge before the copy to one (two for the log) after it. A copy at or after
the write must hold the new record, and an earlier one the old. At the write
edge itself the read meets the write of the same row, so mutant 6 of the
sign-off draw now fails this test in every run, and the offsets on either
side check the measured latency. The copy one edge before the write catches
mutant 5, which takes the copy again two edges later.

The log run also allocates all 32 entries twice, for 32 addresses and then
their complements, and reads back the record of a poisoned read return in each.
The reset_core run ends with a core reset in test mode, with four entries
live and containment active. The synchronizer is bypassed there, so every
output must be low after the first edge that samples ``core_rst_n`` low.

Mutant 11 survives. With ``rd_done`` stuck at 1 the register file
acknowledges a copy two or three core cycles early, but the copy reaches the data
registers before the fabric side can see the acknowledge through its two
synchronizer stages, so no read returns other data and only
``ahb_hreadyout`` rises one or two fabric cycles earlier. The interface gives
the transfer time only as about 4 fabric cycles plus 4 core cycles, so the
bench does not time it. It would show in the data only with a core clock
slower than the fabric clock.

After the changes (commit 57aed7e):

.. code-block:: text

   seed 2    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
             control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   sign-off  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
             control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (105e425)
     - After
   * - Sign-off, all
     - 30 of 30
     - 30 of 30
   * - Sign-off, control
     - 20 of 20
     - 20 of 20
   * - Seed 2, all
     - 22 of 30
     - 29 of 30
   * - Seed 2, control
     - 16 of 20
     - 20 of 20

The twelve bench runs now take 2.1 s of wall time together, against 1.1 s before.
The ecc run is 75,000 core cycles long, so its watchdog is 100,000 cycles,
and the other runs keep 20,000. The design, bench and coverage checks, the
trace check of every run, the four-state reset simulation and gate-level
simulation of every run on the synthesized netlist of a clean build of commit
105e425, from
three random starts and from all ones, passed. The final netlist was not at
hand, so gate-level simulation on it was not run.

Two weaknesses of the bench remain. The core reset check of the functional
runs accepts outputs that fall up to four edges into the reset, where the
specification's count allows three. The copy timing tests need the core and
fabric clocks to share a phase within 1,000 core cycles, and fail with a
message at a core period where they do not.

Clock tree: cluster size
------------------------

Trial cts-7 built the tree of commit 062b627 from the placement of run
signoff-7 with sink clusters of 30 within 50 µm in place of 16 within 25 µm (4
threads). The builder made fewer nets for the large gated nets, but the group
means after balancing stayed within 7 ps of the stock run (cam_low 440.9 ps at
SS and 265.5 ps at FF in both), and the macro lead at FF within 3 ps. The mean
is set by the latest group's tree from its mux at the south edge to the
registers up to 150 µm north, plus the seven lead buffers, so the cluster size
does not shorten it. The flow keeps 16 within 25 µm.

Run signoff-6
-------------

Run signoff-6 started ``make signoff`` at commit bcaf412 in the clone of run
signoff-5 (8 threads), so that the flow changes of the closure pass got
figures early. The fixed outline reproduced the floorplan, so synthesis,
placement, the tree and its repair were reused, and the run began at global
route:

.. code-block:: text

   global route: setup wns -48.4 tns -400.3, hold wns -105.2 tns -47402.5 ps
   setup repaired: setup wns 30.4 tns 0.0, hold wns -105.2 tns -47402.5 ps
   hold repair stopped: RSZ-0060
   hold repaired: setup wns 30.4 tns 0.0, hold wns -76.7 tns -19411.1 ps
   hold mends 4109
   after timing repair: setup wns 3.1 tns 0.0, hold wns -14.3 tns -380.7 ps
   congestion markers 0

Hold repair stopped at its bound after 2,237 buffers, stuck at -76.7 ps on
``u_ahb_regs.req_wdata[21]/SI`` as before, and eight rounds of mends added
4,109 more (3,200, 825, 49, 8, 8, 8, 7, 4). Hold then stood at -14.3 ps, but
setup fell from +30.4 to +3.1 ps through the legalization and the incremental
route, and the incremental route overflowed. The check read 0 markers because
the report lists ``violation type:`` entries, not the xml markers that it
counted; it now counts both and fails on a report it cannot read. The report
held 305 overflowed edges with a total overflow of 963, of which 908 lie in the
20 µm square at the south-west corner of the core. That square held 1,001 hold
buffers and 385 mends of the 6,346 cells that hold repair added on global route
parasitics, and 343 µm²
of cells in its 400 µm². It is where the read-return and writeback inputs
enter, and the hold misses at the ports of run hold-classes-1 are mostly
functional inputs into the front tree (worst -53.0 ps), whose registers see
the clock after the mean arrival that the port budgets refer to.

Detailed route did not converge:

.. code-block:: text

   Number of violations = 24839, 8418, 8165, 3476, 2683, 2418, 2239, 2111, 1879, 1766, 1414, 1397

against 15,772, 2,827, 2,069 and 55 in route-2. The run was stopped after 13
iterations and 86 minutes, since run signoff-7 had the same grid and fewer hold
cells. Signoff-6 has no sign-off figures.

Shift-group trees
-----------------

The specification now derives targets for each group tree from the 50 ps
spread: with 5% derates each way and no shared path below the muxes, a group's
arrivals span its skew plus a tenth of its insertion, so 20 ps of skew and
means within 5 ps leave 250 ps of insertion at SS. The shift-arrival report
gives each group's mean insertion, skew and window beside the gaps and the
span. On the route-2 layout (``make shift-arrivals`` on the signoff-3 build,
commit of this change):

.. code-block:: text

   SS  group   insertion     skew   window   targets at SS: insertion 250, skew 20
       0           480.1     34.9    100.5
       1           487.0     54.1    120.3
       2           480.8     61.0    124.3
       3           493.4     58.2    130.3
   FF  0           286.8     26.0     61.6
       1           290.3     31.5     67.0
       2           284.3     40.3     74.9
       3           291.0     48.9     86.6

The trees are about twice the target at SS. Their mean is set by the latest
group's tree from its mux at the south edge to registers up to 150 µm north,
plus the seven lead buffers and up to six balance buffers ahead of every
register (run cts-7). Shorter trees need the muxes nearer the registers'
centre and the macro lead taken from the trunk instead of from strings in
front of every register. Neither has been tried.

Run signoff-7
-------------

Run signoff-7 ran ``make signoff`` from a clean checkout of commit 062b627
(8 threads), with the delay cells, the new chain order and the slew margin.
The tree and its repair:

.. code-block:: text

   tree built: setup wns -169.2 tns -8746.8, hold wns -120.2 tns -92118.9 ps
   setup repaired: setup wns 1.7 tns 0.0, hold wns -120.2 tns -92118.9 ps
   hold repair with delay cells stopped: RSZ-0060
   delay cells: setup wns 1.7 tns 0.0, hold wns -60.7 tns -40606.6 ps
   hold repair stopped: RSZ-0060
   hold repaired: setup wns 1.7 tns 0.0, hold wns -51.5 tns -24375.8 ps
   legalized: setup wns 1.7 tns 0.0, hold wns -55.1 tns -21562.1 ps
   hold buffers 2156, 194.4 um2, 2.80% of 6945.5 um2 cell area

Against run signoff-5 (-100.9 ps, total -46.3 ns with 2,129 BUFx2) hold after
the tree halved for the same count and 39 µm² more. At global route setup
repair reached +31.5 ps, and the delay-cell hold repair then ran 13 passes
over the 4,402 endpoints in three hours:

.. code-block:: text

   Iteration | Resized | Buffers | ... |   Area   |   WNS   |    TNS     | Endpoint
           0 |       0 |       0 | ... |    +0.0% | -63.185 | -28832.932 |
         800 |       0 |    1033 | ... |          | -19.397 |  -6725.754 |
        1700 |       0 |     118 | ... |          | -18.075 |   -508.891 |
        4380 |       4 |     540 | ... |    +4.8% | -18.075 |   -140.149 | u_merge.p2_req_id[4]$_DFF_P_/D

The first pass placed about 1,050 delay cells and took the total from -28.8 to
about -5.9 ns. The other twelve added about 3,450 more for the last 5.8 ns, and
the last 2,700 iterations gained 0.4 ns. The bound of 5% of the instances did
not stop it, and the worst endpoint stayed at -18.1 ps from the second pass
on. The run was stopped there, at about 4,500 delay cells (+4.8% of the
design's area), since that many cells in the input corner would overflow as in
signoff-6. Signoff-7 has no sign-off figures.

The pass count is the cause, not the cell. Each hold repair on global route
parasitics now gets ``-max_iterations 1``, which ends it after its first pass
over the endpoints.

Clock tree: trial cts-8
-----------------------

Trial cts-8 built the tree from the placement of commit 105e425 (4 threads) in
seven versions and judged each on placement parasitics. The stock tree came out
byte for byte the same as at 8 threads. In the stock tree each cam and front
mux drives thirteen BUFx6f at the south edge (six balance and seven lead
buffers), then a hop of about 95 µm to the root that the builder places, and
about 180 to 210 ps of tree from there to the cam registers at SS. The back
tree is the deepest of the four. The fabric tree hangs from the same scan
clock, so the builder put six delay buffers ahead of the fabric mux and six
more on its trunk to match it, and the balance step then delays every other
group to the fabric mean.

The versions were:

- stock: LVT clock cells and seven lead buffers
- SLVT: the builder's buffers and root buffer, the balance, lead and macro
  buffers and the macro gates (ICGx4) in SLVT, with seven lead buffers
- SLVT with three lead buffers, and with none
- SLVT without lead buffers, and a buffer half way from each macro root buffer
  to its gates
- SLVT without lead buffers, and the fabric tree built from ``ahb_hclk``, with
  the scan input of the fabric mux left out while the builder runs
- SLVT without lead buffers, with the macro gates left in LVT (the flow)

Group means are from ``reports/cts.txt``. Skew, spread, gaps and span are from
``make shift-arrivals`` on ``4_0_tree.odb``, skew at SS for groups 0 to 3. Clock
cells are the buffers and inverters from the clock ports to the sinks, the
builder's dummy loads included. All figures are in ps except the cells.

.. list-table::
   :header-rows: 1

   * - Version
     - Means SS / FF
     - Skew SS
     - Spread SS / FF
     - Least gap SS / FF
     - Span SS / FF
     - Macro lead FF (pins under 60)
     - Clock cells (µm²)
   * - stock
     - 437 to 449 / 262 to 267
     - 35, 47, 62, 85
     - 154.6 / 103.0
     - 123.3 / 172.0
     - 943.1 / 899.0
     - 79.1 to 108.7 (0)
     - 1,933 (390.4)
   * - SLVT
     - 373 to 380 / 239 to 248
     - 33, 38, 60, 73
     - 140.6 / 104.9
     - 151.6 / 183.8
     - 911.2 / 883.0
     - 61.2 to 91.4 (0)
     - 1,932 (392.4)
   * - SLVT, three lead buffers
     - 322 to 329 / 207 to 215
     - 33, 38, 60, 73
     - 132.9 / 100.7
     - 154.9 / 184.9
     - 905.2 / 879.0
     - 30.5 to 59.2 (24)
     - 1,912 (389.5)
   * - SLVT, no lead buffers
     - 316 to 327 / 204 to 211
     - 33, 38, 60, 73
     - 123.9 / 91.7
     - 156.3 / 186.5
     - 917.5 / 887.1
     - 30.3 to 59.6 (24)
     - 1,908 (388.9)
   * - SLVT, no lead buffers, macro trunk buffer
     - 316 to 327 / 204 to 211
     - 33, 38, 60, 73
     - 123.9 / 91.7
     - 156.3 / 186.5
     - 917.5 / 887.1
     - 35.1 to 64.1 (22)
     - 1,909 (389.1)
   * - SLVT, no lead buffers, fabric from ``ahb_hclk``
     - 278 to 287 / 176 to 187
     - 33, 38, 60, 73
     - 121.1 / 97.8
     - 155.2 / 178.5
     - 907.1 / 873.3
     - -15.1 to 26.9 (24)
     - 1,893 (385.4)
   * - SLVT, no lead buffers, LVT macro gates
     - 316 to 327 / 204 to 211
     - 33, 38, 60, 73
     - 123.9 / 91.7
     - 156.3 / 186.5
     - 917.5 / 887.1
     - 24.0 to 56.7 (24)
     - 1,908 (388.9)

A BUFx6f of the string takes 14 ps at SS in SLVT against 17 ps in LVT (9 and
10 ps at FF). Three lead buffers gave nearly the same tree as none, because the
balance puts back what they take from the cam and front groups, and the back
group needs three buffers in any case. Without them every group is about 55 ps
earlier at SS, and the lead at FF falls to 30 to 60 ps. The trunk buffer added
only 5 ps of lead. No version changed the skew, which the builder's own trees
set and which is the largest part of the spread.

The shift-arrival check estimates an unrouted database with the platform's
clock wire resistance (51 Ω/µm), not the 19 Ω/µm of M5 that the flow uses. Its
insertions are therefore 60 to 90 ps above the flow's at SS, and the group
means, which the flow matches within 12 ps, differ by up to 23 ps. A scratch
copy of the check with the flow's wire estimate gave, on the same databases:

.. code-block:: text

   stock           SS  least gap 148.4, span 955.1, spread 150.7   FF  198.9, 906.8, 97.8
   SLVT, no lead   SS  least gap 180.7, span 927.3, spread 119.9   FF  212.1, 894.7, 84.9

The macro gates were in SLVT in the first five SLVT versions. The flow keeps
them in LVT, because the scan shift simulation has its own models of the LVT
clock gates only (``tests/cases``). That moves the macro clocks up to 6 ps later
and leaves the registers as they were. The flow's version went through ``make
cts`` (4 threads, 21 minutes), against the repair of the stock tree in the clean
run of commit 105e425 (8 threads):

.. code-block:: text

   stock
   tree built: setup wns -169.2 tns -8746.8, hold wns -120.2 tns -92118.9 ps
   delay cells: setup wns 1.7 tns 0.0, hold wns -60.7 tns -40606.6 ps
   legalized: setup wns 1.7 tns 0.0, hold wns -55.1 tns -21562.1 ps
   hold buffers 2156, 194.4 um2, 2.80% of 6945.5 um2 cell area
   SLVT, no lead buffers, LVT macro gates
   tree built: setup wns -128.1 tns -5011.8, hold wns -62.7 tns -53817.4 ps
   delay cells: setup wns 1.6 tns 0.0, hold wns -40.8 tns -9138.4 ps
   legalized: setup wns 1.7 tns 0.0, hold wns -19.4 tns -1738.3 ps
   hold buffers 2152, 194.1 um2, 2.80% of 6940.9 um2 cell area

The version with SLVT macro gates repaired to the same figures within 3 ps of
total hold.

A scratch script timed the 1,840 hold checks at the macro inputs and every
path from a macro output, with the flow constraints on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock
     - SLVT, no lead buffers, LVT macro gates
   * - Worst hold at the macro inputs at FF
     - +92.9 ps
     - +37.8 ps
   * - Macro read data missing hold at SS, after the tree
     - 458, worst -120.2 ps, -36.0 ns in all
     - none
   * - The same after the repair
     - 458, worst -55.1 ps, -10.8 ns in all
     - none

No macro input missed hold in either tree, before or after the repair, so the
repair put no cell there. With the SLVT macro gates the worst macro input had
+44.2 ps, and 28 read data endpoints missed by 0.3 ps at most. The hold classes
in func at FF (a scratch copy of ``scripts/hold_classes.tcl`` on placement
parasitics) found no ``macro_input`` endpoint in the stock tree or in the
version with SLVT macro gates. The worst hold miss of the stock tree came from
the lead itself, in the macro read data at SS.

The flow now builds the tree with SLVT buffers and without the lead string. The
specification's limit of 60 ps of lead at FF is missed from the tree on (24.0 ps
at worst, all 24 pins under 60 ps), so the ``clock_report`` check stays open,
while the macro inputs that the lead protects keep 37.8 ps of hold slack at FF.
Routing took 43 ps of lead in run route-2, so the routed design may need hold
cells at the macro inputs. The fabric tree built from ``ahb_hclk`` saves
another 40 ps at SS, but leaves the macro clocks up to 15 ps later than their
registers at FF. Its repair was not run.

Not checked: global and detailed routing and the routed parasitics, the TT
corner, hold in the shift and capture constraints, the repair of the stock tree
at 4 threads, the repair of the other versions, the leakage of about 1,350 more
SLVT cells, the SLVT share of the netlist (not counted, against 4.4% and a
limit of 28%), and the scan shift simulation.

Run signoff-8
-------------

Run signoff-8 ran ``make signoff`` from a clean checkout of commit 105e425 (8
threads) on a new machine, so that the one-pass hold repair at global route got
figures. Synthesis, placement, the tree and its repair reproduced signoff-7's
reports line for line (hold after the tree -120.2 ps, -55.1 ps after repair,
2,156 hold cells). Each stage ran faster than before: placement 2.4 minutes,
the tree 3.5 and its repair 30. At global route, setup repair reached +31.5 ps
again after 55 minutes, and the delay-cell hold repair then followed
signoff-7's course:

.. code-block:: text

   [INFO RSZ-0046] Found 4402 endpoints with hold violations.
        790 |       4 |    1023 |            0 |    +1.1% | -19.549 | -6919.144 | u_ingress.rr_q_data[196]$_DFF_P_/D
        890 |       4 |      83 |            0 |    +1.2% | -18.075 | -5333.480 | u_merge.p2_req_id[4]$_DFF_P_/D
       1190 |       4 |      19 |            0 |    +1.6% | -18.075 | -2324.442 | u_merge.p2_req_id[4]$_DFF_P_/D

The buffer count starting again from zero after iteration 790 marks a second
pass, so ``-max_iterations 1`` does not bound the passes. OpenROAD's
``repair_timing`` passes a separate ``-max_passes`` to the hold repair (default
10,000), which is the bound the flow wanted. The run was stopped after 75
minutes of hold repair, and both hold repairs at global route now get
``-max_passes 1``. Signoff-8 has no sign-off figures.

Run signoff-10
--------------

Run signoff-10 ran ``make signoff`` from a clean checkout of commit 48196f0 (8
threads), the first with the SLVT trees of trial cts-8 and with
``-max_passes 1`` on the hold repairs at global route. The tree and its repair
gave exactly the figures of trial cts-8 at 4 threads. At global route:

.. code-block:: text

   global route: setup wns -73.9 tns -1329.7, hold wns -98.9 tns -10595.6 ps
   setup repaired: setup wns 30.7 tns 0.0, hold wns -98.9 tns -10595.6 ps
   [INFO RSZ-0046] Found 4374 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -98.906 | -10595.567 | u_line_buffer.g_macro[6].u_sram.u_macro/wdata_in[31]
          70 |       2 |     141 |            0 |    +0.1% | -30.840 |  -5394.560 | u_line_buffer.g_macro[6].u_sram.u_macro/waddr_in[2]
         630 |       2 |     331 |            0 |    +0.7% | -25.192 |   -930.752 | u_merge.es_syndrome[4]$_DFF_P_/SI
        1170 |       2 |      43 |            0 |    +1.3% | -25.192 |   -140.569 | u_merge.es_syndrome[4]$_DFF_P_/SI

Against the old trees (signoff-8) global route started from a hold total of
-10.6 ns instead of -28.8 ns, but the worst misses were now at the inputs of
line-buffer macro 6, -98.9 ps: global route parasitics took the lead that
the macro pins had after the tree. The first 70 endpoints repaired them. The
setup repair took 60 minutes, as before.

OpenROAD's hold repair counts its passes with the same counter as the
endpoints it visits, and tests the pass and iteration bounds only between
passes, so ``-max_passes 1`` still visits all 4,374 endpoints that lie within
the 10 ps margin, worst first, with a parasitics update after each. At 17
endpoints a minute near the end, the pass would have taken about four hours.
Only the buffer bound ends a pass early. The run was stopped at endpoint
1,170, with the worst miss a scan input at -25.2 ps and the total at
-0.14 ns. Signoff-10 has no sign-off figures.

Global route is now two stages. The first routes, repairs slew and setup and
writes ``5_1_grt_setup.odb``. The second reads it, repairs hold with a bound of
1% of the instances in delay cells and 0.5% in buffers, mends what is left and
routes incrementally. A change to the hold repair then costs no new setup
repair.

Run signoff-11
--------------

Run signoff-11 continued signoff-10 in its clone, fast-forwarded to commit
8bb8646 (8 threads). Synthesis, placement and the tree were reused by content.
The setup stage reproduced signoff-10's figures in 33 minutes without the
other runs beside it, and the hold stage then took 9 minutes:

.. code-block:: text

   setup repaired: setup wns 30.7 tns 0.0, hold wns -98.9 tns -10595.6 ps
   [INFO RSZ-0032] Inserted 448 hold buffers.
   delay cells: setup wns 3.9 tns 0.0, hold wns -16.6 tns -643.0 ps
   [INFO RSZ-0032] Inserted 228 hold buffers.
   hold repaired: setup wns 3.9 tns 0.0, hold wns -1.8 tns -318.2 ps
   hold mends 542
   after timing repair: setup wns 1.0 tns 0.0, hold wns -5.2 tns -81.4 ps
   congestion markers 0
   antenna violations after global route 0

.. list-table::
   :header-rows: 1

   * - Global route, after repair
     - signoff-6 (old trees)
     - signoff-11 (SLVT trees)
   * - Setup WNS (ps)
     - +3.1
     - +1.0
   * - Hold WNS (ps), total (ns)
     - -14.3, -0.38
     - -5.2, -0.08
   * - Hold cells added at global route
     - 6,346
     - 1,218
   * - Overflowed edges
     - 305
     - 0

The delay cells took the setup margin of 30 ps with them, since the hold
repair guards setup only down to zero.

Detailed route converged in 9 iterations and 29 minutes, against 13 iterations
without convergence in signoff-6:

.. code-block:: text

   Number of violations = 24612, 6230, 4892, 453, 137, 94, 5, 5, 0

``make signoff SIGNOFF_RECORD=1`` then ran in the same clone at commit 10008fe
(the finish, the reports, the sign-off command with ``-j 6`` and the own
checks, 47 minutes). The sign-off command said:

.. code-block:: text

   SIGNOFF FAIL zambezi_pct (not signed off): 20 passed; failed: grid, drc, lvs, clocks, electrical; open: ir, slack

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 (signoff-2)
     - signoff-11
   * - Setup, func SS (ps)
     - -70.6, 105 endpoints
     - -38.8, 34 endpoints
   * - Hold, worst (ps)
     - -80.4, 1,326 to 2,192 endpoints
     - -54.5, 5 to 256 endpoints
   * - Slew over the limit at SS
     - 14 pins
     - 5 pins
   * - DRC markers (52 windows)
     - 63 (M7.W.2)
     - 0
   * - Router violations, wire (mm)
     - 0, 510
     - 0, 515
   * - Cell area (µm²), hold cells
     - 6,900, 2,126
     - 7,090, 3,746 (4.72%)
   * - Utilization of the L, final
     - 57.5%
     - 58.7%
   * - SLVT share
     - 4.4%
     - 7.0%
   * - Shift arrivals at SS: smallest gap, span, spread (ps)
     - 143.7, 962.2, 152.9
     - 174.6, 958.4, 142.1
   * - Macro clock lead at FF, worst (ps)
     - 32.2
     - -91.3
   * - Power (mW, estimate)
     - 69.8
     - 70.6

The new failures:

- ``core_clk_port_buffer`` (BUFx12f) on the first row at x 74.47 µm has its VDD
  and VSS pins and M1 rail pieces cut off from the grid, and its n-well reaches
  no tap. The grid and LVS checks fail on it, the sign-off drop analysis stops
  (VDD is not in one piece), and so does the own shift drop analysis
  (PSM-0069). The cause in the rows there was not traced.
- Clock slew at TT is 60.5 ps on 2 of 8,533 pins (at most 60), and the port
  skew of ``core_clk`` is 60.2 ps (at most 58.8) at an early register of the
  back tree, whose skew is 88.4 ps at SS.
- The pending rows of the port buffer and of M7.W.2 no longer had a failure
  under them. Both rows are removed, and the new failures have rows of their
  own.

The hold misses left are the ports and scan paths: the worst is ``scan_in[5]``
into ``u_merge.p2_data[48]/SI`` at SS, and at FF 253 endpoints miss by 0.41 ns
in all. The setup misses are the lookup path from ``u_ingress.wb_q_addr`` to
``u_merge``, as before. Every macro clock pin now clocks after its registers at
FF (down to -91.3 ps), and the macro inputs are held by delay cells instead.
The IR drop of the new grid is still unmeasured.

Run eco-4
---------

Run eco-4 took the rewritten ECO stage (``flow/eco.tcl`` of commit 8bb8646) to a
copy of the routed database of signoff-11 (4 threads, run by hand with the
stage's environment, not through ``make eco``). On the routed parasitics of
the flow constraints:

.. code-block:: text

   routed: setup wns -38.8 tns -465.0, hold wns -6.6 tns -408.1 ps
   setup repaired, changed nets estimated: setup wns 1.9 tns 0.0, hold wns -6.6 tns -408.1 ps
   hold repaired, changed nets estimated: setup wns 1.9 tns 0.0, hold wns -2.9 tns -17.5 ps
   new and resized cells 1802
   nets changed 3723

Setup repair by resizing alone met setup in 40 moves. The stage was meant to
change tens of cells, but 1,802 cells were new or resized and 3,723 nets lost
their wires; why the hold pass went past its bound of 100 cells was not
traced. Detailed route of those nets then failed as in run eco-2:

.. code-block:: text

   Completing 100% with 2525420 violations.
   Error: checkConnectivity break, net ahb_hready
   Segmentation fault

The ECO stage stays out of ``make finish``. The setup repair by resizing is
the part that worked.


Setup: trial rc-1
-----------------

Trial rc-1 timed the worst setup paths of run signoff-11 twice with
``constraints/func.sdc`` at SS: on ``5_1_grt.odb`` with global route
parasitics and on ``6_final.odb`` with its SPEF (OpenROAD, 4 threads, no
repair). The two netlists hold the same 44,502 cells at the same places, so
the difference is parasitics alone.

.. list-table::
   :header-rows: 1

   * - Slack change, routed less global route (ps)
     - worst path
     - mean of the 34 failing endpoints
   * - Launch clock latency
     - +1.2
     - +4.5
   * - Capture clock latency
     - -6.3
     - -5.1
   * - Data path cell delays
     - -24.9
     - -19.2
   * - Data path wire delays
     - -18.0
     - -25.0
   * - Total
     - -47.9
     - -46.2

The routed wires are 12% shorter than their guides on the worst path, so the
routes do not detour. Every µm of them extracts at more capacitance than the
platform's layer figures give: over all 36,705 signal nets the SPEF holds
0.194 fF/µm against 0.159 in the estimate, and long nets read 12 to 14% low.
A least-squares fit of wire capacitance to routed length by layer, over the
5,359 signal nets of 20 µm and more, gave:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/µm)
     - Extracted (fF/µm)
   * - M2
     - 0.185
     - 0.201
   * - M3
     - 0.154
     - 0.184
   * - M4
     - 0.189
     - 0.213
   * - M5
     - 0.172
     - 0.187
   * - M6
     - 0.176
     - 0.177
   * - M7
     - 0.147
     - 0.193

With those capacitances and the platform's resistances, the same global route
reads a setup WNS of -38.75 ps, as the routed design does, and finds 31 of the
34 failing endpoints. Over the 422 endpoints within 150 ps of failing, the
estimate then reads 2.2 ps better than the SPEF on average and 13.8 ps at the
tenth percentile, against 35.5 and 52.0 ps with the platform's figures. With
the extracted resistance as well, the estimate turned optimistic again
(11.1 ps on average), since the guides lack the routed vias that make up 29
to 45% of the SPEF resistance.

The fitted capacitances went into ``set_backend_rc`` for every backend stage,
and the setup margin at global route fell from 30 to 20 ps. The hold repair
at global route now keeps that margin: in signoff-11 its delay cells took
setup from +30.7 to +3.9 ps. Placement still uses the platform's figures. The
fit rests on this one layout, with few nets on M6 and M7.

Port budgets of the other modes
-------------------------------

Sign-off times each port in each mode against the mean arrival of that
mode's clock. The flow SDC gave the scan inputs only their shift budget
against ``scan_clk3``, and the interface inputs only their functional one.
Every hold miss of signoff-11 at SS was on such a port:

.. code-block:: text

   -0.0545 scan_in[5]  u_merge.p2_data[48]$_DFF_P_ (func)
   -0.0445 scan_in[7]  u_ingress.rr_q_data[428]$_DFF_P_ (func)
   -0.0323 scan_in[11] u_cam.g_entry[30].wb_be_q[41]$_DFF_P_ (func)
   -0.0285 ahb_hwdata[20] u_ahb_regs.req_wdata[20]$_DFF_P_ (shift)

``u_merge.p2_data[48]`` clocks 76 ps after the mean ``core_clk`` register,
and the path from ``scan_in[5]`` holds one buffer. The flow SDC now adds, with
``-add_delay``, the func budget of the scan ports against ``core_clk`` and the
shift budgets of the front and back interface ports against ``scan_clk2`` and
``scan_clk3``. Read on the tree of signoff-11, the worst hold with placement
parasitics went to -49.6 ps, so the repair now sees these paths.

The core_clk port buffer
------------------------

``core_clk_port_buffer`` was placed at the x of the ``core_clk`` port, 74.47
µm, on the y of the first row. The first row ends at 73.93 µm there, at the
halo of the first line-buffer macro (75.96 µm), so the cell stood outside
every row, without rails or a tap. The root cells now take the nearest free
sites inside a row segment, with a site of padding on each side. On the
placement of signoff-11 the buffer lands at x 69.71 µm, left of the five
clock muxes.

Clock tree: trial cts-9
-----------------------

On the routed design of signoff-11 (func, SS), the registers of the back group
spread by branch as follows:

.. code-block:: text

   u_merge.u_rsp_gate    n= 668 mean 330.3 min 283.2 max 355.0
   u_merge.u_p3_gate     n= 651 mean 325.7 min 318.8 max 332.7
   u_reg_file.u_proto_gate n=65 mean 320.6 min 319.2 max 321.3
   u_merge.u_event_gate  n=  28 mean 369.2 min 363.7 max 371.7

The early registers of ``u_rsp_gate`` hang one level short, a single flop on
a net that also drives the next level of the tree. ``u_merge.rsp_data[64]`` is
one of them and set the ``core_clk`` port skew of 60.2 ps. The tree stage now
gives each leaf net whose registers arrive, on average, more than 20 ps ahead
of their group's mean at SS one more buffer of its driver's size, for the
registers alone, in two rounds. Trial cts-9 ran that step on the tree of
signoff-11 (``4_0_built.odb``, placement parasitics, shift clocks):

.. list-table::
   :header-rows: 1

   * - Back group
     - before
     - after
   * - SS: min, mean, max (ps)
     - 275.1, 319.4, 340.8
     - 302.1, 318.4, 338.7
   * - SS skew (ps)
     - 65.8
     - 36.6
   * - FF skew (ps)
     - 52.8
     - 35.4

Two nets were buffered in each round, and the other groups were unchanged
(skew at SS 21.7 to 38.8 ps). A first version that moved every load of the
net, buffers included, delayed the next level too and left the skew at 66.0
ps.

Macro clock lead restated
-------------------------

Since trial cts-8 the register trees have no lead string, and the macro clock
pins clock close to their registers. On the routed design of run signoff-11
the lead at FF ran from -91.3 to +51.7 ps, against the 60 ps of the old plan,
and the macro inputs were held by delay cells. The pin at -91.3 ps
(``u_line_buffer.g_macro[6]`` ``wclk``) is driven by a buffer 30 µm away, since
the pin channels hold no rows. Its net has 48 fF and 86 ps of wire delay at
SS, against 28 fF and 13 ps for the ``rclk`` pin of the same macro.

The specification (Floorplan section) now bounds the lead at -110 ps at FF,
so that no macro input needs more than two HB4 delay cells for its 65 ps of
hold, and the clock report checks that bound. On the database of signoff-11
``make clock-report`` passes with it (func at SS, TT and FF, capture at FF).
``make clock-report-negative`` runs the report at func FF with the late
cell derate of that pin's buffer raised to 8.0
(``tests/cases/clock_report_late_macro.tcl``). The report then fails:

.. code-block:: text

   zambezi_pct:clock_report func FF 1 of 24 macro clock pins lead their registers by under -110 ps, worst -208.3 ps at u_line_buffer.g_macro\[6\].u_sram.u_macro/wclk over u_merge.p2_inject_bit_b[0]$_DFF_P_

Run eco-5
---------

The lvt and slvt cells of one function and size differ only in their
threshold layers (their LEF views differ in LVTN and LVTP against SLVTN and
SLVTP alone), so a swap of flavour needs no new wires. The ECO stage now
compares cells by footprint, the master's name without its flavour, keeps
swapped cells locked and leaves their nets routed. Run eco-5 took that stage
to a copy of the routed database of signoff-11 (4 threads, by hand with the
stage's environment and the flow SDC of commit 8eccc21):

.. code-block:: text

   routed: setup wns -38.8 tns -465.0, hold wns -56.9 tns -546.4 ps
   [INFO RSZ-0051] Resized 222 instances: 19 up, 0 up match, 0 down, 203 VT
   setup repaired, changed nets estimated: setup wns 1.9 tns 0.0, hold wns -56.9 tns -546.4 ps
   [INFO RSZ-0046] Found 1850 endpoints with hold violations.
   hold repaired, changed nets estimated: setup wns 1.1 tns 0.0, hold wns -2.9 tns -21.1 ps
   new and resized cells 1468, threshold swaps in place 191
   nets changed 2943

191 of the 203 threshold swaps stayed in place, against 1,802 changed cells
and 3,723 changed nets in eco-4. The hold pass still changed about 1,250
cells, though its bound was 100 cells, and the detailed route of the changed
nets ended as before:

.. code-block:: text

   Error: checkConnectivity break, net net3945
   Error: checkConnectivity break, net ahb_hwdata[0]

Which moves of the hold repair escape its bound was not traced. The ECO stage
stays out of ``make finish``.

Run signoff-12
--------------

Run signoff-12 was ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=6`` in a clean
checkout of commit 05c5676 (8 threads), with the synthesis and floorplan of
signoff-11 copied in, whose inputs are unchanged. Every stage from placement
on ran at 05c5676: placement 3.9 minutes, the tree 4.6, its repair 21.0,
global route with its setup repair 53.1, the hold stage 5.3, detailed route
21.4, finish, reports and picture 6.1, then the sign-off command and the own
checks. The whole run took 2 hours 31 minutes, of which the sign-off command
and the own checks took 31.

With the fitted capacitance the global route read setup 58 ps worse than in
signoff-11, and its setup repair took 53 minutes instead of 33. The hold stage
kept the setup margin this time:

.. code-block:: text

   global route: setup wns -131.9 tns -12747.7, hold wns -66.9 tns -6695.6 ps
   setup repaired: setup wns 20.2 tns 0.0, hold wns -40.0 tns -3583.9 ps
   delay cells: setup wns 20.2 tns 0.0, hold wns 1.1 tns 0.0 ps
   hold repaired: setup wns 20.2 tns 0.0, hold wns 2.1 tns 0.0 ps
   after timing repair: setup wns 11.5 tns 0.0, hold wns 1.8 tns 0.0 ps
   congestion markers 0

Detailed route converged in 8 iterations (18,264, 3,899, 3,146, 173, 5, 2, 2
and 0 violations). The sign-off command said:

.. code-block:: text

   SIGNOFF FAIL zambezi_pct (not signed off): 21 passed; failed: grid, ir, lvs, slack, clocks, electrical

Of those, grid, LVS and electrical failed only on pending rows with nothing
left under them: the port buffer now sits in a row with rails and a tap, and
no pin is over the slew limit. Setup passed in every mode and corner, and so
did the ``core_clk`` port skew. The rows that no longer fail are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11
     - signoff-12
   * - Setup, worst (ps)
     - -38.8, 34 endpoints
     - +11.7
   * - Hold, worst (ps)
     - -54.5
     - -29.7 (shift SS), -12.8 (capture SS), -11.1 (FF), -3.2 (func SS)
   * - Slew over the limit at SS
     - 5 pins
     - 0
   * - Grid and LVS
     - port buffer cut off
     - pass
   * - IR drop, VDD and VSS
     - not judged
     - 2.06%, 3.70%
   * - Shift IR, VDD and VSS
     - not judged
     - 0.32%, 0.38%
   * - Clock slew at TT, port skew of core_clk (ps)
     - 60.5, 60.2
     - 60.62, pass
   * - Shift arrivals at SS: smallest gap, span, spread (ps)
     - 174.6, 958.4, 142.1
     - 161.0, 961.1, 156.6
   * - Macro clock lead at FF, worst (ps)
     - -91.3
     - -71.7
   * - Cell area (µm²), hold cells
     - 7,090, 3,746 (4.72%)
     - 7,002, 2,568 (3.39%)
   * - Utilization of the L, final
     - 58.7%
     - 58.1%
   * - Router violations, wire (mm)
     - 0, 515
     - 0, 505
   * - Power (mW, estimate)
     - 70.6
     - 70.4

The hold misses left, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst, endpoints
   * - AHB inputs in shift (``ahb_htrans``, ``ahb_hwdata`` into ``u_ahb_regs``)
     - -29.7 ps at SS (5), -16.8 ps at FF (65)
   * - ``core_rst_n`` into ``u_core_reset_sync.stage1`` in capture
     - -12.8 ps at SS (2)
   * - Line-buffer write data from ``u_merge.p2_data`` at FF
     - -11.1 ps (82 in func, 83 in capture)
   * - ``scan_in[14]`` in func
     - -3.2 ps at SS (1)

The global route read all of them met by at least 1.8 ps with the flow
constraints. For the worst, the hold stage's database ``5_1_grt.odb`` timed by
hand at SS with global route parasitics gives:

.. code-block:: text

   flow.sdc:  ahb_htrans[1] (input port clocked by scan_clk3), input external delay 1240.97, slack 36.45 (MET)
   shift.sdc: ahb_htrans[1] (input port clocked by scan_clk3), input external delay 1159.6, slack -44.9 (VIOLATED)

The two constraints give the same budget against the mean arrival of
``scan_clk3``, but the mean differs by 81 ps. In the flow constraints
``scan_en`` is free, so the mean counts every register of the back group,
those behind clock gates too. In the shift constraints ``scan_en`` is held at
1, under which OpenSTA passes no edge through a clock gate, so the mean counts
only the ungated registers, which clock earlier. That reading follows from
the two constraints and the sign-off reference pin (``u_reg_file.perr_q[3]``,
an ungated register); the two means were not compared register by register.
The fabric registers clock
through the fabric mux, whose output carries 37.5 fF and a slew of 254 ps at
SS on the routed design, about 100 ps after that earlier mean. The flow's hold
repair therefore saw these paths 81 ps easier than sign-off does. The fix is a
shift-mode reference in the flow constraints taken over the ungated registers,
as sign-off takes it; it is not made yet. The line-buffer write
data misses sit behind macro clock pins that lag their registers by up to
41.5 ps at FF (``g_macro[1]``). No repair runs after detailed route, since the
ECO stage is not reliable yet (run eco-5).

The drop of VSS lies in the south-east, under the line buffer (worst tile
3.70%, from ``scripts/ir_map.py`` on the sign-off command's
``ir/VSS.voltage.csv``, 19 µm tiles, north at the top):

.. code-block:: text

   y\x         0     19     38     57     76     95    114    133
     57    0.46   0.48   0.79   1.24   2.22   1.93   1.53   2.54
     38    0.66   0.69   0.76   1.01   1.40   1.72   2.07   2.27
     19    0.74   0.71   0.76   0.68   1.36   1.92   2.23   2.48
      0    0.84   0.84   0.81   1.45   1.59   3.06   3.37   3.70
   worst 3.70% (25.9 mV) at u_line_buffer.g_macro\[4\].u_sram.u_macro (147.02, 15.19) um

VDD peaks at 2.06% at ``g_macro[8]`` (138.66, 62.02) µm. The north-west tiles
stay under 0.9% on both rails. VSS has 60 feed points against 94 for VDD;
whether the feed points or the macro grid under the line buffer set the VSS
figure was not traced.

The own checks: chains, Vt mix (SLVT 7.5%), hold-buffer area (3.39%), the scan
shift simulation (16 of 16 chains), the shift drop (0.32% and 0.38%) and the
four-state reset simulation pass. The shift arrivals and the utilization of
the L (58.1%) fail. The clock report of 05c5676 still held the lead to 60 ps
and failed at -71.7 ps. ``make clock-report`` of commit 6d9d5f7, with the
restated bound of -110 ps, was then run on the same database and passed (func
at SS, TT and FF, capture at FF), worst -71.7 ps at ``g_macro[6]`` ``rclk``.
