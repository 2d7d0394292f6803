Flat timing
===========

Sign-off times ``hfc_top`` with each ``hfc_slice`` instance replaced by the
slice's Liberty timing model. Flat timing times the same top with the four
slices as netlists, linked under their instance names, so that every path
across a slice edge runs through the slice's own cells and wires. It covers
what the model leaves out, such as a slice pin that has no arc in the model,
and it is the check that the slice port budgets add up at the top.

Flat timing is one of the project's own scripts. It passes only on the routed
netlists with their extracted parasitics.

Running
-------

``make flat-timing`` runs ``scripts/flat_timing.sh`` four times, once for each
corner (``ss``, ``ff``) and mode (``func``, ``shift``). Every run is its own
``sta`` session with one corner loaded and one thread, and no more than two
sessions run at once. A single run is ``make flat-timing-ss-func`` (and alike),
or ``scripts/flat_timing.sh ss func`` from the project's root.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``TOP_NETLIST``
     - ``build/hfc_top/results/asap7/hfc_top/base/6_final.v``
   * - ``SLICE_NETLIST``
     - ``build/views/hfc_slice.v``
   * - ``TOP_SPEF``
     - ``build/hfc_top/results/asap7/hfc_top/base/6_final.spef``
   * - ``SLICE_SPEF``
     - ``build/views/hfc_slice.spef``
   * - ``FLAT_DIR``
     - ``build/flat``
   * - ``UNANNOTATED_ACCEPTED``
     - empty
   * - ``NO_SPEF``
     - ``0``

The flow writes ``6_final.spef`` in its final report step, by OpenRCX with the
platform's extraction rules, next to ``6_final.v``. The slice's netlist and
SPEF are its hand-off copies, which ``make slice-views`` writes beside its
timing views. Each slice instance reads
the same slice SPEF under its own path (``read_spef -path u_slice0``), and
OpenSTA joins the top and slice parts of every boundary net at the slice pin.

The cell libraries are the flow's own lists for the top's threshold voltages
(LVT, RVT and SLVT), ``WC_NLDM_LIB_FILES`` at ``ss`` and ``BC_NLDM_LIB_FILES``
at ``ff``, read from the flow with the top's ``config.mk``. The SRAM libraries
``fakeram7_256x256``, ``fakeram7_256x32`` and ``fakeram_256x64`` are added. The
slice's own Liberty model is never read.

Constraints
-----------

The top's mode SDC (``constraints/hfc_top.func.sdc`` or ``hfc_top.shift.sdc``)
is read after the parasitics, with the clock tree marked as built, so that
clocks are propagated and the port budgets count from the mean clock arrival
at the registers. Note that in a flat session this mean is taken over the
slices' registers as well as the top's, while sign-off takes it over the top's
registers alone. The mode SDC brings in the 5% early and late derate of
``constraints/hfc_top.derate.sdc``. That file derates only the top's SRAM
macros, so the slice's own derate (``constraints/hfc_slice.derate.sdc``) is
read after it to give the banks inside the slices their 10%.

Results
-------

Each run writes ``FLAT_DIR/CORNER_MODE.rpt`` and a one-line
``FLAT_DIR/CORNER_MODE.summary``. ``make flat-timing`` collects the four lines
in ``FLAT_DIR/summary.txt``. The report holds:

* the inputs and the slice instances found,
* the annotation counts, with every unannotated driver listed,
* for setup and for hold, the worst slack, the total negative slack, the number
  of violating endpoints and the worst five paths, in a table and in full,
* every endpoint that ``check_setup`` lists as unconstrained.

The table gives each path's route, the levels that its data part passes through
in order (for example ``top > u_slice2``). The summary line gives the route of
the worst setup and the worst hold path::

   flat ss func: setup WNS 12.0 TNS 0.0 ps, 0 violating, worst u_slice1 > top, hold WNS 6.1 TNS 0.0 ps, 0 violating, worst top > u_slice3, 0 unconstrained, PASS

A run passes only when none of the conditions below holds. The first four end
the run before any timing is reported.

.. list-table::
   :header-rows: 1

   * - Condition
     - Result
   * - an input file is missing
     - ``FAIL (missing FILE)``
   * - a SPEF header names another design than its level
     - ``FAIL (FILE is a SPEF of 'NAME', not of hfc_top)``
   * - the link leaves a black box, the top holds other than four
       ``hfc_slice`` instances, a slice is empty, or a leaf cell has no
       Liberty cell
     - ``FAIL``
   * - a driver with a load has no parasitics, or only some of its loads
     - ``FAIL (N drivers unannotated or partially annotated)``
   * - negative setup or hold slack, or no path timed
     - ``FAIL``
   * - an unconstrained endpoint
     - ``FAIL``
   * - ``sta`` ends without a summary line (crash, time-out after one hour)
     - ``FAIL``

