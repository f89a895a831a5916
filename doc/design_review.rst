Zambezi-PCT design review
=========================

The plan of ``zambezi_pct`` was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the hazards of the
design. Each finding below was shown with a failing case on the plan. The plan
was corrected as listed, and *Zambezi-PCT specification* describes the
corrected design. A second review of the corrected plan gave findings 12 to 16,
a review of the restated shift stagger (specification, section Test)
gave findings 17 to 24, and reviews of the clock ECO and of the leaf split
and the area recovery on the routed design gave findings 25 to 34 and 35 to
51, and a review of the shift trim after the hold ECO gave findings 52 to 67.
Finding 68 comes from run signoff-32 (``runs/closure_classes.rst``), and
finding 69 from a case of a core reset in capture mode.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Severity
     - Meaning
   * - high
     - Wrong data, a lost transfer or credit, or a hang.
   * - medium
     - A stated bound is missed, or software can misread correct data.
   * - low
     - A figure of the plan is wrong, without a fault in the design.

Runs named ``test=NAME`` are runs of the top-level testbench with the plusarg
``+test=NAME``. The other entries are runs of the flow and of the project's
scripts. The Status column names the run and commit of each result.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - An entry expects only a read return, and its writeback row was never
       written after power-up. The merge decodes that row, and 183 of the 256
       syndromes of a random word are uncorrectable, so the clean read return
       leaves poisoned, ``viral`` rises and all later responses are marked.
     - high
     - The arrival flags and byte enables taken at the line's lookup qualify
       each word of the other row for the counts, the double-error poison and
       the error-source record.
     - ``test=ecc``, ``test=fill``, four-state reset simulation
       (``scripts/reset_sim.sh``)
     - run, passes (commit 5a7e441)
   * - 2
     - Both inputs are valid in every cycle and the lookup slot alternates. A
       writeback taken at one edge waits a cycle in P0 behind a read return
       and reaches the lookup two cycles after its port register, too late to
       keep its order.
     - high
     - The readies are registered, never high together, and alternate under
       contention, so each line taken enters P1 in the next cycle.
     - ``test=workload``, ``test=latency``
     - run, passes (commit 5a7e441)
   * - 3
     - A read return presented while ``rr_ready`` is low is taken a cycle
       later and then waits in P0, so its response, and ``viral`` for a
       poisoned line, comes 6 cycles after it was presented. The plan counted
       the latency from acceptance.
     - medium
     - Latency is counted from first presentation. With the readies of
       finding 2 a line waits at most one cycle at its port and then passes
       four stages, 5 cycles in all.
     - ``test=latency``, ``test=workload``
     - run, passes; maximum 5 cycles (commit 5a7e441)
   * - 4
     - Entry 0 has had its read return and waits for snoop data. Entry 1 is
       allocated with the same tag. The read return of entry 1 matches both,
       entry 0 is selected as the lowest, the line is dropped as unexpected,
       and entry 1 is never freed, so its credit is lost.
     - high
     - The tag search covers only the entries that still wait for their read
       return. An allocation with a tag that another entry still waits on is
       a protocol error (code 3).
     - ``test=tags``, Murphi models (``make model``)
     - run, passes (commit 5a7e441)
   * - 5
     - The entry valid bits are clock-gated on allocation and free, and
       neither happens during reset. From a random start state an entry stays
       valid with a random address, and 32 credits are returned for 31 free
       entries.
     - high
     - Each clock gate is open while its domain's synchronized reset is
       asserted, and the minimum reset length covers the synchronizer and that
       edge.
     - ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``,
       four-state reset simulation (``scripts/reset_sim.sh``)
     - run, passes (commit 27e7084); the mutant that keeps one entry's gate shut in reset is caught by ``test=reset_core``
   * - 6
     - After a poison point software reads the log and writes a clear. A
       second poisoned response is issued before the clear reaches the core,
       and the response that follows it leaves without ``rsp_viral``.
     - high
     - The clear carries the ``LOG_COUNT`` value that software read.
       Containment is cleared only if no poisoned response has been issued
       since, and a poisoned response in the cycle of the clear keeps it set.
     - ``test=clear``, Murphi models (``make model``)
     - run, passes (commit 5a7e441)
   * - 7
     - Four groups with gaps of 200 ps and a span of 900 ps allow the trees
       75 ps of spread. Macro clocks 60 ps early on a group tree plus 25 ps of
       skew give a gap of 190 ps or a span of 910 ps. Trees balanced only in
       functional mode at one corner drift apart between SS and FF.
     - high
     - Macro clocks stop in shift. The clock muxes sit together at the root
       with matched scan clock routes, the trees are balanced at SS and FF,
       and the spread is budgeted at 50 ps with OCV.
     - Shift-group arrival report at SS and FF (after the clock tree)
     - run on the routed design (route-2, commit 3a7c33a): group means within 11.2 ps at SS and 5.0 ps at FF, but with OCV the spread is 152.9 ps at SS and 95.3 ps at FF, the gaps 143.7 to 173.3 ps and the span 962.2 ps at SS; open, listed in ``signoff/pending``
   * - 8
     - The locked limit of 96,000 cells lets synthesis hold up to 144,000
       cells, three times the planned 48,000.
     - low
     - No change. The locked value is a ceiling at twice the planned size,
       because synthesis settings alone move the count by half and a locked
       limit is not relaxed later. The planned size is set by ``ENTRIES`` and
       tracked against 48,000 placed instances.
     - First synthesis count
     - run (synth-1, place-4): 35,562 cells, 41,094 placed instances; planned size corrected
   * - 9
     - 50 to 60 mW on 18,200 µm² is 2.75 to 3.3 W/mm². Scaled from a mesh
       that dropped 1.3% at 1.6 W/mm² with one rail's bumps 50 µm apart, and
       to the 68 µm between bumps of one rail on the alternating 48 µm array,
       the drop is 4 to 5%, against 2.4% allowed at the workload's power.
     - high
     - The grid is sized before placement for 2.0% at 60 mW, with wide dense
       M8 and M9 straps, M7 straps under every bump and feed points over each
       pad. The bump spacing of each rail is stated in the specification.
     - IR estimate on the floorplan, sign-off ``ir``
     - estimate run (place-4): VSS 1.95%, VDD 1.13%; sign-off ``ir`` run on the routed design at 69.8 mW (signoff-power-1): VDD 19.35%, VSS 22.0% at the consumer-log macro, 7.0% at the worst standard cell; open, listed in ``signoff/pending``
   * - 10
     - About 7,400 flip-flops and their logic fill 67% of the 6,084 µm²
       south-west quarter before the clock tree, 78% with P3, and 84 to 97%
       after growth to routing, while the north-west holds 19%.
     - high
     - The ``wb`` and ``alloc`` port registers lie along the whole west edge,
       the CAM across the south-west and north-west boundary, and P3 north of
       the notch corner. The cell area of each region stays at or below 60%
       before the clock tree.
     - Per-region density report at placement
     - run (place-4): 51.5%, 49.8% and 30.5%
   * - 11
     - The wire from the eastern macros to the response register is 110 to
       250 µm, not 100 µm. A 60 ps macro clock lead built from buffers at SS
       shrinks to 30 to 36 ps at FF, under the 50 ps input hold plus 10 ps
       uncertainty.
     - low
     - The wire is budgeted whole in P3 (416 ps for up to 250 µm), because
       the response register is loaded at the end of P3 (finding 12). The
       correction and merge are placed north of the notch corner on the way.
       The lead is built to at least 60 ps at FF.
     - Placed timing report
     - macro clock lead at FF 70.1 ps or more after the tree (run cts-5), 32.2 ps at worst on the routed design (route-2, commit 3a7c33a). The lead string went with trial cts-8, and the specification (Floorplan section) now bounds the lead at -110 ps at FF, so that each macro input needs at most two delay cells for its hold: -71.7 ps at worst (run signoff-12), -76.2 ps after the hold ECO (run signoff-14), clock report passes; -118.3 ps on ``u_line_buffer.g_macro[1]`` ``wclk`` once the shorter trees took the balance buffers away (run signoff-18), clock report fails; with the line buffer's far pin buffers moved to their channel mouths in the tree stage (commit aee3faf) the worst lead is -49.8 ps on ``u_line_buffer.g_macro[0]`` ``wclk`` and the clock report passes (run signoff-19), -49.5 ps in the signed-off run signoff-21

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 12
     - A read return that meets a writeback is taken one cycle late, waits in
       P0 and then passes the separate P3 and P4 registers, so it reaches the
       response port 6 cycles after it was presented.
     - medium
     - The response register is loaded at the end of P3, and the readies are
       never high together, so a line waits at most one cycle. The response
       is sampled at most 5 cycles after presentation, 4 when the line is
       taken at once.
     - ``test=latency``, ``test=workload``
     - run, passes (commit 5a7e441)
   * - 13
     - An AHB access in the first fabric cycle after ``ahb_hresetn`` rises is
       lost, because the two-stage reset synchronizer still holds the slave in
       reset.
     - high
     - The address-phase capture and ``ahb_hreadyout`` are reset directly by
       ``ahb_hresetn``, which AHB-Lite releases synchronously. The access is
       held with ``ahb_hreadyout`` low until the rest of the fabric domain
       leaves reset.
     - ``test=reset_fabric``, ``test=reset_both``, ``test=regs``
     - run, passes (commit 5a7e441)
   * - 14
     - The minimum reset length does not let the handshake between the
       domains settle. A write that ends with ERROR because the core is in
       reset can still take effect after the core reset ends.
     - high
     - Each reset lasts at least 20 ns, which covers the round trip through
       both synchronizers (15.1 ns for the core reset, 18.7 ns for the fabric
       reset), and in test mode 8 cycles of the slower clock (finding 69).
       No request is raised while the acknowledge is high or while the core
       is seen in reset.
     - ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``
     - run, passes (commit 5a7e441)
   * - 15
     - Software reads a 128-bit consumer-log record as four 32-bit words
       while the ring is being overwritten, and gets words of two different
       transactions.
     - medium
     - A write to ``LOG_SELECT`` copies the whole record in one core cycle
       into ``LOG_DATA0`` to ``LOG_DATA3``. A copy in the cycle of a write to
       that slot is taken one cycle later. The record number identifies an
       overwritten record.
     - ``test=log``, ``test=regs``
     - run, passes (commit 5a7e441)
   * - 16
     - An allocation dropped as a protocol error does not return its credit,
       so each rejection permanently lowers the sender's credits until
       allocation stops.
     - high
     - An allocation with a live address, an awaited tag or no expected line
       is logged and dropped, and its credit is returned. One sent without a
       credit is logged and dropped and returns none.
     - ``test=protocol``, ``test=tags``, Murphi models (``make model``)
     - run, passes (commit 5a7e441)

