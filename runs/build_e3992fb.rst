Release 2.0: build of commit e3992fb, the three-row head with the top's SRAM hold checks at 55 ps (runs slice-r20, top-g10, top-r17)
=====================================================================================================================================

Commit e3992fb is the three-row head (``CM_ROWS`` = 3) with the top's SRAM
checks grown in both directions (``constraints/hfc_top.derate.sdc``:
``-cell_check -early 1.10`` and ``-late 1.10`` on both SRAM masters), so that
the flow's repairs and ECOs and sign-off check hold at the top's SRAM inputs
against the specification's 55 ps. The commits after it change documents,
records and the README only; no layout input.

It was built on a fresh clone with an empty ``build/`` by ``make signoff
NUM_CORES=6``, started at 22:19 of the day's clock. That run did not end in
one piece, and this record says which parts ran how:

* The slice ran inside ``make signoff`` from synthesis to its hand-off views
  (22:19 to 03:20), and the top up to global route beside it, on 4 threads.
* The top's detailed route was started by hand at 01:27 on 6 threads, through
  the project's own rule (``make top-route`` with the globally routed
  slice's views, as ``make signoff`` calls it), while ``make signoff`` was
  held, so that it would not start a second route. The session ended during
  its third iteration and stopped every run.
* In the next session the top's detailed route was started again from the
  saved global route (``5_1_grt.odb``) on 12 threads, then the top's final
  stage (``make top-final``) and its sign-off and own checks (``make
  top-signoff``) ran, one after another, from a script on the same clone.
* The slice's sign-off was run by hand without ``--record`` first, then,
  after the top's sign-off, by ``make slice-signoff`` (with ``--record``,
  ``-j 8``) with the slice's own checks, and the top's drop analysis after
  it. The hand-off (``make handoff``) has not run on this build.

The detailed router gives the same result for the same database on any
number of threads: the slice went through exactly slice-r18's sequence of
violations, and the top's restarted route repeated the first run's first
two iterations (41,966 and 10,364 violations).

Stage times
-----------

From the ORFS logs of this build (wall time, peak memory).

.. list-table::
   :header-rows: 1

   * - Stage
     - slice (6 threads)
     - top (4 threads up to global route, then 12)
   * - synthesis
     - 80 s and 19 s
     - 177 s and 22 s
   * - floorplan (four steps)
     - 83 s
     - 101 s
   * - placement (global, resize, detailed)
     - 181 s, 40 s, 75 s
     - 604 s, 55 s, 223 s
   * - clock tree
     - 470 s (1.7 GB)
     - 1,524 s (2.3 GB), 5,726 hold buffers
   * - global route with repair
     - 991 s (2.3 GB)
     - 6,354 s (4.0 GB), of which the repair script 4,947 s with 267 more
       hold buffers
   * - detailed route, to no violations
     - 4 h 20 min 46 s (20.4 GB at its peak)
     - 1 h 29 min 15 s on 12 threads (36.8 GB at its peak), from the saved
       global route
   * - final stage
     - 345 s (report, ECO, report, GDS) and the views
     - 49 min: report 3 min, ECO 41 min, report, slew step, GDS

hfc_slice (slice-r20)
---------------------

The slice's detailed route went 18,210, 3,377, 2,406, 261, 91, 7, 7 and 0
violations, as in slice-r18. The flow's final report read setup -11.98 ps at
SS and hold +2.58 ps; the threshold-voltage ECO's 12 setup swaps took setup to
+4.35 ps (cells R 59,300, L 40,428, SL 6,170), port skew 25.1 ps against the
step's 36 ps target. These are slice-r18's figures to the last digit.

