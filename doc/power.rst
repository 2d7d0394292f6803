Power and IR drop
=================

The block draws its peak power in the sustained workload, with all four ports
at minimum-size line rate and the forest scoring back to back. The
specification limits the static IR drop to 3% per rail at 1.25 times that
power. The drops of the slice and the top add, so the limit is shared between
them.

The hand-off's power analysis is the project's own static analysis at 1.25
times peak power, ``scripts/ir_routed.tcl``, run on the routed database of
each level with its extracted SPEF and the activity of the workload run. Its
figures below come from runs slice-r12 and top-r9, the ``make signoff`` of
release 1.0 at commit 31ed800. Every figure that includes SRAM power rests on
the SRAMs' typical-only Liberty models and on the given macro floors, and is
an estimate.

Limits
------

Each level's limit is its sign-off share (``ir_drop_pct`` in
``signoff/NAME.limits.toml``) times 1.25. A level fails when the worst drop on
either rail lies above its limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed from
     - Share at peak
     - Limit at 1.25 x peak
   * - ``hfc_slice``
     - the top's M7 straps, at its M6 pins
     - 1.1% (6.93 mV)
     - 1.375% (8.66 mV)
   * - ``hfc_top``
     - the bumps, on M9
     - 1.3% (8.19 mV)
     - 1.625% (10.24 mV)

Workload activity
-----------------

The activity comes from the testbench's ``workload`` run (``+test=workload
+seed=1``), built with Verilator and the bench module ``tb/hfc_port_dump.v``.
The dump holds only the input ports of ``hfc_top`` and of the slice instance
``u_slice0``, which ``tb/hfc_port_dump.vlt`` selects. The window is the
stimulus playback, during which the bench holds its free-running timestamp
(``timestamp_free`` low). It covers 3,000 cycles of 840 ps (2,519.9 ns) with a
descriptor on every port every second cycle, the APB status reads that run
alongside, and the table and forest work that the promotions cause. A run
whose bench does not pass gives no activity.

``scripts/port_activity.tcl`` turns the dump into one line a port bit, with
its activity in transitions per 840 ps and its duty as the share of the
window at 1. These lines are given to ``set_power_activity -input_ports``.
Clock ports are left out, because sta gives every clock source two
transitions a period of its SDC clock. A bit that is unknown for more than
half the window counts as held at 0. The activity of every other net is
propagated by sta from the ports and the registers, through the Liberty
functions of the cells.

.. list-table:: Input activity of the workload run used by slice-r12 and top-r9
   :header-rows: 1

   * - Level
     - Input ports with activity
     - Mean transitions a period
     - Clocks from the SDC
   * - ``hfc_slice`` (``u_slice0``)
     - 219
     - 0.145
     - ``clk``
   * - ``hfc_top``
     - 643
     - 0.189
     - ``clk``, ``pclk``

Note that ``set_power_activity -activity`` counts per period of the fastest
clock whatever ``-clock`` names, so the script stops when the file's period
is not that of ``clk``.

Instance power
--------------

Power is taken at SS and 0.63 V (``[power] corner``), with the platform's
Liberty of that corner, the SRAM Liberty and, at the top, the slice's timing
model. The routed database is read with its own SPEF and a propagated clock,
and the SDC is the functional mode's.

.. list-table::
   :header-rows: 1

   * - Instance
     - Counted with
   * - standard cell
     - its power from sta with the workload activity
   * - SRAM macro
     - its power from sta, but at least the floor in ``[power] macro_mw`` of
       ``signoff/NAME.toml``
   * - ``hfc_slice`` (top only)
     - the peak power in the slice's own report

The floors are 3 mW a 256x64, 6 mW a 256x256 and 2 mW a 256x32 at 1.19 GHz.
Every figure is then multiplied by 1.25. The drop analysis adds a power given
with ``set_pdnsim_inst_power`` to the instance's own power from sta, so each
instance is given the difference to its target. For the same reason the
``Total power`` line that the analysis prints shows only these differences,
and the report's power table is the one to read.

