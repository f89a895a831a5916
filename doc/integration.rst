Zambezi-PCT integration notes
=============================

``zambezi_pct`` is delivered as one flat, routed ASAP7 block. It has an
L-shaped outline, 1,879 signal pins on its outer edges, twelve fakeregfile
macros and a supply grid that takes its current from the package bumps on M9.
These notes give what the parent design, the package and the tester must
provide, and what the block assumes of its neighbours. The behaviour at the
ports and registers is specified in *Zambezi-PCT interface*, and the sizes,
budgets and margins are derived in *Zambezi-PCT specification*.

These notes describe release 1.3, the layout of run signoff-33 (built at
commit 829bb6e, views and release bars at commit 69665aa), and its figures
are those of that run unless a section names another. The views were written
from that layout by ``make views``. Release 1.3 passes the sign-off command,
its release bars included, and every figure that the specification's own
checks measure. Releases 1.2 (run signoff-31), 1.1 (run signoff-21) and 1.0
(run signoff-12) are superseded.

Outline
-------

The outline is a square bounding box less its north-east quarter. That quarter
(the notch) belongs to the neighbouring snoop-filter block. The origin of the
block is the south-west corner of the bounding box, and all coordinates in
these notes are in that frame, with the block in R0 and the notch at the
north-east. No other orientation has been laid out or checked.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bounding box
     - 0 to 152.28 µm in x and in y (23,189.2 µm²)
   * - Notch
     - 76.14 to 152.28 µm in x and in y (76.14 × 76.14 µm)
   * - L
     - Bounding box less the notch, 17,391.9 µm²
   * - Core
     - Inset 1.08 µm from each outer edge, with rows of 0.27 µm (site
       ``asap7sc7p5t``) that end at x = 76.14 µm north of y = 76.14 µm
   * - Core area of the L
     - 16,902.0 µm² (floorplan of run place-6)
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M1, M2 and M5 to M9, with M8 and M9 for the supplies only

The block places no rows, cells or supply shapes in the notch. To keep its own
tools out, its database carries a hard placement blockage and a routing
obstruction on each layer from M1 to M9 over the notch. The floorplan check
rejects rows, instances and supply shapes in the notch and requires the
blockage and the obstructions. CI runs it on the placement, and the own checks
run it on the final layout. The abstract states the L by its obstructions and
leaves the notch free (see Views).

Pins
----

Pins lie on the outer edges of the L only, and the notch edges carry none.
North and south pins are on the vertical layers M5 and M7, west and east pins
on the horizontal layers M4 and M6, alternating pin by pin within each group.
Each pin is a rectangle of its layer's width and 0.2 µm depth on the die
boundary. Pins are spread evenly over their span in the order given, and spans
run from the west or south end of each edge.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 8 42

   * - Edge
     - Ports
     - Span (µm)
     - Pins
     - Order from the start of the span
   * - South
     - ``rr_*``
     - 1.0 to 67.0
     - 530
     - ``rr_valid``, ``rr_ready``, ``rr_tag``, ``rr_poison``, ``rr_data``
   * - South
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_*``
     - 68.0 to 74.14
     - 40
     - ``scan_in``, ``test_mode``, ``scan_en``, ``core_rst_n``,
       ``scan_clk0``, ``scan_clk1``, ``core_clk``, ``scan_clk2``,
       ``scan_clk3``, ``scan_out``
   * - West
     - ``wb_*``, ``alloc_*``
     - 1.0 to 151.28
     - 692
     - ``wb_data[255:0]``, ``wb_valid``, ``wb_ready``, ``wb_addr``,
       ``wb_id``, ``wb_poison``, ``alloc_valid``, ``alloc_credit``,
       ``alloc_addr``, ``alloc_tag``, ``alloc_id``, ``alloc_expect``,
       ``wb_be``, ``wb_data[511:256]``
   * - North
     - ``rsp_*``, ``viral``
     - 1.0 to 65.78
     - 529
     - ``rsp_data``, ``rsp_poison``, ``rsp_id``, ``rsp_valid``,
       ``rsp_viral``, ``viral``
   * - East
     - ``ahb_*``
     - 31.0 to 46.14
     - 88
     - ``ahb_*`` in name order, between the two rows of line-buffer macros

