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

The picture is the routed design of run signoff-13, which run signoff-14
judged again; release 1.0 is the earlier layout of run signoff-12. It shows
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
| `runs/release_1_0.rst` | The record of release 1.0: its run, verdict, deliverables and worst path |

## Targets and results

Figures of the routed design come from run signoff-14: `make signoff
SIGNOFF_RECORD=1` at commit 8a5008e (7bbec67 from the own checks on) in the
clone of run signoff-13, where every flow stage was up to date. Run signoff-13
was `make signoff` in a clean checkout of commit c27c741 on 8 threads, with the
stages up to detailed route of signoff-12 copied in by content (their inputs
are unchanged), so that placement, the tree, global and detailed route are
those of commit 05c5676 and the hold ECO and everything after it ran at
c27c741. The commits after c27c741 change the sign-off configuration's macro
power, `signoff/pending`, an own check and documents, none of them an input of
the layout. The sign-off command said SIGNOFF OPEN: 26 checks passed, and
only the VSS drop failed, on its pending row. Of the own checks, the shift arrivals and the
utilization of the L fail on their pending rows. The run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline goal | 23,100 to 23,250 µm² | 23,189 µm² (152.28 µm square less the notch) | signoff-14 |
| Bench runs | all pass | 12 of 12 pass, trace check against the Python model passes | signoff-14, `make test` |
| Gate-level runs | all pass from random and all-ones starts | 24 of 24 (synthesized and final netlists) | signoff-14 |
| Lines in and out, workload | at least 99.5% | 100% and 100% | signoff-14 |
| Read return to response, poison to viral | at most 5 cycles | 5 and 5 | signoff-14 |
| Mutants, all and control | at least 26 of 30 and 14 of 20 | 100% and 100% (29 of 30 and 20 of 20 on a second draw, seed 2, run mutants-2) | signoff-14 |
| Line and branch coverage | at least 90% | lines 100%, branches 100% | signoff-14 |
| Equivalence, RTL match, structure, crossings, constraints | pass | pass | signoff-14 |
| Placed instances | planned 48,000, corrected to about 41,000 | 45,085 standard cells and 12 macros on the final layout | signoff-14 |
| Cell area | | 7,128 µm² final | signoff-14 |
| Setup | met at SS, FF, TT in every mode | met, worst +3.3 ps (func SS) | signoff-14 |
| Hold | met in every mode and corner | met, worst +1.3 ps (func and capture FF, shift FF) | signoff-14 |
| Clocks (tree, slew at TT, port skew) | pass | pass, slew 54.68 ps at TT | signoff-14 |
| Shift-group arrivals with OCV | gaps of 200 ps, span 900 ps, spread 50 ps | gaps 176.0, 160.1 and 208.6 ps, span 965.0 ps, spread 161.4 ps at SS; gaps met, span 917.1 ps at FF | signoff-14, open |
| Macro clock lead at FF | at least -110 ps | -76.2 ps at worst | signoff-14 |
| Routing | no overflow, no violation | 0 overflow, 0 violations, 508 mm of wire | signoff-14 |
| DRC | no marker | none in the 52 of 256 windows drawn (258 rules) | signoff-14 |
| Supply grid and LVS (trace of metal to the cells' pins) | pass | pass | signoff-14 |
| Port buffers and slew | a buffer at each switching port, slew at most 320 ps | pass | signoff-14 |
| Power, workload | recorded | 56.6 mW with the line-buffer macros at their views' 3.592 mW each; 37.8 mW with every macro at its specified power (estimates: typical-only macro views) | signoff-14 |
| IR drop at the workload's power, sign-off command | at most 2.4% | VDD 1.51%, VSS 2.65% at `u_line_buffer.g_macro[4]`, with the line-buffer macros at 2.4 times their specified power (estimate) | signoff-14, open (tool) |
| IR drop at the workload's power, every macro at its specified power | at most 2.4% | VDD 1.43%, VSS 1.79% (own check `func_ir`, estimate) | signoff-14 |
| Shift IR | at most 2.4% | VDD 0.32%, VSS 0.38% | signoff-14 |
| SLVT share | at most 28% of cells | 7.2% | signoff-14 |
| Hold-buffer area | under 8% of cell area | 5.09% (4,286 cells) | signoff-14 |
| Scan chains | 16, within 2% | 16 of 532 to 533 flip-flops | signoff-14 |
| Scan shift simulation | every chain | 16 of 16 pass on the final netlist | signoff-14 |
| Four-state reset simulation | pass | pass | signoff-14 |
| Utilization of the L | 52% at the floorplan, at most 56% | 51.7% at the floorplan, 58.9% final | signoff-14, open |

The macro figures rest on the fakeregfile typical-only Liberty view derated 10%,
so every timing, power and drop figure that includes a macro is an estimate.

## What is closed and what is open

Release 1.0 is the layout of run signoff-12. The layout of run signoff-13,
judged again in signoff-14, closes setup, hold and clock slew and is not a
release yet. Neither is signed off.

Closed: the RTL of every unit at full size, frozen at commit 5a7e441; the
testbench with its twelve runs, the reference model and the Murphi models; the
constraints of the three modes; the flow from synthesis to the GDS with scan,
the clock trees, timing repair, a clean detailed route, the hold ECO on the
routed design, fill, the final netlist and parasitics; setup and hold in every
mode and corner; clock slew and port skew; the supply grid, LVS, DRC and slew;
the shift drop; the functional drop with every macro at its specified power
(own check); the hand-off views (`make views`, written from the signoff-12
layout), whose abstract states the L and leaves the notch free and whose
timing models give VDD and VSS as supply pins; the integration notes; and the
sign-off checks that pass in run signoff-14.

RTL freeze is declared at commit 5a7e441. Later RTL changes need a reason from
a report, a review finding or a failing test. None of the misses below calls
for one: each is a matter of the flow, the floorplan or the sign-off tool.

Open (the first three are listed in `signoff/pending` with their figures):

- The sign-off command's VSS drop, 2.65% in the south-east under the line
  buffer. Its pending row starts with `tool:`: the command adds a macro's
  configured power to the power of its Liberty view and takes no negative
  figure, so the nine line-buffer macros count their views' 3.592 mW each
  against the specified 1.5 mW. The own check `func_ir` stands in, with every
  instance at its power in the sign-off report and each macro at its
  specified power: 1.43% on VDD and 1.79% on VSS. With the macros at the
  command's power it reads 0.21 points under the command on VSS.
- The shift-group arrivals miss two of their gaps at SS, the span and the
  50 ps spread. The group trees are 365 to 389 ps long at SS and 29 to 93 ps
  wide, against targets of 250 and 20 ps.
- Utilization of the L is 58.9% on the final layout, after the ECO's 1,718
  delay cells.
- The ECO routes the whole design again in its first round, since a route of
  its changed nets alone stopped on a pin without an access point
  (DRT-1231, run eco-6). In run eco-6 that route moved setup at SS by as much
  as -19.5 ps on endpoints it did not touch. In signoff-13 the worst setup
  fell from +11.7 to +3.3 ps; that loss was not traced path by path.
- The bench catches every mutant of the sign-off draw and 29 of 30 and 20 of
  20 of a second draw (seed 2, run mutants-2). The one survivor,
  `u_consumer_log.rd_done` stuck at 1, brings forward the completion of a
  register copy by a fabric cycle or two, which the interface does not specify
  exactly, so no register read changes. Shift itself is simulated only on the
  netlist, since the RTL has no chains.

What changed since run signoff-12, each from its cause (`runs/closure_classes.rst`):
a hold ECO on the routed design runs ahead of finish. It times every mode and
corner with the sign-off constraints on the extracted parasitics, puts the
smallest chain of delay cells that clears each endpoint's margin and leaves
10 ps of setup in front of its pin, takes the far pins of a leaf net whose
slew at TT nears the limit onto a buffer of their own, and routes in two
rounds. The sign-off configuration no longer adds the specified macro power to
the line-buffer macros' own view power, which had counted the macros at
50.1 mW against 17.3. A shift reference in the flow constraints taken as
sign-off takes it was tried and left out, since OpenROAD then found no
`scan_clk0` register for the mean.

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
| `make finish` | Clock tree, timing repair, routing, the hold ECO, fill, GDS, final netlist and parasitics, reports and picture, on 8 threads: placement 4 minutes, the tree and its repair 26, global route with its setup repair 53, the hold stage 5, detailed route 21 (run signoff-12), the hold ECO 38 (run signoff-13) |
| `make signoff` | `make finish`, the full sign-off run and the project's own checks; after the ECO about 45 minutes with `SIGNOFF_JOBS=6` (run signoff-14); `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make release` | `make signoff`, then `make views` on the same layout |
| `make eco` | The hold ECO on the routed design, part of `make finish`: endpoint slacks of every mode and corner with the sign-off constraints, delay cells at the pins, buffers for clock pins near the slew limit, two rounds (`runs/closure_classes.rst`, run eco-6) |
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
