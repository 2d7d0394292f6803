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
at the registers. The SDC takes the register nearest that mean as the
reference pin of every port delay of its clock.

Sign-off reads the slices and the SRAMs as macros, so its mean is taken over
the top's own registers. In a flat session the slices' registers would count
as well. They see the clock earlier than the top's (at SS the mean over all
registers is 67 ps earlier than the top's own), and every port path then moved
by 65 ps against sign-off. The script therefore disables the clock inputs of
the cells inside each slice and the clock pins of the top's SRAMs while the
SDC is read, and enables them again before any slack is computed. The port
delays then count from the same kind of register as in sign-off, and the
report names the reference register of each clock (``port reference``). The
run fails if no clock load is found inside a slice.

The mode SDC brings in the 5% early and late derate of
``constraints/hfc_top.derate.sdc``. That file derates only the top's SRAM
macros, so the slice's own derate (``constraints/hfc_slice.derate.sdc``) is
read after it to give the banks inside the slices their 10%. Recovery, removal
and clock-gating checks are enabled, as in sign-off.

Last, each run prints the worst hold slack at the inputs of each of the top's
SRAM masters (``SRAM hold``), with the hold check that the constraints give
(55 ps) and again with the library's 50 ps, and its summary line carries the
first. The run fails if the top has no SRAM or an SRAM master's inputs have no
hold path.

In ``shift`` the SDC holds the ``SE`` pin of every scan flip-flop at 1 and
leaves ``scan_en`` free. OpenSTA disables the rising ``CLK`` to ``GCLK`` arc of
``ICGx1_ASAP7_75t_R`` once its ``SE`` is held at 1 by case analysis, so a
constant on ``scan_en`` itself would leave every register behind a clock gate
unclocked. The flip-flops are found by their cell (``SDFH*``), which in a flat
session finds the slices' flip-flops too. Sign-off reads each slice as its
timing model, which has no arc from ``scan_en``, so there the SDC holds the
slices' ``scan_en`` pins at 1 as well.

A clock gate driving two scan flip-flops, with ``scan_en`` on all three
``SE`` pins (``tests/cases/scan_clock_gate.v``), shows the difference in
``sta``, with ``LIB`` set to the platform's ``lib/NLDM`` folder::

    read_liberty $LIB/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    read_liberty $LIB/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    read_liberty $LIB/fakeram_256x64.lib
    read_verilog tests/cases/scan_clock_gate.v
    link_design scan_clock_gate
    read_sdc constraints/hfc_slice.shift.sdc
    check_setup -verbose -unconstrained_endpoints
    report_checks -to f2/SI
    report_checks -to f2/SI -path_delay min

.. list-table::
   :header-rows: 1

   * - ``hfc_slice.shift.sdc``
     - Unconstrained endpoints
     - ``f2/D`` setup, hold (ps)
     - ``f2/SI`` setup, hold (ps)
   * - ``scan_en`` held at 1 (commit c854419)
     - 3 (``q``, ``f2/D``, ``f2/SI``)
     - not timed
     - not timed
   * - ``SE`` pins of the scan flip-flops held at 1
     - 0
     - 9,856.2, 65.9
     - 9,859.0, 59.1

Results
-------

Each run writes ``FLAT_DIR/CORNER_MODE.rpt`` and a one-line
``FLAT_DIR/CORNER_MODE.summary``. ``make flat-timing`` collects the four lines
in ``FLAT_DIR/summary.txt``. The report holds:

* the inputs and the slice instances found,
* the annotation counts, with every unannotated driver listed,
* for setup and for hold, the worst slack, the total negative slack, the number
  of violating endpoints and the worst five paths, in a table and in full,
* for setup and for hold, the worst slack and the number of violating endpoints
  of the paths that start and end in the top (``inside the top``), which are
  the paths that sign-off's run of the top also times in full,
* every endpoint that ``check_setup`` lists as unconstrained.

The table gives each path's route, the levels that its data part passes through
in order (for example ``top > u_slice2``). The summary line gives the route of
the worst setup and the worst hold path, and the figures inside the top::

   flat ss func: setup WNS 12.0 TNS 0.0 ps, 0 violating, worst u_slice1 > top, inside the top WNS 20.3 ps, 0 violating, hold WNS 6.1 TNS 0.0 ps, 0 violating, worst top > u_slice3, inside the top WNS 9.4 ps, 0 violating, 0 unconstrained, PASS

A run passes only when none of the conditions below holds. The first five end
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
   * - no clock load inside a slice, so the port reference can't be taken
       over the top's registers
     - ``FAIL (no clock load inside u_sliceN to hold from the port reference)``
   * - negative setup or hold slack, no path timed, or no path timed inside
       the top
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

``make flat-timing-rejects`` runs ``ss func`` on five bad inputs built from the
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
   * - ``open_clock``
     - the slice netlist with its clock port joined to no cell, read with
       ``NO_SPEF=1``
     - ``no clock load inside u_slice0``