Buses run from bit 0 upward. The five clock pins lie between 71.0 and 71.6 µm
of the south edge, inside the window of 70 to 74 µm that the floorplan check
requires. The clock muxes sit in the two lowest rows right above them. The
supply pins VDD and VSS are on M9 (see Supply).

Supply
------

The block has one supply domain with the rails VDD and VSS. The package bumps
form a staggered array fixed relative to the origin of the block, with VDD and
VSS alternating in both directions, so the nearest bumps of one rail are 68 µm
apart. The grid was designed and analysed for this array only, and a placement
that moves the array against the block is not covered by any run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bump array
     - Value
   * - Pitch, in x and in y
     - 48 µm
   * - Offset of the first bump from the origin, in x and in y
     - 24 µm
   * - Pad, as the feed-point model takes it
     - 16 µm square
   * - VDD bumps (centre, µm)
     - (24, 24), (24, 120), (72, 72), (120, 24)
   * - VSS bumps (centre, µm)
     - (24, 72), (72, 24), (72, 120), (120, 72)
   * - Feed points onto the M9 straps under the pads
     - 94 on VDD, 82 on VSS

The bump at (120, 120) lies over the notch and does not feed this block. The
pads at (72, 72), (72, 120) and (120, 72) reach 3.86 µm into the notch. The
block's M9 straps stop at the notch edge, so those pads feed only the part of
the grid outside it. Whether the snoop-filter block shares these bumps is not
defined.

The grid runs rails on M1 and M2, straps on M5 and M6 at a 5.4 µm pitch,
straps on M7 at a 4 µm pitch and wide straps on M8 and M9 at a 6 µm pitch. Each
bump feeds the M9 straps under its pad. The M7 straps are 0.544 µm wide, and
the macro grid's M6 joins them by vias (*Zambezi-PCT specification*, section
Power).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Workload
     - Power
     - Current a rail at 0.7 V
     - Run
   * - Functional, full-rate merge traffic over 306.9 to 2,658.9 ns
     - 55.5 mW
     - about 79 mA
     - signoff-33
   * - Shift at 200 MHz, every flip-flop output toggling in half the cycles,
       macros at 0.1 mW each
     - 8.14 mW
     - about 12 mA
     - own shift IR check of signoff-33

The functional figure is the mean over the workload's window, and the shift
figure a vectorless estimate. The functional figure takes the line-buffer
macros at their Liberty views' 3.592 mW each, 2.4 times their specified
1.5 mW; with every macro at its specified power the workload draws 36.7 mW
(run signoff-33). The current is the power over the 0.7 V supply
that the sign-off IR analysis takes. The functional figure rests on the
macros' typical-only view and their specified power, so it is an estimate. The
corner of either power figure, the peak current and the share of each bump are
not defined. The static drop at the functional workload is 1.34% on VDD, worst
at ``u_line_buffer.g_macro[8]`` (138.66, 62.02) µm, and 1.97% on VSS, worst
at ``u_line_buffer.g_macro[4]`` (147.02, 15.19) µm, against the 2.4% limit;
in shift it is 0.24% and 0.28% (run signoff-33).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 16 34

   * - Clock
     - Port
     - Period
     - Uncertainty, setup and hold
     - Use
   * - Core
     - ``core_clk``
     - 1.176 ns (850 MHz at SS)
     - 35 ps, 10 ps
     - Functional mode. In capture 5.0 ns, with 150 ps and 10 ps.
   * - Fabric
     - ``ahb_hclk``
     - 2.0 ns (500 MHz)
     - 60 ps, 10 ps
     - Functional mode, asynchronous to ``core_clk``. In capture 5.0 ns,
       with 150 ps and 10 ps.
   * - Scan shift
     - ``scan_clk0`` to ``scan_clk3``
     - 5.0 ns (200 MHz)
     - 150 ps, 10 ps
     - Shift mode, one clock a shift group

