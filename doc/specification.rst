Zambezi-PCT specification
=========================

Zambezi-PCT is the poison and error containment tracker of one home-agent
slice. It holds up to 32 lines in flight, merges the memory read return of each
line with its writeback or snoop data, and forwards one response for each line
that finds its entry. Poison is carried through the merge, each transaction
that receives poisoned data is logged, and viral containment is raised on the
first poisoned response. The block is implemented flat as ``zambezi_pct`` in
ASAP7. The core clock runs at 850 MHz at the slow corner (SS, 0.63 V, 100 °C),
and the error-log registers are reached over 32-bit AHB-Lite in an asynchronous
500 MHz fabric clock.

The behaviour at the ports and registers, including the outcome wherever two
requests meet on one address, tag, entry, row or resource, is specified in
*Zambezi-PCT interface* and is not repeated here.

The parameter ``ENTRIES`` sets the number of entries. It is 32, and values from
24 to 32 are supported, because the line buffer has 64 rows (two for each entry)
and the error-source memory has 32. The block was planned at about 48,000 placed
instances and 12 SRAM macros, with ``ENTRIES`` set within its range to come
nearest that size. At 32 entries, the largest that the macros allow, the first
synthesis gave 37,269 cells and the placed design 44,129 instances. After the
timing fixes in the RTL the block has 35,562 cells after synthesis, 8,533
flip-flops and 40,549 placed instances (run place-5 in the run table). The
planned size is therefore corrected to about 41,000 placed instances and 12
macros at 32 entries. The clock trees, timing repair and 2,126 hold buffers
bring the routed design to 42,819 standard cells and 6,900 µm² of cell area,
with 2,770.7 µm² of macros (run route-2). At that cell area, 52% utilization of
the L needs an L-shaped core of about 18,730 µm², a die of about 160.3 µm by
160.3 µm with its north-east quarter removed, against the 152.28 µm of the
current floorplan.

Function
--------

Entries and allocation
~~~~~~~~~~~~~~~~~~~~~~

The entries are held in flip-flops in ``pct_cam``. An entry contains the line
address (37 bits), the read tag (12), the requester ID (10), the expected lines
(2), an arrival flag for each expected line, the byte enables (64) and chunk
poison (4) of the writeback line and the chunk poison of the memory line, about
135 bits in all.

An allocation takes the lowest-numbered free entry. It is checked against the
entries as they stood before the edge at which it was taken, in the order of the
codes in *Zambezi-PCT interface*, section Allocation. An allocation with a live
address, with a tag that another entry still waits on, or with no expected line
is logged as a protocol error and dropped, and its credit is returned. An
allocation sent without a credit is logged and dropped and returns none.

``pct_ingress`` keeps two credit counts. The held count follows the credits that
the sender holds (one more for each ``alloc_credit`` sampled, one less for each
allocation), so that an allocation without a credit is recognized at its port
register. The owed count holds the credits still to be returned. It starts at
``ENTRIES`` after the core reset, grows by one for each freed entry and for each
rejected allocation that had a credit, and is paid out one credit a cycle on
``alloc_credit``.

Lookup
~~~~~~

A line is looked up in the cycle after it is taken at its port. A read return
compares its tag with the entries that still wait for their read return, and a
writeback or snoop line compares its address with all live entries. The key is
fanned out to all entries, and the match, the select of the lowest matching
entry and the update of that entry take one cycle. An allocation taken at the
same edge is visible to the search through a bypass to the entry that it is
about to take. This is the only bypass in the block.

The lookup gives the entry number, whether the other line of the entry has
already arrived, the stored byte enables and poison of that line, and the
entry's requester ID and address. These fields travel down the pipeline with the
line. The entry is freed in the lookup cycle of the last line it expects, and
its credit is owed from then on.

Merge and the line buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

Each entry owns two rows of the line buffer. Row 2 × entry + kind holds the
memory line (kind 0) or the writeback line (kind 1). A line that finds its entry
is encoded as eight (72,64) SEC-DED words and written whole to the line's row.
The code therefore needs no read-modify-write, and the write masks of the macros
are tied high. In the same cycle the other row of the entry is read, if the
other line has arrived.

Each byte of the response is taken from the source given in *Zambezi-PCT
interface*, section Merge. A word of the other row counts for the corrected and
uncorrectable counts, the double-error poison and the error-source record only
if the other line had arrived at the line's own lookup and the word supplies at
least one byte of the response. For a read return, that means a stored byte
enable is set in the word. For a writeback line, it means one of the line's byte
enables is clear in the word. A row that was never written after power-up, or
that was written for an earlier owner of the entry, thus reaches no response and
no count.

The ``INJECT`` register flips one or two chosen bits of the next row written,
so that correction and poisoning can be tested from the ports.

Containment
~~~~~~~~~~~

``pct_containment`` works at the response register. When a response is loaded,
the next containment state is set if the response is poisoned. Otherwise it
keeps its value, unless a clear arrives in that cycle with a value equal to
``LOG_COUNT``, which clears it. ``viral`` and the response's ``rsp_viral`` are
loaded with that state at the same edge. Responses ordered before the poison
point are thus not marked, and all responses after it are marked, wherever they
were in the pipeline when the poison point passed. A clear in a cycle without a
response is applied in the same way.

Error logs
~~~~~~~~~~

Each poisoned response writes one 128-bit record into the consumer log
(``pct_consumer_log``) at slot ``LOG_COUNT`` mod 128, at the edge after the
response is issued. The log is a ring of 128 records, and the record number in
each record identifies one that was overwritten. The error-source memory
(``pct_error_source``) keeps the first error of each entry, and its valid bits
are held in flip-flops. The record layouts are given in *Zambezi-PCT
interface*, sections Consumer log and Error source.

