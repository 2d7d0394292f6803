Hand-off: the top's clock range at FF and the plain-session parasitics
=====================================================================

Both checks were run with ``make handoff HANDOFF_OUT=build/handoff-dev
HANDOFF_THREADS=4`` and ``make handoff-rejects`` on the same folder, on the
routed databases and SPEF of the clean build of release 1.1 (commit 8ee7867,
runs slice-r16 and top-r13). No flow stage was run again, and no stage input
changed.

The FF model's earliest clock sink
----------------------------------

In the FF model of release 1.1 the minimum clock tree path of ``clk`` was
253.3 ps, the arrival at ``u_table.way[1].u_sram.u_ram/clk``, while the
earliest slice clock pin is reached at 138.6 ps in the same session (the four
read 131.6 to 136.4 ps with the constraints' early derate). OpenSTA chooses the
earliest and latest sink, for ``write_timing_model`` as for
``report_clock_latency``, by the arrival at the pin plus the sink's own
clock tree path from its Liberty model, and the model then takes the arrival
at the pin alone. The slice's model declares its insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` (135.7 and
214.9 ps at FF, 188.6 and 339.0 ps at SS, rising edge), so a slice pin
counted as 138.6 + 135.7 = 274.3 ps at FF and lost to the SRAM pin at
253.3 ps. At SS it counted as 208.9 + 188.6 = 397.5 ps against the SRAM
pin's 398.1 ps and won by 0.6 ps, which is why only FF was wrong. The slice's
FF Liberty and the FF session's library set were both correct. The session
loads the platform's FF cells, the SRAM models and ``hfc_slice_ff.lib`` only.

``scripts/top_timing_model.tcl`` now reads the slice's model without its two
clock tree path groups, so every sink is chosen and written on its arrival at
the pin. The slice's own insertion stays inside its setup, hold and
clock-to-output arcs, as before. The SS model, the abstract and both
``.clocks`` files come out byte-identical to release 1.1's, and the FF model
differs only in the minimum clock tree path of ``clk``.
``flow/hfc_slice/views.tcl`` and the slice views are unchanged.

``scripts/clock_sinks.tcl`` takes the earliest and latest arrival of each
clock edge at the top's sinks from the routed database in a session of its
own (the corner's Liberty, the SPEF, the functional constraints without the
driving cell and without derates, as the model is written).
``scripts/check_clock_model.tcl`` then reads the model alone in ``sta``,
places it in a two-pin wrapper and compares its clock tree paths
(``report_clock_latency -include_internal_latency``) with those arrivals.
It fails on a difference over 0.5 ps, on a missing or extra path, and on a
sink class that the database file lacks.

.. list-table:: Clock tree paths of ``clk``, rising edge, in ps (run top-r13)
   :header-rows: 1

   * - Model
     - SS min
     - SS max
     - FF min
     - FF max
   * - release 1.1
     - 208.9
     - 582.2
     - 253.3
     - 370.3
   * - this hand-off
     - 208.9
     - 582.2
     - 138.6
     - 370.3
   * - routed database, every sink
     - 208.9
     - 582.2
     - 138.6
     - 370.3

Check on bad inputs
-------------------

The release 1.1 FF model against the FF arrivals fails on both edges of the
minimum::

    clk   rise->rise   min     253.343    138.557  114.786 FAIL
    clk   fall->fall   min     262.868    144.943  117.925 FAIL
    check_clock_model: FAIL, 2 of the model's clock tree paths differ from the database by more than 0.5 ps

``make handoff-rejects`` reads the SS model against the FF arrivals, and every
path fails (``clk`` minimum 208.938 against 138.557 ps). It also removes the
first net of the top's SPEF (``*1``, ``_00000_``), and the annotation check
then fails::

    not allowed: u_control.address\[4\]$_DFF_P_/QN (4 loads)
    check_annotation: FAIL, 1 unannotated and 0 partly annotated drivers carry timing

Unannotated drivers in a plain session
--------------------------------------

``scripts/check_annotation.tcl`` reads each hand-off netlist with its SPEF in
``sta`` on the platform's SS Liberty, the SRAM models and the hand-off's slice
model. The counts are those of the release 1.1 hand-off log. No driver is
partly annotated. Every unannotated driver belongs to one of four classes and
has no load on its net, so it carries no timing.

.. list-table:: Unannotated drivers (runs slice-r16 and top-r13)
   :header-rows: 1

   * - Class
     - ``hfc_slice``
     - ``hfc_top``
   * - output of a clock tree load cell (``clkload*``, output left open)
     - 718
     - 865
   * - input port that no cell reads
     - 16
     - 19
   * - SRAM read data bit that no cell reads
     - 0
     - 80
   * - slice output that the top does not read (``promo_data``)
     - 0
     - 64
   * - all
     - 734
     - 1,028

Register spread and the BUFx2 driver
------------------------------------

``scripts/register_latency.tcl`` ran through the flow's ``run`` target on
top-r13's ``6_final`` database with ``LATENCY_SPEF`` set to its SPEF, once for
each corner and clock, and ``scripts/latency_spread.py`` summed the files up.
The constraints keep their BUFx2 driver here, and the macros' clock pins are
left out::

    slow_clk.txt: 12071 registers, mean 544.4 ps, median 548.1 ps, 480.3 to 587.0 ps, 5% 499.5, 95% 573.5, deviation 21.7 ps
    fast_clk.txt: 12071 registers, mean 339.4 ps, median 341.4 ps, 299.0 to 363.5 ps, 5% 315.9, 95% 356.2, deviation 12.6 ps
    slow_pclk.txt: 89 registers, mean 161.2 ps, median 161.1 ps, 160.0 to 162.2 ps, 5% 160.3, 95% 162.0, deviation 0.5 ps
    fast_pclk.txt: 89 registers, mean 90.9 ps, median 90.9 ps, 90.0 to 92.0 ps, 5% 90.1, 95% 91.7, deviation 0.5 ps

The summary leaves out the two ``clk`` registers on ``clknet_split_1``
(``u_table.write_way[3]`` and ``u_table.u_state.row_state[112]``), which are
the latest at 588.6 ps at SS and 371.3 ps at FF. The mean over all 12,073
rounds to the same figure. Against the means without a driver in
``hfc_top_ss.clocks`` and ``hfc_top_ff.clocks`` (528.0 and 331.8 ps for
``clk``, 112.1 and 71.1 ps for ``pclk``), the BUFx2 adds 16.4 and 7.6 ps to
``clk`` and 49.1 and 19.8 ps to ``pclk``.

What was not checked
--------------------

The clock check compares only the clock tree paths. The models' setup, hold
and clock-to-output arcs are not compared with the database here. The fix
rests on how the installed OpenROAD (26Q2) writes a macro sink's clock tree path, and a
version that adds the macro's own path would fail the check rather than pass
it. The annotation check reads the SS Liberty only, because the SPEF and the
load test do not depend on the corner.