``core_clk`` and ``ahb_hclk`` have no fixed phase, in function or in capture.
Every path between them from a flip-flop ends in the first stage of a
synchronizer or carries data that the request and acknowledge handshake holds
until its synchronizer has passed. Each such path is bounded to one core period
in functional mode (one tester period in capture), and its hold check is
dropped. In capture ``core_rst_n`` reaches flip-flops of both clocks, and each
of them is timed against the clock that captures it (see Resets). The functional
clocks and the scan clocks are physically exclusive, because each group's
clock mux passes one or the other. All modes derate cell and wire delays by 5%
each way for on-chip variation, and the macro delays by 10%.

The flip-flops fall into four shift groups, each clocked through its own mux.
In functional and capture modes all four core groups run on ``core_clk`` and
the fabric group on ``ahb_hclk``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 22 34

   * - Group
     - Scan clock
     - Tester's rising edge
     - Functional clocks
     - Content
   * - 0
     - ``scan_clk0``
     - 0 ps
     - ``core_clk``
     - CAM entries 0 to 15
   * - 1
     - ``scan_clk1``
     - 275 ps
     - ``core_clk``
     - CAM entries 16 to 31
   * - 2
     - ``scan_clk2``
     - 550 ps
     - ``core_clk``
     - Port registers, P1/P2 register, core reset synchronizer
   * - 3
     - ``scan_clk3``
     - 825 ps
     - ``core_clk``, ``ahb_hclk``
     - P2/P3 and response registers, logs, register file, clock crossing,
       AHB slave, fabric reset synchronizer

The tester places the rising edges of the four scan clocks 275 ps apart within
each 5.0 ns shift cycle, group 0 first, with each falling edge 2.5 ns after its
rising edge. The stagger must come from the tester, because a delay line on the
die cannot hold it across SS and FF. At the flip-flops the groups must keep
this order with gaps of at least 200 ps and a span of at most 900 ps. At the
275 ps spacing each adjacent pair of groups, and groups 3 and 0, may then take
75 ps from the latest arrival of one to the earliest of the other, each
measured from its edge (*Zambezi-PCT specification*, section Test). The same
edges serve SS and FF. On the routed trees of run signoff-33, with 5% of
on-chip variation each way, the groups' mean insertion from the scan clock
port is 326.2 to 332.3 ps at SS and 205.3 to 209.9 ps at FF, and the skew
inside a group 18.8 to 27.1 ps at SS and 18.3 to 26.3 ps at FF. Each group's
arrival window, earliest to latest from its own edge, is 68.1 to 74.4 ps at
SS and 46.1 to 53.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Gap 0 to 1
     - Gap 1 to 2
     - Gap 2 to 3
     - Span
     - Spread
   * - SS
     - 204.5 ps
     - 202.6 ps
     - 202.8 ps
     - 890.6 ps
     - 74.4 ps
   * - FF
     - 228.6 ps
     - 225.2 ps
     - 224.0 ps
     - 875.8 ps
     - 54.6 ps
   * - Limit
     - at least 200 ps
     - at least 200 ps
     - at least 200 ps
     - at most 900 ps
     - at most 75 ps

The room is 0.6 ps at SS, in the spread, which group 2's own window of
74.4 ps sets. The gaps have 2.6 ps of room or more, so a tester whose edges
stray from the 275 ps spacing by more than that misses the specification at
SS. Groups 0 to 2 reach their muxes through a string of one or two delay
buffers beside the scan clock pin, and group 3 through a ``BUFx8`` port
buffer that drives both its muxes. These cells
carry the scan clocks only, and the pins are where release 1.1 had them.

Port timing budgets
-------------------

