Threshold-voltage ECO on the routed databases (runs slice-e5 and top-e3)
=======================================================================

No ECO round with a detailed route had completed at either level
(runs/slice_route.rst, runs/top_route.rst): the router's first iteration
over the whole block took longer than a full route of the slice. The last
violations of the release build (runs slice-r12 and top-r9, commit 31ed800)
are setup and hold paths whose cells have other threshold flavours of the
same outline. The platform's R, L and SL libraries give each cell the same
size, pins and routing obstructions; the three LEF files differ only in the
threshold-implant layers of each cell's obstructions
(``asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef``). A swap between flavours
therefore moves no wire and needs no routing, only a new final report and GDS.

``flow/scripts/eco_vt.tcl`` reads the final report's database and
extraction at both corners with the flow's constraints (``scan_en`` free,
so functional and shift paths both). On each path short of
``ECO_SETUP_MARGIN`` (2 ps) it makes the data cell with the largest stage
delay one flavour faster (R to L to SL), then the next, until the path's
endpoint meets the margin; on each path short of ``ECO_HOLD_MARGIN`` (2 ps)
it makes cells one flavour slower. A swap is taken back where it leaves a
pin of the cell short of the other check's margin, or worse than it was.
Clock buffers, clock gates and macros are not swapped. It writes the
database as ``6_1_fill.odb``, from which the flow makes the final report and
GDS again; ``make signoff`` runs it at both levels since commit baa31e4.

Both trials ran on copies of the release build's routed databases, at
commit baa31e4's script.

.. list-table:: Flow timing on the final extraction, before and after the swaps
   :header-rows: 1

   * - Run
     - Database
     - Setup at SS
     - Hold at FF
     - Swaps
     - Time
   * - slice-e5
     - slice-r12
     - -16.0 to +2.4 ps
     - -0.4 to +2.2 ps
     - 17 setup, 2 hold, on 19 cells
     - about 1 minute, one thread
   * - top-e3
     - top-r9
     - -100.2 to +2.0 ps (16 rounds)
     - -10.1 to +0.6 ps
     - 582 setup, 12 hold, on 538 cells
     - about 7 minutes, two threads

The flow reads the top's hold at -10.1 ps where sign-off reads -4.5 ps:
the flow's constraints time shift and functional paths in one mode. One
hold path of the top kept +0.6 ps, short of the 2 ps margin, with no cell
left that could be made slower without breaking setup.

SRAM inputs: the constraint that sign-off read 25 ps worse
----------------------------------------------------------

The first slice trial judged its swaps on the flow's constraints as the
release built them. Sign-off on the result (``--only`` on a clone of the
same commit whose ``build/`` held the ECO's database) still failed setup at
-11.9 ps on 8 endpoints, ``cm[1].u_row.bank[1].u_bank.buffer_valid`` into
the SRAM's ``wd_in[41]``, where the flow read +13.1 ps. The reports differ by
the clock uncertainty alone: sign-off takes 25 ps for setup, the flow none.
The flow constraints of commit 31ed800 give the SRAM clock pins a hold
uncertainty of their own (15 ps more hold margin on the SRAM inputs), and an
uncertainty on a pin replaces the clock's for setup too. Since that commit,
placement and repair at both levels timed the SRAM inputs' setup against no
uncertainty. The flow constraints now give the same pins the clock's 25 ps
setup uncertainty as well (commit baa31e4).

With that line added to the trial's constraints, the ECO took the same
slice database to these sign-off results (``signoff run --only
slack,clocks,electrical,equiv,drc,lvs,power``):

* setup and hold pass: the slack check fails only because the two pending
  rows for them find nothing to hold open;
* port skew stays open at 44.7 ps (the ECO does not touch the tree);
* equivalence, electrical rules, DRC (40 of the die's 196 windows, as every
  run) and LVS pass;
* power 57.06 mW, as before the swaps.

The top's trial was run again with the same constraint line (582 setup and
12 hold swaps on 538 cells, as listed above), and its final report and GDS
made from the result with the routed slice-r12's views. Sign-off on it
(``--only slack,clocks,electrical,power``):

* setup +2.0 ps at SS and hold +0.6 ps at FF, the flow's own figures: the
  slack check fails only on the two pending rows that find nothing to hold
  open;
* clock slew stays at 84.0 ps on 12 pins at TT, the gate-tree leaf that
  commit 167a2f7 cuts in a new tree (the ECO does not touch the tree); port
  skew and the rest of the clock checks pass;
* electrical rules and power pass.

