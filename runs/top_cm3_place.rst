Top floorplan and placement at three count-min rows
===================================================

Runs top-fp-ir-d and top-place-h built ``hfc_top`` at commit 9b243e0's RTL
against the placed views of slice-p10 (``runs/slice_cm3_place.rst``):
``make slice-views SLICE_VIEWS_FROM=place CM_ROWS=3``, then
``make top-floorplan``, ``top-bumps``, ``top-ir-floorplan`` and ``top-place``,
all with ``CM_ROWS=3`` and 4 threads. With ``CM_ROWS`` on the command line the
slice's views go to ``build/views/cm3`` and the top builds its own variant
``cm3`` against them. Timing to and from the SRAMs and the slices rests on
typical-only SRAM models and on the placed slice's model, so those figures are
estimates.

Outline
-------

The slice abstract is 151.200 x 145.152 um. ``flow/hfc_top/outline.tcl`` first
tried an 8-pitch spine; the middle column at 1.2:1 then came to 122.976 um and
the crossing to 7,933 um2, below the 9,160 um2 of the two-row release, so it
grew the spine to 9 pitches::

    tclsh flow/hfc_top/outline.tcl die build/views/cm3/placed/hfc_slice.lef     0 0 437.778 367.200
    tclsh flow/hfc_top/outline.tcl spine build/views/cm3/placed/hfc_slice.lef   72.576
    tclsh flow/hfc_top/outline.tcl middle build/views/cm3/placed/hfc_slice.lef  131.040

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Aspect
     - Area (mm2)
     - Spine (um)
     - Middle column (um)
     - Crossing (um2)
   * - top-place-d (two rows)
     - 410.724 x 343.170
     - 1.197
     - 0.141
     - 64.512
     - 141.984
     - 9,160
   * - top-place-h (three rows)
     - 437.778 x 367.200
     - 1.192
     - 0.161
     - 72.576
     - 131.040
     - 9,510

The channel report found every gap between slices equal to the spine or the
middle column (plain channel 0 um). The outline script finds the slice as the
one block macro of the abstract, and the floorplan, grid, channel and drop
scripts as the one block macro with a ``promo_valid`` pin
(``flow/hfc_top/slice_master.tcl``). With the abstract's macro renamed to
``hfc_slice_cm3`` the outline script gave the same three figures, and the
query returned ``hfc_slice_cm3``; with both abstracts read it stopped with
``expected one block macro with a promo_valid pin, found 2``. Trial
top-fp-renamed then built the floorplan with the slice renamed
``hfc_slice_r3`` in copies of the placed views and of the top's RTL
(``make top-floorplan CM_ROWS=3 TOP_WORK=... SLICE_PLACED_VIEWS=...
TOP_VERILOG=...``). The slices were placed as here, the supply vias matched
on every layer (``via6`` 9,300 in both) and the channel report was the same.
It was not placed.

Drop at 1.25 times power on the floorplan
-----------------------------------------

``make top-bumps`` wrote a 9 x 8 map (282 VDD and 312 VSS points under 72
bumps), and ``make top-ir-floorplan`` analysed the floorplan database with it
before placement (run top-fp-ir-d). Each slice counts with ten banks and the
42,646 cells of slice-p10 without taps, the top with the 48,669 cells of its
netlist spread over its rows by their taps. No workload activity was used, and
every figure is an estimate::

    group               count     power mW
    cells                9140        42.59
    fakeram7_256x32         8        20.00
    hfc_slice               4       299.26
    fakeram7_256x256        4        30.00
    total                           391.85

    net     worst mV  worst %   average mV  worst instance pin
    VDD         5.24    0.832         1.90  TAP_2094/VDD at (2.2, 157.4)
    VSS         5.53    0.878         2.02  TAP_4757/VSS at (435.6, 217.1)

Both rails are about half of the top's 1.625% share. The two-row floorplan read
0.778% and 0.849% on its routed database at release 1.1, which is not the same
analysis.

Placement
---------

Synthesis gave 48,530 cells with the 16 macros. Placement inserted 1,386
buffers in global placement's timing repair, and the repair after detailed
placement found 14 endpoints and ended at +5.4 ps on its own constraints. The
placed top holds 52,019 cells besides 9,140 taps, 5.5% of them SLVT.

.. list-table:: top-place-h, setup at SS in ``func``, placed, ideal clocks
   :header-rows: 1

   * - Path group
     - Worst slack (ps)
     - Endpoint
   * - clk
     - +2.7
     - ``u_table.decide_hit_class[0]``, from ``u_table.check_port[0]``
   * - to_banks (estimate)
     - +38.4
     - tree memory 6 ``addr_in[2]``
   * - inputs
     - +50.0
     - ``u_forest.reserved[2]``
   * - from_banks (estimate)
     - +95.4
     - ``u_table.decide_hit_class[0]``, from way 2
   * - outputs
     - +246.4
     - ``rec_valid``