Review of the shift stagger
---------------------------

The restated derivation of the shift stagger and the targets of the group
trees (specification, section Test) were reviewed against the requirements
and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 17
     - The windows are held to 65 ps at SS for a pair bound of 75 ps, while the
       group means drift by up to 13 ps between routed runs of one balance.
       With 5 ps of mismatch and that drift a pair takes 65 + 5 + 13 = 83 ps, a
       gap of 192 ps, as measured (191.8 ps, run signoff-21).
     - medium
     - The means are matched on the routed design within 5 ps over all five
       trees, so the drift of the balance on placement parasitics is not
       carried into the pair. The targets give the late and early sides of each
       window (15 and 55 ps at SS), which sum with the mismatch to 75 ps.
     - Shift-arrival report at SS and FF
     - not met: the balance runs on placement parasitics, and the routed means
       of run signoff-24 are 33 ps apart at SS; a balance on the routed design
       has not been built; open, listed in ``signoff/pending``
   * - 18
     - Matched means do not bound a pair, since a window need not sit evenly
       about its mean. Two 65 ps windows whose late ends lie 42 ps past their
       means give a pair of 84 ps and a gap of 191 ps.
     - medium
     - The targets bound the late side (mean to latest arrival) and the early
       side (earliest arrival to mean) of each window, and the report checks
       the four pair bounds directly as the three gaps and the span.
     - Shift-arrival report at SS and FF
     - text changed; measured sides at SS on run signoff-24: late 14 to 22 ps,
       early 56 to 60 ps in groups 0 to 2; group 3 late side 60.7 ps
   * - 19
     - The mismatch target of 5 ps can be read per adjacent pair. Means at 0,
       5, 10 and 15 ps meet it and give groups 3 and 0 a pair of 80 ps, a span
       of 905 ps. Group 3 has two trees, each held to its own window.
     - medium
     - The mismatch is the range of the five tree means, and group 3's window
       is that of its two trees together, as the report measures it.
     - Shift-arrival report at SS and FF
     - text changed
   * - 20
     - The 50 ps budget for the spread of all four groups cannot be met with
       the targets: the spread is at least the widest window plus the mismatch,
       70 ps, and a tree of 150 ps still gives 55 ps. The report therefore
       fails by construction.
     - medium
     - The spread is at least every pair, so a spread of 75 ps or less meets
       the gaps and the span. The report holds the spread to 75 ps in place of
       the 50 ps budget of finding 7.
     - Shift-arrival report at SS and FF
     - report changed; spread 141.0 ps at SS on run signoff-21, over 75 ps;
       open
   * - 21
     - A crossing's hold margin is given as the gap less the spread, which,
       with the gap read as arrival to arrival, counts the windows twice.
     - low
     - The margin is the 275 ps spacing less the spread, never more than the
       gap.
     - none needed
     - text changed
   * - 22
     - Paths from an earlier group to a later one in shift (cam compare flops
       of group 0 into the clock-gate enables of group 1, the front reset
       synchronizer into the fabric clock) would get 125 ps of setup across the
       stagger.
     - medium
     - No change. The shift constraints take every path from an earlier group
       to a later one at the next cycle's edge for setup and the launch cycle
       for hold, with their reason written, since such a path carries no shift
       data; the chain order is held by ``scripts/check_chains.py``.
     - Sign-off timing in shift at SS and FF
     - run, passes (run signoff-21)
   * - 23
     - Two HB4 cells of 73 ps give 146 ps only without the 5% early derate;
       with it they give 138.7 ps, short of the 146 ps that a lead of -110 ps
       needs.
     - medium
     - No change. The 73 ps per cell is what the hold repair took from the
       total in its own timing at FF, with the 0.95 early derate of the flow
       constraints (run hb-1). The sentence now names the corner and the
       derate.
     - Clock report at FF
     - run, passes, worst lead -49.5 ps (run signoff-21)
   * - 24
     - The read-clock lead has no bound at SS. Scaled from -110 ps at FF by
       1.57 it is about -173 ps at SS, which leaves 243 ps of the P3 budget for
       up to 250 µm of wire.
     - medium
     - Not made. Setup from the macro outputs is judged by the sign-off timing
       checks at SS in every mode.
     - Sign-off timing at SS
     - run, passes (run signoff-21); no SS lead bound written

