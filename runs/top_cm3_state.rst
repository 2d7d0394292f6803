Table set state at the three-row top placement
==============================================

Runs top-place-i, top-place-j and top-place-k placed ``hfc_top`` again from
the floorplan of top-place-h (``runs/top_cm3_place.rst``), against the same
placed views of slice-p10, with ``make top-place CM_ROWS=3 NUM_CORES=4
TOP_THREADS=4``. Timing is ``make top-timing CM_ROWS=3`` at SS and, with
``TOP_TIMING_CORNER=fast``, at FF, in mode ``func`` with ideal clocks and
placement parasitics. Figures to and from the SRAMs rest on their typical-only
models and are estimates.

Cause
-----

In top-place-h, 1,680 of the 4,064 set-state registers (``u_table.u_state``)
lay in the west spine, up to 63.1 um beyond the crossing (by cell centre). The
state is 4,064 registers and 15,670 gates that feed nothing else, 2,964 um2 of
cells at synthesis, about a third of the top's own logic. Its nets to the rest
of the design were read on top-place-h's global placement. No net pulls it
west. Six pins lie on nets of the link skid buffers. The table's stage
registers that drive and read the state (``decide_*``, ``issue_set``,
``check_set``), with about a hundred pins, lie at a mean x of 205 to 237 um,
inside the crossing and east of the state's mean of 181 um, and the reset
register (129 pins) at x 255.6 um. The clock (480 pins) and ``scan_en`` (3,186
of its 12,000 pins) are nets that span the core.

The state is pushed. Global placement alone on the same netlist without the
routability mode left 924 registers west, up to 30.9 um out. With it, as in the
flow, the routability step inflated cells by 30.9% (``GPL-1012``) where the four
256-bit ways and the four links meet, and the loosely bound state went into the
nearest free rows. The east spine holds the scoring queue and the forest, the
west spine only the skid buffers of links 0 and 2.

Fix
---

``flow/hfc_top/pre_gp.tcl``, the top's hook before global placement, finds the
state by name and by the gates that feed only it, and fences it (an odb region
and group) into the crossing east of the table channel, as wide as holds it at
the placement density where the crossing allows. ``post_gp.tcl`` lifts the
fence after global placement, so the repair and clock buffers, which join no
group, can sit among the state later. The placer treats a region as blocked
for every other cell. In a trial of global placement alone with the whole
crossing fenced, the fixed area that the rest sees rose from 108,510 to
117,520 um2 and 105 um2 of other cells stayed in the crossing, against
1,969 um2 with the fence of top-place-i.

Top-place-i fenced the west part of the crossing (153.360 to 227.620 um). Every
state register stayed inside, but the fence covered the mouth of the table
channel, where the ways' read data is compared. The compare gates were kept
off the ways' pins, and after global placement the worst path read::

     2   46.6   27.3  239.8  239.8 v u_table.way[3].u_sram.u_ram/rd_out[46] (fakeram7_256x256)
     1   20.6  167.3  307.9  547.7 ^ _54078_/Y (XNOR2x2_ASAP7_75t_R)
     1   26.7  296.5  198.4  746.1 ^ _54082_/Y (AND4x1_ASAP7_75t_SL)
                            -371.2   slack (VIOLATED)

Detailed placement's repair began at -281.5 ps on 846 endpoints and stood at
-120.5 ps when the run was stopped. Top-place-j fenced the crossing east of the
channel (209.520 to 283.780 um, the full spine height). Its setup came to
-8.2 ps, but legalization and repair moved 13 row registers up to 1.1 um past
the crossing's edges once the fence was lifted. Top-place-k keeps the fence
eight rows (2.16 um) inside those edges, 209.520 to 282.240 by 149.472 to
217.728 um, where the state's cells run at 0.60::

    table state: 4064 registers and 15670 gates, 2964 um2, fenced in 209.520 to 282.240 by 149.472 to 217.728 um at 0.60
    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.

The scripts' comments and one unused variable in ``pre_gp.tcl`` were changed
after top-place-k, and the placement was not run again.

Results
-------

.. list-table:: setup and hold in ``func``, ideal clocks; registers outside by whole cell
   :header-rows: 1

   * - Run
     - State registers outside the crossing
     - Farthest (um)
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Pins over the slew limit
     - Routability congestion
   * - top-place-h
     - 1,994
     - 63.8
     - +2.7
     - 0
     - +12.5
     - -14.3
     - 1 (354.2 ps)
     - 1.098
   * - top-place-j
     - 13
     - 1.1
     - -8.2
     - -22.2
     - +12.3
     -
     - 15 (395.4 ps)
     - 1.124
   * - top-place-k
     - 0
     - 0
     - -1.7
     - -4.3
     - +12.3
     - -14.3
     - 0
     - 1.178

``runs/hfc_top_cm3_place.png`` shows top-place-k with the set state in red,
east of the table channel, and the rest of the table's registers in light blue
along the channel. The worst path of top-place-k is an input of the state, the
victim choice broadcast to every set through two buffer levels::

     9   18.5  117.0  107.5  107.5 v u_table.decide_state_victim[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    17   40.6   41.8   53.1  581.4 v wire19302/Y (BUFx16f_ASAP7_75t_R)
    15   17.6   58.9   92.1  673.6 v place13464/Y (BUFx3_ASAP7_75t_SL)
     1    0.6   47.4   16.3  779.9 ^ _77594_/Y (NOR2x1_ASAP7_75t_R)
                              -1.7   slack (VIOLATED)

The way compare now has +70.0 ps (``u_table.decide_hit[2]``, +95.4 ps in
top-place-h). The hold figure at FF is the same SRAM data pin class in both
(``wd_in`` of a way), which the flow repairs after the tree. Top-place-k has
61,217 cells with the taps, 5.9% SLVT (5.5% in top-place-h).

Checks
------

``scripts/check_floorplan.tcl`` now holds every ``u_table.u_state`` register
wholly inside the crossing. ``make top-check-floorplan CM_ROWS=3`` passed every
item on top-place-k. On the database of top-place-h it failed with exit status
1, and on top-place-j as well::

    FAIL  table state: 1994 of 4064 u_table.u_state registers outside the crossing, up to 63.774 um
    FAIL  table state: 13 of 4064 u_table.u_state registers outside the crossing, up to 1.098 um

What was not run
----------------

The two-row top was not placed with the fence. Its crossing is found by the
same queries, and the state would run at about 0.63 east of the channel there.
Setup is 1.7 ps short at placement, on the state's own inputs, against +2.7 ps
before, and the placer's routability estimate rose from 1.098 to 1.178. No
clock tree, global route or ``shift`` mode was run, so the tree's reach into
the fenced block (256 set gates and 224 row registers in 73 x 68 um) and the
routed congestion east of the channel are open. ``signoff run --early`` was not
run on top-place-k.
