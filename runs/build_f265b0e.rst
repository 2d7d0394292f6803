Release 2.0 first pass: clean build of commit f265b0e (runs slice-r18 and top-r15)
===================================================================================

Commit f265b0e is the first three-row head (``CM_ROWS`` = 3: ten 256x64 banks
a slice, five hashes, 52 SRAM macros). It was built by one ``make signoff
NUM_CORES=10`` on a fresh clone with an empty ``build/``, started at 23:14 of
the day's clock at the beginning of a session. The commits after it change
the testbench, records and the make signoff schedule only; no layout input.

The machine was not left to the build alone. A function-check run of the
testbench change (two cores, 23:59 to 00:43) and a CI run on a fresh clone
(``bash .ci/run``, eight cores, 01:29 to 01:56) ran beside it, the second
over the slice's single-thread routing iterations, its final stage and the
start of the top's detailed route, and short timing and picture sessions on
one core read its databases.

Both levels were routed with no routing violation. The slice meets setup in
the flow's figures (+4.4 ps at SS after its threshold-voltage ECO); the top
misses it by 57.1 ps at SS after its ECO, and its final stage failed in the
routed slew step, so the top has no GDS from this build. ``make signoff``
ended after 5 h 18 min with exit status 2. Neither level has a sign-off
result: the top's sign-off run could not start, and the slice's was stopped
for memory and, started again, had not finished when this record was
written. This pass gives the flow's figures and stage times, not sign-off's.

Stage times
-----------

From the ORFS logs of this build (wall time, peak memory).

.. list-table::
   :header-rows: 1

   * - Stage
     - slice (10 threads)
     - top (4 threads up to global route, then 10)
   * - synthesis
     - 64 s
     - 98 s
   * - floorplan (four steps)
     - 60 s
     - 75 s
   * - placement (global, resize, detailed)
     - 127 s, 28 s, 53 s
     - 400 s, 41 s, 125 s
   * - clock tree
     - 312 s (1.7 GB)
     - 854 s (2.3 GB)
   * - global route with repair
     - 553 s (2.4 GB)
     - 4,426 s (3.9 GB), of which the repair script 3,601 s
   * - detailed route, to no violations
     - 2 h 01 min 51 s (22.8 GB at its peak)
     - 1 h 18 min 14 s (35.0 GB at its peak)
   * - final stage (report, ECO, report, GDS) and views
     - done at 01:48
     - from 03:02: ECO 29 min, then the routed slew step failed three times (03:33 to 04:32); no GDS

The slice's detailed route ran from 23:35 to 01:37 and went 18,210, 3,377,
2,406, 261, 91, 7, 7 and 0 violations; against release 1.2's
2 h 10 min it ended 8 minutes sooner with 16% more cells, on a machine that
was less loaded in its parallel iterations. The top's flow up to global route
ran beside it and was done at 01:17. The top's detailed route ran from 01:43
to 03:01 and went 42,388, 10,401, 8,067, 568, 95, 28, 5, 5 and 0 violations,
against 32,197, 6,247, 4,483, 116, 4 and 0 at two rows.

