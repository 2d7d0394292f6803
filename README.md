# Flatonia-HFC

Flatonia-HFC is the heavy-flow classifier of a four-port 400GbE network
telemetry probe, built in ASAP7 with OpenROAD-flow-scripts at 840 ps
(1.19 GHz) at SS, 0.63 V, 100 C. Four identical ingress slices (`hfc_slice`,
hardened once and placed four times) count every packet descriptor in a
count-min sketch and a reversible sketch, and promote a flow to the top when
its minimum estimate reaches a threshold. The top (`hfc_top`) keeps a
1,024-flow promotion table, scores each new flow with an eight-tree random
forest and sends 64-bit class records to the export block. Software loads
thresholds, seeds and trees over APB on its own clock.

![routed slice](runs/hfc_slice_route.png)

The routed three-row slice of the head (run slice-r18): ten 256x64 banks,
three count-min pairs below and two reversible-sketch pairs above their
update channels, the configuration (red) and promotion logic (green) along
the pin edge at the bottom. The two-row slice of releases 1.2 and 1.3 is in
the tags `v1.2` and `v1.3`.

## Status

The head is the three-row design of release 2.0 (`CM_ROWS` = 3 in
`rtl/slice/hfc_cm_rows.vh`): ten 256x64 banks a slice, five hashes of the key
and 52 SRAM macros. It is not signed off. Its figures come from the build of
commit e3992fb, whose commits since change documents, records and the
testbench only (runs slice-r20, top-g10 and top-r17, runs/build_e3992fb.rst).
That build began as one `make signoff NUM_CORES=6` on a fresh clone with an
empty `build/`; the top's detailed route was run again from its saved global
route after a session ended during it, and the top's final stage and
sign-off then ran by their own targets.

- Slice: 151.200 x 145.152 um (21,947 um2), 56.0% placed utilization,
  routed with no violation. `make slice-signoff`: SIGNOFF OPEN, 26 checks
  pass, setup +4.3 ps at SS, hold +2.6 ps at FF, with only the die-area goal
  open as listed; runs/signoff.csv now holds its figures. Four-state
  on the routed netlist, scan shift (8 chains) and the drop analysis at 1.25
  times (0.68%) pass.
- Top: 437.778 x 367.200 um (160,752 um2), routed with no violation in
  1 h 29 min on 12 threads (36.8 GB). Sign-off: SIGNOFF FAIL with 24 checks
  passed. Hold passes at every corner in both modes, +2.9 ps at FF, with
  the SRAM inputs checked at the specification's 55 ps; flat timing holds
  the SRAM inputs at FF by +28.0 ps (ways) and +23.3 ps (tree memories)
  against 55 ps (estimates). The misses: setup -51.6 ps at SS on 8
  endpoints, the table's way compare; port skew 54.8 ps at SS against
  42 ps; clock-pin slew 80.3 ps at TT against 60 ps on five registers that
  the tree builder hung on upper-level nets. Its levels check failed on the
  slice's first, unrecorded run. A second full run with the present
  `signoff/pending` and the slice's recorded run reads SIGNOFF OPEN: 25
  checks pass, record included, and slack, clocks, levels and goals are open
  on listed items only. Four-state on the routed netlist, scan
  shift (40 chains) and the drop analysis at 1.25 times (1.27%) pass.
- `signoff/pending` lists each miss with its figure and cause, and the two-row
  die-area goals, which the three-row outlines exceed.

Release 1.3 (tag `v1.3`) is the signed-off two-row design. It is release 1.2
with both SRAM checks of the top grown to the specification's 55 ps (commit
00ef737) and the top ECO's setup margin raised to 14 ps (commit a902646). Its
build of a902646 (runs slice-r19 and top-r16e, runs/build_a902646.rst) gave
SIGNOFF PASS on `hfc_slice` (29 checks) and `hfc_top` (30 checks, levels and
record included) in `signoff run signoff/NAME.toml --release`, and every own
check passed. The slice's layout is release 1.2's, and the top was routed
again with its hold repair working against 55 ps. Flat timing at FF holds the
SRAM inputs by +24.8 ps (ways) and +19.0 ps (tree memories) against 55 ps
(estimates). That build is not one clean `make signoff`: it continued an
earlier build with the same stage inputs, and the top's final stage ran again
on the same routed database after the margin change.

The top's first sign-off, before a902646, missed setup by 1.7 ps at SS on
an input-port path, because the threshold-voltage ECO, which loads both
corners at once, read that path 11.2 ps better than a session of the slow
corner alone. The margin of 14 ps (0e159c2 on the head) covers it.

Release 1.2 (tag `v1.2`, commit 6970db6, runs slice-r17 and top-r14,
runs/build_6970db6.rst) was signed off with the top's SRAM inputs held
against the library's 50 ps, and its routed netlists are byte for byte those
of release 1.1 (tag `v1.1`, commit 8ee7867).