The block assumes the budgets below of its neighbours in each mode. An input
delay is the part of the cycle that is used outside the block before the pin,
and an output delay the part needed outside after the pin. Each delay is set
against the mean arrival of its clock at the block's registers, not against
the clock port, so the block's clock insertion delay lies outside these
budgets. The written constraints of each mode and corner give the register
clock pin taken as reference (*Hand-off views*). The minimum delays are 0 ps
throughout. In every mode each input is driven by a ``BUFx2_ASAP7_75t_L`` (pin
Y) and each output drives a load of 5 fF.

.. list-table:: Functional mode (``test_mode`` and ``scan_en`` held at 0)
   :header-rows: 1
   :widths: 38 16 23 23

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``rr_valid``, ``rr_data``, ``rr_poison``, ``rr_tag`` and ``rr_ready``
     - ``core_clk``
     - 645 ps
     - 645 ps
   * - ``wb_valid``, ``wb_data``, ``wb_be``, ``wb_poison``, ``wb_addr``,
       ``wb_id`` and ``wb_ready``
     - ``core_clk``
     - 530 ps
     - 530 ps
   * - ``alloc_valid``, ``alloc_addr``, ``alloc_tag``, ``alloc_id``,
       ``alloc_expect`` and ``alloc_credit``
     - ``core_clk``
     - 420 ps
     - 420 ps
   * - ``rsp_valid``, ``rsp_data``, ``rsp_poison``, ``rsp_viral``, ``rsp_id``
     - ``core_clk``
     -
     - 530 ps
   * - ``viral``
     - ``core_clk``
     -
     - 645 ps
   * - ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``,
       ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``
     - ``ahb_hclk``
     - 1,000 ps
     - 1,000 ps
   * - ``scan_in`` and ``scan_out``
     - ``core_clk``
     - 470.4 ps (40%)
     - 470.4 ps (40%)
   * - ``core_rst_n``
     - none
     - asynchronous, at most 1,176 ps to the first synchronizer stages, no
       hold check
     -

.. list-table:: Capture mode (``test_mode`` held at 1, ``scan_en`` at 0)
   :header-rows: 1
   :widths: 38 16 23 23

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``rr``, ``wb``, ``alloc``, ``rsp``, ``viral`` and ``ahb`` ports
     - as in functional mode
     - as in functional mode
     - as in functional mode
   * - ``scan_in`` and ``scan_out``
     - ``core_clk``
     - 2.0 ns (40%)
     - 2.0 ns (40%)
   * - ``core_rst_n``
     - ``core_clk`` and ``ahb_hclk``, each into its own flip-flops
     - 2.0 ns (40%) against each
     -

.. list-table:: Shift mode (``test_mode`` and ``scan_en`` held at 1), every port at 40% of 5.0 ns
   :header-rows: 1
   :widths: 38 16 23 23

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``core_rst_n`` and ``scan_out``
     - ``scan_clk0``
     - 2.0 ns
     - 2.0 ns
   * - ``rr``, ``wb`` and ``alloc`` inputs, ``rr_ready``, ``wb_ready`` and
       ``alloc_credit``
     - ``scan_clk2``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in``, every ``ahb`` port except ``ahb_hclk``, the ``rsp``
       outputs and ``viral``
     - ``scan_clk3``
     - 2.0 ns
     - 2.0 ns

The time that these budgets leave inside the block is tabulated in
*Zambezi-PCT specification*, section Timing budgets. In shift, a path from an
earlier group to a later one is checked at the next shift cycle (multicycle of
2 for setup, 1 for hold), because the chains only cross from a later group to
an earlier one.

Resets
------

Both resets are active low. In functional mode ``core_rst_n`` is taken
asynchronously into two-stage synchronizers, one in the core clock and one in
the fabric clock. ``ahb_hresetn`` must be released synchronously to
``ahb_hclk``, as AHB-Lite requires, and is timed with the AHB inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Condition
   * - ``core_rst_n``
     - 20 ns (in test mode, 8 cycles of the slower clock)
     - Both clocks running. The handshake needs 15.06 ns to settle, and 40 ns
       at the 5.0 ns capture clocks.
   * - ``ahb_hresetn``
     - 20 ns (10 fabric cycles; in test mode, 8 cycles of the slower clock)
     - Both clocks running. The handshake needs 18.71 ns to settle, and 40 ns
       at the 5.0 ns capture clocks.