Agreement with sign-off
-----------------------

Paths that start and end in the top are timed the same way in both runs, and
their slacks must agree before either is closed. Every endpoint's slack was
compared with sign-off's own list (``timing/func/CORNER/sta.tsv`` in its out
folder) on runs top-r6 and slice-r9 in ``func``, counting the endpoints whose
worst path starts in the top in both:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Endpoints
     - Sign-off worst (ps)
     - Flat worst (ps)
     - Largest difference at one endpoint (ps)
   * - SS
     - setup
     - 24,338
     - -176.9
     - -176.9
     - 1.7
   * - SS
     - hold
     - 23,467
     - -9.8
     - -9.8
     - 1.7
   * - FF
     - setup
     - 24,345
     - 107.8
     - 107.8
     - 0.9
   * - FF
     - hold
     - 23,517
     - -25.7
     - -25.7
     - 0.9

The remaining difference is at top registers whose clock branch also drives a
slice's clock pin. Sign-off loads that branch with the model's pin
capacitance (13.2 fF), while the flat run sees the slice's own clock net and
its two buffers. On ``clkbuf_leaf_20_clk``, which drives ``u_slice3/clk``, the
output slew is 22.7 ps in sign-off and 19.5 ps flat, and the registers behind
the next buffer see the clock 1.5 ps earlier flat. The same small shifts can
make another register the nearest to the mean. At SS the flat run takes
``u_export.entry[8].value[32]$_DFF_P_`` where sign-off takes
``u_forest.data_features[127]$_DFF_P_``, and the port paths differ by 1.6 ps at
most.

Parasitics, derates and clock reconvergence were compared too. Both runs read
the same OpenRCX extraction (the flow's ``6_final.spef`` and sign-off's
``SS.spef`` differ only in their date line), both derate cells and nets by 5%
with 10% on the SRAMs, and on the paths compared line by line the
reconvergence credit is the same to 0.1 ps. The 1,320 endpoints on the top's
SRAM pins, whose clock pins are moved onto the register tree after the clock
tree is built, agree to 0.01 ps.

Before the port reference was taken over the top's registers alone, the flat
run measured every port from a slice register
(``u_slice2/cm[1].u_row.bank[0].u_bank.group[0].bits[8]$_SDFF_PP0_``), whose
early clock arrival is 565.2 ps at SS against 630.1 ps for sign-off's reference
in the top (``u_forest.data_features[127]$_DFF_P_``). The worst hold path from ``scan_in[36]`` shows it:

.. list-table::
   :header-rows: 1

   * - Line of the path report
     - Sign-off (ps)
     - Flat, before (ps)
   * - reference clock arrival
     - 630.11
     - 565.24
   * - ``scan_in[36]`` to ``u_queue.entry[8].value[50]/SI``
     - 109.29
     - 109.30
   * - capture clock at the register
     - 730.93
     - 730.93
   * - slack
     - -5.07
     - -69.94

Every port path in the top moved by the same 64.9 ps, inputs for the worse in
hold and outputs for the better.

Across the slice edge
~~~~~~~~~~~~~~~~~~~~~

A path that starts or ends in a slice has no counterpart in sign-off's run of
the top, which reads the slice as its timing model. Flat timing differs there
by design and is the stricter of the two:

* The model has one arc from ``clk`` to each output, written from the slow
  analysis with the late derate, and the top derates it by 0.95 again for hold.
  Flat timing times the slice's own clock tree and output register with the
  early derate and takes reconvergence credit on the top's trunk alone. At SS
  ``u_slice0/promo_data[140]`` switches at 652.9 ps in sign-off and at 636.0 ps
  flat, so the hold slack at ``link[0].u_skid.head_data[140]`` is -20.8 ps in
  sign-off and -37.4 ps flat. For 98% of the endpoints in the top whose worst
  hold path starts in a slice, the flat slack is 11.5 to 17.8 ps lower at SS
  (16.0 ps at the median) and 4.2 to 9.9 ps lower at FF.
* The model's input checks are scalars, so they do not depend on the slew at
  the slice pin. In ``func`` at SS, ``scan_in[4]`` reaches ``u_slice0`` after
  182.6 ps of top wire with a slew of 549 ps. The first hold buffer inside the
  slice then takes 121.8 ps, and the setup slack at
  ``u_slice0/stage[4].flags[2]/SI`` is -225.3 ps flat against -114.6 ps at the
  model pin in sign-off. Sign-off's slew check of the top does not reach this
  pin either, because the model gives its inputs no transition limit.

Status
------

