Build of commit bf16872 (runs slice-r14 and top-r11)
====================================================

``make signoff NUM_CORES=10`` on a fresh clone of commit bf16872 with an
empty ``build/``, started at 16:56 of the day's clock. Against the build of
commit 986e7a0 (runs/build_986e7a0.rst) the commit adds the ECO's port skew
step (1853fb3), its clock-side setup step (b0050a6), a setup margin of 6 ps
in the top's ECO, and an empty pending list.

The slice's flow up to its final report repeated slice-r13 exactly: the same
detailed-route iterations (14,865, 2,795, 2,199, ... 93, 62 violations) and
the same ECO input (setup -12.44 ps, hold +2.43 ps). The top's flow up to
global route repeated top-r10's too (-22.62 ps ahead of repair, +10.61 ps
after it).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - slice synthesis to placement
     - 5 minutes (16:56 to 17:01)
   * - slice tree, global route with its repair
     - 11 and 7 minutes
   * - slice detailed route
     - 2 h 06 min (17:20 to 19:26)
   * - slice final report, ECO, final report again, GDS and views
     - 6 minutes
   * - slice sign-off
     - 30 minutes (19:32 to 20:02)
   * - top, beside the slice's detailed route on 4 threads, up to its global
       route
     - 43 minutes (17:20 to 18:03): tree 8 minutes, global route with its
       repair 22 minutes (repair 709 s)
   * - top detailed route
     - about 59 minutes (19:33 to 20:32), to no violations
   * - top final report, ECO, final report again, GDS
     - 14 minutes
   * - top sign-off
     - 44 minutes (20:46 to 21:30)

hfc_slice (slice-r14): SIGNOFF PASS
-----------------------------------

The ECO read setup -12.44 ps and hold +2.43 ps on the final extraction. Its
port skew step made the four leaf buffers of ``u_config``'s request gate R
(32.6 ps by its measure), its data step made 7 cells faster, and its
clock-side setup step made the two leaf buffers of ``rs[1]``'s update gate
that clock ``word_s4[27]`` and ``[60]`` R: setup +2.28 ps. These are the
swaps of run slice-e7 (runs/vt_eco.rst).

Sign-off gives **SIGNOFF PASS** on ``hfc_slice``: 27 checks pass, and lock,
frozen, antenna, rebuilt, levels, faults and record have nothing to judge
(no lock folder in the build, no frozen netlist, no antenna rule in the
platform, no rebuild, no level below, no fault list, no ``--record``).

.. list-table:: Sign-off and own checks of slice-r14
   :header-rows: 1

   * - Check
     - Figure
   * - setup at SS
     - +2.3 ps, ``epoch_pipe[3]`` into ``rs[1].u_row.word_s4[18]``
   * - hold at FF, ``func`` and ``shift``
     - +4.0 ps, ``scan_in[0]`` into a seed word's scan input
   * - port skew at SS, TT, FF
     - 28.8, 23.7, 21.4 ps (42 ps allowed), ``u_config.address[2]`` early
   * - clock slew at TT
     - 31.1 ps (60 ps allowed)
   * - data slew at SS, TT, FF
     - 268.6, 258.2, 265.0 ps at most (320 ps allowed)
   * - IR drop at peak
     - VDD 0.641%, VSS 0.740% (1.1% allowed)
   * - power, sign-off workload at SS
     - 57.08 mW (estimate: typical-only SRAM model)
   * - mutants
     - 30 of 30, control 20 of 20
   * - coverage
     - lines 100% (265), branches 96.9% (93 of 96)
   * - DRC, LVS, routing, equivalence, bench, gate-level runs, crossings,
       structure, constraints, electrical, macros, grid, corners, parasitics,
       exceptions, goals
     - pass
   * - four-state, RTL and routed netlist
     - pass, no control output unknown in 200 cycles after reset
   * - scan shift, routed netlist
     - pass, 8 chains
   * - drop at 1.25 times peak power (``scripts/ir_routed.tcl``)
     - VDD 0.871%, VSS 1.032% (1.375% allowed), estimates
   * - utilization, SLVT share (``build/figures/hfc_slice.rpt``)
     - 53.9% placed (56% target), 63.0% routed; SLVT 5.0% of 38,050 cells
       placed, 6.2% of 43,975 routed

hfc_top (top-r11): FAIL on hold and data slew
---------------------------------------------

