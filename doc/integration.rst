Integration notes
=================

``hfc_top`` is delivered as one hard block with the four ``hfc_slice``
instances inside it. It takes four descriptor streams from the packet parsers
on its west edge and the time from the time-sync block on its north edge, and
it sends class records to the export block on its east edge. Software reaches
it over APB on its own clock. The block is 410.724 x 343.170 um, and it
routes signals on M2 to M7 and uses M8 and M9 for power only. Its grid covers
the whole block up to M9, so no chip-level signal can be routed across it.

The hand-off is that of release 1.3, the build of commit a902646 (runs
slice-r19 and top-r16e). The release's commit differs from a902646 only in
its documents. Every figure of this chapter was measured
on that build and its hand-off, in the way that runs/handoff_views.rst
describes. The pin and supply-strap figures are read from its abstract
``hfc_top.lef``.

Outline and pins
----------------

The four slices sit 2 x 2 around a horizontal spine, with the table and the
forest in a middle column. Slices 0 (north-west) and 1 (north-east) are placed
R0, and slices 2 and 3 are mirrored (MX), so that every slice has its pins
towards the spine.

.. list-table:: Pins by edge (run top-r16e, pin centres in um from the south-west corner)
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span
   * - west
     - 516: ``desc0`` at y 193.5 to 202.7, ``desc1`` at 184.3 to 194.5,
       ``desc3`` at 174.9 to 186.2, ``desc2`` at 165.7 to 178.0 (each port's
       ``descN_valid`` and ``descN_data[127:0]``)
     - M4 and M6, alternating
     - y 165.7 to 202.7, inside the spine
   * - east
     - 66: ``rec_valid``, ``rec_ready``, ``rec_data[63:0]``
     - M4 and M6, alternating
     - y 198.1 to 202.7, inside the spine
   * - north
     - 121: ``apb_paddr`` at x 136.2 to 153.5, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pwdata`` at 158.1 to 193.8, ``apb_prdata`` at
       195.0 to 230.7 with ``clk`` at 205.3 among them, ``apb_pready``,
       ``apb_pslverr``, ``presetn`` at 234.2, ``pclk`` at 235.3, ``rst_n`` at
       237.6, ``timestamp`` at 238.8 to 274.5
     - M5
     - x 136.2 to 274.5, inside the middle column
   * - south
     - 81: ``scan_en`` at x 136.2, ``scan_in`` at 138.0 to 205.4,
       ``scan_out`` at 207.1 to 274.5
     - M5
     - x 136.2 to 274.5, inside the middle column

The hand-off abstract ``hfc_top.lef`` gives every pin's shape. The descriptor
parsers are expected next to the west edge, because the 380 ps budget leaves
little wire for them. The time-sync block may sit across the die, for which
the timestamp has 420 ps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
     - Requirement
   * - ``clk``
     - core clock
     - 840 ps in functional operation, 10 ns in shift
   * - ``pclk``
     - APB clock
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low
     - asynchronous, at least 48 ``clk`` cycles
   * - ``presetn``
     - APB reset, active low
     - asynchronous, at least 8 ``pclk`` cycles

When both resets are asserted together, each is held for at least 8 ``pclk``
cycles. Both clocks must run while either reset is asserted, because every
register is reset synchronously and the core reset is seen by the APB side
through a synchronizer. ``pclk`` may stop between APB transfers while
neither reset is asserted. Each reset may be asserted and released at any time,
alone or with the other. The Interface chapter (Resets) gives what each reset
clears and what the ports do during and after it, and the Specification
(Resets) derives the lengths.

Every port budget counts from the mean arrival of its clock at the block's
registers, so the chip's clock tree must deliver ``clk`` and ``pclk`` to the
block's pins early by the block's own insertion delay. ``make handoff`` writes
the mean from each clock pin without a driver into ``hfc_top_ss.clocks`` and
``hfc_top_ff.clocks``, and the timing models give the earliest and latest
clock sink as their clock tree paths. These figures are taken with no driver
on the clock pin, so they count from the edge at the pin, and the chip's own
last clock buffer belongs to the chip's tree. Integration plans against them,
which for ``clk`` at SS is the 526.2 ps of the table below. Sign-off puts the
constraints' BUFx2 on each clock pin and counts its delay into the insertion,
which raises the mean of ``clk`` to 542.6 ps at SS and 338.7 ps at FF, and
that of ``pclk`` to 160.9 ps and 90.8 ps (register table below). The top's
tree is balanced against the slices' own insertion, so that the registers of
both levels see ``clk`` together (Specification, Clocks and modes). At both
corners the earliest ``clk`` sinks of the model are therefore the clock pins
of the four slices, whose own insertion lies inside their arcs, and the
model's range is wider than that of the top's registers.

