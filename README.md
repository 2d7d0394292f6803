# Flatonia-HFC

Flatonia-HFC is the heavy-flow classifier of a four-port 400GbE network
telemetry probe, built in ASAP7 with OpenROAD-flow-scripts at 840 ps
(1.19 GHz) at SS, 0.63 V, 100 C. Four identical ingress slices (`hfc_slice`,
hardened once and placed four times) count every packet descriptor in a
count-min sketch and a reversible sketch, and promote a flow to the top when
its minimum estimate reaches a threshold. The top (`hfc_top`) keeps a
1,024-flow promotion table, scores each new flow with an eight-tree random
forest and sends 64-bit class records to the export block. Software loads
thresholds, seeds and trees over APB on its own clock. The top is
410.724 x 343.170 um (1.197:1), the slices 132.192 x 137.088 um.

![routed slice](runs/hfc_slice_route.png)

The routed slice of run slice-r16 (release 1.1): eight 256x64 banks in two
tiers around their update channels, the hash and promotion logic along the pin
edge at the bottom.

## Status

Release 1.3 (tag `v1.3`) is signed off. It is release 1.2 with the top's SRAM
hold checks grown to the specification's 55 ps (commit 00ef737) and the top
ECO's setup margin raised to 14 ps (commit a902646). Its build of a902646
(runs slice-r19 and top-r16e, runs/build_a902646.rst) gave SIGNOFF PASS on
`hfc_slice` (29 checks) and on `hfc_top` (30 checks, levels and record
included) in `signoff run signoff/NAME.toml --release`, and every own check of
the project passed. `signoff/pending` is empty. The slice's layout is release
1.2's. The top was routed again, because its hold repair now works against
55 ps at the SRAM inputs, where flat timing at FF leaves +24.8 ps on the ways
and +19.0 ps on the tree memories (estimates).

That build is not one clean `make signoff`. It continued an earlier build
whose stage inputs were the same, the top's detailed route ran on 4 threads
beside the slice's, and the top's final stage ran again on the same routed
database once the ECO margin had changed. The record gives each step.

Release 1.2 (tag `v1.2`, commit 6970db6) was signed off with the top's SRAM
inputs checked at the library's 50 ps, and its routed top has not been timed
at 55 ps. Release 1.1 is tag `v1.1`, commit 8ee7867.

Open:
- The threshold-voltage ECO times both corners in one session, where an
  input's reference clock pin arrives up to 11.2 ps earlier than in sign-off's
  slow-corner session. The ECO's setup margin of 14 ps covers that at the top.
  Its hold figure is a two-corner figure too (-6.69 ps in the ECO, +3.9 ps in
  sign-off at FF).
- The routed slew step's buffer insertion (`flow/scripts/eco_slew.tcl`) has
  not run in a release build, because no pin came within its margin. Each
  retry of it reroutes the whole database (about 15 minutes and 27 GB at the
  top); a cheaper retry is not written.
- The drop analysis at 1.25 times reads 5% to 17% below 1.25 times
  sign-off's drop, mostly because it takes the extraction rules' resistances
  for M1 to M3 (doc/power.rst gives each measured cause).
- At a release, sign-off counts only the top-level bench for mutants. It then
  leaves two control mutants of the slice and five of the top
  (doc/coverage.rst).

## Targets