When both resets are applied together, ``core_rst_n`` must rise no later than
``ahb_hresetn``. After ``core_rst_n`` rises, ``wb_ready`` first rises within
four core edges, ``alloc_credit`` is high for 32 consecutive cycles starting
within five cycles, and an AHB transfer whose address phase comes at the third
rising edge of ``ahb_hclk`` or later is served normally. The outcome of each
reset is given in *Zambezi-PCT interface*, section Resets, and the settling
times in *Zambezi-PCT specification*, section Resets.

In test mode the synchronizers are bypassed, and both resets act directly as
synchronous resets. ``core_rst_n`` then reaches the core clock's flip-flops and,
through the bypass of its fabric-side synchronizer, the AHB slave. In capture
it is timed into the core clock's flip-flops against ``core_clk`` and into the
fabric clock's flip-flops against ``ahb_hclk``, and in shift against
``scan_clk0``. ``ahb_hresetn`` is timed against ``ahb_hclk`` in capture and
against ``scan_clk3`` in shift. The budgets are those above, and in capture a
tester must keep ``core_rst_n`` within the budget of both clocks. On the
layout of run signoff-33 (commit 829bb6e) the six fabric-clock endpoints of
``core_rst_n`` in capture have at least +22.0 ps of hold at FF and +42.0 ps
at SS, both at ``u_core_port_reset_sync.stage1``, and +2,178.5 ps of setup
or more at SS.

Test
----

``test_mode`` and ``scan_en`` are static inputs. In functional use
``test_mode``, ``scan_en``, the four scan clocks and ``scan_in`` are tied low.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``core_clk``, ``ahb_hclk``
   * - Shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``
   * - Capture
     - 1
     - 0
     - ``core_clk``, ``ahb_hclk``, each at 5.0 ns

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. They hold 8,527
stages of ``SDFHx1_ASAP7_75t_L``, 532 or 533 a chain, and take every flip-flop
except the first stages of the six synchronizers. Read across the chains from
``scan_in``, the stages pass through the groups in the order 3, 2, 1, 0, so a
chain only crosses from a group with a later shift edge to one with an earlier
edge. Each stage drives its successor
from QN, so a bit is inverted at every stage and a chain of odd length returns
its input inverted. The macros are not in the chains, and their clocks stop in
shift.

The chains are described stage by stage in *zambezi_pct scan chains*, kept
under ``doc/handoff``. Each line gives the chain, the position (0 next to
``scan_in``), the instance and the group. The chains are stitched by location
at placement, so the description belongs to one placement. The committed copy
is that of the current flow, whose chains are those of runs signoff-25 to
signoff-33 and so of releases 1.2 and 1.3 (equal line for line to the
chains of signoff-33), and CI compares it with each new placement. The description of
release 1.1 is the one at commit f6fdb21.
A netlist and its chain description must therefore come from the same run.
``make scan-description`` writes the description from the placement in
``build/flow/scan_chains.txt``.

The scan shift simulation checks the chains on a gate-level netlist. It is run
with ``make scan-shift-sim``, which takes ``build/flow/6_final.v`` and
``build/flow/scan_chains.txt`` unless ``OWNCHECK_NETLIST`` and
``OWNCHECK_CHAINS`` name others. A description with its header lines, such as
the committed one, is read as it stands. It needs Yosys, Verilator and the ASAP7 platform under
``FLOW_HOME``. The netlist is built with Verilator against the kit's
combinational cells at TT, the project's models of the flip-flops, clock gates
and macros, and a testbench that holds ``test_mode``, ``scan_en`` and both
resets high. Each chain is shifted with a pseudo-random pattern for its length
plus 200 cycles with the tester's edges. ``scan_in`` changes 2.0 ns into each
cycle, and ``scan_out`` is compared at 4.5 ns with the bit sent one chain
length earlier, inverted for a chain of odd length. No delays are read, so the
simulation checks the connection and the order of the chains and not their
timing. The result is written to ``build/ownchecks/scan_shift/run.log`` and
passes with ``scan_shift_tb: PASS``. All 16 chains passed on the final
netlist of run signoff-33.

