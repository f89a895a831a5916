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

Figures of the routed design come from run signoff-21: `make signoff
SIGNOFF_RECORD=1 SIGNOFF_JOBS=6` in a clean checkout of commit b0698ee on 8
threads, with the stages up to detailed route of trial grt-19 (a clean
checkout of commit 7151713) copied in by content, since b0698ee changes none
of their inputs. The sign-off command said SIGNOFF PASS: 27 checks passed and
none failed. Of the own checks, the shift arrivals and the utilization of the
L fail, and both stay listed in `signoff/pending`. The commits after b0698ee
leave every input of the flow as it was at b0698ee: a chain order by leaf
clock net (be88161) was routed in run signoff-22 and taken out again
(e5177d7), and a `scan_en` tree built by location, alone and with that chain
order (d628fe0 and 5583145), was routed in runs signoff-23 and signoff-24 and
taken out again (1b3c3f0). The release bars and the views ran on the same layout at commit
6ad3af6 (release 1.1). The run records are in `runs/`.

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
| Shift-group arrivals with OCV | gaps of 200 ps, span 900 ps, spread 50 ps | gaps 210.7, 191.8 and 212.2 ps, span 966.0 ps, spread 141.0 ps at SS; gaps met, span 921.8 ps, spread 99.0 ps at FF | signoff-21, open |
| Group trees at SS | insertion 250 ps, skew 20 ps (targets) | insertion 299.0 to 320.2 ps, skew 31.4 to 33.4 ps in groups 0 to 2 and 75.6 ps in group 3 | signoff-21 |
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

## What is closed and what is open

The layout of run signoff-21 is signed off and released as release 1.1: the
sign-off command gives SIGNOFF PASS, with its release bars too (29 passed),
and `make views` wrote the hand-off views from it (`runs/release_1_1.rst`).
Two of the project's own checks still fail on it (below). Release 1.0, the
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

Open (the first two are listed in `signoff/pending` with their figures):

- The shift-group arrivals miss the gap from group 1 to group 2 at SS (191.8
  ps), the span (966.0 ps at SS, 921.8 ps at FF) and the 50 ps spread. Groups
  0 to 2 are 31 to 33 ps wide at SS; group 3 is 75.6 ps wide, since the event
  gate, the register file's read-data gate and the east leaves of the response
  tree clock 40 to 63 ps after its mean over wires into the strip between the
  line-buffer rows (run signoff-19, same tree). Two of those wires route 2.5
  times their length. Hanging the event gate higher (run signoff-20) cleared
  the event and read-data registers, but the fabric trees, on one 95 µm root
  wire from their mux, then routed 57 to 101 ps late; the step is out again
  until the fabric root is rebuilt. The group means move by up to 13 ps
  between routed runs of the same balance, which is what the gap misses by.
- Utilization of the L is 58.3% on the final layout, with 3,622 hold cells
  (4.46% of cell area). The L holds 8,731 µm² at the floorplan and 9,862 µm²
  at the end; of the 1,131 µm² of growth the clock trees take 352, the hold
  cells 314, the placement's slew buffers 220 (mostly `BUFx16f` and
  `BUFx12f`), the timing-driven placement's buffers 180 and the port buffers
  136 (`runs/closure_classes.rst`, section Utilization). 56% leaves 734.
  `repair_timing -recover_power` on global route gave back about 1.3% and
  took setup below the route's 20 ps margin (trial rp-1, not taken). The
  placement's slew buffers were nearly all on `scan_en`, which the
  timing-driven placement buffers while the scan inputs are still tied to
  it: a tree of 303 buffers by location in their place (32.3 µm² against
  232.4) took the final layout of run signoff-23 to 57.1%, but that run
  failed sign-off through the hold ECO (next item). The three attempts and
  the open class are summed up in `runs/closure_classes.rst`, section Classes
  left open.
- The hold ECO takes about 1,300 endpoints in its first round and routes the
  whole design again there, since a route of its changed nets alone stopped
  on a pin without an access point (DRT-1231, run eco-6). Chains ordered by
  leaf clock net after the tree (run signoff-22) cut that round to 19
  endpoints and the hold cells to 2,715, but that route missed setup at func
  SS by 1.6 ps on the lookup path, and the ECO has no setup repair, so the
  order was taken out again. With the `scan_en` tree (runs signoff-23 and
  signoff-24) the second round's route of its changed nets stopped on a
  scan-enable pin without an access point (DRT-1231), so the ECO kept its
  first round's database: sign-off then read hold in shift at FF at -12.1 ps
  on five `u_ahb_regs.req_wdata` inputs (signoff-23), and hold at FF at
  -1.4 ps on a line-buffer address pin with 19 pins over the 320 ps slew
  limit at SS (signoff-24). A later
  round that stops there should route the whole design again, as the first
  does.
- The bench catches every mutant of the sign-off draw and 29 of 30 and 20 of
  20 of a second draw (seed 2, run mutants-2). The one survivor,
  `u_consumer_log.rd_done` stuck at 1, brings forward the completion of a
  register copy by a fabric cycle or two, which the interface does not specify
  exactly, so no register read changes. Shift itself is simulated only on the
  netlist, since the RTL has no chains.

Since run signoff-21: release 1.1 (`runs/release_1_1.rst`), runs
signoff-22, signoff-23 and signoff-24 and trials rp-1 and se-1 above. What changed from run signoff-18 to signoff-21, each from its cause
(`runs/closure_classes.rst`): `scan_clk3` reaches the back and fabric muxes
through one buffer at its port, and the line-buffer pin buffers that the
legalizer left far from their pins stand at the mouth of their pin channel,
which took the worst macro lead from -118.3 to -49.5 ps. The hold ECO buffers
every pin over 300 ps of slew, a port's net at its port (the fabric mux's
`ahb_hclk` input read 359 ps at SS after 223 µm of wire in run signoff-19).
It reads the shift constraints with the `scan_en` case at the scan flops
before the file, so that the port budgets count the gated flops as sign-off
does; its timing of the one shift hold miss of signoff-18 had read 10.6 ps
better than sign-off's. It keeps a mode's setup slack where that mode has no
hold check, and runs a third round (both from run signoff-20).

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
| `make finish` | Clock tree, timing repair, routing, the hold ECO, fill, GDS, final netlist and parasitics, reports and picture, on 8 threads: placement 4 minutes, the tree and its repair 13, global route with its setup repair 55, the hold stage 4, detailed route 28 (run signoff-15), the hold ECO 34 (run signoff-18) |
| `make signoff` | `make finish`, the full sign-off run and the project's own checks; after the ECO about 45 minutes with `SIGNOFF_JOBS=6` (run signoff-21); `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make release` | `make signoff`, then `make views` on the same layout |
| `make eco` | The hold ECO on the routed design, part of `make finish`: endpoint slacks of every mode and corner with the sign-off constraints, delay cells at the pins, buffers for clock pins near the clock slew limit and for pins over 300 ps of slew, three rounds (`runs/closure_classes.rst`, runs eco-6, signoff-19 and signoff-20) |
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
