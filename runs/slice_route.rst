Slice routing and first sign-off
================================

Run slice-r7 took the slice of run slice-g7 through detailed routing, fill and
GDS, with the scripts of commit 6522f44. Detailed routing ran all 64
iterations in 1 h 39 min on eight threads and left four M4 spacing violations
between two SRAMs' pin columns and the registers beside them::

    [INFO DRT-0199]   Number of violations = 14865.
    [INFO DRT-0199]   Number of violations = 2001.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 4.

The hand-off views were then written from the routed database and its SPEF,
one corner a session, and ``signoff run signoff/hfc_slice.toml`` ran every
check on it. DRC, LVS, equivalence, gate-level simulation, the bench,
coverage, mutants, clocks, crossings, constraints and hold at every corner
passed. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup at SS in ``func``
     - -40.9 ps, 31 of 19,954 endpoints
     - the seed read-back from ``u_config.address`` to ``u_seeds.read_data``
   * - electrical, slew
     - 42 pins at SS up to 0.359 ns against 0.32 ns
     - the flow repairs against the Liberty limit on its own parasitics
   * - electrical, port buffers
     - 8 scan outputs without one
     - the stitch script let the port buffers go with the tie cells
   * - routing
     - 4 M4 spacing violations
     - left by detailed routing at the SRAM pin columns
   * - ir, at peak power
     - VDD 0.450%, VSS 0.908% against 0.25%
     - worst at the SRAM clock buffers on the slice's north edge
   * - structure
     - 32 pins not allowed
     - allow lists written as bus ranges, which match no single bit

The project's own checks on the routed netlist: the scan shift passed all
eight chains (1,197 flops each, 9,576 in all), and the four-state check
passed with ``rst_n`` low for two cycles and failed with one, because the
reset now passes an edge register. Utilization is 66.5% against 56%: the
tree and its 9,190 hold buffers added 11 points to the placed 55.1%. The
SLVT share is 4.7%.

The stitch script now keeps the port buffers, the allow lists name each bit,
and an ECO round (``flow/scripts/eco.tcl``, run slice-e1) repairs setup, slew
and the port buffers on the routed database. Ordering the chains by clock net,
which cut the top's hold buffers from over 13,500 to 3,981, has not yet been
run on the slice.

Drop at 1.25 times peak power
-----------------------------

``make slice-ir`` ran ``scripts/ir_routed.tcl`` on the routed database with
its SPEF, at SS and 0.63 V, with the input activity of the workload run and
the feed points where the top's M7 straps cross the slice's M6 pins::

    group                count     sta mW    peak mW     x1.25 mW
    standard cells       47819     21.569     21.569       26.961
    fakeram_256x64           8     26.797     26.797       33.497
    total                                     48.366       60.458

    net     worst mV  worst %   average mV  average %  worst instance pin
    VDD        5.530   0.8778        0.463     0.0735  clkbuf_0_cm\[0\].u_row.bank\[0\].u_bank.buffer_clk/VDD at (20.6, 64.0)
    VSS        7.340   1.1651        0.536     0.0851  clkbuf_macro_4/VSS at (41.4, 136.1)

    limit         0.3125% of the supply on each rail at 1.25 times peak power
    verdict       FAIL

The average drop is a tenth of the worst. The worst pins are 24x clock buffers
that switch every cycle: the SRAM clock buffers sit on the north edge beside
the SRAM pins, where the M1 rails end, and the gate-branch roots sit between
the bank tiers. Smaller buffers set back from the edge and a denser M2 and M5
grid over the bank channels are the next steps; neither has been run.

ECO round (slice-e1)
--------------------

``flow/scripts/eco.tcl`` read the routed database with its SPEF at both
corners, took the fill out, buffered the eight scan outputs and repaired slew,
setup and hold::

    eco: 8 scan outputs buffered
    final |  0 |  37 |  0 |  0 |  7 |  +0.0% |  1.457 | -11617.6 |  0.0 |  0 | u_config.u_seeds.read_data\[7\]$_DFF_P_/D

It then tore up the wires of the 1,642 nets whose cells had moved or changed
and ran detailed routing, which began at 3,309 violations, reached 1,461, and
stopped in its second iteration on pins that had not been touched::

    [ERROR DRT-1231] Pin key_register\[2\].key\[2\]$_DFF_P_/D does not have access point