Software reads a record through a copy. A write to ``LOG_SELECT`` or
``ERRSRC_SELECT`` reads the whole record from its macro in one core cycle into
``LOG_DATA0`` to ``LOG_DATA3`` or into ``ERRSRC_DATA0`` and ``ERRSRC_DATA1``,
and the AHB write completes after the copy. A macro read of a row in the cycle
of its write is undefined, so a copy that meets a write to the same slot is
taken one cycle later and holds the new record. The data words of a copy always
belong to one record.

Registers and the clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers are held in the core domain, in ``pct_reg_file``. The fabric side
(``pct_ahb_regs``) is an AHB-Lite slave that captures each access and carries it
to the core domain by a four-phase request and acknowledge handshake through
``pct_cdc``. The address, write flag and write data are held stable while the
request is high. The read data register loads only when a read is performed
outside reset and takes no reset, so a read that completes while a core reset
starts still returns the value it read. Only the request, the acknowledge, the
core's internal reset and the ``core_rst_n`` port pass through two-stage
synchronizers. ``ahb_hreadyout`` stays low until the acknowledge returns.

The fabric side raises no new request while the acknowledge is still high or
while it sees the core domain in reset. An access ends with an ERROR response
only while the ``core_rst_n`` port, seen through its own synchronizer in the
fabric clock, is low. Once that port has risen, an access is held until the core
is seen out of reset and is then served, so the first access after a reset is
not refused. If the core reset arrives while a request is waiting, the request
is dropped and the access ends with ERROR.

Pipeline
--------

The core pipeline has four stages and does not stall. One line, from either
input, enters it in each core cycle and one response leaves it. The table
follows a line taken at edge t.

.. list-table::
   :header-rows: 1
   :widths: 8 14 54 24

   * - Stage
     - Cycle
     - Work
     - Loaded at the end
   * - P0
     - ending at edge t
     - The line is presented at its port and taken when its ready is high.
     - Port registers in ``pct_ingress``
   * - P1
     - t to t+1
     - CAM search, select and entry update, allocation checks, free-entry
       pick, protocol error codes, SEC-DED encode, error injection.
     - P1/P2 register (``clk_front``)
   * - P2
     - t+1 to t+2
     - Line-buffer write of the line's row and read of the other row. The
       line's data, byte enables, poison and lookup fields pass to the P2/P3
       register.
     - Macros and P2/P3 register (``clk_back``)
   * - P3
     - t+2 to t+3
     - SEC-DED correction of the row read, byte merge, poison merge,
       containment marking, consumer-log event.
     - Response register, ``viral``, event registers

``rsp_valid`` is high in the cycle after edge t+3, and the receiver samples the
response at edge t+4. The consumer-log record of the response is written at edge
t+4. The error-source pick and the correction counts are taken from the decode
results registered at edge t+3, so the error-source record is written and the
counts change at edge t+5. The protocol-error registers and the credit return
also have a register stage ahead of their counters, because their inputs come
late in P1.

A line written in P2 is read by any later line at least one edge later, so the
line buffer needs no data bypass.

Readies
~~~~~~~

``rr_ready`` and ``wb_ready`` are registered and are never high together. After
the core reset, one of them is high in each cycle. The ready moves to the other
input for the next cycle when the other input is valid, as tabulated in
*Zambezi-PCT interface*, section Handshakes. With one input active it is taken
at every edge, and with both active the two alternate. A line therefore waits at
most one cycle at its port, and P1 receives at most one line a cycle, so no
arbitration or skid buffer is needed behind the port registers. A writeback
always finds its entry in the cycle after its port register, which keeps it in
order with the read returns.

Latency
~~~~~~~

A line first presented at edge p is taken at edge p or p+1. Its response is
sampled at edge t+4, at most five edges after p.

.. list-table::
   :header-rows: 1

   * - Path
     - Taken at once
     - Taken after one cycle
   * - Read return presented to its response sampled
     - 4 cycles
     - 5 cycles
   * - Poisoned line presented to ``viral`` sampled high
     - 4 cycles
     - 5 cycles

Both meet the limit of 5 core cycles. ``viral`` rises with the poisoned
response itself, and all later responses carry ``rsp_viral``.

Timing budgets
~~~~~~~~~~~~~~

P3 is the longest stage, because the response register is loaded at the end of
P3 and the read data must travel from the line buffer in the south-east to the
response register on the north edge in the same cycle. The budget below is at
SS. It rests on the typical-only macro view and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - P3 path, macro clock to response register
     - ps
   * - Clock period
     - 1,176
   * - Setup uncertainty
     - 35
   * - Available
     - 1,141
   * - Macro clock to output (218 ps typical, derated 10%)
     - 240
   * - SEC-DED correction, byte and poison merge, containment marking
     - 460
   * - Setup of the response register (scan flip-flop)
     - 25
   * - Left for the wire from the macros to the response register
     - 416

The macro and the logic together take about 700 ps. The wire runs 110 to
250 µm from the eastern macros round the notch corner to the north edge, so the
416 ps left allow 1.7 ps/µm of buffered wire on the longest route. The macro
clock lead (see Floorplan) is not counted here. A macro pin that clocks after
its registers (a negative lead) takes that time from this path; on the routed
design of run signoff-21 the line-buffer pins lead by -49.5 ps or more at FF,
and the sign-off timing checks judge every path.

The same lead is taken from the write path in P2, where a negative lead adds
to it. From the P1/P2 register to the macro inputs, 1,141 ps less the macro
setup (50 ps typical, 55 ps derated) leave about 1,086 ps for the
clock-to-output of the register, about 100 µm of wire and the lead.

