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

The picture is the routed design of run signoff-21, which is signed off and
is release 1.1. It shows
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
| `runs/release_1_1.rst` | The record of release 1.1 (run signoff-21): its runs, verdicts, deliverables and worst path |
| `runs/release_1_0.rst` | The record of release 1.0 (run signoff-12, superseded) |

## Targets and results

Figures of the routed design come from run signoff-21, the layout of release
1.1: `make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=6` in a clean checkout of
commit b0698ee on 8 threads, with the stages up to detailed route of trial
grt-19 (a clean checkout of commit 7151713) copied in by content, since b0698ee
changes none of their inputs. The sign-off command said SIGNOFF PASS: 27 checks
passed and none failed. Of the own checks, the shift arrivals and the
utilization of the L fail, and both stay listed in `signoff/pending`. The
release bars and the views ran on the same layout at commit 6ad3af6. Release
1.1 is rebuilt by `make release` in a checkout of commit f6fdb21, whose flow
inputs equal those of b0698ee. The flow of later commits differs (below), and
the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline goal | 23,100 to 23,250 µm² | 23,189 µm² (152.28 µm square less the notch) | signoff-21 |
| Bench runs | all pass | 12 of 12 pass, trace check against the Python model passes | signoff-21, `make test` |
| Gate-level runs | all pass from random and all-ones starts | 24 of 24 (synthesized and final netlists) | signoff-21 |
| Lines in and out, workload | at least 99.5% | 100% and 100% | signoff-21 |
| Read return to response, poison to viral | at most 5 cycles | 5 and 5 | signoff-21 |
| Mutants, all and control | at least 26 of 30 and 14 of 20 | 100% and 100% (29 of 30 and 20 of 20 on a second draw, seed 2, run mutants-2) | signoff-21 |
| Line and branch coverage | at least 90% | lines 100%, branches 100% | signoff-21 |
| Equivalence, RTL match, structure, crossings, constraints | pass | pass | signoff-21 |
| Placed instances | planned 48,000, corrected to about 41,000 | 44,250 standard cells and 12 macros on the final layout | signoff-21 |
| Cell area | | 7,038 µm² final | signoff-21 |
| Setup | met at SS, FF, TT in every mode | met, worst +13.7 ps (func SS) | signoff-21 |
| Hold | met in every mode and corner | met, worst +2.7 ps (FF, every mode) | signoff-21 |
| Clocks (tree, slew at TT, port skew) | pass | pass, slew 56.07 ps at TT | signoff-21 |
| Shift-group arrivals with OCV | gaps of 200 ps, span 900 ps, spread 75 ps | gaps 210.7, 191.8 and 212.2 ps, span 966.0 ps, spread 141.0 ps at SS; gaps met, span 921.8 ps, spread 99.0 ps at FF | signoff-21, open |
| Group trees at SS | window 65 ps, insertion 250 ps, skew 29 ps (targets) | insertion 299.0 to 320.2 ps, skew 31.4 to 33.4 ps in groups 0 to 2 and 75.6 ps in group 3 | signoff-21 |
| Macro clock lead at FF | at least -110 ps | -49.5 ps at worst (`u_line_buffer.g_macro[0]` `wclk`) | signoff-21 |
| Routing | no overflow, no violation | 0 overflow, 0 violations, 510 mm of wire | signoff-21 |
| DRC | no marker | none in the 52 of 256 windows drawn (258 rules) | signoff-21 |
| Supply grid and LVS (trace of metal to the cells' pins) | pass | pass | signoff-21 |
| Port buffers and slew | a buffer at each switching port, slew at most 320 ps | pass, worst slew 295 ps at SS | signoff-21 |
| Power, workload | recorded | 56.3 mW with the line-buffer macros at their views' 3.592 mW each; 37.5 mW with every macro at its specified power (estimates: typical-only macro views) | signoff-21 |
| IR drop at the workload's power, sign-off command | at most 2.4% | VDD 1.35%, VSS 1.97% at line-buffer macros 8 and 4, with the line-buffer macros at 2.4 times their specified power (estimate) | signoff-21 |
| IR drop at the workload's power, every macro at its specified power | at most 2.4% | VDD 0.98%, VSS 0.81% (own check `func_ir`, estimate) | signoff-21 |
| Shift IR | at most 2.4% | VDD 0.29%, VSS 0.32% | signoff-21 |
| SLVT share | at most 28% of cells | 7.0% | signoff-21 |
| Hold-buffer area | under 8% of cell area | 4.46% (3,622 cells) | signoff-21 |
| Scan chains | 16, within 2% | 16 of 532 to 533 flip-flops | signoff-21 |
| Scan shift simulation | every chain | 16 of 16 pass on the final netlist | signoff-21 |
| Four-state reset simulation | pass | pass | signoff-21 |
| Utilization of the L | 52% at the floorplan, at most 56% | 51.7% at the floorplan, 58.3% final | signoff-21, open |

The macro figures rest on the fakeregfile typical-only Liberty view derated 10%,
so every timing, power and drop figure that includes a macro is an estimate.

Later layouts were run to sign-off and are not released
(`runs/closure_classes.rst`, sections Run signoff-26 to Run signoff-30). Run
signoff-26 took the routed design of runs signoff-24 and signoff-25 through
the hold ECO of commit 760c9b0: SIGNOFF PASS, with better setup and clock slew
than release 1.1 but worse hold and shift span. Runs signoff-27 and
signoff-28 added the clock ECO on the routed design (commits 8bd06d6 and
c4fcb9e). Run signoff-30 added the split of slow clock leaves in the clock ECO
and the area recovery on the routed design (commit 5053125, whose flow inputs
HEAD keeps, in a clean checkout on 8 threads, with the stages up to the clock
ECO of run signoff-29 copied in by content). The sign-off command said
SIGNOFF PASS, 27 passed, and every own check passes but the shift arrivals at
SS. `make signoff` ended with exit code 2 there, since the utilization check
passed while its row was still in `signoff/pending`; the row is gone. The
utilization of the L now meets its bound, and the span of the shift arrivals
meets 900 ps at SS and FF. At SS the gap from group 0 to group 1 misses by
0.2 ps and the spread is 80.3 ps against 75. The setup and hold slack of
signoff-30 are smaller than release 1.1's, so release 1.1 stays the release.

| Figure | Release 1.1 (signoff-21) | signoff-27 | signoff-28 | signoff-30 |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF FAIL (slack) | SIGNOFF PASS | SIGNOFF PASS |
| Setup, worst | +13.7 ps | +4.9 ps (func SS) | +12.3 ps (func SS) | +10.8 ps (func SS) |
| Hold, worst | +2.7 ps | -1.2 ps (func and capture FF) | +1.1 ps (func and capture FF) | +1.2 ps (func and capture FF) |
| Clock slew at TT | 56.07 ps | 53.68 ps | 54.37 ps | 49.05 ps |
| Hold cells | 3,622 (4.46%) | 3,137 (4.45%) | 3,145 (4.46%) | 3,160 (4.64%) |
| Cell area | 7,038 µm² | 6,832.1 µm² | 6,832.9 µm² | 6,595.3 µm² |
| Utilization of the L | 58.3% | 57.1% | 57.1% | 55.7% (pass) |
| Shift arrivals at SS: gaps; span; spread | 210.7, 191.8, 212.2; 966.0; 141.0 ps | 203.6, 199.3, 203.1; 914.1; 99.8 ps | 200.8, 204.0, 204.7; 913.1; 97.0 ps | 199.8, 203.9, 210.5; 895.6; 80.3 ps |
| Shift arrivals at FF: span; spread | 921.8; 99.0 ps | 893.6; 73.8 ps (pass) | 894.0; 73.4 ps (pass) | 883.5; 62.5 ps (pass) |
| Macro clock lead at FF, worst | -49.5 ps | -54.3 ps | -56.3 ps | -49.1 ps |

## What is closed and what is open

The layout of run signoff-21 is signed off and released as release 1.1: the
sign-off command gives SIGNOFF PASS, with its release bars too (29 passed),
and `make views` wrote the hand-off views from it (`runs/release_1_1.rst`).
Two of the project's own checks fail on it, the shift arrivals and the
utilization of the L; the flow of HEAD meets the utilization (run
signoff-30). Release 1.0, the
layout of run signoff-12, is superseded.

Closed: the RTL of every unit at full size, frozen at commit 5a7e441; the
testbench with its twelve runs, the reference model and the Murphi models; the
constraints of the three modes; the flow from synthesis to the GDS with scan,
the clock trees, timing repair, a clean detailed route, the hold ECO on the
routed design, fill, the final netlist and parasitics; every sign-off check,
among them setup and hold in every mode and corner, slew and port buffers,
clock slew and port skew, the supply grid, LVS, DRC and the functional drop;
of the own checks the macro clock lead, the functional drop with every macro
at its specified power, the shift drop, chains, the scan shift simulation,
the four-state reset simulation, the SLVT share and the hold-buffer area; the
integration notes.

RTL freeze is declared at commit 5a7e441. Later RTL changes need a reason from
a report, a review finding or a failing test. None of the misses below calls
for one: each is a matter of the flow or the floorplan.

Open (the first is listed in `signoff/pending` with its figures):

- The shift-group arrivals miss at SS. On release 1.1 the gap from group 1
  to group 2 is 191.8 ps and the span 966.0 ps (921.8 ps at FF). The clock ECO
  on the routed design (specification, section Clocks and modes) routes the
  detoured clock nets of late branches again on M6 and M7, gives the far
  registers of slow leaves a copy of their leaf buffer, slows early branches
  by taking tree buffers to LVT in place, and matches the group means with
  delay strings on the scan clocks of groups 0 to 2. On run signoff-30 the
  report passes at FF and, at SS, meets the span (895.6 ps) and two of the
  gaps (203.9 and 210.5 ps). The gap from group 0 to group 1 is 199.8 ps, and
  the spread, which the report holds to 75 ps, is 80.3 ps with windows of
  69.4, 67.2, 72.1 and 72.6 ps. Routing every late branch on M6 and M7
  narrowed group 2's window by 8.0 ps in trial clock-11, whose delay strings
  then came out of their route 4.9 ps short of their prediction. Replacing
  the string cells of groups 1 and 2 in place on signoff-30 would give gaps
  of at least 202.8 ps and a spread of 75.2 ps (trials tune-1 to tune-3,
  timed without a route), so narrower windows are still needed.
- Utilization of the L meets its bound on run signoff-30 (55.7%, at most
  56%), through the area recovery on the routed design (specification,
  section Floorplan), which took 238.9 µm² back from 6,992 logic cells.
  Release 1.1 stays at 58.3%.
- The bench catches every mutant of the sign-off draw and 29 of 30 and 20 of
  20 of a second draw (seed 2, run mutants-2). The one survivor,
  `u_consumer_log.rd_done` stuck at 1, brings forward the completion of a
  register copy by a fabric cycle or two, which the interface does not specify
  exactly, so no register read changes. Shift itself is simulated only on the
  netlist, since the RTL has no chains.

Since release 1.1: the `scan_en` tree by location and the chain order by leaf
clock net are back in the flow (f813f43); the hold ECO redoes a later round
whose route stops with the whole design routed, repairs setup by upsizing,
routes again the kept wires that caused the DRT-1231 stops, and is signed off
on run signoff-26; the shift stagger is restated in the specification with its
review (findings 17 to 24 of the design review); the clock ECO on the routed
design is in the flow with its review (findings 25 to 34); the clock ECO
splits slow leaves and an area recovery on the routed design runs ahead of the
hold ECO, with their review (findings 35 to 51); the committed chain
description follows the chains of signoff-25, which the flow of HEAD still
rebuilds up to detailed route.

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
| `make shift-trim` | The shift trim after the hold ECO, part of `make finish`: the cells of the scan clock strings and the `scan_clk3` port buffer tried in place on the extraction of the final wires, their nets routed again, and the result kept only where the room of the shift gaps, span and spread grows and no slack of any mode and corner, slew or capacitance figure gets worse (specification, section Clocks and modes) |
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