Port skew by clock-cell flavour (run slice-e6)
----------------------------------------------

The slice's last class, port skew at SS (44.7 ps against 42 ps at
slice-r12), comes from the clock arrival of whole groups of port registers:
the pin-edge key registers of ``key_register[0]`` early, those of
``key_register[1]`` and the ``u_config`` answer registers late. Run slice-e6
adds a step ahead of the data swaps (``flow/scripts/eco_port_skew.tcl``,
with ``ECO_PORT_SKEW_TARGET`` = 36 ps in the slice's configuration): while
the port register furthest from the mean of all 9,700 registers lies beyond
the target (late arrival at the slow corner), the clock cell that drives it
goes one flavour slower (an early register) or faster (a late one), then the
cell above it, up to three levels, where at least half of the flip-flops the
cell clocks are port registers. A swap stays only where it brings its own port
registers nearer the mean and leaves the worst no further out. The port
registers are found as ``scripts/port_skew.tcl`` finds them (722 of 9,700),
from ``scripts/port_registers.tcl``, which both now share.

On slice-r12's routed database with the constraint line above, the step made
the eight leaf buffers and the root buffer of ``key_register[0]``'s gate tree
R instead of L and one leaf buffer of ``key_register[1]`` SL instead of L
(47.8 to 35.2 ps by its measure); the data swaps followed as in slice-e5.
Sign-off on the result (``--only slack,clocks,electrical,equiv,drc,lvs``):

* port skew 31.2 ps at SS (42 ps allowed), clock slew 48.8 ps;
* setup +2.4 ps at SS, hold +2.2 ps at FF in ``func`` and ``shift``;
* equivalence, electrical rules, DRC and LVS pass;
* the slack and clock checks fail only on the three pending rows that find
  nothing left to hold open.

The step came after the build of commit 986e7a0 had started, so that build
does not have it.

Setup from the clock side (run slice-e7)
----------------------------------------

The slice of the build of commit 986e7a0 (run slice-r13) left the ECO at
-4.3 ps on 2 endpoints: ``epoch_pipe[3]`` into
``rs[1].u_row.word_s4[27]`` and ``[60]``, whose data cells were all SL
already. The launching register is clocked at 354.6 ps, the capturing ones
behind the reversible row's update gate at 266.6 ps. Commit b0050a6 adds a
last step to the ECO: on a setup path still short of the margin, the clock
cell that drives the capturing register goes one flavour slower, or the one
that drives the launching register one flavour faster, up to two levels up
the tree, and the swap stays only where the endpoint gains and every
flip-flop that the cell clocks keeps its setup and hold slack at the margins
(or no worse than before).

Run slice-e7 ran the ECO of commit b0050a6 on slice-r13's final database.
Its port skew step made the four leaf buffers of ``u_config``'s request gate
R (39.9 to 32.6 ps by its measure), and the new step made the two leaf
buffers of ``rs[1]``'s update gate that clock the two endpoints R: -4.3 to
+2.3 ps, hold unchanged. Sign-off on the result (``--only
slack,clocks,electrical,equiv,drc,lvs``, empty pending list) passed every
check: setup +2.3 ps at SS, hold +4.0 ps at FF, port skew 28.8 ps at SS,
clock slew 31.1 ps.

A clock-side hold step (run top-e4, not adopted)
------------------------------------------------

On top-r10's final database the ECO leaves hold at -18.3 ps under the flow's
constraints on paths whose data cells are R already (scan and APB inputs,
the slices' promotion data into the skid buffers). A trial step made the
capturing register's clock cell one flavour faster instead (earlier
capture), with the same guards as the setup step and a guard on the design's
worst setup and hold after each swap. Report only, it made 40 leaf and gate
buffers SL and took hold to -8.4 ps, but the design's worst setup read
-1031.4 ps at the end of the step, which no single swap's guard had shown.
The cause was not found before this record, and the step was left out of the
flow.

The -1031.4 ps figure, and the hold and slew steps (runs top-e5, top-e6)
------------------------------------------------------------------------

Run top-e5 ran the step again on the same database (top-r10's final
database after its ECO, setup +2.05 ps and hold -18.29 ps under the flow's
constraints) and printed the design's worst slack after each rejected swap.
The worst setup read -1030.1 ps right after the first clock cell that was
swapped and then restored to its old master. In the same session the worst
path of every group read positive (+6.0 ps in ``clk``), and a fresh session
on the database that the ECO wrote read setup +6.0 ps and hold -8.39 ps. The
figure came from OpenSTA's incremental worst slack (``worst_slack_cmd``),
which a swap and restore of a clock cell leaves stale; the pin slacks that
the guards read were not affected. The ECO now takes the worst slack from
the worst path of each group, and the hold step is kept behind
``ECO_CLOCK_HOLD``, with two guards more than the setup step: no macro behind
the swapped cell, and the design's worst setup and hold at the margins or no
worse after each swap.

Run top-e6 is the ECO of this change on the same database, with the top's
new settings (setup margin 6 ps, the hold step, and a slew step that makes
the driver of each cell pin within 10 ps of the 320 ps limit one flavour
faster), then the final report and GDS. Flow figures: setup +2.05 to
+6.00 ps (55 swaps), hold -18.29 to -8.39 ps (41 clock cells L to SL, in the
skid buffers' and ``u_queue.entry[1]``'s gate trees), and
``place17345`` (BUFx3) L to SL. Sign-off on the result (``--only
slack,clocks,electrical``, empty pending list):

.. list-table::
   :header-rows: 1

   * - item
     - top-r10
     - top-e6
   * - setup, func SS
     - -1.9 ps (``desc0_valid``)
     - pass, +5.8 ps
   * - hold, func and shift
     - -6.4 / -6.4 / -7.4 ps at SS / TT / FF
     - pass / -0.6 / -4.6 ps, the same two endpoints
   * - data slew, SS
     - 345.9 ps on ``place17343/A``
     - 330.3 ps on the same pin
   * - clocks
     - pass
     - pass (16 of 16 items)

Both remaining misses are long wires that a flavour cannot mend:

- ``net17344`` runs 150 um from ``place17345`` (at 273, 212) to
  ``place17343`` (at 124, 202). Global-route parasitics gave it 30.1 fF of
  wire and 204 ps at the far pin, inside the 35% margin of the repair at
  global route; the extraction gives 40.1 fF and 345.9 ps. A faster flavour
  of the driver gave 15.6 ps, and of the driver ahead of it 0.02 ps.
- ``scan_in[35]`` reaches ``u_queue.entry[1].value[32]/SI`` through two
  repeaters (``wire20219``, ``wire20218``). At global route its hold slack
  was +39.5 ps at FF, above the 10 ps margin, so nothing was repaired; the
  extraction reads -11.0 ps under the flow's constraints. The last net's
  capacitance was 16.4 fF estimated and 7.2 fF extracted, and the slower
  data slew had also given the register a 5 ps smaller hold time. Over all
  25,395 register inputs the change from global route to extraction has a
  median of -0.6 ps and a 1st percentile of -19.7 ps; the largest drops,
  43 to 52 ps, are on nets from input ports (``scan_in[35]`` and
  ``scan_in[36]``, and the reset inputs, which keep over 100 ps).

Hold closed on top-r10's database (runs top-e8 to top-e11)
----------------------------------------------------------

Two more steps took the scan input's hold miss down on the same database:

- the capturing register joins the hold step's cells (one flavour slower):
  as R, ``u_queue.entry[1].value[32]`` read 1.5 ps more hold slack at its
  scan input than as L. In run top-e8 (report only) 148 registers went from
  L to R and the flow's hold went from -18.29 to -14.94 ps before the clock
  step and to -5.99 ps after it. Written and signed off (run top-e9, ``--only
  slack,electrical``): setup +6.1 ps, hold -2.2 ps at FF, TT and SS passing.
- the clock-side hold step goes three levels up the tree instead of two. In
  run top-e11 it also made ``clkbuf_0_u_queue.entry[1].entry_clk`` SL (flow
  hold -4.00 ps). Sign-off (``--only slack,electrical,clocks``): slack passes
  (setup +6.1 ps, hold +0.8 ps), clocks pass (16 of 16), and electrical
  fails on the data slew of ``place17343/A`` alone (330.3 ps).

The data slew miss is the top's last on this database. It needs a buffer on
the wire or a repair at global route that sees it.

A buffer on the routed wire (run top-e12)
-----------------------------------------

``flow/scripts/eco_slew.tcl`` puts a buffer halfway along each net with a
cell pin within 10 ps of the 320 ps limit, driving the loads in the far half,
legalizes the new cells alone, routes the touched nets again and puts the
fill back. On top-e11's database it put a BUFx4f (SL) at (198.7, 206.7) um on
``net17344`` to drive ``place17343/A``. The first detailed route stopped in
its first iteration on two scan-enable pins of untouched registers without
an access point (DRT-1231, ``u_queue.entry[9].value[71]/SE`` and
``u_queue.entry[2].value[121]/SE``). With those two pins' nets (55 and 28
pins) routed again as well, the route needed 27 GB; a run beside the build's
sign-off was killed for memory. Run alone, it finished with no violations
after two iterations (57 violations after the first), in 40 minutes; the
final report and GDS followed. This is the first ECO detailed route of the
project to finish.