A driver whose net reaches no load (an unused top input, an unused SRAM output
bit) has nothing to time, so it is listed as ``no load`` and is not counted.
``UNANNOTATED_ACCEPTED`` takes glob patterns of driver pins that may stay
unannotated. It is empty, and an entry needs its reason written beside it in
``mk/flat.mk``.

``check_setup`` also lists an endpoint that an exception leaves timed in one
direction only, such as the first stage of a reset synchronizer, which is held
by ``set_max_delay`` and has ``set_false_path -hold``. An endpoint with a timed
setup or hold path is marked ``one way`` and is not counted as unconstrained.

The exit status is 0 for a pass and 1 for a failure. ``make flat-timing`` runs
all four sessions even when one fails, and fails when any line does not end in
``PASS``.

Runs without parasitics
-----------------------

``NO_SPEF=1`` reads no SPEF, for work on netlists written before routing. The
report then opens with ``NO PARASITICS``, the summary line ends in ``NO
PARASITICS`` and the exit status is 3 where it would otherwise be 0, so such
a run never passes. Note that a
placed netlist has no clock tree, so its propagated clock latencies, and every
slack that depends on them, are far from those of the routed design.

Rejected inputs
---------------

``make flat-timing-rejects`` runs ``ss func`` on four bad inputs built from the
default files, and fails unless each run fails with the expected reason:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected failure
   * - ``missing_spef``
     - a top SPEF path that does not exist
     - ``missing``
   * - ``wrong_spef``
     - the slice SPEF given as the top SPEF
     - ``SPEF of 'hfc_slice', not of hfc_top``
   * - ``short_spef``
     - the slice SPEF cut after 2,000 nets
     - ``drivers unannotated``
   * - ``no_slice``
     - the top netlist given as the slice netlist
     - ``black box``

Status
------

The routed netlists of runs top-r6 and slice-r9, with their SPEF, from the
clean-checkout ``make signoff`` of commit c854419 (``build/flat/summary.txt``)::

    flat ss func: setup WNS -176.9 TNS -210020.1 ps, 4594 violating, worst top, hold WNS -69.9 TNS -2931.1 ps, 304 violating, worst top, 0 unconstrained, FAIL (setup slack -176.9 ps; hold slack -69.9 ps)
    flat ss shift: setup WNS 316.7 TNS 0.0 ps, 0 violating, worst top, hold WNS -9.8 TNS -29.0 ps, 4 violating, worst top, 66155 unconstrained, FAIL (hold slack -9.8 ps; 66155 unconstrained endpoints)
    flat ff func: setup WNS 42.8 TNS 0.0 ps, 0 violating, worst top > u_slice0, hold WNS -46.9 TNS -8686.1 ps, 807 violating, worst top, 0 unconstrained, FAIL (hold slack -46.9 ps)
    flat ff shift: setup WNS 491.8 TNS 0.0 ps, 0 violating, worst top, hold WNS -13.8 TNS -179.0 ps, 32 violating, worst top, 66155 unconstrained, FAIL (hold slack -13.8 ps; 66155 unconstrained endpoints)

Every run fails, each with its worst path in the top. Sign-off, with the
slice's timing model, reads the same setup slack at SS (-176.9 ps), and hold
of -20.8 ps at SS and -27.5 ps at FF against the flat -69.9 and -46.9 ps. The
top had no repair after its tree: repair at global route is skipped at the top
and no ECO round has run on it. On run top-r5 the ECO round's repair (run
top-e1, runs/top_route.rst) took sign-off's setup from -227.7 to -127.2 ps
and hold to +7.8 ps on the extracted parasitics, but its routing did not
complete. The flat hold misses were not compared path by path with
sign-off's.

In ``shift``, OpenSTA disables the rising ``CLK`` to ``GCLK`` arc of
``ICGx1_ASAP7_75t_R`` once ``SE`` is held at 1 by case analysis, so no
register behind a clock gate is clocked, and 66,155 ``D`` and ``SI``
endpoints are left unconstrained in each shift run. A one-gate, one-flop
netlist shows the same. Sign-off times these registers in its own way, so the
shift runs fail here on a limit of the tool, not of the design.
