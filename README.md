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

The picture is the routed slice of run slice-r16 (release 1.1), signed off: eight 256x64 banks in two
tiers around their update channels, the hash and promotion logic along the pin
edge at the bottom.

## Status

**Release 1.1 (tag `v1.1`, commit 8ee7867) is signed off: one `make signoff
NUM_CORES=10` on a fresh clone of that commit with an empty `build/` gives
SIGNOFF PASS on `hfc_slice` and `hfc_top`, and every own check of the
project passes** (runs slice-r16 and top-r13; record in
runs/build_8ee7867.rst; 4 h 44 min of wall time). The hand-off manifest of
that build names the commit as clean. Both routed netlists are the same files
as those of the build of 39463ce (runs slice-r15 and top-r12), which was not
a clean build, and every sign-off figure is the same. The figures below come
from the build of 8ee7867 unless a run is named. `signoff/pending` is empty.

The last misses of a routed level are closed by a threshold-voltage ECO after
its final report (`flow/scripts/eco_vt.tcl`, runs/vt_eco.rst): cells change
between the platform's R, L and SL flavours, which share outline and pins, so
no wire moves and no detailed route is needed. At the top a pin still within
10 ps of the slew limit then gets a routed buffer (`flow/scripts/eco_slew.tcl`,
commit e670092); in top-r12 and top-r13 no pin came that near, so the step did nothing.
Run inside the flow with its margin raised to 100 ps (trial top-e15, runs/vt_eco.rst),
it found a fault, fixed in ec44426; then its route stopped twice on scan-enable pins
without an access point (DRT-1231), and its third and last attempt routed clean, after
which sign-off's slack, electrical and LVS checks passed (setup +6.2 ps, hold +4.4 ps).

Open: each retry of the routed slew step runs the whole ECO route again
(about 15 minutes and 27 GB at the top); a cheaper retry is not written. The
step's buffer insertion has not run in a release build, because no pin came
within its margin.
In the top's FF timing model of release 1.1 the minimum `clk` tree path
(253.3 ps) is an SRAM clock pin's, not the slices' pins (131.6 to 136.4 ps in
the same session), unlike at SS; the cause was not examined
(doc/integration.rst, Known limits).

| Level | Class | Release 1.0 (slice-r12, top-r9) | Build of bf16872 (slice-r14, top-r11) | Release 1.1, clean build of 8ee7867 (slice-r16, top-r13) |
|---|---|---|---|---|
| slice | setup, SS | -16.0 ps on 14 endpoints | +2.3 ps, pass | +2.3 ps, pass |
| slice | hold, FF | -0.4 ps on 1 endpoint | +4.0 ps, pass | +4.0 ps, pass |
| slice | port skew, SS | 44.7 ps (42 ps allowed) | 28.8 ps, pass | 28.8 ps, pass |
| top | setup, SS | -100.2 ps on 1,077 endpoints | +5.3 ps, pass | +6.2 ps, pass |
| top | hold, FF | -4.5 ps on 1 endpoint | -7.4 ps on 2 endpoints, `scan_in[35]` and `[36]` into a queue entry's scan input | +4.4 ps, pass |
| top | clock slew, TT | 84.0 ps on 12 pins | 47.1 ps, pass | 47.8 ps, pass |
| top | data slew, SS | pass | 345.9 ps on 1 pin (320 ps allowed), a 150 um wire | 270.5 ps, pass |
| top | levels | the slice is not signed off | pass | pass |

Every other sign-off check passes on both levels: DRC, LVS, routing,
equivalence, the bench, coverage, mutants, the gate-level runs, crossings,
structure, constraints, electrical rules, clocks, macros, grid, IR drop,
power, size and goals. The slice's routed netlist in both later builds is
slice-r14's: its ECO made the same swaps. Against the build of bf16872, three commits closed the
top: 6c1fc84, whose ECO helps hold from the clock side up to three levels and
also makes the capturing register slower; 90bf828, which repairs slew 45%
inside the limit at global route and the hold of the 8 registers behind the
`scan_in` ports with 50 ps more margin; and e670092, which makes the routed
slew buffer a step of the flow. The clock-side hold step also closed the flat
hold across the slice edge: it made 25 clock buffers of the skid buffers'
gate trees SL. runs/closure_attempts.rst records each class and its
attempts.

