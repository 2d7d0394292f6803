# Flatonia-HFC

Flatonia-HFC is the heavy-flow classifier of a four-port 400GbE network
telemetry probe, built in ASAP7 with OpenROAD-flow-scripts at 840 ps
(1.19 GHz) at SS, 0.63 V, 100 C. The top is 410.724 x 343.170 um (1.197:1)
with the slices at 132.192 x 137.088 um. Four identical ingress slices (`hfc_slice`,
hardened once and placed four times) count every packet descriptor in a
count-min sketch and a reversible sketch, and promote a flow to the top when
its minimum estimate reaches a threshold. The top (`hfc_top`) keeps a
1,024-flow promotion table, scores each new flow with an eight-tree random
forest and sends 64-bit class records to the export block. Software loads
thresholds, seeds and trees over APB on its own clock.

![routed slice](runs/hfc_slice_route.png)

The picture is the routed slice of run slice-r11: eight 256x64 banks in two
tiers around their update channels, the hash and promotion logic along the pin
edge at the bottom.

## Status

The design is not signed off, and release 1.0 has not been made. The release
build, one `make signoff NUM_CORES=8` from a fresh clone of commit 288dfdc with
an empty `build/`, completed the slice (run slice-r11, runs/release_build.rst):
sign-off FAIL, with 23 checks passing, setup, clocks and electrical open on
their rows, and two items off the pending list. Its IR row was stale, since the
drop now passes, and hold at FF misses by 2.4 ps on nine SRAM data inputs. Every
own check of the slice passes. The top of that build (run top-r8) routed
clean. Its sign-off had given setup -101.4 ps on 727 endpoints (the table's
set-state registers), hold -3.0 ps at FF on 8 SRAM inputs, port skew 47.9 ps
on 2 registers and 32 unlisted scan-port crossings (now listed), with size,
slew, clock slew, IR, LVS, equivalence, bench and gate-level runs passing,
and routing (no violation at the slice edges) and DRC passing as well. Flat
timing, the top's own checks and the hand-off did not run before the session
ended (runs/release_build.rst). The table below gives slice-r11's
figures and, for the top, those of the last full build at c854419 (top-r6)
unless a later run is named.

Commits after 288dfdc have not been through a full build:

* 62885d3: the top's core reset is registered once more for each unit and
  kept apart in synthesis, which had merged the copies. The reset left the
  top's worst paths at global route (trial top-t15, runs/top_reset.rst).
* 2ddfee7: each descriptor register takes its own reset copy, and its cells
  and input gates are placed beside its pins. Port 3's input, -121.0 ps in
  top-t15, meets in trial top-t19, whose worst path at global route is a
  set-state register of the table at -48.1 ps.