No database was written, so the sign-off figures above stand. The next round
must also tear up the nets of the cells next to every moved cell, whose pin
access the legalizer changed.

Second routing (slice-r8)
-------------------------

Run slice-r8 rebuilt the slice from synthesis with four changes, each from a
miss of slice-r7:

* The near tier of banks stands six M4 pitches (0.288 um) below the far tier.
  The four spacing violations lay between each far bank's lowest pin
  (``rd_out[0]``, 0.048 um above its edge) and the near bank's obstruction,
  which abutted it.
* The chains take one clock net's flops in a row (``SCAN_ORDER_BY_CLOCK``).
* Each SRAM's own clock buffer is a 12x buffer at least 3 um inside the core.
* Detailed routing stops after 24 iterations.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r7
     - slice-r8
   * - hold buffers after the tree
     - 8,452
     - 2,225
   * - setup after the tree, flow estimate
     - -4.0 ps
     - -13.5 ps
   * - cells, routed
     - 51,282
     - 44,710
   * - detailed route
     - 4 violations after 64 iterations, 1 h 39 min on 8 threads
     - 0 violations after 7 iterations, 1 h 45 min on 6 threads
   * - utilization, routed
     - 66.5%
     - 62.6%
   * - setup at SS, sign-off
     - -40.9 ps, 31 endpoints
     - -33.2 ps, 17 endpoints
   * - hold at FF, sign-off
     - +4.3 ps
     - -0.5 ps, 1 endpoint
   * - IR at peak, sign-off
     - VDD 0.450%, VSS 0.908%
     - VDD 0.408%, VSS 0.838%

Sign-off on slice-r8 passed DRC, LVS, routing, equivalence, gate-level
simulation, the bench, coverage, mutants, crossings and constraints. It
failed setup on the seed read-back (-33.2 ps), hold at one SRAM data input
(-0.5 ps), slew on 14 pins (0.331 ns against 0.32 ns), the port buffers of six
scan outputs, port skew (42.4 ps against 42 ps on 15 of 732 port registers)
and IR::

    fail setup/func/SS: -0.033237 ns (at least 0), u_config.address[3]$_DFF_P_/QN to u_config.u_seeds.read_data[15]$_DFF_P_/D; 17 of 19954 endpoints miss
    fail hold/func/FF: -0.000538 ns (at least 0), cm[1].u_row.bank[1].u_bank.buffer_data[29]$_DFF_P_/QN to cm[1].u_row.bank[1].u_bank.u_ram.u_ram/wd_in[29]
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
    fail drop/VSS: 0.83825 % (at most 0.25), 5.28 mV at delaybuf_16_clk (41.364, 113.4)

The stitch script had kept each scan output's port buffer (checked on the
placement database), but six were gone from the routed netlist. The script
now marks them untouched. The ECO round (run slice-e2) found the same worst
slacks as sign-off (-33.2 ps and -0.5 ps), buffered the six outputs, resized
24 cells for setup and added 141 hold buffers. Its detailed route had 15 GB
in use beside the top's 23 GB when it was stopped to keep the top's run
within the machine's memory, so no ECO database exists.

The scan shift simulation passed all eight chains (9,576 flops), and the
four-state check passed on the routed netlist.

ECO round with neighbours taken up (slice-e3)
---------------------------------------------

To keep the router from meeting a pin without an access point (DRT-1231, run
top-e2), the ECO round on the routed slice-r8 also took up the wires of every
cell within 0.5 um of a changed cell (4 threads)::

    worst slack max -33.2
    worst slack min -0.5
    eco: 6 scan outputs buffered
    eco: 3299 nets routed again, 2934 of them beside changed cells
        Completing 100% with 7864 violations.
    [INFO DRT-0199]   Number of violations = 9769.

The first iteration took 38 minutes, against 365 nets in run slice-e2. It was
stopped before the top's detailed route of the clean-checkout run began, and
no database was written. The neighbours are now taken up only when
``ECO_NEIGHBOUR_MARGIN`` is given; a pin without an access point is handled
by taking up its own cell's wires and routing again.

Clean-checkout routing (slice-r9)
---------------------------------

