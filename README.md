# Zambezi-PCT

Zambezi-PCT is the poison and error containment tracker of one home-agent slice of
a server processor. It holds 32 in-flight lines in a flip-flop CAM, merges each
memory read return with the line's writeback or snoop data through a line buffer
of nine SRAM macros with SEC-DED, forwards one response per line with its poison,
logs every consumer of poisoned data and raises viral containment. The error-log
registers sit on AHB-Lite in an asynchronous fabric clock. The block is one flat
design, `zambezi_pct`, in the ASAP7 kit with the core clock at 850 MHz at SS, and
has four scan shift groups with staggered clocks.

![routed layout](doc/layout_routed.png)

The picture is the routed design of run signoff-33, which is signed off and
is release 1.3. It shows
the L-shaped outline in its 152.28 µm square, with the north-east notch from
76.14 µm owned by another block. The nine line-buffer macros sit in two rows
under the notch, and the consumer-log and error-source macros against its west
edge. Standard cells are coloured by unit; logic that synthesis left without a
hierarchical name takes the unit of its neighbours.
`doc/clock_trees_routed.png` shows the five group clock trees of the same run
from the muxes at the south edge, and `doc/layout_placed.png` the placement of
run place-6.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The specification: function, pipeline, units, memories, clocking, resets, test, floorplan, power, with the derived sizes and margins |
| `doc/interface.rst` | Every port and register, and the outcome wherever requests meet |
| `doc/design_review.rst` | Review findings, their fixes and the test or run that covers each |
| `doc/model_checking.rst` | The two Murphi models and what they check and leave out |
| `doc/views.rst` | The hand-off views and how `make views` writes them |
| `doc/integration.rst` | Integration notes: outline and notch, pins, supplies, clocks, port budgets, resets, test, macros, open items |
| `doc/handoff/scan_chains.txt` | The scan chain description (generated, see its first line) |
| `runs/index.rst` | The run table and the record of each run that decided something |
| `runs/release_1_3.rst` | The record of release 1.3 (run signoff-33): its runs, verdicts, deliverables and worst path |
| `runs/release_1_2.rst` | The record of release 1.2 (run signoff-31, superseded) |
| `runs/release_1_1.rst` | The record of release 1.1 (run signoff-21, superseded) |
| `runs/release_1_0.rst` | The record of release 1.0 (run signoff-12, superseded) |

## Targets and results

