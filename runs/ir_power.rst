Drop analysis at 1.25 times sign-off's power
============================================

On the release 1.1 build (runs slice-r16 and top-r13) the project's analysis
at 1.25 times peak power read less drop than sign-off at peak::

    ir_routed.rpt (top-r13)  VDD 4.900 mV 0.7778 %   VSS 5.350 mV 0.8492 %   peak power 250.838 mW
    report.json (top-r13)    drop/VDD 0.96635 % 6.09 mV   drop/VSS 1.0502 % 6.62 mV   318.9 mW

Its power fell short of sign-off's in three ways. Each SRAM counted with the
larger of its Liberty power and its ``[power] macro_mw`` figure, where
sign-off adds the two. Each slice counted with the slice report's 47.08 mW,
where sign-off counts the slice's own sign-off power of 57.08 mW. The grid
also differed: M8 and M9 at 0.336 and 0.356 ohm a square against sign-off's
0.401, and source points of 0.2 um against squares of the 2.0 um strap width.

Grid differences, one at a time
-------------------------------

Sign-off's IR folder holds each instance's power, the layer resistances and
the source squares that it used. An OpenROAD session read the same routed
database with those powers, and changed one grid setting at a time
(``analyze_power_grid`` with a source file, one thread a rail). The first row
repeats sign-off's analysis. The worst drop is the highest at any instance
pin of the voltage file.

.. list-table:: Worst drop at sign-off's peak power (top 318.85 mW, slice 57.08 mW), mV
   :header-rows: 1

   * - Level
     - Grid
     - VDD
     - VSS
   * - top
     - as sign-off: its resistances, 2.0 um squares at the bump points
     - 6.082
     - 6.621
   * - top
     - M8 0.336 and M9 0.356 ohm a square (the earlier analysis)
     - 5.681
     - 6.159
   * - top
     - 0.2 um source squares (the earlier analysis)
     - 6.341
     - 7.015
   * - top
     - both of the above (the earlier analysis's grid)
     - 5.925
     - 6.516
   * - top
     - every metal at the extraction rules' value, 2.0 um squares
     - 5.590
     - 6.076
   * - top
     - three 2.0 um squares at each point, which covers the strap under the whole pad
     - 5.812
     - 5.997
   * - slice
     - as sign-off: its resistances, fed over the whole of its M6 pins
     - 4.038
     - 4.663
   * - slice
     - fed at the crossings of the top's M7 straps, 0.2 um squares (the earlier analysis)
     - 4.149
     - 4.783
   * - slice
     - every metal at the extraction rules' value, whole pins
     - 3.072
     - 3.265

The first row gives sign-off's VSS figure exactly and its VDD figure 0.006 mV
lower, since a source file and sign-off's pin squares map onto nearly the
same nodes. Via resistances are the platform's in both analyses (17.2, 11.8,
8.2 and 6.3 ohm a cut from V1 up), so no trial changes them. Both analyses
spread an instance's current evenly over the nodes of its supply pins, so the
macro current model is the same too, and no trial changes it.

At the top the lower M8 and M9 resistance takes 0.40 and 0.46 mV off, and the
small source squares add 0.26 and 0.39 mV. Together they leave the earlier
grid 0.16 and 0.10 mV under sign-off's. The earlier analysis read 3.92 and
4.28 mV at its own peak power (its figures divided by 1.25), so of the
2.16 and 2.34 mV by which it lay under sign-off, the grid explains 0.16 and
0.10 mV and the way it counted power the rest.

The extraction rules give M1 to M3 less than half to two thirds of the
platform's values (0.563, 0.535 and 0.563 against 1.268, 0.832 and 0.654 ohm
a square), which sign-off takes over. In the slice, whose worst drop lies on
the M1 and M2 rails, the rules take 0.97 and 1.40 mV off, about a quarter. In
the top they take 0.09 mV more off than M8 and M9 alone.

Fix
---

``scripts/ir_routed.tcl`` now counts power as sign-off does, or more:

- Every instance takes the larger of two sta powers, one with the activity of
  the workload's ports propagated through the cells, one with sign-off's
  activity of every pin from its simulation of the final netlist
  (``build/signoff/NAME/activity/activity.tcl``).