Test patterns, fault coverage and a memory test of the macros are not defined
in the repository.

Macros
------

The block contains twelve fakeregfile macros of the kit. Each has one read and
one write port with separate clocks, all signal pins on one long edge on M4
and its supply pins on M4. The write masks are tied high. Their positions
follow from the floorplan at the fixed outline and have been the same in every
run since run place-5.

.. list-table::
   :header-rows: 1
   :widths: 36 18 12 20 14

   * - Instance
     - Master
     - Size (µm)
     - Lower-left corner (µm)
     - Orientation
   * - ``u_line_buffer.g_macro[0].u_sram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 × 28.0
     - (75.96, 1.104)
     - MX
   * - ``u_line_buffer.g_macro[1].u_sram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 × 28.0
     - (92.68, 1.104)
     - MX
   * - ``u_line_buffer.g_macro[2].u_sram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 × 28.0
     - (109.40, 1.104)
     - MX
   * - ``u_line_buffer.g_macro[3].u_sram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 × 28.0
     - (126.12, 1.104)
     - MX
   * - ``u_line_buffer.g_macro[4].u_sram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 × 28.0
     - (142.84, 1.104)
     - MX
   * - ``u_line_buffer.g_macro[5].u_sram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 × 28.0
     - (84.32, 48.096)
     - MY
   * - ``u_line_buffer.g_macro[6].u_sram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 × 28.0
     - (101.04, 48.096)
     - R0
   * - ``u_line_buffer.g_macro[7].u_sram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 × 28.0
     - (117.76, 48.096)
     - R0
   * - ``u_line_buffer.g_macro[8].u_sram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 × 28.0
     - (134.48, 48.096)
     - R0
   * - ``u_consumer_log.u_sram_high.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 × 33.6
     - (67.78, 117.60)
     - R0
   * - ``u_consumer_log.u_sram_low.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 × 33.6
     - (67.78, 84.00)
     - R0
   * - ``u_error_source.u_sram.u_macro``
     - ``fakeregfile_32x46``
     - 6.08 × 16.8
     - (70.06, 67.20)
     - R0

The nine line-buffer macros stand in two rows of columns under the notch,
flush with the east edge of the core, five on the south edge and four against
the notch's south edge. The two consumer-log macros and the error-source macro
are stacked against the notch's west edge from the north edge downward, with
their pins facing west.

The kit gives these macros no layout. The GDS therefore holds them as named
empty cells (``fakeregfile_64x64``, ``fakeregfile_128x64`` and
``fakeregfile_32x46``), placed where the table gives. The kit's Verilog models
do not have the ports of the LEF and Liberty views, so gate-level simulation
uses the project's behavioural models in ``tb/models``.

The macros have a typical-only Liberty view, which all modes and corners derate
by 10% each way. Every figure that includes a macro therefore rests on that
view and is an estimate. This holds for the timing of every path into or out
of a macro, the block's timing models, the functional power and the IR drop.

Views
-----