The top's global route repair took an hour, against 34 minutes for the whole
global route stage at two rows. Before repair, setup at SS was -137.1 ps and
hold at FF -6.4 ps (flow's estimate); after it, setup -146.0 ps at SS with a
total of -0.97 ns, and hold +10.0 ps at FF, +26.6 ps at SS. A timing session
on the stored global routes (``scripts/grt_timing.tcl``, mode ``stored``)
gives -124.2 ps at SS with these worst paths:

* ``desc0_valid`` into ``u_port0.out_valid``: an AND gate and thirteen hold
  buffers (about 480 ps) that the hold repair put on the input, whose
  minimum delay is counted from the mean ``clk`` arrival. Why the input
  needed that much hold delay at three rows (the port register's clock
  arrival at FF against that mean) has not been read. ``desc3_valid`` (-21.3 ps),
  ``desc1_valid`` (-19.5 ps), ``rec_ready`` (-15.1 ps) and
  ``desc0_data[121]`` (-13.5 ps) are the same class.
* ``u_table.check_port[1]`` into ``u_table.decide_hit_class[3]`` (-64.9 ps):
  the way compare, launched 86 ps later than it is captured (clock arrivals
  685.6 and 599.5 ps at SS), 14 levels of logic and buffers.

hfc_slice (slice-r18)
---------------------

The routed slice has no routing violation. The flow's final report read
setup -12.0 ps at SS and hold +2.6 ps, and the threshold-voltage ECO's 12
setup swaps took setup to +4.4 ps (cells R 59,300, L 40,428, SL 6,170). Its
port skew was 25.1 ps against the step's 36 ps target. The routed slew step
found no pin within its margin.

On the routed slice with its extraction and final constraints at SS
(``scripts/review_paths.tcl``), the classes that the three-row plan names
read:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Path
   * - minimum over three rows, from row 0, 1, 2
     - +10.8, +37.9, +74.7
     - ``cm[0].u_row.word_s4[44]`` to ``u_promotion.gap_s5[3]``
   * - each row's update loop, rows 0, 1, 2
     - +35.7, +28.5, +20.3
     - ``cm[2].u_row.index_s3[0]`` to ``cm[2].u_row.word_s4[39]``
   * - hash trees from the five key copies
     - +42.2, +39.9, +47.3, +234.5, +197.3
     - copy 1: ``key_register[1].key[49]`` to ``cm[1].u_row.index_s1[0]``

No setup path of the slice is negative there, and hold at SS is +19.4 ps.
The minimum from row 0, whose outer row lies furthest from the promotion
stage (review finding D7), is the closest of these classes.

The slice's sign-off run inside ``make signoff`` had passed placement, size,
grid, structure, macros, crossings, design, equivalence, parasitics,
electrical, corners, slack and LVS when it was stopped for memory at 02:27
(below); its slack check passes at three rows. The run started again at 03:19
on three cores had passed placement, grid, size, structure, design and LVS
when this record was written; it spent most of its time in the gate-level
builds of the top testbench around the slice (``designs/hfc_slice.json``),
whose single initial process at commit f265b0e made each build's compile
take about 45 minutes (runs/rows3_function.rst). The slice's own checks that
ran passed: four-state on RTL and on the routed netlist, scan shift through
8 chains (11,768 flops, 3,006 shift cycles), utilization 56.0% placed
(45,780 cells) and 65.0% routed (52,360 cells), and SLVT 5.6% placed and
5.8% routed. The drop analysis at 1.25 times reads the sign-off run's
activity and had not run on the restarted run.

hfc_top (top-r15)
-----------------

The routed top has no routing violation. The flow's final report read setup
-192.0 ps at SS and hold -7.1 ps. The threshold-voltage ECO made 348 setup
and 168 hold swaps on 590 cells, which left setup at -91.9 ps after 18
rounds, then swapped 87 clock cells for setup, most of them the first
buffers under the table's set-state gates, and 17 for hold: setup -57.1 ps,
hold -2.2 ps in its figures (cells R 85,070, L 154,263, SL 13,188). It took
from 03:02 to 03:31.

The routed slew step found one pin over its margin (``_54348_/B``, 370.8 ps
against 320 ps) and inserted its first buffer in a build. Its detailed route
stopped on a pin without access point (DRT-1231) after 14 minutes, as the
step allows for, and the second attempt, with those nets' wires taken up
too, routed again from 03:47.

The third attempt passed the point where the first two stopped, ended its
first iteration with 153 violations and stopped in its second on a third
untouched pin (``u_relay3.out_data[77]``, DRT-1231) at 04:32. The step gives
up after three attempts, so the top's final stage failed with no GDS, and
``make signoff`` ended there: 5 h 18 min 22 s of wall time, exit status 2,
with the top's sign-off not run ("top-final: FAIL, the top's sign-off does
not run"), the slice's sign-off failed by the stop above and the hand-off
failed for want of the top's views. Its peak resident memory was 35.9 GB.

The three attempts each rerouted the whole top for about 15 minutes before
a pin that the ECO had not touched lost its access point. The alternative
that the flow's notes give, taking up every wire and keeping the guides,
has not been tried.

The schedule and memory
-----------------------

The slice's sign-off run inside ``make signoff`` started beside the top's
detailed route, as in release 1.2. At three rows the top's detailed route
took 33.3 GB, and the slice's run built its gate-level benches with four
compilers of about 1.8 to 2.7 GB each beside its own 4.4 GB, which left
1.3 GB of the machine's 47 GB at 02:27. A guard started by hand for this
build stopped the slice's sign-off run at that point, so that the kernel
would not pick the top's detailed route. The slice's sign-off run was then
started again on three cores (``-j 3``) at 03:19, beside the top's final
stage, with its drop analysis to follow. The own checks of the slice that ran
before the stop (four-state on RTL and the routed netlist, scan shift,
utilization and SLVT) had passed and were not run again.

``mk/release.mk`` now runs the slice's sign-off and own checks after the
top's detailed route, beside the top's final stage and sign-off, with the
slice's sign-off run on ``SLICE_LATE_CORES`` = 2 cores. No ``make signoff``
has run that schedule.

Not run in this pass
--------------------

When this record was written the following had not run or not finished in
this build, and none of them has a three-row figure yet:

* the top's GDS and sign-off run, and with it SIGNOFF PASS or FAIL for the
  top;
* the slice's restarted sign-off run (its checks so far are listed above);
* flat timing across both levels in its four runs, the top's scan shift,
  four-state on the top's routed netlist, the drop analysis at 1.25 times
  on either level, the top's utilization, SLVT share and channel widths;
* the hand-off views and their checks.

The 5 h 18 min of ``make signoff`` are therefore not a full build's time;
the stage times above are one build's, on a shared machine.