Review of the clock ECO
-----------------------

The clock ECO on the routed design (specification, section Clocks and modes)
was reviewed against the requirements and the plan alone, with the figures of
the routed design it starts from.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 25
     - The swapped buffers also carry ``core_clk``. A later register loses
       setup on every path it launches at 850 MHz and needs more hold on every
       path into it in func and capture, and a later register that drives a
       macro input changes the macro clock lead.
     - high
     - A buffer is swapped only while every register below it launches with
       enough setup slack in func at SS: 20 ps from commit 07a3e71, 10 ps
       since trial clock-9, after which the worst launch slack was 8.5 ps. The
       hold ECO after the clock ECO mends hold in every mode and corner. The
       macro clock gates hang from each mux's output, above every swapped
       buffer, so no macro pin moves; a later register only raises the lead.
     - Sign-off timing in every mode and corner; clock report at FF; hold-cell
       area
     - run signoff-27: setup +4.9 ps in func SS (gate at 20 ps); hold -1.2 ps
       at a line-buffer input in func and capture FF, mended by a fourth ECO
       round (trial eco-10); worst macro lead -54.3 ps at FF; hold cells 3,137
       against 3,080 on signoff-26; open
   * - 26
     - The hold ECO's setup repair could resize the tree buffers or take them
       back to SLVT, and its whole-design route could take the clock nets round
       the strip again.
     - high
     - No change. The setup repair resizes cells on data paths only, with
       registers and hold cells held, and swaps no threshold. The ECO's first
       round routes every wire again from the stored global route, which now
       holds the new guides on M6 and M7. The shift-arrival report runs on the
       final database.
     - Shift-arrival report at SS and FF on the final database
     - run signoff-27: no upsized cell, the rerouted nets kept their layers;
       the span grew 19.5 ps in the hold ECO through its clock-slew buffer
       below clknet_4_5_0_clk_back_regs, which the clock ECO cannot see; open
   * - 27
     - The text gives no target and no estimate of the gain of each step
       against the 75 ps pair bounds.
     - high
     - The trials on the routed design of signoff-25 give each step's gain
       (runs clock-5 and clock-7): group 3's window 124.8 to 83.2 ps by the
       reroute, the four windows to 65.8, 70.0, 65.4 and 79.3 ps by the swaps,
       gaps 200.3, 203.3 and 201.3 ps and a span of 895.0 ps with the strings.
       The targets are those of the specification, section Test.
     - Runs clock-5 to clock-7 (``runs/closure_classes.rst``)
     - figures recorded
   * - 28
     - A string's delay scales by about 1.57 from FF to SS, while the wire
       delays it corrects scale less, so a string matched at SS under-corrects
       at FF, and one buffer's delay measured in one place ignores the slew and
       load of each stage.
     - medium
     - The strings are chosen on both corners at once, from the delays of one
       buffer of each kind measured with OCV at SS and FF, for the worst room
       over both corners. The figures after the strings come from a new
       extraction of the routed strings, not from the model. The strings are a
       trim of at most four buffers; the stagger itself stays the tester's.
     - Shift-arrival report at SS and FF
     - run signoff-27: predicted -1.0 ps of room, routed 204.7, 198.5, 205.6 ps
       and 894.6 ps at SS; FF passes on the final database
   * - 29
     - Each picosecond of string widens its group's window by about 0.1 ps
       through the derates.
     - low
     - The search adds each string's early and late delays, derates included,
       to its group's earliest and latest arrivals.
     - Shift-arrival report at SS
     - text and script as they are
   * - 30
     - The slew check of the swaps covers register clock pins at TT only.
     - medium
     - No change. The requirements' reading of every tree pin at every corner
       applies where the constraints limit clock-path slew, which ours do not.
       The sign-off command limits the clock slew at TT to 60 ps and the slew
       of every pin at every corner to 320 ps; both run on the final layout.
     - Sign-off electrical and clock checks
     - run signoff-27: electrical passes; clock slew 53.68 ps at TT; one swap
       undone
   * - 31
     - The thresholds (20 ps late, 1.3 times the pin span, 4 and 2 ps, 56 ps)
       are not derived.
     - low
     - 20 ps lies past the leaf means of the bulk of each group (within 14 ps
       of the mean on signoff-25) and below the detoured tail (39 to 56 ps).
       The ratio took the four detoured nets and no other net above late
       registers (of 40 looked at). The margins of 4 and 2 ps are about a third
       of one leaf's step (12.4 ps at SS, 5.8 ps at FF). 56 ps keeps 2 ps below
       the hold ECO's 58 ps clock-slew buffering.
     - Run clock-5
     - text as it is
   * - 32
     - Holding clock nets to M6 and M7 crosses the power straps on M6 and the
       mesh on M7, and the via stacks reach into the strip.
     - medium
     - No change. The reroute is of four nets, and the detailed route of each
       trial and run ended with no violation; DRC runs on the final layout.
     - Router violations; sign-off DRC
     - run signoff-27: router violations 0 after both routes of the clock ECO;
       DRC passes
   * - 33
     - The text names five clock muxes where the plan has four.
     - medium
     - No change. The fifth mux selects the fabric clock and belongs to group 3
       (specification, section Clocks and modes, and the group table).
     - none needed
     - text as it is
   * - 34
     - The swaps move capture and func hold on group crossings, which the
       requirements name as a strain at the fast corner.
     - low
     - The hold ECO mends them; its chain count and the hold-cell area are
       compared with signoff-26 in the record of signoff-27.
     - Hold-buffer area; ECO report
     - run signoff-27: 255 chains in the first round against 213 on signoff-26,
       3,137 hold cells (4.45%) against 3,080