``make signoff NUM_CORES=8`` on a fresh clone of commit c854419, with an empty
``build/``, took the slice from synthesis to GDS: synthesis 63 s, floorplan
56 s, placement 217 s, views of the placed slice 41 s, tree 262 s, global
route 569 s, detailed route 4,483 s (no violations after four iterations,
17.6 GB at its peak), final report and GDS, hand-off views 78 s. The scan
outputs' port buffers survived repair, since the stitch now marks the net
from each buffer to its port untouched instead of the buffer itself (an
untouched buffer had stopped ``repair_design`` with RSZ-3006 in CI).

Its sign-off, run by ``make signoff`` beside the top's flow, failed only on
three pending rows that no longer matched a miss::

    fail pending/slew/*: nothing fails under the pending row hfc_slice:electrical:slew/*: remove the row
    fail pending/port_buffers: nothing fails under the pending row hfc_slice:electrical:port_buffers: remove the row
    fail pending/port_skew/*: nothing fails under the pending row hfc_slice:clocks:port_skew/*: remove the row

With those rows removed and the others written at this run's figures, a
second ``signoff run signoff/hfc_slice.toml --record`` on the same build
ended::

    fail setup/func/SS: -0.054881 ns (at least 0), u_config.address[1]$_DFF_P_/QN to u_config.u_seeds.read_data[9]$_DFF_P_/D; 71 of 19954 endpoints miss, by 0.9773 ns in all
    fail hold/func/FF: -0.000597 ns (at least 0), cm[1].u_row.bank[1].u_bank.retired_data[27]$_DFF_P_/QN to cm[1].u_row.word_s4[27]$_SDFF_PP1_/D; 1 of 19954 endpoints miss, by 0.000597 ns in all
    fail drop/VDD: 0.5954 % (at most 0.25), 3.75 mV at delaybuf_5_clk (84.834, 94.23)
    fail drop/VSS: 0.89079 % (at most 0.25), 5.61 mV at clkbuf_macro_1 (47.628, 93.96)
    SIGNOFF OPEN hfc_slice (not signed off): 25 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The project's own checks in the same run: four-state on RTL and on the routed
netlist pass, scan shift passes (8 chains, 9,576 flops, 2,458 shift cycles),
IR at 1.25 times peak power fails (VDD 0.856%, VSS 1.256% against 0.3125%),
and the routed figures give utilization 63.7% (fails 56% +/- 3) and SLVT 5.8%
of 46,488 cells.

Against slice-r8, setup is 21.7 ps worse on the same seed read-back path,
and drop at peak rose from 0.408%/0.838% to 0.595%/0.891%. The RTL of that
path and the grid script are the same in both runs; placement, tree and
routing were rebuilt. The cause of the difference has not been looked into.

slice-e4: ECO round on slice-r9
-------------------------------

The ECO script (``flow/scripts/eco.tcl``) was run on a copy of slice-r9's
routed database (``make slice-eco``'s steps through the flow's ``make run``, 4
threads, at commit 453d653 with the changes below). Its setup repair stopped
at once::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_config.address\[1\]$_DFF_P_/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rs\[1\].u_row.index_s3\[6\]$_DFF_P_/QN' and net '_05621_' at grid (115995, 110295): found route to 1 pins, expected 2

A routed database carries no global-route trees. Setup repair without
rebuffering (``-skip_buffering``) stopped with the same error, from the
removal or cloning moves. Two changes made the repair run:

* the extracted parasitics are read after ``estimate_parasitics -placement``,
  so new nets take placement estimates, and
* setup is repaired by sizing, threshold and pin swaps alone
  (``-skip_buffering -skip_buffer_removal -skip_gate_cloning``).

On the extracted parasitics the repair then gave (repair only)::

    final |       0 |      49 |        0 |      0 |    13 |    +0.0% |    0.702 |   -11958.8 |        0.0 |      0 | u_config.u_seeds.read_data\[11\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 123 hold buffers.

.. list-table:: slice-e4, extracted parasitics at SS and FF
   :header-rows: 1

   * - Figure
     - slice-r9
     - after repair
   * - setup WNS
     - -54.9 ps
     - +0.7 ps (49 cells resized, 13 pin swaps)
   * - hold WNS
     - -0.6 ps
     - +10.0 ps (123 hold buffers)

A second trial ran hold repair alone and went on to route: 245 nets were taken
up, and detailed routing took 60 minutes for its first iteration over the
whole block, which ended with 1,517 violations against the untouched
neighbours::

    eco: 245 nets routed again, 0 of them beside changed cells
    [INFO DRT-0199]   Number of violations = 1517.

The second iteration was at 30% after 12 more minutes with 16 GB in use, and
the run was stopped so that slice-r10's own detailed route could have the
memory. No ECO detailed route has completed on either level. The repair part
of the ECO round is sound; its routing costs more than a full detailed route
of the slice (about 75 minutes) and is not yet a usable last step.
The round, with ``make slice-eco`` and ``make top-eco``, was later removed
from the flow, which closes its last misses with the threshold-voltage ECO
(runs/vt_eco.rst).

slice-r10: the slice of the timing round
----------------------------------------

Run slice-r10 rebuilt the slice in ``build/hfc_slice`` from synthesis on 8
threads, beside other runs, on the RTL with the staged seed read-back
(ba45f2e) and the flow constraints that leave scan-port setup out (9c19fb0).
Synthesis took 201 s, placement 970 s, the tree 580 s, global route 1,242 s
and detailed route 9,931 s: the route stood at 17 violations from iteration 5
to its stubborn-tile iterations and ended with none. Its sign-off
(``make slice-signoff``) ended::

    fail setup/func/SS: -0.029084 ns (at least 0), rs[1].u_row.index_s3[5]$_DFF_P_/QN to rs[1].u_row.word_s4[20]$_DFF_P_/D; 62 of 20197 endpoints miss
    fail port_skew/func/SS/clk: 0.043239 ns (at most 0.042), key_register[1].key[80]$_DFF_P_/CLK at 0.2917, mean 0.335; 19 of 722 port registers over
    fail slew/func/TT: 149.02 ps (at most 60), rs[1].u_row.bank[0].u_bank.retired_valid$_SDFF_PN0_/CLK; 45 of 9700 pins over
    fail slew/func/SS: 93 pins over; worst _48933_/B 0.4085 ns (at most 0.32)
    fail drop/VSS: 1.3097 % (at most 1.1), 8.25 mV at clkbuf_2_1_0_clk (41.364, 58.86)
    SIGNOFF FAIL hfc_slice (not signed off): 24 passed; failed: ir, slack, clocks, electrical

The seed read-back no longer appears. Hold passes, so its pending row no
longer matched, and the other misses had no row. With the pending list
rewritten at these figures, ``signoff run --only slack,clocks,electrical,ir``
on the same build gave OPEN on all four.

.. list-table:: slice-r9 against slice-r10, sign-off figures
   :header-rows: 1

   * - Figure
     - slice-r9
     - slice-r10
   * - setup at SS
     - -54.9 ps, seed read-back
     - -29.1 ps, reversible-sketch row forwarding
   * - hold at FF
     - -0.6 ps
     - met
   * - data slew
     - met
     - 93 pins up to 0.409 ns at SS
   * - clock slew at TT
     - met
     - 149.0 ps on 45 pins
   * - port skew
     - met
     - 43.2 ps on 19 registers
   * - drop at peak, VDD and VSS
     - 0.595% and 0.891%
     - within 1.1% and 1.310%
   * - drop at 1.25 times, VDD and VSS (make slice-ir)
     - 0.856% and 1.256%
     - 0.841% and 2.016%
   * - utilization, placed and routed
     - 54.6% and 63.7%
     - 53.8% and 62.7%
   * - SLVT share, routed
     - 5.8%
     - 7.1%
   * - cells, routed
     - 46,488
     - 44,185

Four-state on RTL and on the routed netlist passes, and scan shift passes
through 8 chains of 9,700 flops in 2,490 shift cycles. Bench, coverage,
mutants, gate-level simulation, equivalence, DRC, LVS and routing pass.

The setup path, the clock slew and probably the port skew come from the same
tree defect: four free-register leaves in the east column were fed over wires
of 75 to 127 um (runs/slice_clock_skew.rst), which the slice's new
``clock_finish.tcl`` regroups (-2.9 ps at the tree in trial slice-t13, not yet
routed). The worst drop, VSS at a clock buffer of that tree, and the data
slew on one placement buffer's net of 99 loads have not been looked into
beyond their location.