The port budgets leave the following time inside the block for the path between
a pin and its port register (setup uncertainty included).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside
   * - ``rr_*``, ``rr_ready``
     - core
     - 645 ps
     - 645 ps
     - 496 ps
   * - ``wb_*``, ``wb_ready``
     - core
     - 530 ps
     - 530 ps
     - 611 ps
   * - ``alloc_*``, ``alloc_credit``
     - core
     - 420 ps
     - 420 ps
     - 721 ps
   * - ``rsp_*``
     - core
     -
     - 530 ps
     - 611 ps
   * - ``viral``
     - core
     -
     - 645 ps
     - 496 ps
   * - ``ahb_*``
     - fabric
     - 1.0 ns
     - 1.0 ns
     - 940 ps
   * - test ports, all ports in shift
     - scan
     - 2.0 ns (40%)
     - 2.0 ns (40%)
     - 2,850 ps

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Module
     - Clock
     - Content
   * - ``zambezi_pct``
     -
     - Top level. Clock muxes of the shift groups, reset synchronizers and
       their test bypass, wiring of the units.
   * - ``pct_ingress``
     - ``clk_front``
     - Registered readies, port registers of ``rr``, ``wb`` and ``alloc``,
       held and owed credit counts.
   * - ``pct_cam``
     - ``clk_cam_low``, ``clk_cam_high``
     - Entry array, tag and address searches, allocation checks, select of the
       lowest match, free-entry pick, entry update, protocol error codes,
       credit events, live-entry count.
   * - ``pct_ecc_encode``
     -
     - (72,64) SEC-DED encode of one word. Eight instances in ``pct_merge``.
   * - ``pct_ecc_decode``
     -
     - Syndrome, single-bit correction and uncorrectable flag of one word.
       Eight instances in ``pct_merge``.
   * - ``pct_merge``
     - ``clk_front``, ``clk_back``
     - Line select, encode and injection, line-buffer addressing, P1/P2 and
       P2/P3 registers, decode, word qualification, byte and poison merge,
       response register, correction counts, log and error-source events.
   * - ``pct_line_buffer``
     - ``clk_back``
     - Nine ``pct_sram_64x64`` side by side and their read and write clock
       gates.
   * - ``pct_containment``
     - ``clk_back``
     - Poison point, ``viral`` and ``rsp_viral``, clear check, ``LOG_COUNT``,
       ``LOG_ACK``, ``LOG_OVERFLOW`` and the cycle stamp.
   * - ``pct_consumer_log``
     - ``clk_back``
     - Two ``pct_sram_128x64`` side by side, record write, record copy for
       ``LOG_SELECT``.
   * - ``pct_error_source``
     - ``clk_back``
     - One ``pct_sram_32x46``, valid bits, first-error write, record copy for
       ``ERRSRC_SELECT``.
   * - ``pct_reg_file``
     - ``clk_back``
     - Core-side register file. Register map, counters, ``INJECT``, clear
       pulse, protocol error registers, record copies, acknowledge side of the
       handshake.
   * - ``pct_cdc``
     - both
     - Synchronizers of the request, the acknowledge and the core reset.
   * - ``pct_ahb_regs``
     - ``clk_fabric``
     - AHB-Lite slave. Address-phase capture, wait states, ERROR responses,
       request side of the handshake.
   * - ``pct_clock_gate``
     -
     - Wrapper of ``ICGx1_ASAP7_75t_L``. Open on its enable or its domain's
       reset, with ``scan_en`` as test enable.
   * - ``pct_clock_mux``
     -
     - Clock select of one shift group (functional clock or ``scan_clkN``).
   * - ``pct_sync``
     -
     - Two-stage synchronizer. Its first stage is not scanned.
   * - ``pct_sram_64x64``, ``pct_sram_128x64``, ``pct_sram_32x46``
     -
     - Wrappers of the macros, write masks tied high.

``pct_cam`` is the hardest unit for timing and area.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 30 24

   * - Memory
     - Macro
     - Count
     - Organization
     - Row
   * - Line buffer
     - ``fakeregfile_64x64``
     - 9
     - 64 rows of 576 bits (eight 72-bit words), macro k holding row bits
       64k to 64k+63
     - 2 × entry + kind
   * - Consumer log
     - ``fakeregfile_128x64``
     - 2
     - 128 records of 128 bits
     - record number mod 128
   * - Error source
     - ``fakeregfile_32x46``
     - 1
     - 32 records of 46 bits
     - entry

Each macro has one read and one write port with separate clocks. The read
and write clocks are gated by ``pct_clock_gate`` from registered enables and are
held off in scan shift, so the macros take no part in the shift groups.

The kit's Verilog models of these macros do not have the ports of their LEF and
Liberty views (they show a single address and an OR write), so the project keeps
a behavioural model of each macro with the LEF's pins. The views leave a read of
the row written at the same edge undefined, and the model then returns random
data until its next read. The model fails the run at any edge of a read or write
clock whose enable is low, because each macro clock is gated by its enable. The
macros have a typical view only. It is derated by 10% in all modes and corners,
and the figures that rest on it are estimates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (µm)
     - Count
     - Area (µm²)
     - Clock to output, typical
     - Input setup and hold, typical
   * - ``fakeregfile_64x64``
     - 8.36 × 28.0
     - 9
     - 2,107
     - 218 ps
     - 50 ps
   * - ``fakeregfile_128x64``
     - 8.36 × 33.6
     - 2
     - 562
     - 218 ps
     - 50 ps
   * - ``fakeregfile_32x46``
     - 6.08 × 16.8
     - 1
     - 102
     - 218 ps
     - 50 ps
   * - Total
     -
     - 12
     - 2,771
     -
     -

All signal pins of each macro lie on one long edge, on M4.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - Core
     - ``core_clk``
     - 1.176 ns (850 MHz)
     - 35 ps
     - 10 ps
   * - Fabric, asynchronous to the core
     - ``ahb_hclk``
     - 2.0 ns (500 MHz)
     - 60 ps
     - 10 ps
   * - Scan shift
     - ``scan_clk0`` to ``scan_clk3``
     - 5.0 ns (200 MHz)
     - 150 ps
     - 10 ps

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and ``ahb_hclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``
   * - ``capture``
     - 1
     - 0
     - ``core_clk`` and ``ahb_hclk``, each at 5.0 ns with 150 ps setup
       uncertainty

