Release 1.2: clean build of commit 6970db6 (runs slice-r17 and top-r14)
=======================================================================

Release 1.2 is commit 6970db6, built by one ``make signoff NUM_CORES=10`` on
a fresh clone of that commit with an empty ``build/``, from 16:48 to 20:50 of
the day's clock (4 h 01 min of wall time, exit status 2), then ``signoff run
signoff/NAME.toml --release`` on each level in the same clone. The machine
was shared with other work throughout, which slowed both detailed routes by
about 5 minutes against release 1.1.

The layout did not change: both routed netlists (``6_final.v``) are byte for
byte those of release 1.1 (runs slice-r16 and top-r13), and so are the
slice's abstract LEF and its SS, TT and FF Liberty models. No layout input
changed between the two releases. The stage inputs that did change (removed
options, comments, and the flow's own drop analysis in the final report) left
every routed result as it was.

The ``make signoff`` run did not end clean. Its top sign-off run was stopped
by the kernel for lack of memory at 20:38, 3 minutes in, while the two flat
timing sessions, the hand-off, the slice's release run and two function-check
runs of other work ran beside it (``Out of memory: Killed process 5991 (python3) ... anon-rss:10614348kB``).
The drop analysis at 1.25 times, which reads that run's report, then failed
with ``no sign-off report``. Every other step of ``make signoff`` passed. The
release run of the top, a full sign-off run of the same build, gives the top's
sign-off figures below, and the drop analysis was run again against it.
Commit f65c8f7 moves flat timing and the hand-off after the top's sign-off
run, so that they no longer share memory with it.

Stage times
-----------

From the ORFS logs of this build (elapsed time, peak memory).

.. list-table::
   :header-rows: 1

   * - Stage
     - slice (10 threads)
     - top (4 threads up to global route, then 10)
   * - synthesis
     - 52 s
     - 83 s
   * - placement (global, resize, detailed)
     - 115 s, 24 s, 58 s
     - 427 s, 33 s, 93 s
   * - clock tree
     - 729 s
     - 566 s
   * - global route with repair
     - 406 s
     - 2,050 s
   * - detailed route, to no violations
     - 2 h 10 min (19.3 GB at its peak)
     - 60 min (30.3 GB at its peak)
   * - final stage (report, ECO, report, GDS)
     - done at 19:26
     - done at 20:34

The top's flow up to its global route ran beside the slice's detailed route
and was done at 18:09. The slice's detailed route went 14,865, 2,795, 2,199,
240, 93, 62, 45, 45 violations over its first eight iterations and cleared
the last 45 in its stubborn-tile iterations; the top's went 32,197, 6,247,
4,483, 116, 4, 0. Both sequences are release 1.1's. The slice's iterations 5
to 7, on guide tiles, used one thread for 37 minutes of its 2 h 10 min. The
whole ``make signoff`` peaked at 30.3 GB in the top's detailed route.

hfc_slice (slice-r17): SIGNOFF PASS
-----------------------------------

The sign-off run of ``make signoff`` passed 27 checks (record, lock, frozen,
antenna, rebuilt, levels and faults had nothing to judge), and the release run
passed 28, the record check included. Setup +2.3 ps at SS, hold +4.0 ps at
FF, 57.08 mW with its SRAMs (estimate), as in slice-r16. The slice's own
checks pass: four-state on RTL and the routed netlist, scan shift through 8
chains (9,700 flops, 2,490 shift cycles), utilization 53.9% placed and 63.0%
routed, SLVT 5.0% placed and 6.2% routed, and the drop at 1.25 times peak
power counted as sign-off counts it: 71.62 mW at peak, VDD 0.681% and VSS
0.765% (1.375% allowed; estimates).

hfc_top (top-r14)
-----------------

The top's sign-off run inside ``make signoff`` was stopped (above). The
release run on the same build gave **SIGNOFF PASS**: 29 checks pass, levels
and record included (lock, frozen, antenna, rebuilt and faults had nothing to
judge). Setup +6.2 ps at SS, hold +4.4 ps at FF, clock slew 47.8 ps, IR drop
1.050% at peak, 318.85 mW with its slices (estimate), 48,514 cells after
synthesis, mutants 27 of 30 and 19 of 20, coverage 100% of lines and 98.8% of
branches, as in top-r13.

The top's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - four-state on the routed netlist
     - pass, no control output unknown in 200 cycles after reset
   * - scan shift, routed netlists of the top and slices
     - pass: 40 chains, 50,962 flops, 3,514 shift cycles
   * - flat timing (``build/flat``)
     - pass in all four runs, no endpoint unconstrained. SS ``func``: setup
       +3.5 ps (inside ``u_slice1``), hold +10.6 ps (``u_slice3`` into the
       top). FF ``func``: setup +210.3 ps, hold +4.4 ps. ``shift``: setup
       +599.6 and +717.4 ps, hold as ``func``.
   * - drop at 1.25 times peak power (``make top-ir``)
     - VDD 1.144%, VSS 1.237% at 475.6 mW (1.625% allowed), estimates; run
       again after the release run, with ``build/signoff/hfc_top`` pointing
       at that run's folder, since the drop analysis reads the sign-off run's
       simulated activity and checks its database
   * - plain channels between slices
     - 0 um in all four (10 um allowed)
   * - utilization, SLVT share
     - 20.1% routed (71,783 cells), SLVT 6.1%

Hand-off
--------

``make handoff`` passed inside ``make signoff``, and its manifest names commit
6970db6 as clean. Both timing models of the top, read alone in ``sta``, give
the earliest and latest ``clk`` and ``pclk`` arrivals of the routed database
within 0.5 ps (8 clock tree paths at each corner); at FF the earliest ``clk``
sink is now a slice's clock pin at 138.6 ps. The netlists read with their SPEF
in a plain session leave 734 drivers of the slice and 1,028 of the top
unannotated, every one in a class that carries no timing (outputs of clock
tree load cells, unread input ports, unread slice and SRAM outputs), and none
partly annotated. The top's mean clock arrivals without a driver are 528.0 ps
(SS) and 331.8 ps (FF) for ``clk``, as in release 1.1.

What this build did not exercise
--------------------------------

* The routed slew step found no pin within its margin and left the database
  alone (``eco_slew.buffers`` is 0), as in release 1.1.
* The ``make signoff`` run's own top sign-off run did not complete (above),
  so ``runs/signoff.csv`` was not rewritten for the top; the release run's
  record check compared its figures with the committed file instead.