* 7cff6d2 and 31ed800: the SRAMs' inputs are repaired with 15 ps more hold
  margin than other paths, at both levels, for the SRAM write data that read
  12 ps worse routed than at global route (an uncertainty on the SRAMs' clock
  pins in the flow's constraints).
* 31ed800: `make signoff` runs the top's flow up to its global route beside
  the slice's detailed route, against the views of the globally routed slice,
  whose abstract is the routed slice's file; the top's detailed route first
  compares the two.

With the pending list of this commit, sign-off's slack, clocks, electrical
and ir checks on slice-r11's build give OPEN (a `--only` run of those four);
every other check of the slice passed in the release build.

The locked limits changed at RTL freeze: the die-area goals hold both
outlines, the top's size limit is 42,000 cells, and the IR split is 1.1% for
the slice and 1.3% for the top at peak power. Slice utilization is held on the
placed design, before the clock tree.

The RTL is frozen at commit 0f1e835. Since then an RTL change needs a reason
from a report, a review or a failing test. These have been made:

| Change | Reason | Commit |
|---|---|---|
| the sketch bank's overflow assertion is checked only after a reset has been seen | sign-off's gate-level runs start every register at random, and it fired before the first reset (the assertion is not synthesized) | 1818c08 |
| the table's set-state clock gates open on the decide stage's lookup or write-back for the addressed set | their enables came through the whole lookup decision (-127.2 ps after the ECO repair of top-r5, run top-e1) | cde281d |
| slice register and seed reads take one more register stage (answer in cycle 4) | -54.9 ps on the seed read-back, u_config.address to u_seeds.read_data (slice-r9) | ba45f2e |
| the table registers each lookup's pop and release one cycle after its outcome; the skid buffers' gates and state come from registers | -176.9 ps on 4,417 endpoints from u_table.decide_hit to the skid buffers' gate enables (top-r6) | 917fc62 |
| the set-state lookup picks a column, registers the rows, then picks the row | -14.8 ps at the first placement, closed only by placement repair | 917fc62 |
| the tree compare registers the node's fields and picks the next address a cycle later; the APB read decode and register word are registered | -11.2 ps and -15.8 ps at the first placement, closed only by placement repair | 590c74a |
| the scoring queue's entry gates and the table's way-write gate open on registered signals | the same decision drove them (-100.1 ps at top-r6) | 61b2de0 |
| the synchronized core reset is registered once more for each unit of the top's core and each slice, and synthesis keeps every copy; the top's units leave reset one cycle later, with the slices | synthesis had merged the slices' four copies, and one register drove every reset and the 348 gate enables through about 550 ps of buffering (-40.9 ps, top-r7) | 62885d3 |

The review of this round and its findings are rows R17 to R21 of
doc/design_review.rst. Coverage runs in CI through sign-off's own check:
lines 100%, branches 98.8% on the top (doc/coverage.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, slice routed, SS with OCV | 840 ps | WNS -16.3 ps, 17 endpoints | slice-r11, 288dfdc |
| hold, slice routed, FF | clean | -2.4 ps, 9 SRAM data inputs | slice-r11, 288dfdc |
| core clock, top routed, SS with OCV | 840 ps | WNS -101.4 ps, 727 endpoints | top-r8, 288dfdc |
| hold, top routed | clean | -3.0 ps at FF, 8 SRAM inputs | top-r8, 288dfdc |
| descriptors lost at line rate | 0 | 0 | bench workload, c854419 |
| scoring interval | at most 8 cycles | 8.0 cycles | bench workload, c854419 |
| testbench, coverage | pass, 90% lines and branches | pass; 100% lines, 97.1% branches | top-r6 sign-off, c854419 |
| mutants caught | 26 of 30 and 14 of 20 | slice 30 and 20, top 28 and 19 | fcee3fa; mutants check passes at c854419 and cde281d |
| slice DRC, LVS, routing, equivalence, gate-level simulation, bench, coverage, mutants | clean | pass | slice-r11 sign-off, 288dfdc |
| slice slew, clock slew, port skew | at most 320 ps, 60 ps, 42 ps | 22 pins up to 329 ps; 67.6 ps on 14 clock pins; 53.0 ps at SS on 104 registers (TT and FF pass) | slice-r11 sign-off |
| slice utilization, placed | 56% | 53.9% placed, 63.1% routed | slice-r11 |
| SLVT share | at most 28% | slice 6.1%, top 7.8%, routed | slice-r11, top-r6 |
| static IR at peak, slice | 1.1% | VDD 0.624%, VSS 0.677% | slice-r11 sign-off |
| static IR at 1.25 x peak, slice | 1.375% share of 3% | VDD 0.849%, VSS 0.944% | slice-r11, make slice-ir |
| static IR at peak, top | 1.3% | VDD 0.972%, VSS 1.064% (1.504% and 1.592% before the wider M8/M9 straps) | top-r6 with M8 and M9 rebuilt (top-r6-m89), sign-off's ir check |
| static IR at 1.25 x peak, top | 1.625% share of 3% | VDD 0.925%, VSS 1.029% | top-r6-m89, scripts/ir_routed.tcl |
| scan shift through every chain | pass | slice 8 of 8 (9,700 flops), top 40 of 40, routed | slice-r11, top-r6 |
| four-state outputs after minimum reset | none unknown | pass on RTL and both routed netlists | slice-r11, top-r6 |
| slice cells | about 26,000 | 38,050 placed, 44,190 routed | slice-r11 |
| SRAM macros | 52 at three rows | 44 (8 a slice at `CM_ROWS` = 2) | |
| flat timing across both levels, SS and FF | met | SS func setup -176.9 ps, hold -37.6 ps; FF func hold -36.7 ps; shift hold -37.6 and -36.7 ps; no endpoint unconstrained | top-r6 with slice-r9, flat timing and constraints of 9c19fb0 |
| top utilization, plain channels | reported; at most 10 um | 19.8%; 0 um | top-r6 |
| top DRC, LVS, equivalence, structure, crossings, gate-level simulation | clean | pass | top-r6 sign-off, c854419 |
| top routing | clean | clean, DRC pass | top-r8, 288dfdc |

Timing and drop figures to and from the SRAMs rest on their typical-only
models and are estimates. `CM_ROWS` is 2 because its placed size comes nearest
the slice estimate (runs/slice_cell_count.rst). Both levels remain well above
the cell estimates, because the flip-flops that the function needs (seeds,
valid maps, table state, queues) exceed what the estimate assumed.

Open items, with their causes in runs/:

* The top of the new RTL has not been routed to the end of a run. At global
  route the reset into the 348 clock-gate enables led (-40.9 ps, top-r7),
  then port 3's descriptor input (-121.0 ps, top-t15); both are off the worst
  paths in trial top-t19 at commit 2ddfee7, which leaves the table's set-state
  registers at -48.1 ps (review finding R17) and the export FIFO's gate
  enables from `rec_ready`. One south port register behind the scan relay's
  gate was clocked 47.0 ps before the mean at the tree in top-r7, over the
  42 ps of port skew. The routed release build (top-r8) misses setup by
  101.4 ps in the table's set state, FF hold by 3.0 ps on one forest SRAM's
  inputs and port skew by 5.9 ps on two registers; its rows are on
  `signoff/pending`.
* The slice (run slice-r11) misses setup by 16.3 ps on the reversible-sketch
  row's forwarding compare into the adder, where compare and add share one
  stage, and hold at FF by 2.4 ps on nine SRAM write-data inputs, whose 55 ps
  hold rests on the SRAM's typical-only model. Clock slew (67.6 ps on 14 pins),
  port skew at SS (53.0 ps, the pin-edge key registers early since the leaf
  regrouping) and data slew (22 pins up to 0.329 ns) miss narrowly. Each is on
  its row of `signoff/pending`; the ECO round that would repair them has no
  completed detailed route.
* No detailed route of an ECO round has completed at either level.
* Flat timing fails in all four runs on the last full build, on hold across
  the slice edge (doc/flat_timing.rst).
* The top's database in the last full build kept the placed slice's abstract.
  `make gds` now builds the whole top against the routed slice's views, and
  the abstract's obstructions are written from the outline so that it changes
  only with the floorplan; not yet run in full.
* The top's logic cell count after synthesis is 42,142 against the limit of
  42,000, which lies below the 42,142 that the limit's own note gives for RTL
  freeze; the timing round adds registers.
* The write-back priority of the table is no longer model-checked at four
  links (review finding R21).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `slice/`, `top/`, and `lib/` with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench, the slice-level testbench and the SRAM simulation models |
| `model/` | the Python reference model, the case generator and the Murphi protocol models |
| `tests/cases/` | generated stimulus and expected results, and the four-state reset bench |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/` | OpenROAD-flow-scripts configurations and hooks for each level |
| `scripts/` | the project's own measures (utilization, SLVT share, channels, IR at 1.25 times, four-state, scan shift, flat timing) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, micro-architecture, models, review and integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
and the `signoff` command, which is the project's sign-off: only SIGNOFF PASS
counts as signed off. `make model` also needs the Debian package rumur and a C
compiler.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, mutants and coverage on the top, the four-state reset check, the slice through placement with its floorplan check and early sign-off, and the top's early sign-off on its synthesized netlist |
| `make model` | both Murphi models and their failing variants (outside CI) |
| `make slice-place`, `make top-place` | each level through placement; a stage is redone only when the content of its inputs changes |
| `make slice-final`, `make slice-eco`, `make top-final`, `make top-eco` | the clock tree, routing and GDS of a level; the ECO round on a level's routed database (`TOP_ECO_REPAIR_ONLY=1` stops after repair) |
| `make views` | the slice's hand-off views in `build/views`: abstract LEF and Liberty timing models, one corner a session, and copies of its GDS, netlist, SPEF and SDC |
| `make gds`, `make signoff` | both levels to GDS, then sign-off with `--record` and every check of the project's own, then `make handoff`; `make signoff` builds the top up to its global route beside the slice's detailed route (on `TOP_EARLY_THREADS`, 4), against the globally routed slice's views in `build/views/grt`, then routes the top against the routed slice's views with the slice's sign-off beside it |
| `make handoff` | the hand-off views of both levels in `build/handoff` with a manifest of every file, its size and the commit |
| `make top-congestion` | the top's congestion map on its clock-tree database, with the global route's own settings |
| `make own-checks` | the project's own checks on the routed levels: four-state on RTL and netlists, scan shift, flat timing, IR at 1.25 times peak power, utilization, SLVT share and channel widths |

`build/` holds every result and is never committed.
