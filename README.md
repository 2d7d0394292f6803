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

The picture is the routed slice of run slice-r10: eight 256x64 banks in two
tiers around their update channels, the hash and promotion logic along the pin
edge at the bottom.

## Status

The design is not signed off. The last full `make signoff` ran from a fresh
clone of commit c854419 with an empty `build/` in 4 h 54 min and took both
levels to GDS (runs slice-r9 and top-r6). The slice's sign-off was OPEN with
25 checks passing, and every miss of the top stood on its row in
`signoff/pending`. The table below gives that run's figures unless a later
run is named.

Since then one round of timing work has landed, none of it yet through a
routed top or a full `make signoff`:

* RTL (reasons below): the slice's register and seed reads take one more
  register stage, the table's decision reaches the skid buffers a cycle
  later, the set-state lookup runs in two stages, the tree compare and the
  APB read decode are registered, and no clock-gate enable waits for the
  table's decision. Bench, coverage and mutants pass at both levels, and the
  table's Murphi model passes with the new stage (doc/models.rst).
* Constraints: shift mode holds the scan flops' test enables at 1 rather than
  the port, so no shift endpoint is unconstrained (66,155 were in flat
  timing), and in `func` the scan ports carry no setup check, by the case
  value of `scan_en`. Flat timing now agrees with sign-off within 1.7 ps on
  paths inside the top (doc/flat_timing.rst).
* The top's clock tree is built from the floorplan (runs/top_clock_tree.rst),
  its grid has wider M8 and M9 straps for the new IR split
  (runs/top_grid_ir.rst), and it repairs slew and hold at global route
  (runs/top_grt_repair.rst). Run top-r7 of the new RTL reached global route
  with setup -70.6 ps, hold +10.0 ps at FF and no slew miss, against -189.2 ps
  unrepaired before (runs/top_r7.rst); it was not routed.
* The slice was rebuilt, routed and signed off on the new RTL (run slice-r10,
  runs/slice_route.rst): the seed read-back and the hold miss are gone, and
  its remaining misses are listed below.
* `make handoff` builds the hand-off views with a manifest, and `make signoff`
  ends with it. The power analysis (doc/power.rst) and the integration notes
  (doc/integration.rst) are written for the hand-off.