WNS and TNS are 0. The worst hold slack is +12.5 ps at SS with ideal clocks.
One pin breaks the slew limit, ``place16082/A`` at 354 ps, at the end of a
long wire that the repair at global route treats. The set state's own paths
have room: the worst from ``u_table.u_state`` is +180.1 ps and the worst into
it +20.0 ps (``u_queue.count[4]`` to a set's valid bit). The slice edges are
far from critical: +134.8 ps into a slice and +522.1 ps out of one, both on
``cfg``, and +262.6 ps from the descriptor pins.

Set state
---------

The picture of top-place-h showed the table's registers in red. Of the 4,064 registers under ``u_table.u_state``, 2,087 lie inside the
crossing (153.360 to 284.400 um by 147.312 to 219.888 um), 1,680 in the west
spine in front of the west slices, up to 63.1 um beyond the crossing's edge,
and 297 in the middle column below the spine. The set state therefore does not
stay inside the crossing, as review finding D1 expects of this placement. The
crossing is not full: its standard cells take 2,989 um2 of its 9,510 um2, of
which 748 um2 are the set state's flip-flops, against a placement density of
0.55. The state is pulled toward the west links rather than pushed out. At the
two-row release it reached about 50 um into the west spine, and its paths then
closed. Here too they have more than 20 ps at placement. Runs top-place-i to
top-place-k then fenced the state into the crossing for global placement
(``runs/top_cm3_state.rst``), and the picture is now that of top-place-k.

Checks
------

``make top-check-floorplan CM_ROWS=3`` passed every item on top-place-h: the
crossing (72.576 x 131.040 um, 9,510 um2), the bands, the aspect (1.192:1),
slices R0 north and MX south, 16 macros fixed in the core with the SRAMs R0 or
MY on M4 tracks, no cell in a halo, 784 pins on their interface's edge and
layer, straps up to M9, ``MAX_ROUTING_LAYER`` M7, 5.5% SLVT and 12,162 of
12,162 scan flip-flops on 40 chains, 32 of them through the slices. Utilization
is reported, 17.9% of the core less macros and halos. A copy with slice 2
moved 16.128 um up, way 1 turned R180 and left unfixed, and ``desc0_valid``
moved to the north edge on M5 failed, with exit status 1::

    FAIL  crossing: spine 56.448 x middle column 131.040 um = 7397 um2, at least 9160 um2 wanted
    FAIL  bands: middle column 131.040 um, at least 115 wanted; spine 56.448 um, at least 64 wanted
    FAIL  orientation u_table.way\[1\].u_sram.u_ram: R180, R0 or MY wanted
    FAIL  fixed u_table.way\[1\].u_sram.u_ram: PLACED
    FAIL  macro overlap: u_table.way\[1\].u_sram.u_ram and u_table.way\[2\].u_sram.u_ram
    FAIL  keep-outs: 7682 cells inside a macro or its halo
    FAIL  pin sides: 784 signal pins, 1 off their edge desc0_valid
    FAIL  pin layers: 1 on another layer {desc0_valid on M5}
    check_floorplan: 8 failed

``signoff run signoff/hfc_top.toml --early`` on top-place-h with
``-D slice_views=build/views/cm3/placed`` passed lock, placement (taps),
constrained, exceptions and sdc, SIGNOFF PARTIAL.

Run times
---------

.. list-table:: stages at 4 threads, from the flow's logs
   :header-rows: 1

   * - Stage
     - First pass
     - Second pass
     - Peak memory
   * - synthesis
     - 119 s
     - 117 s
     - 0.8 GB
   * - floorplan, macros, taps and grid
     - 64 s
     - 61 s
     - 1.0 GB
   * - drop on the floorplan (``make top-ir-floorplan``)
     - 313 s
     -
     -
   * - global placement, with its timing-driven repair
     - 344 s
     - 306 s
     - 2.2 GB
   * - resizing
     - 31 s
     - 35 s
     - 1.2 GB
   * - detailed placement and setup repair
     - 75 s
     - 68 s
     - 1.6 GB

Two ``make`` calls on the top's targets, started together after the first
pass, raced on the stage sums, and one of them ran synthesis, floorplan and
placement again with the same inputs. Every check and report above was read
on the database of that second pass. The drop analysis ran on the first
pass's floorplan database; the bump map written again from the second pass's
floorplan is the same file.

Build time
----------

Against the clean build of release 1.1 (runs/build_8ee7867.rst), the stages
measured here compare as follows. The slice ran on 4 threads here and on 10
there, the top on 4 in both.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1, two rows
     - Three rows (slice-p10, top-place-h)
   * - slice synthesis
     - 55 s
     - 67 s
   * - slice floorplan, placement
     - 47 s, 194 s
     - 56 s, 249 s (1.4 GB at its peak)
   * - top synthesis
     - 123 s
     - 119 s
   * - top floorplan, placement
     - 63 s, 475 s
     - 64 s, 450 s (2.2 GB at its peak)

The top's own netlist is unchanged and its stages take the same time. The
slice places 42,646 cells without taps against 36,848 at two rows (run
slice-p6), 16% more. Scaled by that share, the slice's clock tree, global
route and detailed route of the release (650 s, 423 s and 2 h 05 min) would
take about 23 minutes more, and the slice's detailed route remains the longest
stage of the clean build. This is an estimate from the placed design. No stage
after placement was run at three rows.

What was not run
----------------

Hold was not judged on the full design, nor the ``shift`` mode, nor any corner
but SS for setup. The clock tree, routing and the sign-off drop check were not
run. The top was not placed against a slice with another master name.
