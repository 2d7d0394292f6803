Release 1.0 build of commit 31ed800 (runs slice-r12 and top-r9)
===============================================================

Release 1.0 is commit 31ed800, built by one ``make signoff NUM_CORES=10``
on a fresh clone of that commit with an empty ``build/``. From this commit on,
``make signoff`` runs the top's flow up to its global route (on 4 threads,
``TOP_EARLY_THREADS``) beside the slice's detailed route, against the globally
routed slice's views in ``build/views/grt``; the top's detailed route first
compares that abstract with the routed slice's (the same file), and routes and
finishes against the routed slice's views, with the slice's sign-off and own
checks beside it.

Slice (run slice-r12)
---------------------

.. list-table:: Stage times, 10 threads (the top's flow on 4 more beside the detailed route)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement
     - 74 s, 56 s, 187 s
   * - clock tree (with ``clock_finish.tcl``)
     - 472 s
   * - global route and repair
     - 487 s
   * - views of the globally routed slice
     - 46 s
   * - detailed route, to no violations
     - 6,030 s (1 h 37 min in the router, 19.7 GB at its peak)
   * - final report and GDS; views, one corner a session
     - 125 s; 70 s

Detailed routing left 17,677 violations after its first iteration, 2,813 after
its second, 97 after its fourth and 9 after its fifth, and cleared the last five
in its stubborn-tile iteration in 8 min 42 s. In slice-r11 the same iterations
left 72 violations after the fifth, and the last 11 took 52 min 32 s of
stubborn-tile routing (3 h 23 min in all); why the routes of this run were
easier was not examined. The clock tree's repair inserted 3,317 hold buffers
(2,413 in slice-r11): the SRAM inputs are repaired with 15 ps more margin.

The slice's sign-off gives FAIL: 24 checks pass, and two fail only because
their rows on the commit's pending list had become stale. Clock slew and data
slew now pass. With the pending list of commit f4db503, a ``--only`` run of
slack, clocks and electrical on this build gives electrical PASS and slack and
clocks OPEN.

.. list-table:: Sign-off of hfc_slice, run slice-r12
   :header-rows: 1

   * - Item
     - slice-r11
     - slice-r12
   * - setup, SS
     - -16.3 ps, 17 endpoints
     - -16.0 ps, 14 endpoints (``u_config.address[7]`` into a seed word's
       clock-gate enable)
   * - hold, FF
     - -2.4 ps, 9 endpoints (SRAM write data)
     - -0.4 ps, 1 endpoint (a shift path into ``buffer_address[4]/SI``)
   * - data slew, SS
     - 22 pins, up to 0.329 ns
     - pass, worst 0.261 ns
   * - clock slew, TT
     - 67.6 ps, 14 pins
     - pass, 48.8 ps
   * - port skew, SS (TT, FF)
     - 53.0 ps, 104 registers (pass)
     - 44.7 ps, 36 registers (34.2 and 31.0 ps, pass)
   * - drop at peak, VDD and VSS
     - 0.624% and 0.677%
     - 0.544% and 0.611%
   * - power at peak (sign-off, workload at SS)
     - 57.11 mW
     - 57.06 mW
   * - coverage, lines and branches
     - pass
     - 100% and 96.9%
   * - DRC, LVS, routing, equivalence, bench, mutants (30 of 30, 20 of 20),
       gate-level simulation (24 runs), crossings, structure, SDC
     - pass
     - pass

The project's own checks on the same build all pass: four-state on RTL and on
the slice's netlist, scan shift through 8 chains of 1,212 or 1,213 flops (9,700
in all, 2,490 shift cycles), the drop at 1.25 times peak power (VDD 0.860%,
VSS 0.827% against 1.375%), placed utilization 53.9% (routed 63.7%), and an
SLVT share of 5.1% placed and 5.5% routed.