- Each SRAM adds its ``[power] macro_mw`` figure to that.
- Each slice at the top takes the larger of the slice report's peak power and
  the power of the slice's sign-off run.

A sign-off run counts only when its ``report.json`` names the same routed
database by its SHA-256. Every metal of the grid takes the extraction rules'
resistance (``RCX_RULES``), and vias keep the platform's. Each bump point is
a square of the width of the M9 strap under it, and each crossing in the
slice a square of the 0.544 um M7 strap width.

Results
-------

Runs ``make slice-ir`` and ``make top-ir`` (four threads) on the databases of
slice-r16 and top-r13::

    slice  peak power 71.619 mW   VDD 4.290 mV 0.6810 %   VSS 4.820 mV 0.7651 %   limit 1.3750 %  PASS
    top    peak power 380.512 mW  VDD 7.210 mV 1.1444 %   VSS 7.790 mV 1.2365 %   limit 1.6250 %  PASS

.. list-table:: Drop at 1.25 times peak power, before and after (slice-r16, top-r13, estimates)
   :header-rows: 1

   * - Level
     - Rail
     - Before
     - After
     - Sign-off at peak times 1.25
   * - slice
     - VDD
     - 0.871% at 47.08 mW
     - 0.681% at 71.62 mW
     - 0.801% at 57.08 mW
   * - slice
     - VSS
     - 1.032%
     - 0.765%
     - 0.925%
   * - top
     - VDD
     - 0.778% at 250.84 mW
     - 1.144% at 380.51 mW
     - 1.208% at 318.85 mW
   * - top
     - VSS
     - 0.849%
     - 1.237%
     - 1.313%

The analysis now counts 25% more power than sign-off in the slice and 19%
more in the top. The remaining difference to 1.25 times sign-off's drop was
split by a last trial, the new grid at sign-off's power (top as in the fifth
row above, slice at the M7 crossings with 0.544 um squares and the rules'
resistances: 3.185 and 3.382 mV). In the slice the rules take 24% and 30% off,
the crossings add 4%, and the larger power adds 8% and 14%. In the top the
rules take 8% off and the larger power adds 3%. The slice's drop fell against
the earlier analysis although its power rose by half, because the earlier
analysis gave M1 to M3 the platform's values.

Flow's final report
-------------------

The flow's final report ran the stock drop analysis with the platform's
``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` (``config.mk`` of the
platform). At the top it fed the grid from the stock bump pattern, which the
design does not have. Both levels now set the two variables empty in their
routing settings. Only ``final_report.tcl`` and ``save_images.tcl`` of the
flow read them, and both after the final database, DEF, netlist and SPEF are
written, so no layout result changes. The M8 and M9 resistances in
``flow/hfc_top/final_report.tcl`` were read by that analysis only, and went
too. In ``6_report.log`` of top-r13 the change removes lines 99 to 124 (from
``[INFO PSM-0040] All shapes on net VDD are connected.`` through the VSS
block's last line of hashes, with ``PSM-0073 Using bump pattern with x-pitch
140.0000um ... size 70.0000um`` and ``Percentage drop : 4.16 %`` and
``4.86 %``), and in slice-r16's lines 89 to 112 (1.06% and 1.00%, fed over
the slice's pins at the flow's default activity). In their place each log
will print the flow's two lines that the analysis is skipped, and
``final_ir_drop.webp`` is no longer written. The stage was not run.

What was not done
-----------------

The trials ran in a scratch session that read sign-off's IR inputs and are not
part of the repository. No trial moved the source points themselves, and no
trial changed the via resistances or the macro current model, which the two
analyses share. ``make ir-rejects`` was seen to refuse both of its bad inputs.
The new parsing of the extraction rules was not given a bad file. The flow's
final report was not run again after its drop analysis was left out.

A slice's power reaches the top's grid spread evenly over the slice's M6 pins,
in this analysis as in sign-off's, and not where its cells draw it. The
simulated activity is averaged over the whole workload run, reset and
configuration included, so it lies below the playback window's. The
propagated activity covers that window.