The routed netlists of runs top-r6 and slice-r9, with their SPEF, from the
clean-checkout ``make signoff`` of commit c854419, timed with that commit's
constraints::

    flat ss func: setup WNS -225.3 TNS -212914.4 ps, 4633 violating, worst top > u_slice0, inside the top WNS -176.9 ps, 4379 violating, hold WNS -37.6 TNS -2377.0 ps, 272 violating, worst u_slice0 > top, inside the top WNS -9.8 ps, 5 violating, 0 unconstrained, FAIL (setup slack -225.3 ps; hold slack -37.6 ps)
    flat ss shift: setup WNS 316.7 TNS 0.0 ps, 0 violating, worst top, inside the top WNS 316.7 ps, 0 violating, hold WNS -9.8 TNS -29.0 ps, 4 violating, worst top, inside the top WNS -9.8 ps, 4 violating, 66155 unconstrained, FAIL (hold slack -9.8 ps; 66155 unconstrained endpoints)
    flat ff func: setup WNS 13.1 TNS 0.0 ps, 0 violating, worst top > u_slice0, inside the top WNS 107.8 ps, 0 violating, hold WNS -36.7 TNS -7786.4 ps, 658 violating, worst u_slice0 > top, inside the top WNS -25.7 ps, 194 violating, 0 unconstrained, FAIL (hold slack -36.7 ps)
    flat ff shift: setup WNS 491.8 TNS 0.0 ps, 0 violating, worst top, inside the top WNS 491.8 ps, 0 violating, hold WNS -13.8 TNS -179.0 ps, 32 violating, worst top, inside the top WNS -13.8 ps, 32 violating, 66155 unconstrained, FAIL (hold slack -13.8 ps; 66155 unconstrained endpoints)

The worst slacks in ps, before and after the port reference was taken over the
top's registers, beside sign-off's run of the top on the same database (inside
the top from its per-endpoint list, and its own worst figure):

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Flat before
     - Flat after
     - Flat inside the top
     - Sign-off inside the top
     - Sign-off worst
   * - ss func
     - setup
     - -176.9
     - -225.3
     - -176.9
     - -176.9
     - -176.9
   * - ss func
     - hold
     - -69.9
     - -37.6
     - -9.8
     - -9.8
     - -20.8
   * - ff func
     - setup
     - 42.8
     - 13.1
     - 107.8
     - 107.8
     - 87.8
   * - ff func
     - hold
     - -46.9
     - -36.7
     - -25.7
     - -25.7
     - -27.5
   * - ss shift
     - setup
     - 316.7
     - 316.7
     - 316.7
     - 316.7
     - 316.7
   * - ss shift
     - hold
     - -9.8
     - -9.8
     - -9.8
     - -9.8
     - -20.8
   * - ff shift
     - setup
     - 491.8
     - 491.8
     - 491.8
     - 491.8
     - 491.8
   * - ff shift
     - hold
     - -13.8
     - -13.8
     - -13.8
     - -25.7
     - -27.5

Every run fails. Inside the top the flat figures now equal sign-off's in
``func``. The worst flat paths cross a slice edge: hold from the slices' promotion
registers into the skid buffers, and setup from ``scan_in[4]`` into
``u_slice0`` in ``func`` (see above). Run top-r6 had no repair after its
tree, since repair at global route was skipped at the top then; the top now
repairs slew and hold at global route (runs/top_grt_repair.rst).
On run top-r5 the ECO round of that time (run top-e1, runs/top_route.rst) took
sign-off's setup from -227.7 to -127.2 ps and hold to +7.8 ps on the extracted
parasitics, but its routing never completed, and the round is no longer part
of the flow.

The shift runs above held ``scan_en`` at 1, which stops the clock at every
clock gate (see Constraints), so 66,155 ``D`` and ``SI`` endpoints behind
clock gates were left unconstrained and their hold was not timed. That is why
the flat hold inside the top at FF in ``shift`` read -13.8 ps against
sign-off's -25.7 ps. With the present shift constraints, which hold the scan
flip-flops' ``SE`` pins instead, the same netlists and SPEF give::

    flat ss shift: setup WNS 251.6 TNS 0.0 ps, 0 violating, worst top > u_slice1, inside the top WNS 316.7 ps, 0 violating, hold WNS -37.6 TNS -2377.0 ps, 272 violating, worst u_slice0 > top, inside the top WNS -9.8 ps, 5 violating, 0 unconstrained, FAIL (hold slack -37.6 ps)
    flat ff shift: setup WNS 491.8 TNS 0.0 ps, 0 violating, worst top, inside the top WNS 491.8 ps, 0 violating, hold WNS -36.7 TNS -7786.4 ps, 658 violating, worst u_slice0 > top, inside the top WNS -25.7 ps, 194 violating, 0 unconstrained, FAIL (hold slack -36.7 ps)

No endpoint is left unconstrained, and hold in ``shift`` now equals hold in
``func`` at both corners, because hold does not depend on the period and the
same registers are timed in both modes. The shift hold misses are therefore the
functional ones. The worst shift setup path is ``scan_en`` into the clock gates
of ``u_slice1`` (251.6 ps at SS). ``scan_en`` reaches the slice pin about
2.85 ns after the top pin and passes about 2.4 ns of buffers inside the
slice. The flow leaves the setup of ``scan_en`` out, so it never shortens
these buffer chains.