The flip-flops are split into four shift groups. Each group's clock comes from a
separate ``pct_clock_mux``, which selects the group's scan clock in shift mode
(``test_mode`` and ``scan_en`` high) and the functional clock otherwise. The
fabric side has a fifth mux on ``scan_clk3`` and belongs to group 3. In
functional mode the four core clocks are all ``core_clk``. The mux is one AO22
cell, which gives no edge at a change of mode only while both of its clock
inputs are low, so ``test_mode`` and ``scan_en`` are changed with every clock
low.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 18 46

   * - Group
     - Scan clock
     - Shift edge
     - Internal clock
     - Content
   * - 0
     - ``scan_clk0``
     - 0 ps
     - ``clk_cam_low``
     - CAM entries 0 to ``ENTRIES``/2 − 1
   * - 1
     - ``scan_clk1``
     - 275 ps
     - ``clk_cam_high``
     - CAM entries ``ENTRIES``/2 to ``ENTRIES`` − 1
   * - 2
     - ``scan_clk2``
     - 550 ps
     - ``clk_front``
     - ``pct_ingress``, P1/P2 register of ``pct_merge``, core reset
       synchronizer
   * - 3
     - ``scan_clk3``
     - 825 ps
     - ``clk_back``, ``clk_fabric``
     - P2/P3 and response registers, ``pct_containment``, both logs,
       ``pct_reg_file``, ``pct_cdc``, ``pct_ahb_regs``, fabric reset
       synchronizer

The five clock muxes are placed together at the clock root, the routes from the
scan clock pins to them are matched, and the four group trees are balanced to
each other at SS and at FF on placement parasitics. A clock ECO on the routed
design, ahead of the hold ECO, then narrows the shift windows and matches the
group means on the extracted wires, in three steps:

1. A clock net above registers that clock more than 20 ps after their group's
   mean at SS, and whose route is more than 1.3 times its pin span, is routed
   again with the clock nets held to M6 and M7. Clock nets into the strip
   between the line-buffer rows went round the data nets on M4 and M5, up to
   2.2 times their pin span. In the same step, a leaf with a register clock
   pin over 56 ps of slew has its far registers, those no nearer to the leaf
   buffer than 10 µm short of the nearest such pin, moved to a copy of the
   leaf buffer, driven from the same net and placed at their centre. The
   hold ECO would otherwise give pins over 58 ps at TT a buffer in series
   after the balance: on run signoff-27 it took two registers of group 3
   19.5 ps later at SS.
2. Tree buffers above each group's earliest registers at SS go from SLVT to
   the LVT cell of the same size, in rounds, while every register below them
   stays at least 4 ps (2 ps at FF) short of the group's latest arrival and
   launches its functional paths with at least 10 ps of setup slack at SS. The footprint
   and the pins do not change, so no wire moves. A swap that takes a register
   clock pin over 56 ps of slew is undone.

   Both slew tests read the timer's pin slew with the three corners loaded,
   which is the largest over the corners whichever corner the session
   selects, not the slew at TT that the scripts' comments name. On the routed
   design of runs signoff-24 and signoff-25 it reads 65.7 ps where a session
   at TT alone reads 63.2 ps, so the tests are stricter than the 58 ps at TT
   of the hold ECO.
3. Groups 0 to 2 each get a string of up to four ``BUFx2`` delay buffers, in
   LVT or SLVT, between their scan clock pin and their mux. The string for
   each group is chosen from the measured delay of one buffer of each kind so
   that the worst gap or span at SS and FF has the most room, and among equal
   choices the spread. It lies on the
   scan clock only, so the functional clocks do not pass through it.

The area recovery and the hold ECO route the design again after the clock
ECO, which took 1.6 ps from the gap between groups 0 and 1 at SS (run
signoff-30 against trial clock-10). A shift trim after the hold ECO therefore
chooses the cells between each scan clock pin and its muxes again, on the
extraction of the final wires. Each cell of the strings of groups 0 to 2
tries ``BUFx2``, ``BUFx3`` and ``HB1xp67`` in LVT and in SLVT, and the
``scan_clk3`` port buffer of group 3 tries ``BUFx3``, ``BUFx4f``, ``BUFx6f``,
``BUFx8``, ``BUFx10`` and ``BUFx12f`` in SLVT, in place. Each group's band
(its earliest and latest arrival from its own edge, at SS and FF) is timed
for every choice of its own cells on the old wires, where no cell moves
another group. The stage keeps the choice whose worst gap, span or spread at
either corner has the most room against 200, 900 and 75 ps, and among
choices within 0.05 ps of it on the same side of zero, the fewest changed
cells. In that choice the route may still move each group's band as a whole
by up to 1.0 ps, so each gap, the span and the spread between two groups
count 2.0 ps worse, and a group's own window counts as timed. The changed cells keep their place, or move by a site where a wider
cell does not fit, and only their nets and wires that end on a pin's M2
shape at a router tile edge are routed again.

The trimmed layout is kept only if, on a new extraction, the room is larger
than before, no slew or capacitance limit violation is added at SS and FF,
and no worst setup or hold slack of any mode and corner drops below zero, or,
where it was already below zero, below its value before the trim. Otherwise, and where the route stops or
leaves a violation, the hold ECO's database stands unchanged, since a route
of the whole design would move functional slacks that no later stage mends.
The finer steps are needed because the spread leaves little room. With the
window of group 3 at 72.6 ps (run signoff-30), the other three bands may
reach 2.4 ps past it in all, below and above, and a string's ``BUFx2`` moves
its group by 3 ps between LVT and SLVT (trials tune-4 and tune-5).

A register group with an enable is clocked through ``pct_clock_gate``. The
gate is open when its enable or its domain's synchronized reset is high, so
gated registers take their synchronous reset. ``scan_en`` is its test enable,
which opens it in shift. The macro clock gates are the exception. Their test
enable and reset inputs are tied low and their enables are qualified with the
shift condition, so the macro clocks stop in shift. Datapath registers (line
data, byte enables) take no reset.