Top (run top-r9)
----------------

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement (4 threads, beside the slice's
       detailed route)
     - 2 min, 1 min, 8 min
   * - clock tree, global route and its repair (4 threads)
     - 470 s, 2,225 s
   * - detailed route (10 threads, with the slice's sign-off beside it)
     - 55 min 54 s to no violations (30.0 GB at its peak)
   * - final report and GDS
     - 6 min 12 s

The top's flow up to global route ended while the slice's detailed route still
ran, so the build took the slice's route, then the top's route, then both
levels' checks in turn. Before the top's detailed route the globally routed
slice's abstract, against which the top had been placed, compared equal to
the routed slice's. Detailed routing left 35,626 violations after its first
iteration, 7,806, 5,677, 244 and 9 after the next four, and none after the
sixth.

At global route, on its own parasitics after its repair, the top read -55.2 ps
of setup (TNS -8.5 ns) and +0.4 ps of hold at FF, without overflow. The clock
tree spread the top's 12,073 registers from 545 to 702 ps at SS (deviation
27.0 ps, ``scripts/register_latency.tcl`` on the tree's database), wider than
the 19.8 ps of trial top-t19 from the same RTL.

The top's sign-off gives FAIL: 25 checks pass. Clock slew misses on 12 clock
pins, a class the pending list did not hold, and the port skew row had gone
stale, since port skew now passes at every corner. Setup, hold and levels
are OPEN on their rows.

.. list-table:: Sign-off of hfc_top, run top-r9
   :header-rows: 1

   * - Item
     - top-r8
     - top-r9
   * - setup, SS
     - -101.4 ps, 727 endpoints (``u_table.issue_set`` into set-state
       registers)
     - -100.2 ps, 1,077 endpoints (``u_queue.read_pointer[2]`` into
       ``u_forest.slot[0].flow[3]``, launched at 638 ps and captured at
       490 ps of clock arrival)
   * - hold, FF
     - -3.0 ps, 8 endpoints (a forest SRAM's write enable)
     - -4.5 ps, 1 endpoint (a shift path into a seed register's ``SI``)
   * - clock slew, TT
     - pass
     - 84.0 ps on 12 pins (a leaf net of ``u_table.u_state.set[5]``'s gate
       tree)
   * - port skew
     - 47.9 ps at SS on 2 registers
     - pass at every corner
   * - drop at peak, VDD and VSS
     - pass
     - 0.968% and 1.055% against 1.3%
   * - power at peak (sign-off, workload at SS, slices included)
     - pass
     - 319.0 mW (308.4 mW in macros, estimates)
   * - coverage, lines and branches; mutants
     - pass
     - 100% and 98.8%; 27 of 30 and 18 of 20
   * - size after synthesis
     - pass
     - 43,620 cells, pass
   * - DRC, LVS, routing, equivalence, bench, gate-level simulation (24 runs),
       crossings, structure, SDC, electrical, macros (the slice's abstract
       as routed), grid
     - pass
     - pass

The clock slew miss comes from ``flow/hfc_top/clock_finish.tcl``, which cut
long leaf nets only where the tree builder names them ``clknet_leaf_``; the
leaves of a gate's own tree are named ``clknet_1_0__leaf_`` and the like, and
one of them drove seven set-state registers over 41 by 38 um. Commit 167a2f7
cuts those as well.

The top's own checks on the same build: four-state on the routed netlists
passes, and scan shift passes through all 40 chains (50,962 flops, 3,514
shift cycles). Flat timing fails in three of its four runs on the same paths
and figures as sign-off inside each level: SS ``func`` setup -100.2 ps
(1,137 endpoints, 1,077 inside the top), FF ``func`` and ``shift`` hold
-4.5 ps inside the top and -0.4 ps at four paths inside the slices, none
across a slice edge. SS ``shift`` passes, and no endpoint is unconstrained
in any run.

The drop at 1.25 times peak power passes (VDD 0.910%, VSS 0.856% against
1.625%, at 252.2 mW of peak power in this analysis with each slice at its own
47.35 mW; estimates). The routed top fills 20.2% of its placeable area, its
SLVT share is 5.6%, and no plain channel lies between the slices.

Hand-off and time
-----------------

``make handoff`` ran as the build's last step and wrote the 19 files of
``build/handoff/MANIFEST``: for each level the GDS, abstract LEF, netlist,
SPEF and SDC for ``func`` and ``shift``, the slice's Liberty models at SS, TT
and FF, and the top's at SS and FF with their clock insertion. The manifest
marks the clone as changed in five tracked files: ``runs/signoff.csv``, which
sign-off's ``--record`` writes during the build, and the four pictures in
``runs/``, which were drawn in the clone from the build's routed databases
and drop reports while its hand-off step ran. No input of the build changed.

``make signoff`` exited with status 2 after 4 h 04 min, since both levels'
sign-off and the top's flat timing fail. The earlier build of commit 288dfdc, which ran
the two levels one after the other and whose slice route took 3 h 23 min, had
not reached its top's own checks seven hours after its start
(runs/release_build.rst).