* The ECO round repairs on a routed database (setup -54.9 to +0.7 ps and hold
  to +10 ps on slice-r9's extraction), but its detailed route took an hour for
  one iteration and has never completed (run slice-e4).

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
| core clock, slice routed, SS with OCV | 840 ps | WNS -29.1 ps, 62 endpoints | slice-r10, 9c19fb0 |
| hold, slice routed, FF | clean | met | slice-r10, 9c19fb0 |
| core clock, top routed, SS with OCV | 840 ps | WNS -176.9 ps, 4,417 endpoints | top-r6, c854419 |
| hold, top routed | clean | -20.8 ps at SS, -27.5 ps at FF, up to 419 endpoints | top-r6, c854419 |
| descriptors lost at line rate | 0 | 0 | bench workload, c854419 |
| scoring interval | at most 8 cycles | 8.0 cycles | bench workload, c854419 |
| testbench, coverage | pass, 90% lines and branches | pass; 100% lines, 97.1% branches | top-r6 sign-off, c854419 |
| mutants caught | 26 of 30 and 14 of 20 | slice 30 and 20, top 28 and 19 | fcee3fa; mutants check passes at c854419 and cde281d |
| slice DRC, LVS, routing, equivalence, gate-level simulation, bench, coverage, mutants | clean | pass | slice-r10 sign-off, 9c19fb0 |
| slice slew, clock slew, port skew | at most 320 ps, 60 ps, 42 ps | 93 pins up to 409 ps; 149.0 ps on 45 clock pins; 43.2 ps on 19 registers | slice-r10 sign-off |
| slice utilization, placed | 56% | 53.8% placed, 62.7% routed | slice-r10 |
| SLVT share | at most 28% | slice 7.1%, top 7.8%, routed | slice-r10, top-r6 |
| static IR at peak, slice | 1.1% | VSS 1.310% (VDD within) | slice-r10 sign-off |
| static IR at 1.25 x peak, slice | 1.375% share of 3% | VDD 0.841%, VSS 2.016% | slice-r10, make slice-ir |
| static IR at peak, top | 1.3% | VDD 0.972%, VSS 1.064% (1.504% and 1.592% before the wider M8/M9 straps) | top-r6 with M8 and M9 rebuilt (top-r6-m89), sign-off's ir check |
| static IR at 1.25 x peak, top | 1.625% share of 3% | VDD 0.925%, VSS 1.029% | top-r6-m89, scripts/ir_routed.tcl |
| scan shift through every chain | pass | slice 8 of 8 (9,700 flops), top 40 of 40, routed | slice-r10, top-r6 |
| four-state outputs after minimum reset | none unknown | pass on RTL and both routed netlists | slice-r10, top-r6 |
| slice cells | about 26,000 | 38,032 placed, 44,185 routed | slice-r10 |
| SRAM macros | 52 at three rows | 44 (8 a slice at `CM_ROWS` = 2) | |
| flat timing across both levels, SS and FF | met | SS func setup -176.9 ps, hold -37.6 ps; FF func hold -36.7 ps; shift hold -37.6 and -36.7 ps; no endpoint unconstrained | top-r6 with slice-r9, flat timing and constraints of 9c19fb0 |
| top utilization, plain channels | reported; at most 10 um | 19.8%; 0 um | top-r6 |
| top DRC, LVS, equivalence, structure, crossings, gate-level simulation | clean | pass | top-r6 sign-off, c854419 |
| top routing | clean | 1 M3 spacing violation at u_slice2's edge | top-r6 |

Timing and drop figures to and from the SRAMs rest on their typical-only
models and are estimates. `CM_ROWS` is 2 because its placed size comes nearest
the slice estimate (runs/slice_cell_count.rst). Both levels remain well above
the cell estimates, because the flip-flops that the function needs (seeds,
valid maps, table state, queues) exceed what the estimate assumed.

Open items, with their causes in runs/:

* The top of the new RTL has not been routed. At global route (run top-r7)
  its worst setup path is the core reset synchronizer into the 348 clock-gate
  enables, which carry the reset (-40.9 ps on placement estimates), then the
  set-state registers (-22.8 ps). One south port register behind the scan
  relay's gate is clocked 47.0 ps before the mean at the tree, over the 42 ps
  of port skew. The routed figures of the last full build (top-r6: setup
  -176.9 ps, hold -27.5 ps at FF, 67 slew pins, clock slew on 4 pins, port
  skew 57.2 ps) stand on `signoff/pending` until a routed run replaces them.
* The slice of the new RTL (run slice-r10, sign-off OPEN with every miss on
  its pending row) misses setup by 29.1 ps on the reversible-sketch row's
  forwarding compare into the adder, whose launch register hangs on a
  free-register leaf fed over a 127 um wire. The same leaves give 149 ps of
  clock slew. The slice's new leaf regrouping (runs/slice_clock_skew.rst)
  took this path to -2.9 ps at the tree in a trial and has not been routed.
  The slice also misses data slew on one net of 99 loads, port skew by
  1.2 ps, and its VSS drop share (1.310% at peak, 2.016% at 1.25 times), worst
  at a clock buffer of that tree.
* No detailed route of an ECO round has completed at either level.
* One M3 spacing violation was left between `u_slice2`'s edge and a skid
  buffer register after 24 iterations of the top's detailed route (top-r6).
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
| `make gds`, `make signoff` | both levels to GDS, then sign-off with `--record` and every check of the project's own, then `make handoff`; `make signoff` runs the slice's sign-off beside the top's flow and took 4 h 54 min on 8 threads at c854419 |
| `make handoff` | the hand-off views of both levels in `build/handoff` with a manifest of every file, its size and the commit |
| `make top-congestion` | the top's congestion map on its clock-tree database, with the global route's own settings |
| `make own-checks` | the project's own checks on the routed levels: four-state on RTL and netlists, scan shift, flat timing, IR at 1.25 times peak power, utilization, SLVT share and channel widths |

`build/` holds every result and is never committed.