Resets
------

Each domain has a two-stage reset synchronizer (``core_rst_n`` on
``clk_front``, ``ahb_hresetn`` on ``clk_fabric``), and a third one carries the
``core_rst_n`` port into the fabric clock for the AHB slave's ERROR decision. The
other flip-flops that
need a reset take it synchronously from the synchronized reset, because no
ASAP7 scan flip-flop has an asynchronous reset. In test mode the synchronizers
are bypassed and both reset pins act directly as synchronous resets. The
``core_rst_n`` pin then reaches flip-flops of both clocks, and the capture
constraints time each of them against the clock that captures it.

The address-phase capture register and ``ahb_hreadyout`` of the AHB slave are
reset directly by ``ahb_hresetn``, which AHB-Lite releases synchronously to
``ahb_hclk``. An access in the first fabric cycle after the reset ends is
therefore captured. It is held with ``ahb_hreadyout`` low until the rest of the
fabric domain leaves reset through its synchronizer, and then served.

A reset must last long enough for the handshake between the domains to settle,
so that no request issued before it is served after it. Each synchronizer is
counted at three cycles of its clock (two stages and the wait for the first
edge), and the delay that a synchronizer adds at the end of the reset is not
counted.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Core reset (``core_rst_n``)
     - ns
   * - The core's synchronizer asserts the core reset (3 core cycles)
     - 3.53
   * - The fabric side sees the core in reset (3 fabric cycles)
     - 6.0
   * - The fabric side drops its request (1 fabric cycle)
     - 2.0
   * - The core sees the request low (3 core cycles)
     - 3.53
   * - Total
     - 15.06

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Fabric reset (``ahb_hresetn``)
     - ns
   * - The fabric synchronizer asserts the fabric reset (3 fabric cycles)
     - 6.0
   * - The request register is reset (1 fabric cycle)
     - 2.0
   * - The core sees the request low (3 core cycles)
     - 3.53
   * - The core drops its acknowledge (1 core cycle)
     - 1.18
   * - The fabric side sees the acknowledge low (3 fabric cycles)
     - 6.0
   * - Total
     - 18.71

The minimum length of each reset is 20 ns, with both clocks running. It leaves
4.9 ns of margin on the core reset and 1.3 ns on the fabric reset, to which the
uncounted release of the fabric synchronizer adds at least two fabric cycles.

In test mode the reset synchronizers are bypassed, so each domain takes its
reset at the first edge of its clock, while the request, acknowledge and
core-reset crossings keep their two-stage synchronizers, whose stages take no
reset. Counted the same way in the capture clocks, both at 5.0 ns:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Core reset (``core_rst_n``), test mode
     - ns
   * - The core takes the core reset at its first edge (1 core cycle)
     - 5.0
   * - The fabric side sees the core in reset (3 fabric cycles)
     - 15.0
   * - The fabric side drops its request (1 fabric cycle)
     - 5.0
   * - The core sees the request low (3 core cycles)
     - 15.0
   * - Total
     - 40.0

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Fabric reset (``ahb_hresetn``), test mode
     - ns
   * - The request register is reset at the first fabric edge (1 fabric cycle)
     - 5.0
   * - The core sees the request low (3 core cycles)
     - 15.0
   * - The core drops its acknowledge (1 core cycle)
     - 5.0
   * - The fabric side sees the acknowledge low (3 fabric cycles)
     - 15.0
   * - Total
     - 40.0

Each count is 4 core and 4 fabric cycles, so in test mode the minimum length
of each reset is 8 cycles of the slower clock, 40 ns at the 5.0 ns capture
clocks, with both clocks running.
Gated registers take their reset at the first core edge of the reset, because
their gates open with it. The outcome of each reset, alone or together with the
other, is given in *Zambezi-PCT interface*, section Resets.

Model checking
--------------

.. include:: model_checking.rst

Test
----

Sixteen scan chains run from ``scan_in`` to ``scan_out``, and each chain is
within 2% of the mean length. All flip-flops are scanned except the first stage
of each synchronizer. With 8,527 scan flip-flops (run place-4) a chain holds
532 or 533 of them, and the limit allows about 10 flip-flops either way. The chains are
stitched after placement.

The tester places the rising shift edges of the four groups 275 ps apart, at
0, 275, 550 and 825 ps in each 5.0 ns cycle, and uses the same edges at every
corner. The arrivals at the flip-flops must keep this order at SS and FF, with
each gap at least 200 ps and the whole span within 900 ps.

The arrivals of one group fill a window, from its earliest early arrival to
its latest late arrival with OCV. A gap runs from the latest arrival of one
group to the earliest of the next, and the span from the earliest arrival of
group 0 to the latest of group 3, so the span is the three gaps plus the four
windows, whatever the tester edges. Three gaps of 200 ps within a span of 900
ps leave 300 ps for the four windows together. With :math:`L_g` the latest
and :math:`E_g` the earliest arrival of group g, each measured from the
group's edge, and a spacing t, the two limits are

.. math::

   L_g - E_{g+1} \le t - 200 \quad (g = 0, 1, 2), \qquad L_3 - E_0 \le 900 - 3t

and 275 ps is the spacing that gives all four pairs the same 75 ps. A pair
holds the late side of one window, from the group's mean to its latest
arrival, and the early side of the next, from its earliest arrival to its
mean, plus the difference of the two means. The sides are not equal. On the
routed trees of run signoff-24 the early side of groups 0 to 2 at SS is 56 to
60 ps and the late side 14 to 22 ps, since the early arrivals carry the early
derate and sharper slews on top of the low end of the skew.