| Target | Specification | Measured |
|---|---|---|
| core clock, slice routed, SS with OCV | 840 ps | slice-r16: +2.3 ps |
| hold, slice routed, FF | clean | slice-r16: +4.0 ps |
| core clock, top routed, SS with OCV | 840 ps | top-r13: +6.2 ps |
| hold, top routed, FF | clean | top-r13: +4.4 ps |
| descriptors lost at line rate | 0 | 0 (sign-off bench) |
| scoring interval | at most 8 cycles | 8.0 cycles (sign-off bench) |
| testbench, coverage | pass, 90% lines and branches | pass; slice 100% and 96.9%, top 100% and 98.8% |
| mutants caught | 26 of 30 and 14 of 20 | slice-r16 30 and 20, top-r13 27 and 19 |
| DRC, LVS, routing, equivalence, gate-level simulation | clean | pass on slice-r16 and top-r13 |
| clock slew, port skew | at most 60 ps and 42 ps | slice-r16 31.1 ps, 28.8 ps at SS; top-r13 47.8 ps, 24.8 ps at SS |
| data slew | at most 320 ps | slice-r16 268.6 ps; top-r13 270.5 ps |
| slice utilization, placed | 56% | slice-r16: 53.9% placed, 63.0% routed |
| SLVT share | at most 28% | slice-r16 5.0% placed, 6.2% routed; top-r13 6.1% routed |
| static IR at peak | slice 1.1%, top 1.3% | slice-r16 VDD 0.641%, VSS 0.740%; top-r13 VDD 0.966%, VSS 1.050% |
| static IR at 1.25 x peak | slice 1.375%, top 1.625% (3% in all) | slice-r16 VDD 0.871%, VSS 1.032%; top-r13 VDD 0.778%, VSS 0.849% (scripts/ir_routed.tcl, estimates) |
| power at peak, sign-off workload at SS | | slice-r16 57.08 mW, top-r13 318.9 mW with its slices (estimates) |
| scan shift through every chain | pass | slice-r16 8 chains (9,700 flops), top-r13 40 chains (50,962 flops), routed netlists |
| four-state outputs after minimum reset | none unknown | pass on RTL and the routed netlists of slice-r16 and top-r13 |
| slice cells | about 26,000 | slice-r16: 38,050 placed, 43,975 routed |
| top cells | 42,000 planned | 43,620 after synthesis (sign-off's size check passes) |
| SRAM macros | 52 at three rows | 44 (8 a slice at `CM_ROWS` = 2) |
| top utilization, plain channels between slices | reported; at most 10 um | top-r13: 20.1% routed; 0 um |
| flat timing across both levels | met | top-r13 with slice-r16: met in all four runs; setup +3.5 ps at SS (inside `u_slice1`), hold +10.6 ps at SS and +4.4 ps at FF, `func` and `shift` alike; no endpoint unconstrained |

Timing and drop figures to and from the SRAMs rest on their typical-only
models and are estimates. `CM_ROWS` is 2 because its placed size comes nearest
the slice estimate (runs/slice_cell_count.rst). Both levels remain well above
the cell estimates, because the flip-flops that the function needs (seeds,
valid maps, table state, queues) exceed what the estimate assumed.

The hand-off views of the release build (8ee7867) are in `build/handoff` after `make
signoff` or `make handoff`: for each level the GDS, abstract LEF, netlist, SPEF
and SDC for `func` and `shift`; the slice's Liberty models at SS, TT and FF
and the top's at SS and FF with its clock insertion; and a manifest with every
file's size and the commit (doc/integration.rst).

Between release 1.0 and the build of 986e7a0: 11af719 puts two register
tree balancing methods behind `TOP_TREE_BALANCE` (off; runs/top_tree_balance.rst),
167a2f7 cuts the long leaf nets of the gates' own trees at the top,
`scripts/grt_timing.tcl` (088335a) times a globally routed top under four
parasitic models, and `scripts/port_skew.tcl` measures the slice's port skew
as sign-off does. Commit baa31e4 added the ECO, gave the SRAM clock pins the
clock's 25 ps setup uncertainty in the flow constraints again (a pin's hold
uncertainty had replaced it since 31ed800, so the SRAM inputs' setup was
repaired against none), turned on the slice's port skew step at the tree
(`SLICE_PORT_SKEW_BALANCE`) and resistance-aware global routing at both
levels.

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
| each descriptor port register takes a reset copy of its own, placed with it beside its pins | global placement had put port 3's register by its east slice, 290 um from its pins (-121.0 ps, top-t15) | 2ddfee7 |

The review of this round and its findings are rows R17 to R22 of
doc/design_review.rst. Coverage runs in CI through sign-off's own check:
lines 100%, branches 98.8% on the top (doc/coverage.rst).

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
| `make slice-outline`, `make slice-density`, `make top-check-floorplan` | the slice outline for 56% with the top's outline for each height, the placed slice's density map and each row's registers by place, and the floorplan check on the placed top; `CM_ROWS=N` on the command line builds both levels as a variant of their own (`cmN`, views in `build/views/cmN`) |
| `make slice-final`, `make top-final` | the clock tree, routing and GDS of a level; after the final report the threshold-voltage ECO (`flow/scripts/eco_vt.tcl`, and for the slice its port skew step) swaps cell flavours on the final extraction, and the final report and GDS are made again (runs/vt_eco.rst); at the top, a pin still near the slew limit then gets a routed buffer (`flow/scripts/eco_slew.tcl`), after which the report and the flavour ECO run again |
| `make slice-eco`, `make top-eco` | the older ECO round with sizing, hold buffers and a detailed route of the changed nets on a level's routed database (`TOP_ECO_REPAIR_ONLY=1` stops after repair); its route has never completed, and the flow does not use it |
| `make views` | the slice's hand-off views in `build/views`: abstract LEF and Liberty timing models, one corner a session, and copies of its GDS, netlist, SPEF and SDC |
| `make gds`, `make signoff` | both levels to GDS, then sign-off with `--record` and every check of the project's own, then `make handoff`; `make signoff` builds the top up to its global route beside the slice's detailed route (on `TOP_EARLY_THREADS`, 4), against the globally routed slice's views in `build/views/grt`, then routes the top against the routed slice's views with the slice's sign-off beside it; with `NUM_CORES=10` on an empty `build/` at 8ee7867, 2 h 57 min to the slice's sign-off, 4 h 21 min to the top's and 4 h 44 min in all (runs/build_8ee7867.rst) |
| `make handoff` | the hand-off views of both levels in `build/handoff` with a manifest of every file, its size and the commit |
| `make top-congestion` | the top's congestion map on its clock-tree database, with the global route's own settings |
| `make own-checks` | the project's own checks on the routed levels: four-state on RTL and netlists, scan shift, flat timing, IR at 1.25 times peak power, utilization, SLVT share and channel widths |

`build/` holds every result and is never committed.