Figures of the routed design come from run signoff-33, the layout of release
1.3: `make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=6` at commit 829bb6e on 8
threads, in the checkout of run signoff-32 (commit c2d477f, whose stages up
to the hold ECO 829bb6e keeps and which were found up to date by content).
The sign-off command said SIGNOFF PASS: 27 checks passed and none failed,
and every own check passes. The release bars and the views ran on the same
layout at commit 69665aa, which changes only documents, the pictures and
`runs/signoff.csv` after 829bb6e (`runs/release_1_3.rst`). Release 1.3 is
rebuilt by `make release` at commit 69665aa or any later commit that keeps
its flow inputs. Release 1.2 (run signoff-31) is rebuilt by `make release` in
a checkout of commit f73574d, and release 1.1 (run signoff-21) in one of
commit f6fdb21.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline goal | 23,100 to 23,250 µm² | 23,189 µm² (the 152.28 µm bounding box) | signoff-33 |
| Bench runs | all pass | 12 of 12 pass, trace check against the Python model passes | signoff-33, `make test` |
| Gate-level runs | all pass from random and all-ones starts | 24 of 24 (synthesized and final netlists) | signoff-33 |
| Lines in and out, workload | at least 99.5% | 100% and 100% | signoff-33 |
| Read return to response, poison to viral | at most 5 cycles | 5 and 5 | signoff-33 |
| Mutants, all and control | at least 26 of 30 and 14 of 20 | 100% and 100% (29 of 30 and 20 of 20 on a second draw, seed 2, run mutants-2) | signoff-33 |
| Line and branch coverage | at least 90% | lines 100%, branches 100% | signoff-33 |
| Equivalence, RTL match, structure, crossings, constraints | pass | pass | signoff-33 |
| Placed instances | planned 48,000, corrected to about 41,000 | 43,016 standard cells and 12 macros on the final layout | signoff-33 |
| Cell area | | 6,584.7 µm² final | signoff-33 |
| Setup | met at SS, FF, TT in every mode | met, worst +27.8 ps (func SS) | signoff-33 |
| Hold | met in every mode and corner | met, worst +3.2 ps (func and capture FF); `core_rst_n` into the fabric clock in capture +22.0 ps at FF | signoff-33 |
| Clocks (tree, slew at TT, port skew) | pass | pass, slew 49.52 ps at TT | signoff-33 |
| Shift-group arrivals with OCV | gaps of 200 ps, span 900 ps, spread 75 ps | gaps 204.5, 202.6 and 202.8 ps, span 890.6 ps, spread 74.4 ps at SS; gaps 228.6, 225.2 and 224.0 ps, span 875.8 ps, spread 54.6 ps at FF | signoff-33 |
| Group trees at SS | window 65 ps, insertion 250 ps, skew 29 ps (targets) | windows 68.1 to 74.4 ps, insertion 326.2 to 332.3 ps, skew 18.8 to 27.1 ps | signoff-33 |
| Macro clock lead at FF | at least -110 ps | -20.2 ps at worst (`u_line_buffer.g_macro[1]` `rclk`) | signoff-33 |
| Routing | no overflow, no violation | 0 overflow, 0 violations, 512 mm of wire | signoff-33 |
| DRC | no marker | none in the 52 of 256 windows drawn (258 rules) | signoff-33 |
| Supply grid and LVS (trace of metal to the cells' pins) | pass | pass | signoff-33 |
| Port buffers and slew | a buffer at each switching port, slew at most 320 ps | pass, worst slew 293 ps at SS | signoff-33 |
| Power, workload | recorded | 55.5 mW with the line-buffer macros at their views' 3.592 mW each; 36.7 mW with every macro at its specified power (estimates: typical-only macro views) | signoff-33 |
| IR drop at the workload's power, sign-off command | at most 2.4% | VDD 1.34%, VSS 1.97% at line-buffer macros 8 and 4, with the line-buffer macros at 2.4 times their specified power (estimate) | signoff-33 |
| IR drop at the workload's power, every macro at its specified power | at most 2.4% | VDD 0.85%, VSS 0.81% (own check `func_ir`, estimate) | signoff-33 |
| Shift IR | at most 2.4% | VDD 0.24%, VSS 0.28% | signoff-33 |
| SLVT share | at most 28% of cells | 6.2% | signoff-33 |
| Hold-buffer area | under 8% of cell area | 4.15% (2,871 cells) | signoff-33 |
| Scan chains | 16, within 2% | 16 of 532 to 533 flip-flops | signoff-33 |
| Scan shift simulation | every chain | 16 of 16 pass on the final netlist | signoff-33 |
| Four-state reset simulation | pass | pass | signoff-33 |
| Utilization of the L | 52% at the floorplan, at most 56% | 51.7% at the floorplan, 55.7% final | signoff-33 |

The macro figures rest on the fakeregfile typical-only Liberty view derated 10%,
so every timing, power and drop figure that includes a macro is an estimate.

Release 1.3 comes from the flow of release 1.2 with two changes
(`runs/closure_classes.rst`, section Capture timing of core_rst_n): in
capture `core_rst_n` is timed against `ahb_hclk` as well, into the AHB slave
and the fabric synchronizers' first stages, and the flow constraints give
hold repair the same reference (commits a21d744 and 3ff3883, run
signoff-32); the shift trim allows 1.0 ps of route shift for each group when
it chooses its cells (commit 829bb6e, run signoff-33). Against release 1.2 it
meets that hold check, and its setup and hold margins are wider; the room of
the shift arrivals at SS is smaller.

| Figure | Release 1.2 (signoff-31) | signoff-32 | Release 1.3 (signoff-33) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| `core_rst_n` into `ahb_hclk` flip-flops in capture, hold at FF | not checked (-2.8 ps at global route, estimate) | +22.0 ps | +22.0 ps |
| Setup, worst | +10.8 ps (func SS) | +27.9 ps (func SS) | +27.8 ps (func SS) |
| Hold, worst | +1.2 ps (func and capture FF) | +3.2 ps (func and capture FF) | +3.2 ps (func and capture FF) |
| Clock slew at TT | 49.05 ps | 49.52 ps | 49.52 ps |
| Hold cells | 3,160 (4.64%) | not kept | 2,871 (4.15%) |
| Cell area | 6,595.2 µm² | 6,584.8 µm² | 6,584.7 µm² |
| Utilization of the L | 55.7% (pass) | not kept | 55.7% (pass) |
| Shift arrivals at SS: gaps; span; spread | 204.1, 205.6, 201.6; 893.1; 73.4 ps (pass) | 201.9, 205.3, 200.0; 888.6; 75.0 ps (fail) | 204.5, 202.6, 202.8; 890.6; 74.4 ps (pass) |
| Shift arrivals at FF: span; spread | 881.4; 59.7 ps (pass) | 874.3; 53.3 ps (pass) | 875.8; 54.6 ps (pass) |
| Macro clock lead at FF, worst | -49.1 ps | -20.2 ps | -20.2 ps |

## What is closed and what is open

The layout of run signoff-33 is signed off and released as release 1.3: the
sign-off command gives SIGNOFF PASS, with its release bars too, every own
check passes, and `make views` wrote the hand-off views from it
(`runs/release_1_3.rst`). `signoff/pending` is empty. Releases 1.2 (run
signoff-31), 1.1 (run signoff-21) and 1.0 (run signoff-12) are superseded.

Closed: the RTL of every unit at full size, frozen at commit 5a7e441; the
testbench with its twelve runs, the reference model and the Murphi models; the
constraints of the three modes; the flow from synthesis to the GDS with scan,
the clock trees, timing repair, a clean detailed route, the clock ECO, the
area recovery and the hold ECO on the routed design, the shift trim, fill, the
final netlist and parasitics; every sign-off check, among them setup and hold
in every mode and corner (in capture `core_rst_n` against both clocks),
slew and port buffers, clock slew and port skew,
the supply grid, LVS, DRC and the functional drop; every own check: the
shift-group arrivals at SS and FF, the macro clock lead, the functional drop
with every macro at its specified power, the shift drop, chains, the scan
shift simulation, the four-state reset simulation, the SLVT share, the
hold-buffer area and the utilization of the L; the integration notes.

RTL freeze is declared at commit 5a7e441. Later RTL changes need a reason from
a report, a review finding or a failing test.

Open:

- The margins of release 1.3 are small: setup +27.8 ps and hold +3.2 ps,
  and 0.6 ps of room in the shift arrivals at SS (spread 74.4 ps, set by
  group 2's own window with its `HB1xp67` in LVT; the gaps keep 2.6 ps or
  more). A narrower window in group 2 would give more room; trial clock-11
  narrowed it by 8.0 ps by routing every late branch on M6 and M7. On the
  area-recovery database of signoff-30, the hold ECO with margins of 6 and 4
  ps gave +4.3 ps of hold with 90 more hold cells (trial eco-11, hold ECO
  only, not signed off).
- Review findings 36, 38, 40, 44 and 50 (clock ECO and area recovery) and 55
  and 66 (shift trim: a string of three or more cells stops the stage, and the
  clock ECO keeps its own copy of the tree walk) have no change yet. The
  design review lists each.
- Review finding 69: the interface gives each reset a minimum of 8 cycles of
  the slower clock in test mode, derived in the specification, section Resets,
  but no test applies a core reset across an AHB transfer at the 5.0 ns
  capture clocks.
- The bench catches every mutant of the sign-off draw and 29 of 30 and 20 of
  20 of a second draw (seed 2, run mutants-2). The one survivor,
  `u_consumer_log.rd_done` stuck at 1, brings forward the completion of a
  register copy by a fabric cycle or two, which the interface does not specify
  exactly, so no register read changes. Shift itself is simulated only on the
  netlist, since the RTL has no chains.

Since release 1.3: the interface, the specification and the integration
notes give each reset's minimum length in test mode, 8 cycles of the slower
clock, since the crossings keep their synchronizers there (finding 69 of the
design review). The layout is unchanged.

Since release 1.2: in capture `core_rst_n` is timed against `ahb_hclk` too,
with hold-only exceptions between the clocks through the port, and the flow
constraints give hold repair the same reference (a21d744, 3ff3883); the
capture timing reports list the port's fabric-clock endpoints (c2d477f); the
shift trim allows 1.0 ps of route shift for each group when it chooses
(829bb6e, finding 68 of the design review).

Since release 1.1: the `scan_en` tree by location and the chain order by leaf
clock net are back in the flow (f813f43); the hold ECO redoes a later round
whose route stops with the whole design routed, repairs setup by upsizing,
routes again the kept wires that caused the DRT-1231 stops, and is signed off
on run signoff-26; the shift stagger is restated in the specification with its
review (findings 17 to 24 of the design review); the clock ECO on the routed
design is in the flow with its review (findings 25 to 34); the clock ECO
splits slow leaves and an area recovery on the routed design runs ahead of the
hold ECO, with their review (findings 35 to 51); the shift trim after the
hold ECO chooses the scan clock cells again on the final wires, with its
review (findings 52 to 67); the committed chain description follows the
chains of signoff-25, which the flow of HEAD still rebuilds up to detailed
route.

## Running

`make test` is what CI runs (`.ci/run` installs what it needs): lock, design,
bench, coverage and mutants through the sign-off command, the trace check, the
model's unit checks, the flow through placement, `signoff run --early` on the
placed design, the floorplan and chain checks with two bad floorplans, the
check of the committed chain description, the four-state reset simulation and
the views check on faulty copies of a LEF and a Liberty model.

| Command | What it does |
|---|---|
| `make test` | CI, about 12 minutes |
| `make model` | The Murphi models (Debian package `rumur`), outside CI, about 6 minutes |
| `make -f flow/flow.mk flow` | Synthesis to placement with reports and picture, about 10 minutes on 8 threads |
| `make finish` | Clock tree, timing repair, routing, the clock ECO, the area recovery, the hold ECO, the shift trim, fill, GDS, final netlist and parasitics, reports and picture, on 8 threads: placement 4 minutes, the tree and its repair 13, global route with its setup repair 55, the hold stage 4, detailed route 28 (run signoff-15), the hold ECO 34 (run signoff-18) |
| `make signoff` | `make finish`, the full sign-off run and the project's own checks; after the ECO about 45 minutes with `SIGNOFF_JOBS=6` (run signoff-21); `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make release` | `make signoff`, then `make views` on the same layout |
| `make clock-eco` | The clock ECO on the routed design, part of `make finish`, ahead of the hold ECO: detoured clock nets above late registers routed again on M6 and M7, early branches slowed by taking tree buffers to LVT in place, and delay strings on the scan clocks of groups 0 to 2 that match the group means (specification, section Clocks and modes; `runs/closure_classes.rst`, section Clock ECO on the routed design); 25 minutes on 8 threads (run signoff-27) |
| `make area-eco` | The area recovery on the routed design, part of `make finish`, between the clock ECO and the hold ECO: logic cells with 50 ps of setup slack at SS go to the smallest cell of their function while every path through them keeps 40 ps and their slew stays under 120 ps, and the whole design is routed again (specification, section Floorplan); 22.5 minutes on 8 threads (run signoff-30) |
| `make eco` | The hold ECO on the routed design, part of `make finish`: endpoint slacks of every mode and corner with the sign-off constraints, delay cells at the pins, buffers for clock pins near the clock slew limit and for pins over 300 ps of slew, setup repair by upsizing, four rounds and a closing timing (`runs/closure_classes.rst`, runs eco-6, signoff-19, signoff-20, eco-7 to eco-10 and signoff-27) |
| `make shift-trim` | The shift trim after the hold ECO, part of `make finish`: the cells of the scan clock strings and the `scan_clk3` port buffer tried in place on the extraction of the final wires, their nets routed again, the choice allowing 1.0 ps of route shift for each group's band, and the result kept only where the room of the shift gaps, span and spread grows, no worst slack of any mode and corner drops below zero (or further, where it was below), and no slew or capacitance violation is added (specification, section Clocks and modes); 35 minutes on 8 threads (run signoff-31), 43 with nine nets routed again (run signoff-33) |
| `make func-ir func-ir-negative` | The functional drop with every macro at its specified power, on the sign-off run's instance power; the second gives it an unreadable power report, on which it must fail |
| `make clock-report-negative` | The clock report on the routed design with one macro clock buffer derated eight times, which must fail |
| `make views` | The hand-off views from the routed design, with the mode constraints also written out by the timer for each corner (`doc/views.rst`) |
| `make hold-classes` | Hold misses of the final layout sorted by cause, one mode and corner a session (`runs/hold_setup_classes.rst`) |
| `make path-trace` | One setup path's stage and net delays from placement to the final parasitics |
| `make bench-local bench-local-check` | A quick local build of the bench and its trace check |

Tools the project needs: `signoff` (the sign-off command of this machine; only
its SIGNOFF PASS signs the design off), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, rumur, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts (read where it lies under `$FLOW_HOME`).
