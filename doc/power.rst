Power and IR drop
=================

The block draws its peak power in the sustained workload, with all four ports
at minimum-size line rate and the forest scoring back to back. The
specification limits the static IR drop to 3% per rail at 1.25 times that
power. The drops of the slice and the top add, so the limit is shared between
them.

The hand-off's power analysis is the project's own static analysis at 1.25
times peak power, ``scripts/ir_routed.tcl``, run on the routed database of
each level with its extracted SPEF. It counts power as sign-off counts it, or
more, and feeds the grid at the design's bumps. Its figures below were
measured on runs slice-r16 and top-r13 (release 1.1, commit 8ee7867). The
release 1.2 build of commit 6970db6 (runs slice-r17 and top-r14,
runs/build_6970db6.rst) repeats their netlists, DEF and SPEF byte for byte
(all but the SPEF's date line), and its own drop analysis gave the same
figures. Release 1.3, the build of commit a902646 (runs slice-r19 and
top-r16e), keeps the slice's layout and routes the top again. Its drop
analysis gave the same figures as top-r13 to the stated digits: VDD 1.144%
and VSS 1.237% at 475.6 mW for the top, and VDD 0.681% and VSS 0.765% at
89.5 mW for the slice.
Every figure that includes SRAM power rests on the SRAMs' typical-only
Liberty models and on the given macro figures, and is an estimate.

The flow's final report runs no drop analysis of its own, because the stock
one feeds the top's grid from the platform's bump pattern (140 um pitch,
70 um bumps), which the design does not have. ``PWR_NETS_VOLTAGES`` and
``GND_NETS_VOLTAGES`` are empty in both levels' ``config.mk`` for this.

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

Two activities are used. The first comes from the testbench's ``workload``
run (``+test=workload +seed=1``), built with Verilator and the bench module
``tb/hfc_port_dump.v``. The dump holds only the input ports of ``hfc_top`` and
of the slice instance ``u_slice0``, which ``tb/hfc_port_dump.vlt`` selects.
The window is the stimulus playback, during which the bench holds its
free-running timestamp (``timestamp_free`` low). It covers 3,000 cycles of
840 ps (2,519.9 ns) with a descriptor on every port every second cycle, the
APB status reads that run alongside, and the table and forest work that the
promotions cause. A run whose bench does not pass gives no activity.

``scripts/port_activity.tcl`` turns the dump into one line a port bit, with
its activity in transitions per 840 ps and its duty as the share of the
window at 1. These lines are given to ``set_power_activity -input_ports``.
Clock ports are left out, because sta gives every clock source two
transitions a period of its SDC clock. A bit that is unknown for more than
half the window counts as held at 0. The activity of every other net is
propagated by sta from the ports and the registers, through the Liberty
functions of the cells.

The second is sign-off's own: its simulation of the same workload on the
final netlist gives the activity of every pin over the whole run (8,753.3 ns),
in ``build/signoff/NAME/activity/activity.tcl``. The analysis reads it only
when the sign-off run's ``report.json`` names the same routed database by its
SHA-256, so ``make slice-ir`` and ``make top-ir`` need the level's sign-off
run first.

.. list-table:: Input activity of the workload run (slice-r16 and top-r13)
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
     - the larger of its power from sta with the propagated port activity and
       with sign-off's simulated activity
   * - SRAM macro
     - the same larger power, plus its figure in ``[power] macro_mw`` of
       ``signoff/NAME.toml``
   * - ``hfc_slice`` (top only)
     - the larger of the peak power in the slice's own report and the power
       of the slice's sign-off run

The macro figures are 3 mW a 256x64, 6 mW a 256x256 and 2 mW a 256x32 at
1.19 GHz, added as sign-off adds them. Every figure is then multiplied by
1.25. The drop analysis adds a power given with ``set_pdnsim_inst_power`` to
the instance's own power from sta, so each instance is given the difference
to its target. For the same reason the ``Total power`` line that the analysis
prints shows only these differences, and the report's power table is the one
to read.

Supply points
-------------

The top is fed at the bumps of ``signoff/hfc_top.bumps.toml``, which
``scripts/bumps.tcl`` generates from the top's floorplan database. The die
of 410.724 x 343.170 um takes 8 x 7 bumps at 50 um pitch, centred on the die,
with 16 um pads. The south-west bump is VDD at (30.362, 21.585) um, and VDD and
VSS alternate along every row and column, which gives 28 bumps of each rail.
Each pad feeds the M9 straps of its own rail that pass under it, at three
points along each strap. These are 252 VDD and 243 VSS source points. Each is
a square of the width of the M9 strap that it lies on (2.0 um), since the
bump feeds the strap over its whole width, as sign-off feeds it.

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
VSS points, each a square of the 0.544 um M7 strap width, so its drop
includes the run along M6 between two straps. Where a crossing holds no node
of the grid, the analysis takes the nearest M6 node. Sign-off instead feeds
the slice over the whole of its pins.

Grid resistance
---------------

The drop analysis takes a layer's sheet resistance as the resistance per
micron given with ``set_layer_rc`` times the layer's least width. The
platform's values (``setRC.tcl``) are fitted to signal wires and give M8 and
M9 none. Every metal therefore takes the value of a least-width wire in the
kit's extraction rules (``RCX_RULES``), and the vias keep the platform's, as
the rules hold none.

.. list-table:: Resistance of the grid's layers
   :header-rows: 1

   * - Layer
     - Extraction rules, used here (ohm a square)
     - Sign-off (ohm a square)
   * - M1, M2, M3
     - 0.563, 0.535, 0.563
     - 1.268, 0.832, 0.654
   * - M4, M5, M6, M7
     - 0.433, 0.456, 0.380, 0.400
     - 0.487, 0.463, 0.380, 0.401
   * - M8, M9
     - 0.338, 0.356
     - 0.401, 0.401
   * - V1 to V3, V4 and V5, V6 and V7, V8
     - 17.2, 11.8, 8.2, 6.3 ohm a cut
     - the same

Sign-off's M1 to M7 values are the platform's fitted ones, so it reads more
drop in the lower layers than this analysis does.

Results
-------

Both levels were analysed with ``make slice-ir`` and ``make top-ir`` on the
routed databases of release 1.1, slice at run slice-r16 and top at run
top-r13, with the workload run and the sign-off runs of the same build. The
figures are estimates, because the SRAM powers rest on typical-only models
and the given macro figures.

.. list-table:: Power by group, mW (runs slice-r16 and top-r13, estimates)
   :header-rows: 1

   * - Level
     - Group
     - Count
     - sta, port activity
     - sta, simulated activity
     - Peak
     - 1.25 x peak
   * - ``hfc_slice``
     - standard cells
     - 40,509
     - 20.280
     - 6.389
     - 20.822
     - 26.028
   * - ``hfc_slice``
     - ``fakeram_256x64`` (3 mW each added)
     - 8
     - 26.797
     - 26.677
     - 50.797
     - 63.497
   * - ``hfc_slice``
     - total
     -
     -
     -
     - 71.619
     - 89.524
   * - ``hfc_top``
     - standard cells
     - 60,671
     - 11.878
     - 10.245
     - 14.047
     - 17.558
   * - ``hfc_top``
     - ``fakeram7_256x256`` (6 mW each added)
     - 4
     - 13.325
     - 13.333
     - 37.333
     - 46.666
   * - ``hfc_top``
     - ``fakeram7_256x32`` (2 mW each added)
     - 8
     - 26.652
     - 26.655
     - 42.656
     - 53.320
   * - ``hfc_top``
     - ``hfc_slice``, at the slice's peak of 71.619 mW
     - 4
     - 0
     - 0
     - 286.476
     - 358.095
   * - ``hfc_top``
     - total, the whole block
     -
     -
     -
     - 380.512
     - 475.639

Taps and fill draw nothing. The peak of a group is the sum of each
instance's larger figure, so it can lie above both columns of sta. The
slice's standard cells draw 20.3 mW with the propagated port activity and
6.4 mW with the simulated one, because sta propagates a probability through
every cell where the simulation counts the transitions that happen, and
because the simulated activity is averaged over the whole run, reset and
configuration included. Sign-off counts 57.08 mW for the slice and 318.85 mW
for the block, which the analysis exceeds by 25% and 19%.

.. list-table:: Static drop at 1.25 times peak power (runs slice-r16 and top-r13, estimates)
   :header-rows: 1

   * - Level
     - Rail
     - Worst
     - Average
     - Worst instance pin (um)
     - Limit
   * - ``hfc_slice``
     - VDD
     - 4.29 mV, 0.681%
     - 0.46 mV, 0.074%
     - ``clkbuf_2_2_0_clk/VDD`` at (85.0, 59.1)
     - 1.375%
   * - ``hfc_slice``
     - VSS
     - 4.82 mV, 0.765%
     - 0.46 mV, 0.072%
     - ``clkbuf_macro_1/VSS`` at (47.6, 94.0)
     - 1.375%
   * - ``hfc_top``
     - VDD
     - 7.21 mV, 1.144%
     - 2.05 mV, 0.325%
     - ``u_forest.tree[5].u_tree.u_sram.u_ram/VDD`` at (261.8, 118.4)
     - 1.625%
   * - ``hfc_top``
     - VSS
     - 7.79 mV, 1.237%
     - 2.37 mV, 0.376%
     - ``u_forest.tree[0].u_tree.u_sram.u_ram/VSS`` at (243.4, 224.5)
     - 1.625%

Both levels lie within their limits on both rails, and both reports give the
verdict PASS.

The worst drop inside a slice adds to the top's drop at the slice's pins,
which is at most the top's worst. Their sum bounds the drop at any cell of the
die.

.. list-table:: Drop from the bumps to the slice cells at 1.25 times peak power (runs slice-r16 and top-r13, estimates)
   :header-rows: 1

   * - Rail
     - Top
     - Slice
     - Sum
     - Specification
   * - VDD
     - 1.144%
     - 0.681%
     - 1.825% (11.50 mV)
     - 3% (18.9 mV)
   * - VSS
     - 1.237%
     - 0.765%
     - 2.002% (12.61 mV)
     - 3% (18.9 mV)

The pictures show the worst drop in each small square of the die, from the
voltage files of runs slice-r16 and top-r13. Grey squares hold no cell pin,
such as the SRAMs in the slice and the four slices in the top, and blue dots
mark the source points. The colour scale ends at the level's limit.

.. image:: ../runs/hfc_slice_ir_map.png
   :alt: static drop of the slice on VDD and VSS at 1.25 times peak power, run slice-r16

.. image:: ../runs/hfc_top_ir_map.png
   :alt: static drop of the top on VDD and VSS at 1.25 times peak power, run top-r13

In the slice the drop lies in short spots along the update channels between
the SRAM columns and among the logic along the pin edge, on both rails. In
the top both rails drop most in the middle column, among the table and forest
SRAMs, and at the west end of the spine, farthest from the bumps.

Sign-off at peak power
~~~~~~~~~~~~~~~~~~~~~~

Sign-off measures the drop at the power of its own simulation, with the
platform's resistances, and feeds the slice over the whole of its pins.

.. list-table:: Sign-off drop at peak power (runs slice-r16 and top-r13, estimates)
   :header-rows: 1

   * - Level
     - Power
     - VDD
     - VSS
     - Share at peak
   * - ``hfc_slice``
     - 57.08 mW
     - 0.641% (4.04 mV), at ``clkbuf_2_2_0_clk``
     - 0.740% (4.66 mV), at ``clkbuf_macro_1``
     - 1.1%
   * - ``hfc_top``
     - 318.85 mW
     - 0.966% (6.09 mV), at ``u_forest.tree[6]``'s SRAM
     - 1.050% (6.62 mV), at ``u_forest.tree[0]``'s SRAM
     - 1.3%

A static drop scales with the current. At 1.25 times sign-off's figures would
read 0.801% and 0.925% for the slice and 1.208% and 1.313% for the top. The
analysis reads 15% and 17% less in the slice and 5% and 6% less in the top,
although it counts more power. Each cause was measured by repeating the
analysis with sign-off's instance powers and one grid setting changed
(runs/ir_power.rst).

.. list-table:: Causes of the difference to 1.25 times sign-off's drop (slice-r16 and top-r13)
   :header-rows: 1

   * - Cause
     - Slice VDD
     - Slice VSS
     - Top VDD
     - Top VSS
   * - extraction rules' resistances against the platform's
     - -24%
     - -30%
     - -8%
     - -8%
   * - slice fed at the M7 crossings, not over its whole pins
     - +4%
     - +4%
     -
     -
   * - more power, spread as the analysis counts it
     - +8%
     - +14%
     - +3%
     - +3%

The resistances weigh most in the slice, whose worst pins draw through the
M1 and M2 rails, where the rules give 0.563 and 0.535 ohm a square against
the platform's 1.268 and 0.832. The extra power lies mostly in the slices'
standard cells, away from the forest SRAMs where the top's worst pins are, so
the top's drop grows by less than its power.

Refreshing the figures
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make slice-ir``
     - the slice analysis, after the workload run, the slice's port activity
       and the slice's sign-off run
   * - ``make top-ir``
     - the top analysis, which reads the slice's report and both sign-off
       runs, so ``make slice-ir`` runs first
   * - ``make ir-maps``
     - the two drop pictures in ``runs/`` from the voltage files of
       ``IR_MAP_SOURCE`` (default ``build/ir``) and the die of the DEF in
       ``IR_MAP_BUILD`` (default ``build``), with ``scripts/ir_map.py``
   * - ``make ir-rejects``
     - gives the script the bump map ``tests/cases/ir_bumps_no_vss.toml``,
       which feeds VDD only, and a copy of the slice's sign-off
       ``report.json`` whose database sum is zeroed, and passes when the
       script refuses both

``build/ir/LEVEL/ir_routed.rpt`` holds the database, the parasitics, the
corner, the supply points, the layer resistances, both activity files, the
power table, sign-off's power, the worst and average drop of each rail with
the instance pin that sees the worst, the limit and the verdict. The same
folder holds ``power.rpt`` and ``power_simulated.rpt`` (``report_power`` with
each activity), the source files and each rail's voltage file. The script
exits with an error above the limit, and on a missing input, a missing or
foreign slice report, a sign-off run of another database, an input port
without activity, a layer of the grid without a resistance in the extraction
rules, a bump point off its strap, a rail without supply points or an
analysis that prints no result.

``IR_STAGE`` (default ``6_final``) names the database. With
``IR_STAGE=3_place`` the placed database is read without SPEF, parasitics are
estimated from the placement and the clock is ideal, and the report says so.
A placed database gives estimates only, since its clock gates still drive
their whole fan-out alone, and it takes no simulated activity, since sign-off
simulates the final netlist only. Both levels must be run at the same stage, since
the top refuses a slice report of another database. The analysis runs
through the flow's ``make run`` with four threads and writes only under
``build/ir``. The pictures of this chapter were made with
``make ir-maps`` on the release 1.1 build (runs slice-r16 and top-r13).