The views handed to the parent design are listed in *Hand-off views*, with
their sources and the checks made on them. ``make finish`` routes the block and
writes the final database, DEF, netlist, parasitics and GDS to ``build/flow``
(``6_final.*``). ``make views`` then writes the views to ``build/views``. It
does not run ``make finish`` itself and fails when an input is missing.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - File in ``build/views``
     - Target
   * - Layout
     - ``zambezi_pct.gds``
     - ``make finish-views`` streams the GDS with the macros as empty cells,
       and ``make views-copies`` copies it
   * - Abstract
     - ``zambezi_pct.lef``
     - ``make views-abstract``
   * - Timing models
     - ``zambezi_pct_ss.lib``, ``zambezi_pct_tt.lib``, ``zambezi_pct_ff.lib``
     - ``make views-model-ss`` (``-tt``, ``-ff``), functional mode, one
       OpenROAD session a corner
   * - Netlist and parasitics
     - ``zambezi_pct.v``, ``zambezi_pct.spef``
     - ``make views-copies``; the kit gives one extraction rule set, so the
       one SPEF serves every corner
   * - Mode constraints
     - ``zambezi_pct_func.sdc``, ``zambezi_pct_shift.sdc``,
       ``zambezi_pct_capture.sdc``
     - ``make views-copies``
   * - Written constraints
     - ``zambezi_pct_MODE_CORNER.sdc``
     - ``make views-flat-MODE-CORNER``, for example
       ``make views-flat-func-ss``
   * - Check of the abstract against the models, the L and the supply pins
     - none
     - ``make views-check``; ``make views-check-negative`` shows it failing on
       faulty copies
   * - Manifest
     - ``views.txt``
     - ``make views``

The scan chain description is described under Test, and the power sources of
the sign-off run are written from the floorplan's bumps
(``build/flow/bumps.csv``) by ``scripts/power_sources.py``. ``make signoff``
fails when the committed sources differ from the bumps.

The views of release 1.3 were written from the layout of run signoff-33 at
commit 69665aa, where every stage of the flow was reused by content, each
corner's timing model in a session of its own. They are an abstract of
152.28 × 152.28 µm with 1,881 pins, timing models with 1,879 signal pins and
3,158 arcs at 0.63 V (SS), 0.7 V (TT) and 0.77 V (FF), a netlist of 43,028
instances without fillers, taps and decaps, the SPEF of 44,500 nets, the mode
constraints and the constraints written out for each mode and corner. The
pins come from a floorplan stage whose inputs are those of release 1.2; the
two abstracts were not compared shape for shape.

The views have these limits:

- The abstract's SIZE is the bounding box, and the L is given by the two
  obstruction rectangles on every layer that the block uses, with no shape or
  pin over the notch. The kit's technology LEF defines no OVERLAP layer, so the
  parent must allow the snoop-filter block to overlap the bounding box in the
  notch. That placement has not been tried in a parent.
- The timing models give VDD and VSS as supply pins (``pg_pin``), with the
  corner's voltage, and relate every signal pin to them.
- The timing models cover functional mode only.
- The mode constraints need the sign-off command's SDC procedures and
  ``::clock_tree_built`` set to 1. The written constraints need neither.
- The GDS contains no layout of the macros.

Open items
----------

Release 1.3, the layout of run signoff-33, passes the sign-off command with
its release bars: setup, hold in every mode and corner, slew, capacitance
and fanout, the clocks' slew and port skew, the supply grid, the drop, LVS,
DRC, the equivalence and the benches. Every figure that the project's own
scripts measure passes too: the shift-group arrivals at SS and FF, the macro
clock lead (worst -20.2 ps at FF), chains, hold-buffer area, Vt mix, the
shift and functional drop, the utilization of the L (55.7%), the scan shift
simulation and the four-state reset simulation. ``signoff/pending`` is empty.

The margins are small. The worst setup slack is +27.8 ps (func SS) and the
worst hold slack +3.2 ps (func and capture FF), against +10.8 and +1.2 ps on
release 1.2, and the shift arrivals have 0.6 ps of room at SS. A parent
that times the block flat with its own tree may read hold inside the block a
few ps worse than the block's own timing, so at +3.2 ps it should time hold
into the block's registers flat at FF before it takes the timing models'
hold arcs as they stand. Every timing,
power and drop figure that includes a macro rests on the macros' typical-only
views, derated 10%, and is an estimate.