Supply points
-------------

The top is fed at the bumps of ``signoff/hfc_top.bumps.toml``, which
``scripts/bumps.tcl`` generates from the top's floorplan database. The die
of 437.778 x 367.200 um at ``CM_ROWS`` = 3 takes 9 x 8 bumps at 50 um pitch,
centred on the die, with 16 um pads. The south-west bump is VDD at
(18.889, 8.600) um, and VDD and VSS alternate along every row and column,
which gives 36 bumps of each rail. Each pad feeds the M9 straps of its own
rail that pass under it, at three points along each strap. These are 282 VDD
and 312 VSS source points, each a 0.2 um square on M9.

Above M7 the grid carries power only. The M8 and M9 straps are 2.0 um wide,
the deck's widest line, at a pitch of 6.048 um for each pair (three quarters
of the 8.064 um strap pitch of M7), which leaves 1.024 um between straps. Each
rail so takes a third of both layers, and a pad covers two or three straps of
its rail.

The slice has no bumps. In the top its M6 supply pins are fed through V6 vias
where the top's M7 straps cross them. Those straps lie on an 8.064 um pitch
with a VSS strap 1.0 um from the west edge of every slice and a VDD strap half
a pitch further, and every slice origin lies on that pitch
(``flow/hfc_top/pdn.tcl`` and ``flow/hfc_top/outline.tcl``). The slice
analysis is fed at exactly these crossings on its own M6 pins, 544 VDD and 561
VSS points, so its drop includes the run along M6 between two straps. Where a
crossing holds no node of the grid, the analysis takes the nearest M6 node.
Sign-off instead feeds the slice over the whole of its pins.

M8 and M9 have no resistance in the platform, so the script gives them the
extraction rules' sheet values, as ``flow/hfc_top/final_report.tcl`` does.

Results
-------

Both levels were analysed on the routed databases of release 1.0, slice at
run slice-r12 and top at run top-r9, with the workload run of the same build.
The figures are estimates, because the SRAM powers rest on typical-only
models and floors.

.. list-table:: Power by group, mW (runs slice-r12 and top-r9, estimates)
   :header-rows: 1

   * - Level
     - Group
     - Count
     - From sta
     - Peak
     - 1.25 x peak
   * - ``hfc_slice``
     - standard cells
     - 41,791
     - 20.553
     - 20.553
     - 25.691
   * - ``hfc_slice``
     - ``fakeram_256x64`` (floor 3 mW each)
     - 8
     - 26.797
     - 26.797
     - 33.497
   * - ``hfc_slice``
     - total
     -
     -
     - 47.350
     - 59.187
   * - ``hfc_top``
     - standard cells
     - 62,918
     - 12.108
     - 12.108
     - 15.135
   * - ``hfc_top``
     - ``fakeram7_256x256`` (floor 6 mW each)
     - 4
     - 13.325
     - 24.000
     - 30.000
   * - ``hfc_top``
     - ``fakeram7_256x32`` (floor 2 mW each)
     - 8
     - 26.652
     - 26.652
     - 33.315
   * - ``hfc_top``
     - ``hfc_slice``, at the slice's peak
     - 4
     - 0
     - 189.400
     - 236.750
   * - ``hfc_top``
     - total, the whole block
     -
     -
     - 252.160
     - 315.199

Taps and fill draw nothing. The 256x64 and 256x32 macros are above their
floors in sta (3.35 and 3.33 mW each), and the 256x256 macros are below theirs
(3.33 mW each) and count with 6 mW. Of the standard cells, ``report_power``
gives the slice 5.67 mW in sequential cells, 6.97 mW in combinational cells
and 7.91 mW in the clock network, and the top 2.56, 3.12 and 6.42 mW.