| Target | Specification | Measured |
|---|---|---|
| core clock, slice routed, SS with OCV | 840 ps | slice-r19: +2.3 ps |
| hold, slice routed, FF | clean | slice-r19: +4.0 ps |
| core clock, top routed, SS with OCV | 840 ps | top-r16e: +7.1 ps |
| hold, top routed, FF | clean | top-r16e: +3.9 ps, with the SRAM inputs checked at 55 ps |
| descriptors lost at line rate | 0 | 0 (sign-off bench) |
| scoring interval | at most 8 cycles | 8.0 cycles (sign-off bench) |
| testbench, coverage | pass, 90% lines and branches | pass; slice 100% and 96.9%, top 100% and 98.8% |
| mutants caught | 26 of 30 and 14 of 20 | release runs: slice-r19 30 and 18 (20 with the slice's own bench, which a release run does not count), top-r16e 27 and 18 |
| DRC, LVS, routing, equivalence, gate-level simulation | clean | pass on slice-r19 and top-r16e |
| clock slew, port skew | at most 60 ps and 42 ps | slice-r19 31.1 ps, 28.8 ps at SS; top-r16e 48.5 ps, 30.4 ps at SS |
| data slew | at most 320 ps | slice-r19 268.6 ps; top-r16e 265.7 ps |
| slice utilization, placed | 56% | slice-r19: 53.9% placed, 63.0% routed |
| SLVT share | at most 28% | slice-r19 5.0% placed, 6.2% routed; top-r16e 6.2% routed |
| static IR at peak | slice 1.1%, top 1.3% | slice-r19 VDD 0.641%, VSS 0.740%; top-r16e VDD 0.966%, VSS 1.050% |
| static IR at 1.25 x peak | slice 1.375%, top 1.625% (3% in all) | slice-r19 VDD 0.681%, VSS 0.765% at 89.5 mW; top-r16e VDD 1.144%, VSS 1.237% at 475.6 mW (`make slice-ir`, `make top-ir`, estimates, doc/power.rst) |
| power at peak, sign-off workload at SS | | slice-r19 57.08 mW, top-r16e 318.9 mW with its slices (estimates) |
| scan shift through every chain | pass | slice-r19 8 chains (9,700 flops), top-r16e 40 chains (50,962 flops), routed netlists |
| four-state outputs after minimum reset | none unknown | pass on RTL and the routed netlists of slice-r19 and top-r16e |
| slice cells | about 26,000 | slice-r19: 38,050 placed, 43,975 routed |
| top cells | 42,000 planned | 43,620 after synthesis (sign-off's size check passes) |
| SRAM macros | 52 at three rows | 44 (8 a slice at `CM_ROWS` = 2) |
| top utilization, plain channels between slices | reported; at most 10 um | top-r16e: 20.1% routed; 0 um |
| flat timing across both levels | met | top-r16e with slice-r19: met in all four runs; setup +3.5 ps at SS (inside `u_slice1`), hold +9.9 ps at SS and +2.4 ps at FF, `func` and `shift` alike; SRAM inputs at FF +24.8 ps (ways) and +19.0 ps (tree memories) against 55 ps |

Timing and drop figures to and from the SRAMs rest on their typical-only
models and are estimates. `CM_ROWS` is 2 in release 1.x because its placed
size comes nearest the slice estimate (runs/slice_cell_count.rst). At two
rows the slice hashes the key four ways (`CM_ROWS` + 2), not five. Both levels
remain above the cell estimates, because the flip-flops that the function
needs (seeds, valid maps, table state, queues) exceed what the estimate
assumed.

The release history, with the misses of release 1.0 and the commits that
closed them, is in runs/history.rst and runs/closure_attempts.rst. The RTL
changes made after freeze, each with its reason, are in doc/rtl_changes.rst.

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, and the `signoff` command, which is the project's sign-off: only
SIGNOFF PASS counts as signed off. `make model` also needs the Debian package
rumur and a C compiler.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, mutants and coverage on the top, the four-state reset check, the slice through placement with its floorplan check and early sign-off, and the top's early sign-off on its synthesized netlist |
| `make model` | both Murphi models and their failing variants (outside CI) |
| `make slice-place`, `make top-place` | each level through placement; a stage is redone only when the content of its inputs changes |
| `make slice-final`, `make top-final` | the clock tree, routing and GDS of a level, with the threshold-voltage ECO after the final report and, at the top, the routed slew step (runs/vt_eco.rst) |
| `make views` | the slice's abstract and timing views in `build/views`, one corner a session |
| `make gds` | both levels to GDS |
| `make signoff` | both levels from an empty `build/` to GDS, sign-off with `--record`, every own check and the hand-off; the top runs up to its global route beside the slice's detailed route (runs/build_8ee7867.rst has the stage times) |
| `make handoff` | the hand-off views of both levels in `build/handoff` with a manifest |
| `make own-checks` | the project's own checks on the routed levels: four-state on RTL and netlists, scan shift, flat timing, IR at 1.25 times peak power, utilization, SLVT share and channel widths |

`build/` holds every result and is never committed.

## Hand-off

`make handoff` writes, for each level, the GDS, the abstract LEF, the routed
netlist, its SPEF and the SDC of `func` and `shift`; the slice's Liberty
models at SS, TT and FF; the top's at SS and FF with its clock insertion; and
a manifest with every file's size, checksum and the commit. doc/integration.rst
gives the pins, the grid, the clock insertion and the known limits, and
doc/power.rst the power and drop analysis.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `slice/`, `top/`, and `lib/` with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench, the slice-level testbench and the SRAM simulation models |
| `model/` | the Python reference model, the case generator and the Murphi protocol models |
| `tests/` | generated stimulus and expected results, the four-state reset bench and the scan shift bench |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/` | OpenROAD-flow-scripts configurations and hooks for each level |
| `scripts/` | the project's own measures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, micro-architecture, models, review, power and integration notes |
| `runs/` | run table, run records and layout pictures |