The model's clock tree paths count every sink from its pin: the top's
registers, the SRAM clock pins and the slices' clock pins. ``make handoff``
reads each model alone in a plain OpenSTA session and compares its earliest
and latest ``clk`` and ``pclk`` arrival, on both edges, with the arrivals
that the routed database gives at the same sinks and corner, without a
driver and without derates. It stops when any of them differs by more than
0.5 ps. In run top-r16e every difference is below 0.001 ps at both corners.

The first table was measured on the routed database of run top-r16e and its
SPEF, with the functional constraints read as ``make handoff`` reads them:
the mean and the model's range are those that
``scripts/top_timing_model.tcl`` writes into ``hfc_top_ss.clocks``,
``hfc_top_ff.clocks`` and the clock tree paths of ``hfc_top_ss.lib`` and
``hfc_top_ff.lib``.

.. list-table:: Clock insertion in ps, rising edge (run top-r16e)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Timing model, min to max
   * - ``clk``
     - SS
     - 526.2
     - 206.9 to 579.3
   * - ``clk``
     - FF
     - 331.1
     - 137.4 to 364.1
   * - ``pclk``
     - SS
     - 112.2
     - 108.0 to 116.3
   * - ``pclk``
     - FF
     - 71.1
     - 68.5 to 74.0

.. list-table:: Arrival of the rising ``clk`` edge by sink, without a driver, in ps (run top-r16e)
   :header-rows: 1

   * - Sinks
     - Count
     - SS
     - FF
   * - slice clock pins
     - 4
     - 206.9 to 214.4
     - 137.4 to 142.4
   * - SRAM clock pins
     - 12
     - 396.9 to 472.5
     - 253.1 to 305.6
   * - registers
     - 12,073
     - 452.4 to 579.3
     - 286.2 to 364.1

The spread over the top's own registers was measured with
``scripts/register_latency.tcl`` on the same database and SPEF, with the
functional constraints as sign-off reads them, so with the BUFx2 on each
clock pin. It takes each register's arrival midway between its early and
late arrival. The mean and range count every register. The deviation leaves
out the two registers behind ``clknet_split_1``
(``scripts/latency_spread.py``), and with them it rounds to the same figures.

.. list-table:: Register clock arrival with the BUFx2 driver, in ps (run top-r16e)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean without driver
     - Mean with BUFx2
     - Min to max with BUFx2
     - Deviation
   * - ``clk``
     - SS
     - 12,073
     - 526.2
     - 542.6
     - 478.1 to 584.1
     - 21.6
   * - ``clk``
     - FF
     - 12,073
     - 331.1
     - 338.7
     - 299.7 to 365.2
     - 12.5
   * - ``pclk``
     - SS
     - 89
     - 112.2
     - 160.9
     - 159.9 to 161.8
     - 0.5
   * - ``pclk``
     - FF
     - 89
     - 71.1
     - 90.8
     - 89.9 to 91.8
     - 0.4

Port budgets
------------

