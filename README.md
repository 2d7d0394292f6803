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

This line is release 1.2 with the top's SRAM hold checks grown to the
specification's 55 ps (commit 00ef737) and the top ECO's setup margin raised
to 14 ps (commit a902646); it becomes release 1.3 once built and signed off
in a release run. Its build (runs slice-r19, top-r16 and top-r16e,
runs/build_a902646.rst on the head) is routed: the slice gave SIGNOFF PASS
with release 1.2's figures, and every timing item of the top's sign-off
passes, setup +7.1 ps at SS and hold +3.9 ps at FF, with its SRAM inputs
holding by +24.8 ps (ways) and +19.0 ps (tree memories) at FF against 55 ps
in flat timing (estimates). The top's full verdict, the release runs and the
hand-off of that build are not yet recorded. The figures below are release
1.2's, whose top was signed off with those checks at the library's 50 ps.

Release 1.2 (tag `v1.2`, commit 6970db6) is signed off. One `make signoff
NUM_CORES=10` on a fresh clone of that commit with an empty `build/`, then
`signoff run signoff/NAME.toml --release` on each level, gave SIGNOFF PASS on
`hfc_slice` and `hfc_top` in the release runs, and every own check of the
project passed (runs slice-r17 and top-r14, runs/build_6970db6.rst). The
routed netlists, DEF and parasitics are byte for byte those of release 1.1
(tag `v1.1`, commit 8ee7867, runs slice-r16 and top-r13), so every figure
below holds for both releases. `signoff/pending` is empty.

In that build the top's own sign-off run inside `make signoff` was stopped by
the kernel for lack of memory, because flat timing, the hand-off and other
work ran beside it; the release run of the top gave its sign-off, and the drop
analysis that reads it was run again. Commit f65c8f7 runs flat timing and the
hand-off after the top's sign-off run. The `make signoff` took 4 h 01 min of
wall time there, to the point where it stopped; release 1.1's clean build took
4 h 44 min in its record and 5 h 29 min in another run, so each is one
build's figure, not a bound.

Open:
- The routed slew step's buffer insertion (`flow/scripts/eco_slew.tcl`) has
  not run in a release build, because no pin came within its margin. Each
  retry of it reroutes the whole database (about 15 minutes and 27 GB at the
  top); a cheaper retry is not written.
- The drop analysis at 1.25 times reads 5% to 17% below 1.25 times
  sign-off's drop, mostly because it takes the extraction rules' resistances
  for M1 to M3 (doc/power.rst gives each measured cause).

## Targets

| Target | Specification | Measured |
|---|---|---|
| core clock, slice routed, SS with OCV | 840 ps | slice-r17: +2.3 ps |
| hold, slice routed, FF | clean | slice-r17: +4.0 ps |
| core clock, top routed, SS with OCV | 840 ps | top-r14: +6.2 ps |
| hold, top routed, FF | clean | top-r14: +4.4 ps, with the SRAM inputs checked at 50 ps (open at 55 ps) |
| descriptors lost at line rate | 0 | 0 (sign-off bench) |
| scoring interval | at most 8 cycles | 8.0 cycles (sign-off bench) |
| testbench, coverage | pass, 90% lines and branches | pass; slice 100% and 96.9%, top 100% and 98.8% |
| mutants caught | 26 of 30 and 14 of 20 | slice-r17 30 and 20, top-r14 27 and 19 |
| DRC, LVS, routing, equivalence, gate-level simulation | clean | pass on slice-r17 and top-r14 |
| clock slew, port skew | at most 60 ps and 42 ps | slice-r17 31.1 ps, 28.8 ps at SS; top-r14 47.8 ps, 24.8 ps at SS |
| data slew | at most 320 ps | slice-r17 268.6 ps; top-r14 270.5 ps |
| slice utilization, placed | 56% | slice-r17: 53.9% placed, 63.0% routed |
| SLVT share | at most 28% | slice-r17 5.0% placed, 6.2% routed; top-r14 6.1% routed |
| static IR at peak | slice 1.1%, top 1.3% | slice-r17 VDD 0.641%, VSS 0.740%; top-r14 VDD 0.966%, VSS 1.050% |
| static IR at 1.25 x peak | slice 1.375%, top 1.625% (3% in all) | slice-r17 VDD 0.681%, VSS 0.765% at 89.5 mW; top-r14 VDD 1.144%, VSS 1.237% at 475.6 mW (`make slice-ir`, `make top-ir`, estimates, doc/power.rst) |
| power at peak, sign-off workload at SS | | slice-r17 57.08 mW, top-r14 318.9 mW with its slices (estimates) |
| scan shift through every chain | pass | slice-r17 8 chains (9,700 flops), top-r14 40 chains (50,962 flops), routed netlists |
| four-state outputs after minimum reset | none unknown | pass on RTL and the routed netlists of slice-r17 and top-r14 |
| slice cells | about 26,000 | slice-r17: 38,050 placed, 43,975 routed |
| top cells | 42,000 planned | 43,620 after synthesis (sign-off's size check passes) |
| SRAM macros | 52 at three rows | 44 (8 a slice at `CM_ROWS` = 2) |
| top utilization, plain channels between slices | reported; at most 10 um | top-r14: 20.1% routed; 0 um |
| flat timing across both levels | met | top-r14 with slice-r17: met in all four runs; setup +3.5 ps at SS (inside `u_slice1`), hold +10.6 ps at SS and +4.4 ps at FF, `func` and `shift` alike |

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