Sign-off on the result (``--only slack,electrical,routing,lvs,equiv``; the
routing check had not finished when this was written, and DRC was not run):
electrical passes, so the data slew is closed, and equivalence and LVS pass; hold reads -0.43 ps at FF
on ``scan_in[35]`` into ``u_queue.entry[1].value[32]/SI`` (+0.8 ps before the
route), since rerouted nets moved. A threshold-voltage pass after the routed
step would be the next step; it has not been run.

In the flow (build of commit 39463ce, run top-r12)
--------------------------------------------------

Since commit e670092 the routed buffer is a step of the top's final stage:
after the threshold-voltage ECO and its final report, ``eco_slew.tcl`` runs
on the base variant's ``6_final`` files; an attempt that stops on pins
without an access point runs again with those pins' nets routed too (three
attempts at most, the names read from the log), and after any buffer the
final report and the threshold-voltage ECO run again (``eco_vt_2``). In
top-r12 the repair at global route of commit 90bf828 had left no pin within
the margin (worst data slew 270.5 ps at SS), so the step wrote 0 buffers and
left the database alone: the routed part of the step has not yet run inside
the flow, only in top-e12.

The ECO of top-r12 read setup -71.26 ps and hold -19.80 ps under the flow's
constraints. Its data steps made 230 cells faster in 10 rounds (setup
+6.18 ps) and 125 slower; its clock-side hold step then made 25 buffers of
the skid buffers' gate trees (``link[0]`` to ``link[3]``, ``u_skid.spare_clk``
and ``head_clk``) SL, each kept only where its endpoint improved, every
flip-flop it clocks kept its slack at the margins (or no worse), and the
design's worst setup and hold did too; this took hold from -15.80 ps to
-1.24 ps. Sign-off: setup +6.2 ps, hold
+4.4 ps at FF, SIGNOFF PASS (runs/build_39463ce.rst).

