Release 1.1: clean build of commit 8ee7867 (runs slice-r16 and top-r13)
=======================================================================

Release 1.1 is commit 8ee7867, built by one ``make signoff NUM_CORES=10`` on
a fresh clone of that commit with an empty ``build/``, from 04:55 to 09:38 of
the day's clock (4 h 44 min of wall time, 1,969 min of user time). The run
ended with status 0: both levels give **SIGNOFF PASS** and every own check
of ``make signoff`` passes. The hand-off manifest in ``build/handoff`` names
commit 8ee7867 as clean; sign-off's ``--record`` rewrote
``runs/signoff.csv`` with the committed content, so the clone's working tree
stayed clean.

This build repeats the figures of the build of 39463ce (runs slice-r15 and
top-r12, runs/build_39463ce.rst), which was not a clean one: both routed
netlists (``6_final.v``) are byte for byte the same files, every figure of
both sign-off reports is the same except the run time of the RTL
simulation, the hand-off files have the same sizes, and the two layout
pictures drawn from this build's databases are the same files as those
committed. The databases and GDS files differ in their bytes, which the
comparison of their SHA-1 sums shows; their sizes and the netlists do not
differ.

Between 39463ce and 8ee7867 one stage input changed: ec44426 gave
``flow/scripts/eco_slew.tcl`` a buffer cell for a slice-driven net, so this
build, unlike a copy of the build of 39463ce, runs the top's final stage with
it. In this build the slew step found no pin over 310 ps and left the
database alone, as in top-r12, so ec44426's change was not exercised here;
trial top-e15 exercised it (runs/vt_eco.rst).

Stage times
-----------

From the ORFS logs of this build (elapsed time, peak memory).

.. list-table::
   :header-rows: 1

   * - Stage
     - slice (10 threads)
     - top (4 threads up to global route, then 10)
   * - synthesis
     - 55 s
     - 123 s
   * - floorplan, placement
     - 47 s, 194 s
     - 63 s, 475 s
   * - clock tree
     - 650 s
     - 502 s
   * - global route with repair
     - 423 s
     - 1,688 s
   * - detailed route, to no violations
     - 2 h 05 min (18.8 GB at its peak)
     - 55 min (29.6 GB at its peak)
   * - final stage (report, ECO, report, GDS)
     - done at 07:26
     - done at 08:33 (final report 369 s, 4.8 GB)

The top's flow up to its global route ran on 4 threads beside the slice's
clock tree, global route and detailed route, and was done at 06:06; the
top's detailed route started when the slice's views were written (07:29).
The slice's sign-off and own checks ran beside the top's detailed route
(sign-off done at 07:52, own checks at 08:04); the top's sign-off ran from
the end of its final stage to 09:16, its own checks and the hand-off to
09:38.

The slice's detailed route went 14,865, 2,795, 2,199, 240, 93, 62, 45, 45
violations over its first eight iterations and cleared the last 45 in its
stubborn-tile iterations. The top's went 32,197, 6,247, 4,483, 116, 4, 0,
as in top-r12.

hfc_slice (slice-r16): SIGNOFF PASS
-----------------------------------

27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record
have nothing to judge. Setup +2.3 ps at SS, hold +4.0 ps at FF (+18.4 ps at
SS, +8.1 ps at TT), clock slew 31.1 ps, 57.08 mW with its SRAMs
(estimate), mutants 30 of 30 and 20 of 20. The slice's own checks pass:
four-state on RTL and the routed netlist, scan shift through 8 chains
(9,700 flops, 2,490 shift cycles), drop at 1.25 times peak VDD 0.871% and
VSS 1.032% (1.375% allowed; estimates), utilization 53.9% placed and 63.0%
routed, SLVT 5.0% placed and 6.2% routed.

hfc_top (top-r13): SIGNOFF PASS
-------------------------------

28 checks pass, levels included; lock, frozen, antenna, rebuilt, faults and
record have nothing to judge. The figures are top-r12's
(runs/build_39463ce.rst): setup +6.2 ps at SS, hold +4.4 ps at FF, data
slew 270.5 ps, clock slew 47.8 ps at TT, port skew 24.8 ps at SS, IR 0.966%
and 1.050%, 318.9 mW with its slices (estimate), 43,620 cells after
synthesis, mutants 27 of 30 and 19 of 20.

The top's own checks pass:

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
       +3.5 ps (inside ``u_slice1``; +6.2 ps inside the top), hold +10.6 ps
       (``u_slice3`` into the top; +22.8 ps inside the top). FF ``func``:
       setup +210.3 ps, hold +4.4 ps. ``shift``: setup +599.6 and +717.4
       ps, hold as ``func``.
   * - drop at 1.25 times peak power (``scripts/ir_routed.tcl``)
     - VDD 0.778%, VSS 0.849% (1.625% allowed), estimates
   * - plain channels between slices
     - 0 um in all four (10 um allowed)
   * - utilization, SLVT share (``build/figures/hfc_top.rpt``)
     - 20.1% routed (71,783 cells), SLVT 6.1%

What this build did not exercise
--------------------------------

* The routed slew step's buffer insertion and its retries (``eco_slew.tcl``
  with the DRT-1231 ripup) did nothing here, because no pin came within its
  10 ps margin. They were run once, in trial top-e15 with the margin raised
  to 100 ps, where the third attempt routed clean.
* The ECO route of that step reroutes the whole database each attempt, about
  15 minutes and 27 GB at the top; a cheaper retry was not written.