.. list-table:: Static drop at 1.25 times peak power (runs slice-r12 and top-r9, estimates)
   :header-rows: 1

   * - Level
     - Rail
     - Worst
     - Average
     - Worst instance pin (um)
     - Limit
   * - ``hfc_slice``
     - VDD
     - 5.42 mV, 0.860%
     - 0.46 mV, 0.073%
     - ``clkbuf_0_cm[0].u_row.bank[1].u_bank.retired_clk/VDD`` at
       (41.4, 58.6)
     - 1.375%
   * - ``hfc_slice``
     - VSS
     - 5.21 mV, 0.827%
     - 0.46 mV, 0.072%
     - ``clkbuf_2_3_0_clk/VSS`` at (90.8, 58.9)
     - 1.375%
   * - ``hfc_top``
     - VDD
     - 5.73 mV, 0.910%
     - 1.58 mV, 0.251%
     - ``clkbuf_3_6_0_clk_tap/VDD`` at (232.0, 257.9)
     - 1.625%
   * - ``hfc_top``
     - VSS
     - 5.39 mV, 0.856%
     - 1.84 mV, 0.292%
     - ``u_forest.tree[0].u_tree.u_sram.u_ram/VSS`` at (243.4, 224.5)
     - 1.625%

Both levels lie within their limits on both rails, and both reports give the
verdict PASS. Against run slice-r11 of the earlier build (0.849% on VDD and
0.944% on VSS) the slice's VDD drop is nearly the same and its VSS drop is
lower.

The worst drop inside a slice adds to the top's drop at the slice's pins,
which is at most the top's worst. Their sum bounds the drop at any cell of the
die.

.. list-table:: Drop from the bumps to the slice cells at 1.25 times peak power (runs slice-r12 and top-r9, estimates)
   :header-rows: 1

   * - Rail
     - Top
     - Slice
     - Sum
     - Specification
   * - VDD
     - 0.910%
     - 0.860%
     - 1.770% (11.15 mV)
     - 3% (18.9 mV)
   * - VSS
     - 0.856%
     - 0.827%
     - 1.683% (10.60 mV)
     - 3% (18.9 mV)

The pictures show the worst drop in each small square of the die, from the
voltage files of runs slice-r12 and top-r9. Grey squares hold no cell pin,
such as the SRAMs in the slice and the four slices in the top, and blue dots
mark the source points. The colour scale ends at the level's limit.

.. image:: ../runs/hfc_slice_ir_map.png
   :alt: static drop of the slice on VDD and VSS at 1.25 times peak power, run slice-r12

.. image:: ../runs/hfc_top_ir_map.png
   :alt: static drop of the top on VDD and VSS at 1.25 times peak power, run top-r9

In the slice the drop lies in short spots along the update channels between
the SRAM columns and among the logic along the pin edge, on both rails. In
the top both rails drop most in the middle column, among the table and forest
SRAMs, and at the west end of the spine, farthest from the bumps.

Sign-off at peak power
~~~~~~~~~~~~~~~~~~~~~~

Sign-off measures the drop at the workload's own power, which it counts
otherwise than the analysis above. It finds 57.06 mW for the slice and
319.0 mW for the block at peak, against 47.35 and 252.16 mW, for three
reasons:

- It adds the ``[power] macro_mw`` figure to each SRAM's Liberty power, where
  the analysis takes the larger of the two as a floor.
- It counts each slice with the power of the slice's own sign-off run, where
  the analysis takes the peak power of the slice's own report. That run
  likewise adds 3 mW to the Liberty power of each 256x64.
- It takes the cells' activity from a gate-level simulation of the workload on
  the final netlist, where the analysis propagates the activity of the input
  ports through the cells with sta. Sign-off so counts less cell power.