A register's clock is derated 5% late and 5% early, and the groups share no
clock path below their muxes. On the routed trees of run signoff-21 a window
is the group's skew plus about 0.145 times its mean insertion at SS (74.8 ps
at 31.4 ps of skew and 299.3 ps of insertion in group 0), more than the tenth
that the derate alone gives. The means of one balance on placement parasitics
came out up to 33 ps apart on the routed design (run signoff-24), and moved by
up to 13 ps between routed runs of one balance (runs signoff-18 to
signoff-21), so a margin kept for the means alone would leave no window. The
means are therefore to be matched on the routed design, within 5 ps over all
five trees, and the windows are held to 65 ps at SS. The clock ECO on the
routed design does both (section Clocks and modes). A window of 65 ps needs
about 250 ps of insertion with 29 ps of skew, or 200 ps with 36 ps. Group 3's
window is that of its two trees together. FF has about two thirds of the SS
delay and windows of about 50 ps. The targets of each group tree, the fabric
tree included, are:

.. list-table::
   :header-rows: 1

   * - Figure, with OCV
     - Target at SS
     - Target at FF
   * - Window of each group
     - 65 ps or less
     - 55 ps or less
   * - Late side (mean to latest arrival)
     - 15 ps or less
     - 15 ps or less
   * - Early side (earliest arrival to mean)
     - 55 ps or less
     - 40 ps or less
   * - Mean insertion from the scan clock pin
     - 250 ps or less
     - 170 ps or less
   * - Skew inside the group (range of late arrivals)
     - 29 ps or less
     - 25 ps or less
   * - Range of the five tree means, on the routed design
     - 5 ps or less
     - 5 ps or less

With these a pair takes at most 15 + 55 + 5 = 75 ps at SS. The shift-arrival
report checks the order, the three gaps and the span, which are the four pair
bounds, and also the spread of all four groups together, from the earliest
arrival of any group to the latest of any, each measured from its edge. The
spread is at least the widest pair, so a spread of 75 ps or less meets every
pair bound, and the report holds it to 75 ps. The plan first budgeted the
spread at 50 ps (*Zambezi-PCT design review*, finding 7). A single window with
OCV holds its skew and about 0.145 times its insertion, so 50 ps would need
trees of about 150 ps, and the budget was replaced by the bound (finding 20).

A delay line on the die cannot make the stagger, because ASAP7 cell delay at SS
is at least 1.57 times that at FF (SLVT ``BUFx4``). A step of 200 ps at FF
becomes 314 ps at SS, and three steps exceed 900 ps.

Each chain passes through the groups in the order 3, 2, 1, 0 from
``scan_in``, and so crosses only from a group with a later shift edge to one
with an earlier edge. A crossing
path launches 275 ps after the capture edge of the same shift cycle, so its
hold check has the 275 ps spacing less the spread as margin, which is never
more than the gap, and its setup check has the
rest of the 5.0 ns period. No hold buffer is needed at a crossing. A crossing
in the other direction would pass a bit through two flip-flops in
one shift cycle and is not allowed.

Group 3 has two trees. The fabric tree is built from ``ahb_hclk``, and its
mux's scan input joins ``scan_clk3`` once the trees are built, through the
same buffer beside the port as the back mux; its mean is then matched to the
back tree's, like every other group's. Inside group 3 the fabric flip-flops
come first from ``scan_in``, and a chain steps only from the fabric tree into
the back tree, never the other way. With the means matched, a step has its
hold covered by delay cells where the skew between the two trees needs them.

Floorplan
---------

The outline is an L, a square bounding box less its north-east quarter, which
belongs to the neighbouring snoop-filter block. The quarter has no rows, a hard
placement blockage and a routing blockage on every layer. Utilization is 52% of
the L (cells, taps and macros). The outline below follows from the synthesized
cell area of run place-4 with the growth of the scan flip-flops, and is fixed at
RTL freeze. The plan's estimate (6,700 µm² of cells, a 156 µm box) was larger
than the design.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Outline
     - Value
   * - Standard cells after synthesis
     - 5,286 µm²
   * - Growth from the scan flip-flops
     - 622 µm²
   * - Taps
     - 69 µm²
   * - Macros
     - 2,771 µm²
   * - L at 52%
     - 16,902 µm²
   * - Bounding box (the L is three quarters of it)
     - 152.28 × 152.28 µm
   * - Each quarter, and the notch
     - 76.14 × 76.14 µm

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - South-west
     - ``rr`` port registers along the south edge, SEC-DED encode, P1/P2
       register
   * - West edge, whole height
     - ``wb`` and ``alloc`` port registers
   * - Across the south-west and north-west boundary
     - CAM, split to balance the two western quarters
   * - South-east, under the notch
     - Line buffer, AHB slave, ``pct_cdc`` and synchronizers at the east edge
   * - North of the notch corner
     - P2/P3 register, SEC-DED correction, byte and poison merge
   * - North-west
     - Response register, containment and register file along the north edge,
       consumer log and error source against the notch's west edge
   * - North-east (notch)
     - Nothing

The cell area of each region must stay at or below 60% of its placeable area
(the region less its macros) before the clock tree. The plan's first count put
67% into the south-west, 78% with P3, and 19% into the north-west. Moving the
upper half of the CAM (2,160 of the 7,400 flip-flops in the south-west) and P3
north gives about 47% in the south-west and 56% in the north-west, taking the
cell area in proportion to the flip-flops and leaving out the north-west's
664 µm² of macros. The first count included skid buffers at the ports, which
the design does not have. The placed design (run place-5, before the tree) has
these densities, cells over the area of the quarter free of macros:

.. list-table::
   :header-rows: 1

   * - Quarter
     - Cell area
     - Density
   * - South-west
     - 3,213 µm²
     - 57.6%
   * - North-west
     - 2,574 µm²
     - 51.2%
   * - South-east
     - 617 µm²
     - 17.5%

.. list-table::
   :header-rows: 1

   * - Region
     - Plan's first count
     - Limit before the clock tree
     - Measured
   * - South-west
     - 67% (78% with P3)
     - 60%
     - 57.6% (place-5)
   * - North-west
     - 19%
     - 60%
     - 51.2% (place-5)
   * - South-east
     - not counted
     - 60%
     - 17.5% (place-5)

