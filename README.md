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

The picture is the routed slice of run slice-r8: eight 256x64 banks in two
tiers around their update channels, the hash and promotion logic along the pin
edge at the bottom.

## Status

The design is not signed off. Both levels are routed to GDS (runs slice-r8
and top-r5). The slice's full sign-off run ends OPEN with 23 checks passing
(runs/slice_route.rst). The top's sign-off ran in parts, and every check that
fails there has its row in `signoff/pending` (runs/top_route.rst). Figures
come from the run and commit named with them. `make signoff` has not yet run
from a clean checkout: the runs of this state were built stage by stage, and
two script changes made after them (port buffers held at the stitch, the
forest's memories parted) have not been run.

The RTL is frozen at commit 0f1e835 (the slice's reset register at its edge,
the last change that a report called for). Since then an RTL change needs a
reason from a report, a review or a failing test. Two have been made. The
sketch bank's overflow assertion is checked only after a reset has been seen,
because sign-off's gate-level runs of the top's synthesized netlist start
every register at random or at one, and it fired before the first reset (the
assertion is not synthesized). The table's set-state clock gates open on the
decide stage's lookup or write-back for the addressed set, because the ECO
repair of the routed top stopped at -127.2 ps on their enables, which came
through the whole lookup decision (run top-e1, runs/top_route.rst); the
registers behind them hold their value unless their set is written, so they
take the same values every cycle, as their data inputs show; the bench,
coverage and mutant checks pass on it (commit cde281d). Coverage runs in CI through sign-off's own
check: lines 100%, branches 97.1% (doc/coverage.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, slice routed, SS with OCV | 840 ps | WNS -33.2 ps, 17 endpoints | slice-r8, c3235ed |
| hold, slice routed, FF | clean | -0.5 ps, 1 endpoint | slice-r8, c3235ed |
| core clock, top routed, SS with OCV | 840 ps | WNS -227.7 ps, 5,310 endpoints | top-r5, fe3655e |
| hold, top routed | clean | -51.8 ps at SS, -57.2 ps at FF, up to 685 endpoints | top-r5, fe3655e |
| descriptors lost at line rate | 0 | 0 | bench workload, fcee3fa |
| scoring interval | at most 8 cycles | 8.0 cycles | bench workload, fcee3fa |
| testbench, coverage | pass, 90% lines and branches | pass; 100% lines, 97.1% branches | slice-r8 sign-off, fcee3fa |
| mutants caught | 26 of 30 and 14 of 20 | slice 30 and 20, top 28 and 19 | fcee3fa |
| slice DRC, LVS, routing, equivalence, gate-level simulation | clean | pass | slice-r8 sign-off, c3235ed |
| slice utilization | 56% | 55.1% placed, 62.6% routed | slice-p6, slice-r8 |
| SLVT share | at most 28% | slice 5.5%, top 7.1%, routed | slice-r8, top-r5 |
| static IR at peak, slice | 0.25% | VDD 0.408%, VSS 0.838% | slice-r8 sign-off |
| static IR at 1.25 x peak, slice | 0.3125% | VDD 0.735%, VSS 1.229% | slice-r8, make slice-ir |
| static IR at 1.25 x peak, top | 2.6875% share of 3% | VDD 1.229%, VSS 1.286% | top-r5, make top-ir |
| scan shift through every chain | pass | slice 8 of 8, top 40 of 40, routed | slice-r8, top-r5 |
| four-state outputs after minimum reset | none unknown | pass on both routed netlists | slice-r8, top-r5 |
| slice cells | about 26,000 | 36,364 placed, 44,710 routed | slice-p8, slice-r8 |
| SRAM macros | 52 at three rows | 44 (8 a slice at `CM_ROWS` = 2) | |
| flat timing across both levels, SS and FF | met | SS func setup -227.7 ps, hold -130.0 ps; FF func hold -86.5 ps | top-r5 with slice-r8 |
| top utilization, plain channels | reported; at most 10 um | 20.0%; 0 um | top-r5 |
| top DRC, LVS, equivalence, structure, crossings, gate-level simulation, IR at peak | clean | pass | top-r5 sign-off, 3a00883 |
| top routing | clean | 4 M4 spacing violations | top-r5 |

Timing and drop figures to and from the SRAMs rest on their typical-only
models and are estimates. `CM_ROWS` is 2 because its placed size comes nearest
the slice estimate (runs/slice_cell_count.rst). Both levels remain well above
the cell estimates, because the flip-flops that the function needs (seeds,
valid maps, table state, queues) exceed what the estimate assumed.

Open items, with their causes in runs/:

* The top's first routing (run top-r5, runs/top_route.rst) misses setup by
  227.7 ps on 5,310 endpoints at SS, led by the clock-gate enables of the
  table's set state, and hold by up to 57.2 ps on up to 685 endpoints, at the
  slices' promotion data and the scan inputs into the skid buffers. It also
  misses slew on 292 pins, clock slew on 8 pins and port skew on 15 port
  registers. Its tree was built against the globally routed slice's views,
  repair at global route was skipped, and no ECO round has run on it.
* Detailed routing of the top left four M4 spacing violations where the
  forest's tree memories abut. The floorplan now parts them, which has not
  been run.
* Flat timing fails in all four runs (doc/flat_timing.rst). Both shift runs
  also leave 66,155 endpoints behind clock gates unconstrained, because
  OpenSTA stops the clock at a gate whose test enable is held at 1.
* The top's sign-off reads the routed slice's abstract, while the top was
  built with the globally routed slice's, which lacks some of its
  obstructions.
* `make signoff` has not run from a clean checkout.
* The slice misses setup by 33.2 ps on the seed read-back, hold by 0.5 ps at
  one SRAM data input, slew on 14 pins and port skew by 0.4 ps, and six of its
  scan outputs lost their port buffers. The ECO round (`make slice-eco`)
  repairs all of these on the routed database, but its detailed route was
  stopped to keep the machine's memory for the top (run slice-e2).
* The slice's utilization is 62.6% against 56%: the tree and 2,431 hold
  buffers added seven points to placement.
* The slice misses its 0.25% IR share (0.408% and 0.838%), worst at the
  tree's own buffers; the grid has not been changed.
* The top is clocked about 730 ps deep, because each slice carries about
  270 ps of its own tree and sits 300 um from the clock port
  (runs/top_cts.rst). On the tree of run top-c3 the register that launched
  the worst path was clocked 326 ps after the clock gate that captured it.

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
| `make slice-final`, `make slice-eco`, `make top-final` | the clock tree, routing and GDS of a level; the slice's ECO round on its routed database |
| `make views` | the slice's hand-off views in `build/views`: abstract LEF and Liberty timing models, one corner a session, and copies of its GDS, netlist, SPEF and SDC |
| `make gds`, `make signoff` | both levels to GDS, then sign-off with `--record` and every check of the project's own; `make signoff` has not yet run to completion |
| `make top-congestion` | the top's congestion map on its clock-tree database, with the global route's own settings |
| `make own-checks` | the project's own checks on the routed levels: four-state on RTL and netlists, scan shift, flat timing, IR at 1.25 times peak power, utilization, SLVT share and channel widths |

`build/` holds every result and is never committed.