.. list-table:: Peak power by group, mW (runs slice-r12 and top-r9, estimates)
   :header-rows: 1

   * - Group
     - Analysis
     - Sign-off
     - Difference
   * - four ``hfc_slice``
     - 189.40 (47.35 each)
     - 228.24 (57.06 each)
     - +38.84
   * - within one slice, its eight ``fakeram_256x64``
     - 26.80 (Liberty, above the 3 mW floor)
     - 50.69 (Liberty plus 3 mW each)
     - +23.89
   * - within one slice, its standard cells
     - 20.55
     - 6.37
     - -14.18
   * - eight ``fakeram7_256x32``
     - 26.65 (Liberty, above the 2 mW floor)
     - 42.71 (Liberty plus 2 mW each)
     - +16.06
   * - four ``fakeram7_256x256``
     - 24.00 (the 6 mW floor)
     - 37.49 (Liberty plus 6 mW each)
     - +13.49
   * - the top's standard cells
     - 12.11
     - 10.55
     - -1.55
   * - total
     - 252.16
     - 319.00
     - +66.84

The two also model the grid differently. Sign-off takes the kit's sheet
resistances whatever ``set_layer_rc`` says, and feeds each bump point as a
square of its strap's width, where the analysis uses the flow's layer values
and 0.2 um squares. Which of these makes the difference was not measured. At
nearly the same power (315.2 mW at 1.25 times in the analysis, 319.0 mW in
sign-off) the analysis read 0.910% and 0.856% on top-r9 where sign-off read
0.968% and 1.055%, so the analysis at 1.25 times reads less drop than sign-off
at peak, and the top's share is judged by sign-off.

.. list-table:: Sign-off drop at peak power (runs slice-r12 and top-r9, estimates)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share at peak
   * - ``hfc_slice``
     - 0.544% (3.43 mV), at
       ``clkbuf_0_cm[0].u_row.bank[1].u_bank.retired_clk``
     - 0.611% (3.85 mV), at ``clkbuf_2_3_0_clk``
     - 1.1%
   * - ``hfc_top``
     - 0.968% (6.10 mV), at ``u_forest.tree[6]``'s SRAM
     - 1.055% (6.65 mV), at ``u_forest.tree[0]``'s SRAM
     - 1.3%
   * - sum
     - 1.512% (9.53 mV)
     - 1.667% (10.50 mV)
     - 2.4%

Both levels lie below their shares on both rails. A static drop scales with
the current, and the specification's 3% at 1.25 times peak power is therefore
2.4% at peak. The sums stay 0.89% below it on VDD and 0.73% on VSS. With the
earlier grid (run top-r6) the top's sign-off drop was 1.504% on VDD and
1.592% on VSS, above its share.

Refreshing the figures
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make slice-ir``
     - the slice analysis, after the workload run and the slice's activity
   * - ``make top-ir``
     - the top analysis, which reads the slice's report, so
       ``make slice-ir`` runs first
   * - ``make ir-maps``
     - the two drop pictures in ``runs/`` from the voltage files of
       ``IR_MAP_SOURCE`` (default ``build/ir``) and the die of the DEF in
       ``IR_MAP_BUILD`` (default ``build``), with ``scripts/ir_map.py``
   * - ``make ir-rejects``
     - gives the script the bump map ``tests/cases/ir_bumps_no_vss.toml``,
       which feeds VDD only, and passes when the script refuses it

``build/ir/LEVEL/ir_routed.rpt`` holds the database, the parasitics, the
corner, the supply points, the activity file with its window and port counts,
the power table, the worst and average drop of each rail with the instance
pin that sees the worst, the limit and the verdict. The same folder holds
``power.rpt`` (``report_power``), the source files and each rail's voltage
file. The script exits with an error above the limit, and on a missing input,
a missing or foreign slice report, an input port without activity, a rail
without supply points or an analysis that prints no result.

``IR_STAGE`` (default ``6_final``) names the database. With
``IR_STAGE=3_place`` the placed database is read without SPEF, parasitics are
estimated from the placement and the clock is ideal, and the report says so.
A placed database gives estimates only, since its clock gates still drive
their whole fan-out alone. Both levels must be run at the same stage, since
the top refuses a slice report of another database. The analysis runs
through the flow's ``make run`` with four threads and writes only under
``build/ir``. The pictures of this chapter were made with
``make ir-maps`` on the release build (runs slice-r12 and top-r9).
