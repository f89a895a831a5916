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

The picture is the routed design of run signoff-12, the layout of release 1.0. It shows the L-shaped
outline in its 152.28 µm square, with the north-east notch from 76.14 µm owned
by another block. The nine line-buffer macros sit in two rows under the notch,
and the consumer-log and error-source macros against its west edge. Standard
cells are coloured by unit; logic that synthesis left without a hierarchical
name takes the unit of its neighbours. `doc/clock_trees_routed.png` shows the
five group clock trees of the same run from the muxes at the south edge, and
`doc/layout_placed.png` the placement of run place-6.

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

Figures of the routed design come from run signoff-12: `make signoff
SIGNOFF_RECORD=1` in a clean checkout of commit 05c5676 on 8 threads, with the
synthesis and floorplan of the previous run copied in by content (their inputs
are unchanged). Every stage from placement on ran at 05c5676. The commits
after it change documents, the clock report's lead bound, the ECO trial stage
and `scripts/ir_map.py`, none of them an input of the layout, so `make
signoff` at the release commit reuses every stage of that layout. The sign-off
command said SIGNOFF FAIL, 21 checks passed; grid, LVS and electrical failed
only on pending rows that no longer had a failure under them, which
`signoff/pending` has dropped since. The clock report row comes from `make
clock-report` at commit 6d9d5f7 on the same database, since the run's own
clock report still held the lead to the old 60 ps. The run records are in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 pass, trace check against the Python model passes | signoff-12, `make test` |
| Gate-level runs | all pass from random and all-ones starts | 24 of 24 (synthesized and final netlists) | signoff-12 |
| Lines in and out, workload | at least 99.5% | 100% and 100% | signoff-12 |
| Read return to response, poison to viral | at most 5 cycles | 5 and 5 | signoff-12 |
| Mutants, all and control | at least 26 of 30 and 14 of 20 | 100% and 100% (29 of 30 and 20 of 20 on a second draw, seed 2, run mutants-2) | signoff-12 |
| Line and branch coverage | at least 90% | lines 100%, branches 100% | signoff-12 |
| Equivalence, RTL match, structure, crossings, constraints | pass | pass | signoff-12 |
| Placed instances | planned 48,000, corrected to about 41,000 | 43,366 standard cells and 12 macros on the final layout | signoff-12 |
| Cell area | | 7,002 µm² final | signoff-12 |
| Setup | met at SS, FF, TT in every mode | met, worst +11.7 ps (func SS) | signoff-12 |
| Hold | met in every mode and corner | shift SS -29.7 ps (5 endpoints), capture SS -12.8 ps (2), FF -11.1 ps (82 in func, 83 in capture), func SS -3.2 ps (1) | signoff-12, open |
| Clocks (tree, slew at TT, port skew) | pass | slew 60.62 ps at TT on 2 pins (at most 60); port skew passes | signoff-12, open |
| Shift-group arrivals with OCV | gaps of 200 ps, span 900 ps, spread 50 ps | gaps 175.7, 161.0 and 207.8 ps, span 961.1 ps, spread 156.6 ps at SS; gaps met, span 913.5 ps at FF | signoff-12, open |
| Macro clock lead at FF | at least -110 ps | -71.7 ps at worst | signoff-12 database, `make clock-report` at 6d9d5f7 |
| Routing | no overflow, no violation | 0 overflow, 0 violations after 8 iterations, 505 mm of wire | signoff-12 |
| DRC | no marker | none in the 52 windows drawn | signoff-12 |
| Supply grid and LVS (trace of metal to the cells' pins) | pass | pass | signoff-12 |
| Port buffers and slew | a buffer at each switching port, slew at most 320 ps | pass | signoff-12 |
| Power, workload | recorded | 70.4 mW (estimate: typical-only macro views) | signoff-12 |
| IR drop at the workload's power | at most 2.4% | VDD 2.06%, VSS 3.70% at `u_line_buffer.g_macro[4]` (estimate) | signoff-12, open |
| Shift IR | at most 2.4% | VDD 0.32%, VSS 0.38% | signoff-12 |
| SLVT share | at most 28% of cells | 7.5% | signoff-12 |
| Hold-buffer area | under 8% of cell area | 3.39% (2,568 cells) | signoff-12 |
| Scan chains | 16, within 2% | 16 of 532 to 533 flip-flops | signoff-12 |
| Scan shift simulation | every chain | 16 of 16 pass on the final netlist | signoff-12 |
| Four-state reset simulation | pass | pass | signoff-12 |
| Utilization of the L | 52% at the floorplan, at most 56% | 51.7% at the floorplan, 58.1% final | signoff-12, open |

The macro figures rest on the fakeregfile typical-only Liberty view derated 10%,
so every timing, power and drop figure that includes a macro is an estimate.

## What is closed and what is open

Release 1.0 is the layout of run signoff-12, and the design is not signed off.

Closed: the RTL of every unit at full size, frozen at commit 5a7e441; the
testbench with its twelve runs, the reference model and the Murphi models; the
constraints of the three modes; the flow from synthesis to the GDS with scan,
the clock trees, timing repair, a clean detailed route, fill, the final netlist
and parasitics; setup in every mode and corner; the supply grid, LVS, DRC and
slew; the shift drop; the hand-off views (`make views`, written from the
signoff-12 layout), whose abstract states the L and leaves the notch free and
whose timing models give VDD and VSS as supply pins; the integration notes;
and the sign-off checks that pass in run signoff-12.

RTL freeze is declared at commit 5a7e441. Later RTL changes need a reason from
a report, a review finding or a failing test. None of the misses below calls
for one: each is a matter of the flow or the floorplan.

Open, each listed in `signoff/pending` with its figure:

- Hold in every mode and corner, down to -29.7 ps: the AHB inputs in shift,
  `core_rst_n` in capture, the line-buffer write data at FF and one scan
  input. The hold repair at global route read every endpoint met by 1.8 ps or
  more. For the AHB inputs in shift, the flow constraints count the budget
  from the mean of every `scan_clk3` register, 81 ps later than sign-off's
  mean over the ungated registers. No repair runs after detailed route.
- The VSS drop of 3.70% in the south-east under the line buffer, against
  2.06% on VDD.
- Clock slew at TT, 60.62 ps on 2 pins at the end of a long leaf wire.
- The shift-group arrivals miss two of their gaps at SS, the span and the
  50 ps spread. The group trees are 366 to 389 ps long at SS and 29 to 90 ps
  wide, against targets of 250 and 20 ps.
- Utilization of the L is 58.1% on the final layout.
- The ECO stage on the routed design still changes too many cells: in run
  eco-5 it kept 191 threshold swaps in place, but its hold pass changed about
  1,250 cells and the detailed route broke. It stays out of `make finish`.
- The bench catches every mutant of the sign-off draw and 29 of 30 and 20 of
  20 of a second draw (seed 2, run mutants-2). The one survivor,
  `u_consumer_log.rd_done` stuck at 1, brings forward the completion of a
  register copy by a fabric cycle or two, which the interface does not specify
  exactly, so no register read changes. Shift itself is simulated only on the
  netlist, since the RTL has no chains.

What changed since run signoff-11, each from its cause (`runs/closure_classes.rst`):
the estimate's wire capacitance on M2 to M7 is fitted to the extraction, 9 to
31% above the platform's on all but M6, after trial rc-1 found the 40 ps of
setup lost at detailed route in the data path's wire capacitance, not in
detours or the clock; the hold repair at global route keeps the setup margin;
the flow constraints carry every mode's port budgets; the `core_clk` port
buffer takes free sites inside a row, where it had stood past the end of the
first row without rails or a tap; and the tree stage buffers clock leaves that
hang a level short (trial cts-9). The specification now bounds the macro clock
lead at -110 ps at FF with its derivation (Floorplan section), since the trees
have no lead string since trial cts-8.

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
| `make finish` | Clock tree, timing repair, routing, fill, GDS, final netlist and parasitics, reports and picture, on 8 threads in run signoff-12: placement 4 minutes, the tree and its repair 26, global route with its setup repair 53, the hold stage 5, detailed route 21 |
| `make signoff` | `make finish`, the full sign-off run and the project's own checks; after detailed route 37 minutes with `SIGNOFF_JOBS=6` (run signoff-12); `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make release` | `make signoff`, then `make views` on the same layout |
| `make eco` | Repair on the routed design's own parasitics, meant for tens of cells, with only the changed nets routed again; a trial stage that `make finish` does not use; in run eco-5 it changed 1,468 cells and its detailed route broke (`runs/closure_classes.rst`) |
| `make clock-report-negative` | The clock report on the routed design with one macro clock buffer derated eight times, which must fail |
| `make views` | The hand-off views from the routed design, with the mode constraints also written out by the timer for each corner (`doc/views.rst`) |
| `make hold-classes` | Hold misses of the final layout sorted by cause, one mode and corner a session (`runs/hold_setup_classes.rst`) |
| `make path-trace` | One setup path's stage and net delays from placement to the final parasitics |
| `make bench-local bench-local-check` | A quick local build of the bench and its trace check |

Tools the project needs: `signoff` (the sign-off command of this machine; only
its SIGNOFF PASS signs the design off), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, rumur, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts (read where it lies under `$FLOW_HOME`).