Utilization of the L is 52% at the floorplan and at most 56% on the final
layout. The clock trees, the hold cells, the timing-driven placement's buffers
and the port buffers add about 920 µm² after the floorplan, which left runs
signoff-25 to signoff-28 at 57.1%, 190 µm² over the bound. An area recovery
on the routed design, after the clock ECO and ahead of the hold ECO, takes it
back from the logic cells that have room in time:

- A logic cell whose worst functional path at SS has 50 ps of setup slack or
  more goes to the smallest cell of its function and threshold voltage. The
  two-input XOR and XNOR go to their xp5 cells, NAND2 of drive 1 to xp5,
  NOR2, NAND3 and NOR3 to xp33, the other inverting gates of drive 1 to xp5,
  the non-inverting gates of drive 2 to drive 1, and buffers and inverters to
  drive 2 and drive 1. The platform bars the weak cells (``*xp*``) from
  synthesis and timing repair. The bar is lifted for this step, and for the
  hold ECO's setup repair, which only sizes up from such a cell.
- A changed cell goes back while a path through it has less than 40 ps of
  slack at SS or its output slew is over 120 ps at SS. The cells of one path
  share its slack, so each pass takes back every other one of them, until
  none is under. The weak cells have lower capacitance limits, and the step
  fails if the swaps add any slew or capacitance limit violation at SS.
- Cells on clock nets or at ports, the hold, clock-ECO and scan-enable cells
  and cells with no timed functional path keep their masters.
- The narrower cell keeps its origin, so no cell moves. The step routes the
  whole design again from its global route, in which only the changed nets
  differ, and the hold ECO that follows times every mode and corner with the
  changed cells.

On run signoff-30 the step changed 6,992 cells and took back 238.9 µm², with
the worst functional setup at SS going from 8.5 to 13.7 ps, and the final
layout is at 55.7% of the L.

Pins
~~~~

Pins lie on the outer edges of the L only. North and south pins use the
vertical layers, west and east pins the horizontal ones. Spans are measured
along each edge from its west or south end. The densities follow from the port
counts in *Zambezi-PCT interface*, section Ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Ports
     - Pins
     - Pins per µm
     - Layers
   * - North
     - 1 to 65.8 µm (2 µm short of the consumer-log macros)
     - ``rsp_*``, ``viral``
     - 529
     - 8.2
     - M5 and M7, alternating
   * - West
     - 1 to 151.3 µm (whole west edge)
     - ``wb_*``, ``alloc_*``
     - 692
     - 4.6
     - M4 and M6, alternating
   * - South
     - 1 to 67 µm
     - ``rr_*``
     - 530
     - 8.0
     - M5 and M7, alternating
   * - South
     - 68 to 74.1 µm (short of the first line-buffer macro at 76.0 µm),
       with ``core_clk`` and ``scan_clk*`` at 70 to 74 µm
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_*``
     - 40
     - 6.5
     - M5 and M7, alternating
   * - East
     - 31.0 to 46.1 µm, in the strip of rows between the two rows of
       line-buffer macros
     - ``ahb_*``
     - 88
     - 5.8
     - M4 and M6
   * - Notch edges
     -
     - none
     - 0
     -
     -

On the north edge 529 pins on two layers put one pin each 0.245 µm on each
layer, 5.1 M5 tracks (48 nm pitch) or 3.8 M7 tracks (64 nm pitch).

The clock muxes are placed with the clock tree in the two lowest rows, right
above the scan clock ports.

Macros
~~~~~~

The line buffer sits in the south-east quarter under the notch, between the
P1/P2 register in the south-west that writes it and the merge north of the
notch corner that reads it. Its nine macros stand as columns flush with the east
edge: five on the south edge, flipped top to bottom, and four against the
notch's south edge. No vertical line crosses two macros, so every cut through
the quarter keeps about 47 µm of rows open for the 1,152 write and read data
nets. Each macro's pins face a channel that opens onto the strip of rows
between the two rows, where the data nets leave westward and the read data
turns north round the notch corner to the merge and the response register.
The channel in front of each pin edge must be at least 8 µm wide, free of
macros and inside the core, over the height of the macro and the strip. The
strip must be at least 18 µm high between the macros and hold at least 14 µm of
rows that run the width of the line buffer (8.36, 18.98 and 14.58 µm in run
place-6).
An earlier arrangement in two aligned rows of five and four, mirrored in pairs
to share pin channels, sent the nets of eight macros across the western macros
and overflowed 884 global-route edges (run place-4). This one leaves 4 (run
place-5, ``runs/congestion.rst``).

The consumer log and the error source take their records from the response
register, so they are placed in the north-west against the notch's west edge.
The two log macros are stacked from the north edge downward (67.2 µm), with
their pins facing west. The error-source macro is stacked below them, also
facing west. The three macros together are 84 µm long, more than the 75 µm of
that edge inside the core, so the error-source macro ends 8.9 µm below the
notch corner.

In functional and capture modes each macro clock gate hangs from its group's
clock mux, ahead of the balance buffers, a gate of more than two pins drives
them through a buffer beside it, and each macro clock pin has a buffer of its
own. The line buffer's pin channels hold no rows, so a pin buffer stands at
the mouth of its channel in the strip between the macro rows, up to 30 µm
from its pin. The macro pins then clock close to the registers that drive their
inputs rather than ahead of them. The lead of a pin is the earliest arrival at
those registers less the pin's latest arrival. The hold requirement at a macro
input is 55 ps (50 ps typical, derated) plus 10 ps uncertainty, 65 ps in all,
and the clock-to-output of the launching flip-flop gives about 29 ps of it at
FF. At a lead of L ps the data path must therefore add 36 - L ps, which the
hold repair places as delay cells. The lead must be at least -110 ps at FF, so
that no macro input needs more than two HB4 delay cells (about 73 ps each at
FF with the early derate, run hb-1), 146 ps in all. Setup and hold at every macro pin in every mode and
corner are judged by the sign-off timing checks. An earlier plan built a lead
of 60 ps at FF from a string of buffers ahead of every register tree, which
made every group about 55 ps later at SS and was dropped in trial cts-8.