Sign-off, ``signoff run signoff/hfc_slice.toml --out
build/signoff/hfc_slice-early3`` (no ``--record``; the clone lies outside
the project's folder, so the lock is not found and that check reads N/A):
26 checks pass, among them slack (setup +4.3 ps at SS, hold +2.6 ps at FF),
gatesim, coverage, mutants (all 30, control 20), drc, power (71.4 mW, an
estimate on the typical-only SRAM model) and ir. ``goals`` is open on the
die area, as ``signoff/pending`` lists it, and ``record`` fails: runs/signoff.csv
holds the two-row figures (die area 18,122 um2 recorded, 21,947 found; power
57.1 mW recorded, 71.4 mW found; and the bench counts of the three-row
bench). The verdict is SIGNOFF FAIL.

``make slice-signoff`` then ran the same checks with ``--record``, which
wrote the slice's three-row figures to runs/signoff.csv: SIGNOFF OPEN, 26
checks pass, with only the die-area goal open as listed (setup +4.3 ps,
hold +2.6 ps, the same figures).

Own checks on the routed slice: four-state on the routed netlist PASS (no
control output unknown in 200 cycles after reset), scan shift PASS (8 chains
of 1,471 flops, 11,768 flops, 3,006 shift cycles), utilization 56.0% placed
and 65.0% routed, SLVT 5.6% placed and 5.8% routed. The drop analysis at
1.25 times (``make slice-ir``, after the recorded run) passes: VDD 0.679%
and VSS 0.483% against 1.375%, at 87.4 mW peak power (an estimate on the
typical-only SRAM model).

hfc_top (top-g10, top-r17)
--------------------------

The top's detailed route went 41,966, 10,364, 8,205, 585, 61, 37, 19, 7, 7, 3
and 0 violations (top-r15 at the same rows: 42,388, 10,401, 8,067, 568, 95,
28, 5, 5 and 0). Before its route, at global route after repair (run
top-g10), the flow read setup -142.2 ps at SS (total -947.4 ps) and hold
+10.1 ps.

The flow's final report read setup -175.8 ps and hold -6.6 ps (both corners
in one session). The threshold-voltage ECO made 435 setup and 108 hold swaps
on 711 cells and swapped 184 clock cells for setup and 17 for hold (the skid
buffers' spare clocks): setup -51.6 ps and hold -1.3 ps in its figures
(cells R 85,360, L 154,042, SL 13,244). The routed slew step found no cell
pin within its margin and left the database alone, so its detailed route,
which failed in top-r15, did not run.

Sign-off
~~~~~~~~

``make top-signoff`` (``signoff run signoff/hfc_top.toml --record`` and the
top's own checks): SIGNOFF FAIL, 24 checks pass; slack, clocks and levels
fail; goals open on the die area as ``signoff/pending`` lists it; lock N/A
(the clone lies outside the project's folder); record wrote the run's 29
figures to runs/signoff.csv.

* slack: hold passes in both modes at every corner. The worst hold is
  +2.9 ps at FF (``apb_paddr[13]`` into ``u_apb.request_address[11]``,
  ``pclk``); in ``clk`` it is +4.2 ps (``rec_ready`` into
  ``u_export.rec_valid``); +9.5 ps at TT and +18.8 ps at SS. The run
  reported that nothing failed under the pending row of the top's hold,
  and asked for the row to be removed. Setup misses at SS in ``func`` by
  51.6 ps on 8 of 26,765 endpoints (-197.8 ps in all): the table's way
  compare from ``u_table.check_port[1]`` into
  ``u_table.decide_hit_class[0..3]`` (-51.6 to -41.1 ps), launched 60 ps
  after its capture (clock arrivals 697.7 and 637.6 ps), and ``rec_ready``
  into the clock gate of an export entry (-6.9 ps).
* clocks: port skew 54.8 ps at SS against 42 ps
  (``u_port2.out_data[70]`` at 604.6 ps, mean 659.4 ps; 132 of 614 port
  registers over), and clock-pin slew 80.3 ps at TT against 60 ps on
  ``slice_reset_n[2]``, 5 of 12,162 pins over, in both modes.
* levels: the slice's sign-off run that it read, the one without
  ``--record``, had failed its record check (above). After the slice's
  recorded run, ``signoff run signoff/hfc_top.toml --only levels`` reads
  that run as OPEN, on the slice's die-area goal as listed.

The top's power is 376.8 mW (an estimate on the typical-only SRAM model).
With the new ``signoff/pending`` (the hold row removed, the two clock rows
added), ``signoff run signoff/hfc_top.toml --only slack,clocks`` gives both
checks OPEN: every item that fails is listed. A second full run of the top
with that file and the slice's recorded run, ``signoff run
signoff/hfc_top.toml --out build/signoff/hfc_top-open`` (no ``--record``, so
record compares the figures that the first run wrote), gives SIGNOFF OPEN:
25 checks pass, record among them (31 of 31 figures), and slack, clocks,
levels and goals are open on listed items only.

The two clock misses were read in sessions of the routed database with
sign-off's extraction (OpenSTA through OpenROAD, the functional constraints,
one corner loaded). Port skew: the four ports' gated output data banks
arrive at 649 to 652 ps (port 2), 672 to 678 ps (ports 0 and 3) and 693 to
697 ps (port 1), the ungated ``out_valid`` registers on the register tree at
752 to 756 ps; a session on ``5_route.odb``, before the ECO's swaps, with the
same extraction gives the same spread (worst 78.4 against 78.2 ps from that
session's own mean), so the clock tree leaves them apart, not the ECO. Clock
slew: ``slice_reset_n[2]`` hangs on the register tree's third-level net
``clknet_3_2_0_clk_tap_regs`` (whose leaf buffers see up to 115 ps at their
inputs), and four of ``u_control``'s decoded registers (60.7 to 62.4 ps) on
the second level of the decode gate's tree. Both are in ``signoff/pending``.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

From ``make flat-timing`` (both levels flat, sign-off's extraction, the
typical-only SRAM model, so estimates), at FF, the same in ``func`` and
``shift``. Each line gives the slack against the constrained check (55 ps)
and against the library's check (50 ps) at the same pin::

    SRAM hold, 4 fakeram7_256x256, 1068 input pins: constrained: slack 28.0 ps, check 55.0 ps at u_table.way[1].u_sram.u_ram/wd_in[23]; library check: slack 33.0 ps, check 50.0 ps at u_table.way[1].u_sram.u_ram/wd_in[23]
    SRAM hold, 8 fakeram7_256x32, 344 input pins: constrained: slack 23.3 ps, check 55.0 ps at u_forest.tree[6].u_tree.u_sram.u_ram/addr_in[7]; library check: slack 28.3 ps, check 50.0 ps at u_forest.tree[6].u_tree.u_sram.u_ram/addr_in[7]

At SS they hold by +102.3 ps (ways) and +109.3 ps (tree memories) against
55 ps. The four flat runs::

    flat ss func: setup WNS -51.6 TNS -280.1 ps, 16 violating, worst top, inside the top WNS -51.6 ps, 9 violating, hold WNS 18.8 TNS 0.0 ps, 0 violating, worst top, inside the top WNS 18.8 ps, 0 violating, SRAM hold fakeram7_256x256 102.3 ps, fakeram7_256x32 109.3 ps, 0 unconstrained, FAIL (setup slack -51.6 ps)
    flat ss shift: setup WNS 46.9 TNS 0.0 ps, 0 violating, worst top > u_slice0, inside the top WNS 588.0 ps, 0 violating, hold WNS 18.8 TNS 0.0 ps, 0 violating, worst top, inside the top WNS 18.8 ps, 0 violating, SRAM hold fakeram7_256x256 102.3 ps, fakeram7_256x32 109.3 ps, 0 unconstrained, PASS
    flat ff func: setup WNS 162.8 TNS 0.0 ps, 0 violating, worst top, inside the top WNS 162.8 ps, 0 violating, hold WNS 2.6 TNS 0.0 ps, 0 violating, worst u_slice1, inside the top WNS 2.9 ps, 0 violating, SRAM hold fakeram7_256x256 28.0 ps, fakeram7_256x32 23.3 ps, 0 unconstrained, PASS
    flat ff shift: setup WNS 701.1 TNS 0.0 ps, 0 violating, worst top, inside the top WNS 701.1 ps, 0 violating, hold WNS 2.6 TNS 0.0 ps, 0 violating, worst u_slice1, inside the top WNS 2.9 ps, 0 violating, SRAM hold fakeram7_256x256 28.0 ps, fakeram7_256x32 23.3 ps, 0 unconstrained, PASS

Flat hold at FF is +2.6 ps, inside a slice (``u_slice1``), against the
slice's own +2.6 ps; the top alone reads +2.9 ps there, as in sign-off.

Own checks
~~~~~~~~~~

Four-state on the routed netlist PASS; scan shift PASS (40 chains, 59,234
flops, 3,514 shift cycles); utilization 19.1% (72,748 cells, 10,582 um2 over
the core less macros and halos), SLVT 7.3%; every plain channel between
slices at most 10 um. The drop analysis at 1.25 times (``make top-ir``, which failed
inside ``make top-signoff`` because the slice's drop report did not yet
exist, and passed once ``make slice-ir`` had made it): VDD 1.148% and VSS
1.271% against 1.625%, at 444.4 mW peak power (an estimate).

``runs/hfc_top_route.png`` is drawn from this build's routed top (``make
runs/hfc_top_route.png``).