Every budget is the time that logic and wire outside the block may use, at SS
with 5% OCV, measured from the clock edge at the mean register arrival. The
block assumes a BUFx2 driver on every input and a 4 fF load on every output.
The minimum input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside the block
   * - descriptors (N = 0 to 3)
     - ``descN_valid``, ``descN_data[127:0]``
     - ``clk``
     - 380 ps in
   * - timestamp
     - ``timestamp[31:0]``
     - ``clk``
     - 420 ps in
   * - class records
     - ``rec_valid``, ``rec_data[63:0]`` out, ``rec_ready`` in
     - ``clk``
     - 340 ps each way
   * - APB
     - ``apb_paddr[15:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr`` out
     - ``pclk``
     - 4.5 ns each way
   * - scan
     - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - ``clk``, ``pclk`` for chain 39
     - 4.0 ns each way in shift, hold only in functional operation
   * - resets
     - ``rst_n``, ``presetn``
     - none
     - asynchronous, no budget

The timing exceptions and their reasons are listed in the Specification
(Timing exceptions).

Power
-----

Supply enters through a bump array over the whole block at 50 um pitch, with
16 um pads and VDD and VSS alternating. The die takes 8 x 7 bumps, 28 of each
rail, and the south-west bump is VDD at (30.362, 21.585) um. The bump map that
sign-off uses is generated from the top's floorplan database by
``scripts/bumps.tcl`` and stands in ``signoff/hfc_top.bumps.toml``. Each pad
covers the M9 straps of its own rail that pass under it.

The supply pins in ``hfc_top.lef`` are the M9 straps. ``flow/hfc_top/pdn.tcl``
builds M8 and M9 of 2.0 um straps with VDD and VSS alternating, one pair every
6.048 um (three quarters of the 8.064 um pitch of the M7 straps). ``make
handoff`` writes the abstract from the routed top database of the build that it
runs on, so the pins are that build's straps. In run top-r16e the VDD straps
run from y 10.032 to 338.624 um and the VSS straps from y 7.008 to
341.648 um. The grid below M9 is inside the block and covered by its
obstructions.

The specification's limit on static IR drop counts from the bumps, so any
drop in the package and the bumps themselves is outside it. The peak workload
draws 319 mW at SS as sign-off counts it, slices included (estimate, run
top-r16e), which is about 11 mW for each VDD bump. The Power chapter gives
the limits, the project's own analysis and its figures.

Scan
----

The block has 40 mux-scan chains. Every flip-flop is an SDFH scan flip-flop,
and every clock gate opens while ``scan_en`` is 1, so no clock control is
needed during shift.

.. list-table:: Chains of the routed netlists (scan shift simulation of runs slice-r19 and top-r16e)
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flip-flops each
     - Polarity
   * - 8n, 8n + 2, 8n + 4, 8n + 6 in slice n (n = 0 to 3)
     - slices
     - ``clk``
     - 1,212
     - true
   * - 8n + 1, 8n + 3, 8n + 5, 8n + 7 in slice n
     - slices
     - ``clk``
     - 1,213
     - inverting
   * - 32, 35
     - top
     - ``clk``
     - 1,724
     - true
   * - 33, 34, 36, 37, 38
     - top
     - ``clk``
     - 1,725
     - inverting
   * - 39
     - top
     - ``pclk``
     - 89
     - inverting

The chains hold 50,962 flip-flops, 9,700 in each slice and 12,162 in the top.
Every scan flip-flop passes its data on from its inverting output, so a chain
of odd length inverts.
The chains are stitched by location after global placement, so their lengths
can change with every build, and the project's scan shift simulation
(``make scan-shift-top``) gives them for the netlist at hand.

A test pattern is applied as follows.

#. Set ``scan_en`` to 1 and drive ``clk`` and ``pclk`` at 10 ns. ``scan_en``
   and the scan inputs change at most 4.0 ns after a clock edge, and the scan
   outputs are valid from 6.0 ns after one clock edge until the next.
#. Shift for as many cycles as the longest chain, 1,725, on both clocks. The
   ``pclk`` chain is full after 89 cycles.
#. Set ``scan_en`` to 0 and give one capture edge on each clock, in different
   tester cycles.
#. Set ``scan_en`` to 1 and shift the response out while the next pattern
   shifts in.

``scan_en`` must be 0 in functional operation. No chain crosses a clock
domain, so no lock-up latch is needed, and no chain ends on a synchronizer's
first stage.

Hand-off files
--------------

``make handoff`` writes the hand-off into ``build/handoff`` from the routed
databases of one build, and ``make signoff`` runs it as its last step.
``HANDOFF_BUILD`` names another build folder (default ``build``),
``HANDOFF_OUT`` another output folder and ``HANDOFF_THREADS`` the threads of
each session. The slice's abstract and timing models are taken from the
build's ``views`` folder, the ones that the top's clock tree, routing and
sign-off read, and the target stops when their netlist and GDS differ from the
routed slice's. Nothing of the hand-off is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``hfc_slice/hfc_slice.gds``, ``hfc_top/hfc_top.gds``
     - layout, the top's with the slice's inside
     - the flow (``6_final.gds``)
   * - ``hfc_slice/hfc_slice.lef``
     - abstract: signal pins, M6 supply pins, obstructions
     - ``flow/hfc_slice/views.tcl`` (``make slice-views``)
   * - ``hfc_top/hfc_top.lef``
     - abstract: signal pins, M9 supply pins, obstructions
     - ``scripts/top_timing_model.tcl``
   * - ``hfc_slice/hfc_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - slice timing model at SS, TT and FF
     - ``flow/hfc_slice/views.tcl`` (``make slice-views``)
   * - ``hfc_top/hfc_top_ss.lib``, ``_ff.lib``
     - block timing model at SS and FF
     - ``scripts/top_timing_model.tcl``
   * - ``hfc_top/hfc_top_ss.clocks``, ``_ff.clocks``
     - mean arrival of ``clk`` and ``pclk`` at the block's registers
     - ``scripts/top_timing_model.tcl``
   * - ``hfc_slice/hfc_slice.v``, ``hfc_top/hfc_top.v``
     - netlist, the top's with ``hfc_slice`` instances
     - the flow (``6_final.v``)
   * - ``hfc_slice/hfc_slice.spef``, ``hfc_top/hfc_top.spef``
     - parasitics, the top's without the inside of the slices
     - the flow (``6_final.spef``)
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
     - constraints of each mode
     - ``scripts/handoff_sdc.tcl``
   * - ``MANIFEST``
     - the commit and whether the tree was clean, the build folder and its
       databases, and every file with its size and SHA-256
     - ``scripts/handoff_manifest.sh``

ASAP7 has one set of extraction rules, so each level has one SPEF, which
sign-off reads at SS, TT and FF alike. The SDC files are the committed
constraints of ``constraints/`` as read on the routed block at SS and written
out again with ``write_sdc``. Each port delay there counts from the clock pin
of the register nearest the mean clock arrival at SS, which the file names
with ``-reference_pin``. At FF sign-off picks its own register nearest the
mean, which may be another one. The SDC and the timing models are written
from the checkout that runs ``make handoff``, so the manifest's commit is that
checkout's, and it is the build's only when both come from one ``make
signoff``.

A plain OpenSTA session that reads a hand-off netlist with its SPEF and the
platform's Liberty leaves some drivers without parasitics. Each of them drives
no load, so it carries no timing. ``make handoff`` reads both levels this way
and stops on any other unannotated driver and on any partly annotated one.

.. list-table:: Drivers without parasitics (runs slice-r19 and top-r16e)
   :header-rows: 1

   * - Class
     - ``hfc_slice``
     - ``hfc_top``
   * - output of a clock tree load cell (``clkload*``), which is left open
     - 718
     - 865
   * - input port that no cell reads
     - 16
     - 19
   * - SRAM read data bit that no cell reads
     - 0
     - 80
   * - slice ``promo_data`` bit that the top does not read
     - 0
     - 64

``make handoff-rejects`` checks that the manifest script refuses a folder that
lacks one of its files, that the clock check fails on the SS model read
against the FF arrivals, and that the parasitics check fails on the top's
SPEF with one net removed.

Timing models
-------------

Each model is written by ``write_timing_model`` from the routed database with
its SPEF and a propagated clock, one corner a session, because with several
corners loaded the fast model takes the slow corner's clock-to-output and
hides hold misses. The constraints are the functional mode's without a
driving cell, because the command would count the driver's delay into every
arc.

.. list-table::
   :header-rows: 1

   * - Item
     - ``hfc_slice``
     - ``hfc_top``
   * - corners
     - SS, TT and FF
     - SS and FF
   * - mode
     - ``func``, ``scan_en`` at 0
     - ``func``, ``scan_en`` at 0
   * - setup and hold
     - every registered input against ``clk``, ``scan_in`` included
     - every registered input against its clock, with ``scan_in`` hold only
   * - clock to output
     - every output, as a table against load
     - every output, as a table against load
   * - clock insertion
     - in every setup, hold and clock-to-output arc, which count from the
       ``clk`` pin through the routed tree, and the earliest and latest
       register as ``min_clock_tree_path`` and ``max_clock_tree_path``
     - the same, for ``clk`` and ``pclk``, with the slices' clock pins among
       the sinks of ``clk``
   * - reset pins
     - ``rst_n`` as a registered input
     - ``rst_n`` and ``presetn`` with a setup arc only, since their hold
       check is left out
   * - input capacitance
     - every pin
     - every pin

The corners are those that the platform's Liberty files name. SS is 0.63 V
and 100 C (``PVT_0P63V_100C``), the corner of the specification's targets, TT
is 0.70 V and 25 C (``PVT_0P7V_25C``), and FF is 0.77 V and 0 C
(``PVT_0P77V_0C``). Sign-off times setup and hold of both levels at SS and
FF. ``flow/hfc_slice/views.tcl`` writes the slice's models from the routed
database with a propagated clock, so the slice's clock insertion is inside its
arcs, and a reader adds no latency of its own for a slice instance. The top's
models are written the same way.

The models leave out the shift mode, ``scan_en`` (no arc), the paths inside
the block, power, and the inputs that no register reads (``timestamp[31:16]``
at both levels, ``apb_paddr[1:0]`` and ``apb_penable`` at the top). They carry
no OCV derate, SRAM derate or clock uncertainty, because
``write_timing_model`` leaves the constraints' derates and uncertainty out of
every arc, so the reader's own derates and margins apply. The slice's model is
what the top's flow and sign-off read for each slice instance. The flat timing
across both levels checks the paths between the top's and the slices'
registers on the netlists (Flat timing chapter).

Known limits
------------

* The SRAMs have typical-only Liberty models, which the constraints derate by
  10%. Every timing figure of a path through an SRAM, the SRAM power and every
  drop figure are therefore estimates, in both levels.
* The platform's SRAMs have an abstract only, so their cells are empty in
  both GDS files.
* Release 1.3 has no open sign-off item: ``signoff/pending`` is empty, and
  both levels give SIGNOFF PASS in the release runs of its build.
* The block's timing model describes the routed top of the build that it is
  written from, run top-r16e for release 1.3.
* The model's clock tree paths count a slice from its clock pin. The slice's
  own insertion (135.7 to 214.9 ps at FF, 188.6 to 339.0 ps at SS, from its
  model of run slice-r19) lies inside the slice's arcs and is not part of the
  block's range.
* The clock check of ``make handoff`` compares only the clock tree paths. The
  models' setup, hold and clock-to-output arcs are not compared with the
  database.

What the chip provides
----------------------

The block relies on its neighbours and on software for the following.

* The parsers send one descriptor stream a port, with at most one descriptor
  every two cycles. The block never stalls them and has no ready signal.
* The time-sync block sends a free-running 32-bit time on ``clk``. Only its
  low 16 bits are kept, so the arrival-gap feature is in its units, modulo
  2^16.
* The export block drives ``rec_ready``. Back-pressure there stops scoring,
  never counting.
* The clocks and resets meet the requirements above.

Software sets the block up after every core reset and runs each epoch.

#. Write the hash seeds if other than the reset values. Every slice resets to
   the same seeds.
#. Write each slice's ``THRESHOLD``. Its reset value is the byte count's
   saturation value, so until it is written only a saturated flow promotes.
#. Load the trees while ``CTRL.forest_hold`` is 1, which is its reset value,
   then clear it. The tree memories have no reset and keep their nodes
   through a core reset, but ``forest_hold`` returns to 1, so it must be
   cleared again after every core reset. To reload trees later, set
   ``forest_hold`` and wait for ``STATUS`` bit 1 (forest idle) first.
#. At each epoch end write ``CTRL.epoch_switch``. During the following epoch
   read the frozen reversible-sketch banks through the slice ``cfg`` window,
   and finish before the next switch, which clears them. Heavy keys are
   recovered from the read-out by testing candidate keys, such as the
   table's keys, as the Specification (Key recovery) describes.

Registers and their addresses are given in the Interface chapter (APB
register map).
