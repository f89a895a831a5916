# Zambezi-PCT

Zambezi-PCT is the poison and error containment tracker of one home-agent slice of
a server processor. It holds 32 in-flight lines in a flip-flop CAM, merges each
memory read return with the line's writeback or snoop data through a line buffer
of nine SRAM macros with SEC-DED, forwards one response per line with its poison,
logs every consumer of poisoned data and raises viral containment. The error-log
registers sit on AHB-Lite in an asynchronous fabric clock. The block is one flat
design, `zambezi_pct`, in the ASAP7 kit with the core clock at 850 MHz at SS, and
has four scan shift groups with staggered clocks.

![placed layout](doc/layout_placed.png)

The picture is the placed design of run place-6 (commit 27e7084): the L-shaped
outline with the blocked notch at the north-east, the line-buffer macros as two
rows of columns under the notch, and the consumer-log and error-source macros
against its west edge.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The specification: function, pipeline, units, memories, clocking, resets, test, floorplan, power, with the derived sizes and margins |
| `doc/interface.rst` | Every port and register, and the outcome wherever requests meet |
| `doc/design_review.rst` | Review findings, their fixes and the test or run that covers each |
| `doc/model_checking.rst` | The two Murphi models and what they check and leave out |
| `runs/index.rst` | The run table and the record of each run that decided something |

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 pass, trace check against the Python model passes | `make function bench-trace`, 27e7084 |
| Lines in, workload | at least 99.5% | 100% | bench `test=workload`, 5a7e441 |
| Lines out, workload | at least 99.5% | 100% | bench `test=workload`, 5a7e441 |
| Read return to response | at most 5 cycles | 5 | bench `test=workload`, `test=latency`, 5a7e441 |
| Poison to viral | at most 5 cycles | 5 | bench `test=workload`, `test=latency`, 5a7e441 |
| Mutants, all | at least 85% of 30 | 90% (27 of 30) | `signoff --only mutants`, 27e7084 |
| Mutants, control | at least 70% of 20 | 100% (20 of 20) | `signoff --only mutants`, 27e7084 |
| Line and branch coverage | at least 90% | lines 100%, branches 98.1% | `signoff --only coverage`, 5a7e441 |
| Placed instances | planned 48,000, corrected to about 41,000 | 40,522 at 32 entries | place-6, 27e7084 |
| Cells after synthesis | at most 96,000 (1.5 times for size) | 35,562 | place-5, 21d1b9e |
| Setup at placement, SS, ideal clocks | no worse than -59 ps | +41.8 ps, TNS 0 | place-6, 27e7084 |
| Utilization of the L | 52% at the floorplan | 51.7% at the floorplan, 54.3% placed | place-5, 21d1b9e |
| Region density before the tree | at most 60% | 57.6% (south-west), 51.3% (north-west), 17.4% (south-east) | place-6, 27e7084 |
| IR estimate on the floorplan at 60 mW | 2.0% design target | VDD 1.16%, VSS 1.97% | place-5, 21d1b9e |
| SLVT share | at most 28% of cells | 3.6% placed | place-5, 21d1b9e |
| Scan chains | 16, within 2% | 16 of 532 to 533 flip-flops | place-5, 21d1b9e |
| Scan shift simulation | every chain | 16 of 16 pass on the placed netlist | place-4, 98b8f69 |
| Global-route overflow after placement | 0 | 17 edges, open | place-6, 27e7084 |
| Shift-group spread (skew and mismatch) | 50 ps budget with OCV | 68 ps at SS without OCV, 135 ps with it, open | cts-1, 98b8f69 |
| Sign-off timing, IR, DRC, LVS | SIGNOFF PASS | not run: no routed design yet | |

The macro figures rest on the fakeregfile typical-only Liberty view derated 10%,
so every timing figure that includes a macro path is an estimate.

## What is closed and what is open

Closed: the RTL of every unit at full size, the testbench with its twelve runs and
the reference model, the Murphi models, the constraints of the three modes, the
flow through placement with scan insertion and an IR estimate on the floorplan,
and placed setup timing at SS within the trial target.

Open, each listed in `signoff/pending` with its figure:

- Three mutants survive as known weaknesses of the bench: the error source's
  same-row compare (the macro model hides it), a scan clock input of a clock mux
  (shift mode only) and the line-buffer write clock enable (power only).
- The global route after placement still overflows on 17 edges at the corners of
  the line buffer (`runs/congestion.rst`).
- The clock tree, timing repair at SS and FF in all three modes, routing, the GDS
  and the full sign-off run have not been completed. The first pass of the clock
  tree and global route is in `runs/backend_first_pass.rst`. Timing repair stalled
  with both corners loaded, and the group spread missed its budget.

The design is not signed off.

## Running

`make test` is what CI runs (`.ci/run` installs what it needs): lock, design,
bench and mutants through the sign-off command, the trace check, the model's
unit checks, the flow through placement, `signoff run --early` on the placed
design, the floorplan and chain checks and the four-state reset simulation.

| Command | What it does |
|---|---|
| `make test` | CI, about 20 minutes |
| `make model` | The Murphi models (Debian package `rumur`), outside CI, about 6 minutes |
| `make -f flow/flow.mk flow` | Synthesis to placement with reports and picture, about 10 minutes on 8 threads |
| `make cts route finish` | Clock tree, routing, GDS (first pass, not complete) |
| `make signoff` | The routed design, the full sign-off run and the project's own checks |
| `make bench-local bench-local-check` | A quick local build of the bench and its trace check |

Tools the project needs: `signoff` (the sign-off command of this machine; only
its SIGNOFF PASS signs the design off), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, rumur, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts (read where it lies under `$FLOW_HOME`).
