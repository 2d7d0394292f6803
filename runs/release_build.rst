Release build of commit 288dfdc (runs slice-r11 and top-r8)
===========================================================

Release 1.0 is to be made from one ``make signoff NUM_CORES=8`` on a fresh
clone of one commit with an empty ``build/``. This build ran from commit
288dfdc, started at 21:20. The slice, its views, its sign-off and its own
checks completed. The top (run top-r8) routed clean, and its sign-off was still running
when the session ended, so the build has no final verdict and no hand-off.

Slice (run slice-r11)
---------------------

.. list-table:: Stage times, 8 threads, with trials of up to 8 more threads beside it
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement
     - 77 s, 66 s, 238 s
   * - clock tree (with ``clock_finish.tcl``)
     - 803 s
   * - global route and repair (35% slew margin)
     - 501 s
   * - detailed route, to no violations
     - 12,204 s (3 h 23 min, 19.3 GB at its peak)
   * - final report and GDS; views, one corner a session
     - 148 s; 72 s

Detailed routing took 17,584 violations after its first iteration, 2,359 after
its third and 11 from its seventh, and cleared the last in its stubborn-tile
iterations.

The slice's sign-off gives FAIL: 23 checks pass, and two fail on items that
its pending list did not hold. The IR row of the pending list was stale,
because the drop now passes. Hold at FF misses by 2.4 ps on nine SRAM data
inputs, a class that had passed at slice-r10. Setup, clocks and electrical
are OPEN on their rows.

.. list-table:: Sign-off of hfc_slice, run slice-r11
   :header-rows: 1

   * - Item
     - slice-r10
     - slice-r11
   * - setup, SS
     - -29.1 ps, 62 endpoints
     - -16.3 ps, 17 endpoints (``rs[1].u_row.index_s3[2]`` to ``word_s4[60]``)
   * - hold, FF
     - met
     - -2.4 ps, 9 endpoints (``buffer_data[57]`` into its SRAM's
       ``wd_in[57]``)
   * - data slew
     - 93 pins, up to 0.447 ns
     - 22 pins, up to 0.329 ns
   * - clock slew, TT
     - 149.0 ps, 45 pins
     - 67.6 ps, 14 pins
   * - port skew, SS (TT, FF)
     - 43.2 ps, 19 registers
     - 53.0 ps, 104 registers (41.4 and 35.3 ps, pass)
   * - drop at peak, VDD and VSS
     - 0.595% (r9) and 1.310%
     - 0.624% and 0.677%
   * - power at peak (sign-off)
     - 57.2 mW (r9)
     - 57.11 mW
   * - DRC, LVS, routing, equivalence, bench, coverage, mutants, gate-level
       simulation (24 runs), crossings, structure, SDC
     - pass
     - pass

The project's own checks on the same build all pass: four-state on RTL and on
the slice's netlist, scan shift through 8 chains of 1,212 or 1,213 flops (9,700
in all, 2,490 shift cycles), the drop at 1.25 times peak power (VDD 0.849%,
VSS 0.944% against 1.375%), placed utilization 53.9% (routed 63.1%) and an
SLVT share of 6.1%.

Three changes gave these figures. Setup and clock slew improved with the leaf
regrouping after the tree (runs/slice_clock_skew.rst). Data slew improved with
the 35% margin at global route. The drop fell with the M5 straps moved three
tracks east, so that the VSS rails of the west update channel cross two straps
where they crossed one (``flow/hfc_slice/pdn.tcl``). Port skew grew, because
the regrouping moved the mean of the registers and left the pin-edge key
registers early at SS. The hold miss lies on the SRAMs' write data, whose 55 ps
of input hold rests on the SRAM's typical-only model.

Top (run top-r8), to global route
---------------------------------

The top was built against slice-r11's views from synthesis on. Its global
route repair took 1,917 s and ended without overflow, with TNS -9.3 ns on the
global route's parasitics. On placement estimates (``flow/scripts/timing.tcl``
at ``5_1_grt``, SS) it reads:

.. list-table:: top-r8 at global route, SS, placement estimates
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, TNS
     - -81.2 ps, -51.5 ns
   * - worst path
     - ``u_queue.count[4]`` into the set-state register
       ``u_table.u_state.set[201].victim[1]``, launched at 779.5 ps and
       captured at 550.4 ps of clock arrival, through the queue-full
       broadcast to all 256 sets
   * - descriptor inputs
     - ``u_port1``'s gate enable -44.7 ps, ``u_port3``'s -17.6 ps
   * - hold
     - +5.0 ps

The set-state registers are clocked 229 ps before the queue's counter on the
worst path. The port inputs are those that commit 2ddfee7 places at their pins
(trial top-t19), and the core reset, which commit 62885d3 distributes, is not
among the worst paths of this run.

Top (run top-r8), routed
------------------------

Detailed routing took 1 h 14 min on 8 threads (29.2 GB at its peak) from
33,894 violations after its first iteration to none, with the keep-out along
the slice edges in place: the M3 violation of top-r6 did not return in the
router's count. Sign-off results that had arrived:

.. list-table:: Sign-off of hfc_top, run top-r8 (partial)
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -101.4 ps at SS on 727 of 26,733 endpoints
       (``u_table.issue_set[1]`` into ``u_table.u_state.row_state[105]``);
       hold -3.0 ps at FF on 8 endpoints (``u_forest.tree[4]``'s SRAM
       ``we_in``); every other item passes
   * - clocks
     - port skew 47.9 ps at SS on 2 of 614 port registers
       (``u_port2.out_valid``); clock slew passes
   * - electrical
     - pass (67 slew pins at top-r6)
   * - size
     - pass: the cell count is within the 42,000 limit
   * - macros
     - pass: the database holds the routed slice's abstract
   * - crossings
     - fail: 32 unlisted crossings from ``scan_in`` into the slices' scan
       inputs in ``func``, where the scan ports carry no setup check; the
       entry is now in ``signoff/hfc_top.toml``
   * - ir
     - pass at the 1.3% share
   * - routing, DRC
     - pass: the M3 violation of top-r6 at the slice edge is gone
   * - mutants
     - pass
   * - design, structure, grid, equiv, parasitics, corners, lvs, bench,
       coverage, exceptions, constrained, sdc, gatesim (24 runs), power, rtl
     - pass

The pending rows of the top are at these figures, and those for size,
electrical slew, clock slew and the slice abstract are removed, since they
pass. Flat timing, the top's own checks and the hand-off did not run before
the session ended.