The routed step inside the flow (run top-e15)
---------------------------------------------

Since the build had given the routed step nothing to do, top-r12's final
stage (``make top-final``, from its detailed route) was run again in a copy
of that build with ``ECO_SLEW_MARGIN`` raised on the command line, so that
pins far inside the limit count as near it. This is a test of the stage,
not a design change: the margin of the configuration stays 10 ps.

- Margin 70 ps (pins over 250 ps): the first threshold-voltage ECO made the
  driver of the one such pin (``_56853_/B``, 270.5 ps) SL, and the routed
  step found nothing left.
- Margin 100 ps (pins over 220 ps): the first ECO made 37 drivers faster and
  left 33 pins; the routed step stopped with RSZ-0211, since a net driven by
  a slice's output had taken the slice's name for its buffer cell. Commit
  ec44426 gives such a net an L buffer.
- Margin 100 ps again, with that fix: 33 buffers, 38 nets to route again.
  The first detailed route stopped on the same two scan-enable pins as in
  top-e12 (``u_queue.entry[9].value[71]/SE`` and
  ``u_queue.entry[2].value[121]/SE``, DRT-1231); the stage read their names
  from the log and its second attempt routed their nets too (13 and 28
  pins), as designed.
- The second attempt's route went through 612 and 11 violations and then
  stopped in its third iteration on a third scan-enable pin
  (``u_queue.entry[14].value[1]/SE``, DRT-1231).
- The third and last attempt, with all three pins' nets (41 nets in all),
  routed to no violations (618, 12, 5, 0); the final report, the second
  threshold-voltage ECO (hold -1.25 ps under the flow's constraints, no
  swap) and the GDS followed, and the stage ended without error. Sign-off
  on the result (``--only slack,electrical,lvs``; the other checks were not
  run): setup +6.2 ps, hold +4.4 ps at FF, worst data slew 219.5 ps at SS,
  LVS passes.

Each attempt starts again from the final report's database, so one costs as
much as a whole ECO route (about 50 minutes here, three attempts from about
02:58 to 04:06 of the clock for the route alone); mending the named nets
within the same OpenROAD session, or routing the scan-enable nets near the
new buffers again from the start, would cost less. Neither has been tried.
