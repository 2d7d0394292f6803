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
