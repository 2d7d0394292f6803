Build time of the three-row design
==================================

A clean ``make signoff`` of the three-row design must end well inside a
session. This record collects what the first three-row runs and the release
1.2 build show about it. No three-row level has been routed, so the total is
an estimate.

Where the time goes
-------------------

In the release 1.2 build (runs/build_6970db6.rst, 4 h 01 min to the point
where its top sign-off run stopped) the critical path is the slice's flow to
global route (24 min), its detailed route (2 h 10 min), its final stage and
views (4 min), the top's detailed route (60 min) and final stage (7 min), and
the top's sign-off (about 43 min in release 1.1). The top's flow up to its
global route runs beside the slice's detailed route and is not on it.

The slice's detailed route is the long pole, and its own log shows why more
threads would shorten it only in part. Its first four iterations ran on about
9.5 of their 10 threads (68 min), but iterations 5 to 7, on guide tiles, ran
on one thread: 15 min 48 s, 11 min 30 s and 9 min 41 s of wall time against
16 min 35 s, 11 min 50 s and 9 min 42 s of CPU time (release 1.1's log, run
slice-r16). Those 37 minutes do not shrink with threads.

Threads and results
-------------------

A stage's result must not depend on its thread count, or a faster build would
change the design. The flow's ``gcd`` example for this platform was taken
through detailed route on 2 and on 4 threads, and the DEF written from each
stage's database (placement, clock tree, global route, detailed route) was the
same file in both, apart from its date. That is one small design, so it shows
no more than that the stages hold their results across thread counts there.

Three-row stage times
---------------------

.. list-table:: Three-row slice stages, 4 threads, on a machine shared with the release build
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis, floorplan
     - 67 s, 56 s
     -
   * - placement (slice-p10)
     - 249 s
     - 1.4 GB
   * - clock tree (slice-g1)
     - 267 s
     - 1.7 GB
   * - global route with repair (slice-g1)
     - 688 s
     - 2.3 GB

Run slice-g1 took the placed slice of slice-p10 (``CM_ROWS=3`` on the command
line, before the RTL default moved to three) through the clock tree and global
route. Global route ended with no overflow (32.6% of the routing resource
used), and its repair left no setup violation and inserted 175 hold buffers.
The top's floorplan and placement (top-place-k) took 64 s and about 450 s.

Estimate and plan
-----------------

The three-row slice places 16% more cells than the two-row one. Scaled by that
share, its detailed route would take about 2 h 30 min on 10 threads, and a
clean build about 5 h 10 min, above the five hours that a session allows for
it. What can move without changing a result:

* The slice's detailed route on 14 threads instead of 10 would shorten its
  parallel iterations by up to a quarter (about 20 minutes), if the route is
  the same on 14 threads as on 10. That is to be shown on the three-row slice
  itself before a release build relies on it.
* The top's sign-off run and its own checks already run side by side; flat
  timing and the hand-off follow the sign-off run, because beside it they ran
  the machine out of memory (runs/build_6970db6.rst).
* The release runs of both levels (``signoff run --release``) follow
  ``make signoff`` and take about 25 and 45 minutes; the slice's can run during
  the top's final stage and sign-off only while the top's detailed route
  (30 GB) is not running.

Measured: the first clean build
-------------------------------

The clean build of commit f265b0e (runs/build_f265b0e.rst) replaced the
estimate with one build's times, on 10 threads as before:

* The slice's flow to global route took 20 minutes, its detailed route
  2 h 01 min 51 s (22.8 GB), 8 minutes less than release 1.2's two-row
  route, and its final stage and views 11 minutes.
* The top's flow up to global route ran beside it on 4 threads and took
  1 h 41 min (23:36 to 01:17), of which global route with repair 1 h 14 min; it did not
  hold up the top's detailed route.
* The top's detailed route took 1 h 18 min 14 s at 35.0 GB, against 60 min
  and 30.3 GB at two rows, and its final stage from 03:02: the ECO took 29 minutes, and the
  routed slew step's detailed route stopped twice on untouched pins
  without access point (DRT-1231), about 15 minutes each, and a third
  time in its third attempt at 04:32, which failed the top's final stage.
  ``make signoff`` ended there after 5 h 18 min 22 s with exit status 2.
* The slice's sign-off run took more than an hour on three cores, most of
  it in four gate-level builds of the top testbench around the slice, each
  about 45 minutes at this commit. The testbench split of commit 4c0f615
  cuts such a build's compile to about 4 minutes, so a build of the head
  should spend far less there; that has not been measured in a build.

The slice's sign-off run beside the top's detailed route did not fit in
memory at three rows (33 GB for the route, about 13 GB for the sign-off run
with its four gate-level builds), so ``mk/release.mk`` now runs it after the
route, beside the top's final stage and sign-off.