Open:
- Release 1.2's own routed top has not been timed against 55 ps at its SRAM
  inputs; release 1.3 replaces it.
- The threshold-voltage ECO times both corners in one session, where an
  input's reference clock pin arrives up to 11.2 ps earlier than in sign-off's
  slow-corner session. Its setup margin of 14 ps covers that, and its hold
  figure is a two-corner figure too (-6.69 ps in the ECO of top-r16e, +3.9 ps
  in sign-off at FF).
- At a release, sign-off counts only the top-level bench for mutants. In
  release 1.3's runs that leaves two control mutants of the slice and five of
  the top (runs/build_a902646.rst, doc/coverage.rst).
- Release 2.0: the three-row top misses setup, port skew and the clock-pin
  slew limit (above, `signoff/pending`), the three-row figures are not yet in
  the lock's goals, and one clean `make signoff` of the head in a single run
  has not completed on this machine (runs/build_e3992fb.rst says which parts
  of its build ran how). The hand-off of the three-row design has not run.
- CI at three rows: `bash .ci/run` on a fresh clone of commit 438c4be with
  an empty HOME passed in 23 min 0 s, alone on the machine (bench 16 of 16,
  coverage, mutants with the same five survivors, four-state, the slice's
  placement and both early runs); sign-off noted that the bench's twelve runs
  took 44 s together, over its 40 s guide, where one after another on an idle
  machine they took 33 s. On commit 4c0f615 it passed in 26 min 35 s, on a
  machine shared with a clean build's detailed route. The testbench's tests
  run in processes of their own, so its Verilator build compiles in about 4
  minutes against 30 to 40 (runs/rows3_function.rst). The target is 20
  minutes; the mutants check (12 min 20 s on 438c4be) and the slice's
  placement are most of what remains. On the
  machine of run slice-g2, which ran the flow's stages about twice as slowly,
  it passed in 45 min 6 s on a fresh clone of commit 718396e, alone on the
  machine (mutants 20 min 38 s).
- The routed slew step's buffer insertion (`flow/scripts/eco_slew.tcl`) has
  not run in a release build, because no pin came within its margin; in the
  build of f265b0e it inserted a buffer and its detailed route failed on pin
  access (DRT-1231) three times. That failure is not mended.
- The drop analysis at 1.25 times reads 5% to 17% below 1.25 times
  sign-off's drop, mostly because it takes the extraction rules' resistances
  for M1 to M3 (doc/power.rst gives each measured cause).

## Targets

The measured column is release 1.3, the two-row design, unless a three-row
run is named.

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
| SRAM macros | 52 at three rows | head: 52 (10 a slice at `CM_ROWS` = 3); release 1.3: 44 (8 a slice at `CM_ROWS` = 2) |
| top utilization, plain channels between slices | reported; at most 10 um | top-r16e: 20.1% routed; 0 um |
| flat timing across both levels | met | top-r16e with slice-r19: met in all four runs; setup +3.5 ps at SS (inside `u_slice1`), hold +9.9 ps at SS and +2.4 ps at FF, `func` and `shift` alike; SRAM inputs at FF +24.8 ps (ways) and +19.0 ps (tree memories) against 55 ps |

Timing and drop figures to and from the SRAMs rest on their typical-only
models and are estimates. Release 1.x set `CM_ROWS` to 2 because its placed
size came nearest the slice estimate (runs/slice_cell_count.rst), and at two
rows the slice hashes the key four ways (`CM_ROWS` + 2). The head builds the
planned three rows and five hashes. Both levels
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
| `make ci` | the test command: the generated cases against their generator, lock, design, testbench, mutants and coverage on the top, the four-state reset check, the slice through placement with its floorplan check and early sign-off, and the top's early sign-off on its synthesized netlist |
| `make model` | both Murphi models and their failing variants (outside CI) |
| `make slice-place`, `make top-place` | each level through placement; a stage is redone only when the content of its inputs changes |
| `make slice-outline`, `make slice-density`, `make top-check-floorplan` | the slice outline for 56% with the top's outline for each height, the placed slice's density map and each row's registers by place, and the floorplan check on the placed top; `CM_ROWS=N` on the command line builds both levels as a variant of their own (`cmN`, views in `build/views/cmN`) |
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
| `rtl/` | Verilog: `slice/` (with `hfc_cm_rows.vh`, the row count), `top/`, and `lib/` with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench, the slice-level testbench and the SRAM simulation models |
| `model/` | the Python reference model, the case generator and the Murphi protocol models |
| `tests/` | generated stimulus and expected results, the four-state reset bench and the scan shift bench |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/` | OpenROAD-flow-scripts configurations and hooks for each level |
| `scripts/` | the project's own measures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, micro-architecture, models, review, power and integration notes |
| `runs/` | run table, run records and layout pictures |