Power
-----

The functional workload is full-rate merge traffic with random data. The plan
estimates it at 50 to 60 mW at TT, of which the macros take 17.3 mW (1.5 mW for
each 64x64 and 128x64 macro read and written every cycle, 0.8 mW for the
32x46). On the 18,200 µm² of the L that is 2.7 to 3.3 W/mm².

The sign-off power and IR run counts each macro at its specified power or
above. The sign-off command adds a macro's configured power, which must be
above zero, to what its Liberty view gives in the workload. The fakeregfile
views give 3.592 mW for each 64x64 macro, 0.157 mW for each 128x64 and
0.137 mW for the 32x46 (run signoff-12, mean per instance at TT). The
configuration therefore adds 1.343 mW to each 128x64 and 0.663 mW to the
32x46, and nothing to the 64x64 line-buffer macros, which count 3.592 mW
each, 2.4 times their specified power. Up to run signoff-12 the specified power
was added in full, which counted the macros at 50.1 mW against 17.3.

The IR-drop limit is 3% of each rail at 1.25 times the workload's power. Static
drop is linear in the current, so the limit at the workload's power is 2.4%.
The grid is designed for 2.0% at 60 mW, which leaves 0.4 points for the error of
the estimate. The random-fill shift workload at 200 MHz draws close to the
functional power, although the macros count only 0.1 mW each, and it is held to
the same limit.

A mesh up to M9 with each rail's bumps 50 µm apart and feed points over each
pad dropped 1.3% at 1.6 W/mm². On this block the supply bumps form a 48 µm staggered array with VDD
and VSS alternating, so the nearest bumps of one rail are 68 µm apart. Scaled by
the power density (× 1.7 to × 2.1) and by the square of the bump spacing
(× 1.85), a like mesh would drop 4.1 to 5.0%. The grid therefore needs about
2.5 times the conductance of that mesh, which it gets from the layers below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - Rails along the rows
   * - M5, M6
     - Straps
   * - M7
     - Straps under every bump, carrying signals elsewhere
   * - M8, M9
     - Wide straps at high density, supply only
   * - Bumps
     - Feed points over each pad of the 48 µm array

No supply shape enters the notch. The M7 straps are 0.544 µm wide at a 4 µm
pitch, within the 0.64 µm that the deck allows. The M9 straps lie at an
offset of 0.42 µm, so that each pad of either rail covers three of its
straps (82 feed points for VSS, 94 for VDD). Each macro carries a grid of its
own: M5 straps at 2.7 µm onto its M4 supply pins, and M6 straps at the core's
5.4 µm with vias up to the core's M7 straps. With the M6 straps at twice the
core pitch and M9 at 1.0 µm, the sign-off drop was 2.65% on VSS at the
line-buffer macro in the south-east corner (run signoff-14); with this grid it
is 2.00%, worst at a line-buffer pin buffer west of the line buffer (run
signoff-18, line-buffer macros at their views' power), and 1.97% at line-buffer
macro 4 once those pin buffers stand at their channel mouths (run signoff-21).

An IR estimate on the floorplan checks the grid before placement. It spreads
the instances' power of the functional workload, taken as 53 mW, evenly over
the rails of the L, draws each macro's specified power (17.3 mW in all)
through the vias onto that macro's supply pins, and feeds the grid at the
bumps. Its limit is the specification's 2.4%. On the floorplan of commit
35fe027 it gives 1.36% on VDD and 1.85% on VSS, worst at (12.2, 151.2) µm in
the north-west corner (run signoff-15); the grid before it gave 1.75% and
2.00% (commit 7555cf0).

Budgets measured by the project
-------------------------------

The sign-off command does not measure the following figures, and the
project's scripts and reports give them. The figures are those of run
signoff-33 (commit 829bb6e), the layout of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Figure
     - Limit
     - Measured
   * - Utilization of the L (cells, taps and macros)
     - 52% at the floorplan, at most 56% final
     - 51.7% at the floorplan, 55.7% final
   * - Cell area by region before the clock tree
     - 60% of the region less its macros
     - not measured by a script
   * - Shift-group arrivals at SS and FF with OCV
     - Order of the groups kept, gaps of 200 ps or more, span of 900 ps or
       less, spread of 75 ps or less
     - order kept; gaps 204.5, 202.6 and 202.8 ps, span 890.6 ps, spread
       74.4 ps at SS; gaps 228.6, 225.2 and 224.0 ps, span 875.8 ps, spread
       54.6 ps at FF
   * - Chain lengths
     - 16 chains within 2% of the mean
     - 532 to 533
   * - Hold-buffer area
     - under 8% of the cell area
     - 4.15%
   * - SLVT share
     - 28% of the cells or less
     - 6.2%
   * - Clock skew, insertion delay and macro clock lead
     - lead of -110 ps or more at FF
     - lead -20.2 ps at worst (``u_line_buffer.g_macro[1]`` ``rclk``);
       insertion 326.2 to 332.3 ps and skew 18.8 to 27.1 ps by group at SS
   * - Static IR drop of the shift workload
     - 2.4% of each rail
     - 0.24% and 0.28% (OpenROAD's grid analysis, macros at 0.1 mW)
   * - Static IR drop of the functional workload with each macro at its
       specified power
     - 2.4% of each rail
     - 0.85% and 0.81% (OpenROAD's grid analysis on the sign-off run's
       instance power, estimate)
   * - Scan shift simulation on the final netlist
     - all chains shift their patterns through
     - 16 of 16 chains pass
   * - Four-state reset simulation (``scripts/reset_sim.sh``)
     - no control output unknown after reset
     - passes