Review of the leaf split and the area recovery
----------------------------------------------

The leaf split of the clock ECO and the area recovery on the routed design
(specification, sections Clocks and modes and Floorplan) were reviewed
against the requirements and the plan alone, with the code of both steps and
the figures of trial area-2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 35
     - The pin slew that the split reads after selecting TT is the largest
       over the three loaded corners, so the 56 ps test is made on another
       corner's slew and can split the wrong leaves.
     - medium
     - Confirmed (trial clock-10): the reading is the same with any corner
       selected, 65.7 ps where a session at TT alone reads 63.2 ps. The test
       is stricter than named, and one leaf under 56 ps at TT was split as
       well. The specification says so; a reading at TT alone is left for
       the next change of the step.
     - Hold ECO's clock-pin buffers
     - text changed; signoff-30 split two leaves
   * - 36
     - A leaf whose nearest slow pin lies within 10 µm of its buffer has every
       register counted as far, and is left without a split or a report line,
       so the hold ECO's series buffer comes back.
     - medium
     - No change yet. The hold ECO reports every clock pin it buffers, which
       shows the case.
     - Hold ECO report
     - no case on signoff-30: no clock pin buffered in any ECO round; open
   * - 37
     - Nothing times the slews again after the split and the later swaps, and
       the hold ECO's full route changes the coupling, with 2 ps between 56
       and 58 ps.
     - medium
     - The trim undoes a swap over 56 ps. The hold ECO's count of clock-pin
       buffers shows what is left.
     - Hold ECO report
     - signoff-30: no clock pin buffered in any ECO round
   * - 38
     - Only buffers are split; a slow leaf below a clock gate or a mux keeps
       its far registers.
     - medium
     - No change yet; the hold ECO still buffers such pins and reports them.
     - Hold ECO report
     - no case on signoff-30; open
   * - 39
     - The copy loads the feed net, which raises the slew at the parent
       buffer and at every sibling leaf input, and nothing checks it.
     - medium
     - The sign-off command limits the clock slew at TT to 60 ps and every
       pin's slew at every corner.
     - Sign-off clocks and electrical
     - signoff-30: clocks and electrical pass, clock slew 49.05 ps at TT
   * - 40
     - The near and far registers of a split leaf differ in clock arrival, by
       different amounts at SS and FF, which shift and functional paths
       between them take as skew.
     - medium
     - The arrivals are measured after the route, and the trim and the
       strings balance the groups on them; hold is mended by the hold ECO.
     - Shift-arrival report; sign-off slack
     - signoff-30: slack passes, hold +1.2 ps; the copy's six registers are group 3's latest, 4.7 ps after the rest; signoff-31: the shift-arrival report passes with them; open
   * - 41
     - A near register that drives a macro input clocks earlier and eats into
       the macro clock lead.
     - medium
     - Neither split leaf drives a macro; the clock report measures the lead
       at FF on the final layout.
     - Own clock report
     - signoff-30: worst lead -49.1 ps
   * - 42
     - The lock before the copy's legalization takes every placed cell,
       fillers too, so the copy may find no site, or land off its centre.
     - medium
     - The route of the step removes the fillers before the copies are
       placed. The copies moved 1.8 and 0.2 µm (trial clock-10).
     - Placement check; router violations
     - no fault; clock-10 and signoff-30 route with 0 violations
   * - 43
     - The new net of a copy is not renewed, so it may be left without a
       wire.
     - high
     - No fault: the incremental global route takes up new nets. Both
       ``clock_split_net`` nets have wires after the route (trial clock-10).
     - Database read; arrivals of every register
     - no fault
   * - 44
     - The report line gives the distance of the nearest slow pin, while the
       moved registers start 10 µm nearer.
     - low
     - No change yet; the rule is stated in the specification.
     - Clock ECO report
     - open
   * - 45
     - The platform bars the weak cells for their pin access, and thousands
       of them meet the detailed router first in a whole route.
     - medium
     - The step routes the whole design itself and fails on any router
       violation; DRC runs on the final layout.
     - Router violations; sign-off DRC
     - signoff-30: 0 router violations after every route; DRC passes
   * - 46
     - With the bar back on in the hold ECO, its setup repair may find no
       larger cell for a weak one.
     - medium
     - The repair session lifts the bar on the ``xp33`` and ``xp5`` cells,
       from which it only sizes up (commit 61c578d).
     - Hold ECO report
     - fixed
   * - 47
     - Hold is not timed by the step; drivers of changed cells speed up, and
       the smaller cell area raises the hold-cell share.
     - medium
     - The hold ECO times every mode and corner after the step; the share is
       measured on the final layout.
     - Hold-buffer area; sign-off slack
     - signoff-30: 292 first-round chains against 254 on signoff-28; 3,160 hold cells, 4.64%
   * - 48
     - Slew is checked at the changed cell's output only, capacitance not at
       all, while sign-off checks every pin.
     - medium
     - The step fails on any new slew or capacitance limit violation at SS
       (commit 61c578d).
     - Area ECO report; sign-off electrical
     - signoff-30: 0 and 0 at SS; electrical passes
   * - 49
     - The area taken back is measured before the hold ECO, whose cells and
       the split's copies come after, against a margin of 41 µm².
     - medium
     - The utilization is measured on the final layout.
     - Own utilization check
     - signoff-30: 55.7% final
   * - 50
     - Cells go back every other one in the order of the list, not by the area
       they give.
     - low
     - No change yet.
     - Area ECO report
     - open
   * - 51
     - A comment put the weak XOR at one to two thirds of the smallest
       allowed width; it is 82%.
     - low
     - The comment was taken out before commit 993bba2.
     - none needed
     - fixed

