Top core reset distribution (runs top-t14 and top-t15)
=====================================================

In run top-r7 the worst setup path at global route ran from the core reset
synchronizer's second stage, ``u_reset_sync.stage2``, through about 550 ps of
buffering to a skid buffer's clock-gate enable. Synthesis had merged the four
registered copies for the slices into one register, and the synchronizer's
output drove the synchronous reset of every core register and, through the OR
with each enable, all 348 gate enables. Its clock arrived at 645 ps, on the
register tree's leaf level, while the gates themselves are clocked about
200 ps earlier, at the head of their gated branches.

Run top-t14: an earlier clock for the reset register
----------------------------------------------------

Run top-t14 (commit 288dfdc, on top-r7's placement and slice-r9's views, 4
threads) clocks the register from the register tree's root net,
``clknet_0_clk_tap_regs``, through a buffer of its own beside it
(``flow/hfc_top/clock_finish.tcl``, ``TOP_RESET_CLOCK_LEAD`` of 180 ps). On
the flow's clock wire estimate (M5) the register's clock moved from 635.0 to
509.8 ps. The tree's timing repair then put a hold buffer on the register's
output, which serves its scan neighbour ``u_reset_sync.stage1/SI`` (-128.5 ps
of hold before repair) and the first buffer of the reset tree alike.

On the platform's clock wire estimate, which ``flow/scripts/timing.tcl``
uses, the 145 um wire from the root net's driver leaves the register clocked
at 592.8 ps, only 52 ps earlier, and the hold buffer takes 38 ps of that back::

    592.8 ^ u_reset_sync.stage2$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    688.8 v hold18152/Y (BUFx2_ASAP7_75t_R)
   1278.7 v link[1].u_skid.u_spare_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
    -38.7   slack (VIOLATED)

.. list-table:: top-r7 against top-t14, SS, placement estimates on the global-route database
   :header-rows: 1

   * - Figure
     - top-r7
     - top-t14
   * - reset into the skid gate enable
     - -40.9 ps
     - -38.7 ps
   * - next endpoints
     - set-state registers, -22.8 ps
     - ``desc3_valid`` into ``u_port3``'s gate enable, -29.9 ps; set-state
       registers, -18.2 ps
   * - TNS at global route, after repair
     - -11.5 ns
     - -8.9 ns
   * - hold at global route, after repair
     - +19.0 ps, FF +10.0 ps
     - met

The earlier clock is worth little while one register drives the whole core.
This change is in the release build's commit.

Run top-t15: a reset register for each unit
-------------------------------------------

The synchronized reset is now registered once more for each unit of the core
(four promotion links, table, scoring queue, forest, export FIFO, control) and
for each slice, and each copy is kept in synthesis with the ``keep``
attribute on its process. The placer puts each copy among the registers and
gate enables that it resets. The units leave reset one cycle later than
before, together with the slices' edge registers. The bench (16 of 16 items),
coverage, mutants and the four-state check pass on this RTL, and synthesis
keeps all 13 copies. The earlier clock of run top-t14 is taken out again.

Run top-t15 (RTL of commit 62885d3, slice-r9's views, 4 threads) reached
global route with the reset off the worst paths: the worst clock-domain
endpoint inside the core is ``u_table.write_data[124]`` at -33.0 ps, then
set-state registers at -25.4 ps (placement estimates on the global-route
database, SS). Hold is met (+25.0 ps) and TNS after repair is -6.9 ns, against
-11.5 ns for top-r7. The descriptor input of port 3 now leads:

.. list-table:: top-t15 at global route, worst endpoints, SS
   :header-rows: 1

   * - Endpoint
     - Slack
   * - ``u_port3.u_gate.u_icg/ENA`` (from ``desc3_valid``)
     - -121.0 ps
   * - ``u_export.entry[3].u_gate.u_icg/ENA``
     - -71.4 ps
   * - ``u_port3.out_data[102]`` (from ``desc3_data``)
     - -71.3 ps
   * - ``u_table.write_data[124]``
     - -33.0 ps

Global placement put port 3's descriptor register beside the east slice that it
feeds through its relay, about 290 um from its pins at the west edge, where
the floorplan has it at the pins. The input budget leaves 460 ps from the pin
at the registers' mean clock, and the port's clock gate is clocked about
200 ps ahead of that mean, so an enable that crosses the die misses.

Run top-t16: port registers moved to their pins
-----------------------------------------------

Run top-t16 moved every cell named under ``u_portN`` beside the pin that
feeds it, after global placement (``port_place.tcl`` in the placement hook),
on top-t15's netlist. The registers and the clock gate stayed at the pins, but
the enable's OR gate, which synthesis names outside the port, stayed in the
east beside the slices' shared reset copy that it also reads, and the enable
then crossed the die twice: -209.3 ps after the tree. The run was stopped
there, and the change was not kept.

Runs top-t17 and top-t18: port registers with their own reset and their gates
-----------------------------------------------------------------------------

Each descriptor register now takes its own reset copy (``port_reset_n``,
four more kept registers), so that no gate of the port also reads a copy placed
by the slices. Run top-t17 moved the port's cells, its reset copy and the gates
ahead of its clock-gate enable to the pins. The enable then met timing, but
the valid register's data input came through an AND gate that stayed in the
east: ``u_port3.out_valid`` at -122.8 ps after the tree.

Run top-t18 moved the gates ahead of every port register's data input and
clock-gate enable as well, up to three levels deep (1,561 cells). After the
tree no port path was among the worst. Setup was -37.0 ps, in the table's
set state, with the export FIFO's gate enables from ``rec_ready`` at -24.0 ps
and hold +17.0 ps. The global route then stopped on congestion (GRT-0116) at
the west end of the spine, where the moved cells stood in one column beside
the pins.

Run top-t19 deals the moved cells over eight columns 3 um apart. It routed
globally without overflow, and the descriptor inputs left the worst paths:

.. list-table:: top-t15 against top-t19 at global route, SS, placement estimates
   :header-rows: 1

   * - Figure
     - top-t15
     - top-t19
   * - ``desc3_valid`` into ``u_port3``'s gate enable
     - -121.0 ps
     - met
   * - worst input path
     - -121.0 ps
     - -8.8 ps (``u_forest.reserved[4]``)
   * - worst path inside the core
     - -33.0 ps (``u_table.write_data[124]``)
     - -48.1 ps (set-state register ``set[129].scored[0]``)
   * - TNS after repair
     - -6.9 ns
     - -7.5 ns
   * - hold after repair
     - +25.0 ps
     - +0.3 ps
   * - repair at global route
     - 2,269 s
     - 2,804 s

The table's set-state registers (review finding R17) now lead. The bench
(16 of 16) and the four-state check pass with the ports' reset copies.