Against slice-r14's views. The top's detailed route repeated top-r10's (33,783
violations after the first iteration, then 7,075, 5,187, 268, 21, 6, 6 and
0), and its ECO met the same database: setup -66.98 ps and hold -18.29 ps
under the flow's constraints. With the top's setup margin of 6 ps it made 269
cells faster (+6.16 ps) and 2 slower.

Sign-off: 26 checks pass; FAIL on slack (hold) and electrical (data slew).
The levels check passes now that the slice is signed off.

.. list-table:: Sign-off of top-r11
   :header-rows: 1

   * - Check
     - Figure
   * - setup at SS
     - +5.3 ps, ``desc0_data[114]`` into ``u_port0.out_data[114]`` (the input
       port path of top-r10 passes: the ECO's 6 ps margin)
   * - hold, ``func`` and ``shift``
     - -6.4, -6.4, -7.4 ps at SS, TT, FF on 2 endpoints, ``scan_in[35]`` and
       ``[36]`` into ``u_queue.entry[1].value[32]`` and ``[34]/SI`` (FAIL)
   * - data slew at SS
     - 345.9 ps on ``place17343/A`` against 320 ps (FAIL)
   * - clock slew at TT, port skew at SS
     - 47.1 ps, 27.4 ps
   * - IR drop at peak
     - VDD 0.966%, VSS 1.050% (1.3% allowed)
   * - power, sign-off workload at SS
     - 318.8 mW with its slices (estimate)
   * - mutants
     - 27 of 30, control 19 of 20
   * - coverage
     - lines 100% (669), branches 98.8% (238 of 241)
   * - DRC, LVS, routing, equivalence, bench, gate-level runs, crossings,
       structure, constraints, clocks, macros, grid, corners, parasitics,
       exceptions, size, levels, goals
     - pass
   * - four-state on the routed netlist, scan trace
     - pass; 50,962 flops on 40 chains

The top's own checks, after its sign-off (``make signoff`` then wrote the
hand-off in ``build/handoff`` and stopped with an error, from the top's
sign-off and flat timing):

.. list-table:: Own checks of top-r11
   :header-rows: 1

   * - Check
     - Figure
   * - scan shift, routed netlists of the top and slices
     - pass: 40 chains, 50,962 flops, 3,514 shift cycles (Verilator build
       413 s)
   * - flat timing, both levels' netlists and extractions (``build/flat``)
     - FAIL on hold. Setup: SS ``func`` +3.5 ps (worst inside ``u_slice1``),
       FF ``func`` +207.4 ps, shift +542.2 and +717.0 ps. Hold: -6.5 ps on 9
       endpoints at SS and -7.7 ps on 3 at FF, in ``func`` and ``shift``
       alike: the two ``scan_in`` paths inside the top, and the promotion
       data of ``u_slice3`` into ``link[3].u_skid.spare_data`` (-6.4 ps on
       ``[222]``, -5.5 ps on ``[167]``, -3.4 ps on ``[215]`` at SS), which
       sign-off, reading the slice's Liberty view, passes. No endpoint is
       unconstrained.
   * - drop at 1.25 times peak power (``scripts/ir_routed.tcl``)
     - VDD 0.778%, VSS 0.849% (1.625% allowed), estimates; 250.8 mW at peak
       with each slice at slice-r14's 47.1 mW
   * - plain channels between slices
     - 0 um in all four (10 um allowed)
   * - utilization, SLVT share (``build/figures/hfc_top.rpt``)
     - 19.7% routed (70,806 cells), SLVT 6.0%

The ECO's clock-side hold step of commit 6c1fc84 makes the leaf buffers of
``link[3]``'s spare-entry gate SL (run top-e11); what that does to the flat
hold figures across the slice edge has not been measured.

After the build, on the same routed database
--------------------------------------------

The top's route in this build is top-r10's, so the ECO trials on top-r10's
database (runs top-e6 to top-e11, runs/vt_eco.rst) apply to it as they
stand. With the ECO of commit 6c1fc84, sign-off's slack and clock checks
pass (setup +6.1 ps, hold +0.8 ps, run top-e11), and the data slew of
``place17343/A`` (330.3 ps) is the top's one miss. Commit 90bf828 changes
the repair at global route for both classes; it has not been through a full
build. A buffer on the routed wire (run top-e12) did not finish its route.

Pictures
--------

``runs/hfc_slice_route.png`` and ``runs/hfc_top_route.png`` are drawn from
this build's final databases (slice-r14, top-r11) by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py`` (the rules of
``make runs/hfc_slice_route.png`` and ``make runs/hfc_top_route.png``).