Review of the shift trim
------------------------

The shift trim after the hold ECO (specification, section Clocks and modes)
was reviewed against the requirements and the plan alone, with the code of
the stage before its commit, the hold ECO and the shift-arrival report.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 52
     - A route of the changed nets that stops is done again with the whole
       design, after the hold ECO, and the stage times only shift, so a func
       or capture hold miss could pass to sign-off.
     - high
     - A stopped route keeps the hold ECO's database. Every mode and corner
       is timed before and after the trim in the hold ECO's slack sessions,
       and the trim is not kept where a worst slack drops below zero or
       below its value before.
     - Shift trim report; sign-off slack
     - fixed in f651882
   * - 53
     - The choice rests on a prediction on the old wires, and nothing
       compares the room after the route with the room before, so the stage
       can leave less room than it found.
     - medium
     - The trim is kept only if the room after the route is larger than
       before.
     - Shift trim report
     - fixed in f651882
   * - 54
     - The room is rounded to 0.1 ps before the tie-break, so a choice at
       -0.04 ps can win over one at +0.04 ps with more changes.
     - medium
     - Choices within 0.05 ps of each other count as equal only on the same
       side of zero.
     - Shift trim report
     - fixed in f651882
   * - 55
     - The search grows as the sixth power of a string's length; the clock
       ECO allows strings of four cells.
     - low
     - The stage fails where a group has over 64 choices, that is a string
       of three cells or more. No string is longer than two cells on
       signoff-30.
     - Shift trim report
     - open: longer strings stop the stage
   * - 56
     - The stage walks the trees forward through buffers and gates only,
       while the shift-arrival report walks back from every flop, through
       inverters too, and fails on a flop that no mux reaches.
     - medium
     - The stage uses the report's walk (``scripts/clock_groups.tcl``).
     - Shift trim report
     - fixed in f651882
   * - 57
     - A register reached by another group's scan clock, or with an arrival
       at one corner only, passes the band.
     - medium
     - The band fails on any clock but the group's own and on a missing
       early or late arrival at SS or FF.
     - Shift trim report
     - fixed in f651882
   * - 58
     - A string cell of another name, or a buffer added on a scan clock net,
       leaves the walk early and the stage trims part of a string.
     - medium
     - The walk must reach the group's own scan clock port through
       ``scan_delay_*`` cells, or the ``scan_clk3`` port buffer, only.
     - Shift trim report
     - fixed in f651882
   * - 59
     - Nothing checks slew or capacitance after the swaps, and
       ``HB1xp67`` is a weak cell driving a clock path.
     - medium
     - The trim is not kept where the slew or capacitance limit violations
       at SS and FF grow. The clock slew at TT is left to sign-off.
     - Shift trim report; sign-off electrical and clocks
     - fixed in f651882 for SS and FF
   * - 60
     - The string nets may not be of the clock type, so the clock layers of
       the route would not apply to them.
     - low
     - No fault: the ten nets of the strings and the port buffer are of
       the clock type on the database of trial trim-1, where they reach M1
       to M3 only at their pins. The stage does not check it.
     - Database read
     - no fault on trim-1
   * - 61
     - The specification named the port buffer masters as a range that
       includes cells the stage does not try.
     - low
     - The specification names the six masters.
     - none needed
     - fixed
   * - 62
     - The specification said no cell moves another group, which holds on
       the old wires only, and left out what happens when the route fails.
     - low
     - Both are stated.
     - none needed
     - fixed
   * - 63
     - The trials that the settings cite had no record, and the 1.6 ps
       cited was a gap's loss, not a band's move.
     - low
     - Trials tune-4, tune-5 and trim-1 are recorded, and the text says
       which gap.
     - none needed
     - fixed
   * - 64
     - The 2.4 ps that the spread leaves was written as a bound for each
       band, while it is the sum below and above.
     - low
     - Reworded.
     - none needed
     - fixed
   * - 65
     - A comment cited a section Clocking that does not exist.
     - low
     - It names the section Clocks and modes.
     - none needed
     - fixed
   * - 66
     - The clock ECO keeps its own copy of the tree walk, the typical corner
       was read and not used, and the ``make finish`` row of the README did
       not name the stage.
     - low
     - The stage reads SS and FF only, and the README names it. The clock
       ECO keeps its walk, so that its stage stays as run on signoff-30.
     - none needed
     - open for the clock ECO's walk
   * - 67
     - A retry would repeat the whole search, and an old violations file
       could be read after a stopped route.
     - low
     - There is no retry, and the file is deleted before the route.
     - none needed
     - fixed
   * - 68
     - The choice takes each group's band on the old wires as exact. On run
       signoff-32 the route of the changed nets moved group 2's band by 0.6
       to 0.7 ps, and the SS spread (75.0 ps) and the gap from group 2 to 3
       (200.0 ps) missed their limits by under 0.05 ps after a predicted
       room of 0.6 ps.
     - medium
     - The choice allows 1.0 ps of shift for each group's band against the
       gaps, the span and the spread between two groups.
     - Shift trim report; own shift-arrival check
     - fixed in 829bb6e
   * - 69
     - The minimum length of each reset was derived in the functional clocks
       only. In test mode the reset synchronizers are bypassed but the
       crossings keep theirs, and at the 5.0 ns capture clocks the core sees
       the request withdrawn up to 3 fabric and 2 core periods (25 ns) after
       ``core_rst_n`` falls. After a core reset of 20 ns, a write that ended
       with ERROR can take effect.
     - high
     - The specification derives each reset's minimum in the capture clocks
       too, and the interface gives 8 cycles of the slower clock in test mode
       (40 ns at 5.0 ns) for both resets. The design is unchanged.
     - none run: ``test=reset_core`` applies its core reset in test mode
       at the functional clocks with no AHB transfer in flight
     - documents changed; open for a test at the capture clocks
