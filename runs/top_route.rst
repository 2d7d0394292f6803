Top global route
================

Overflow at the spine's west end (top-g3)
-----------------------------------------

Run top-g3 took the clock-tree database of run top-c3 into the flow's global
route. Its 30 extra iterations left overflow, and the router then took the
tree's non-default rule off one clock net and began another 30, again and
again::

    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_table.u_state.set\[142\].set_clk
    [INFO GRT-0102] Start extra iteration 1/30

It was stopped after 80 minutes. The congestion map (``make top-congestion``,
``scripts/congestion_map.tcl``) routes the same database with the rule taken off
every clock net and lets the route end congested. With the platform's 25% held
back on every layer, 887 overflow stayed after ten extra iterations, at 24%
overall usage::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1483345        392667           26.47%             4 /  1 / 300
    M4             1414135        364680           25.79%             5 /  2 / 421
    M6             1086418        286341           26.36%             2 /  0 / 80
    Total          8282016       1967462           23.76%            11 / 15 / 896

Summed over 10 um tiles, all of it lies at x 120 to 140 um, from the spine's
bottom edge to its top, and most of it is horizontal::

      x um   y um  overflow  horizontal  vertical
       130    200       143         103        40
       130    130        81          51        30
       120    180        75          75         0
       120    160        67          67         0
       120    170        66          66         0

That is where the west slices end and the middle column begins. The spine's
horizontal tracks there carry the west slices' promotion links (232 bits each)
into the table, the east slices' descriptors (129 bits each) and the
configuration buses, on top of the spine's own logic, while the die is
otherwise lightly used.

Fix
---

The router holds back a share of each layer's tracks for the detailed router.
With 15% held back on every layer in place of 25% (``flow/hfc_top/pre_grt.tcl``),
and the clock rule off, the same database routed with no overflow at 20.2%
usage. A split of 25% on M2 and M3 and 10% on M4 to M7 left one overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Layer adjustment
     - Overflow
   * - top-g3a
     - 0.25 on M2 to M7
     - 887
   * - top-g3b
     - 0.25 on M2 and M3, 0.10 on M4 to M7
     - 1
   * - top-g3c
     - 0.15 on M2 to M7
     - 0

Clock tree and global route against the routed slice (top-c4, top-g4)
---------------------------------------------------------------------

The top was placed again against the views of placement slice-p8 (run
top-place-g), and its tree was built against the views of the globally routed
slice-g8. The tree put the top's registers at 726 ps, and repair after it
ended at -143.0 ps with 6,464 hold buffers, led by the skid buffers' clock-gate
enables and the slices' scan inputs::

    post_cts: mean register clock latency clk {all 726.0947212449859 free 728.467827155398 gated 725.9749518152325}
    [INFO RSZ-0032] Inserted 6464 hold buffers.
    worst slack max -142.96
    worst slack min 8.70

Global routing with the settings above ended without overflow in 3 min 43 s.
The flow's repair on global-route parasitics then took setup to -130.9 ps and
found 1,390 hold endpoints, which it worked through at about 30 s an
iteration. After 70 minutes it stood at iteration 420 with hold at -20.8 ps::

    [INFO RSZ-0046] Found 1390 endpoints with hold violations.
          400 |       0 |       7 |            0 |    +0.1% | -20.800 | -1396.854 | link[0].u_skid.spare_data[153]$_DFF_P_/D

The run was stopped. The top now skips repair at global route
(``SKIP_INCREMENTAL_REPAIR``), so its hold misses on routed parasitics go to
the ECO round, and run top-r5 routed the tree database directly.

Detailed route (top-g5, top-r5)
-------------------------------

Global routing of the tree database without repair ended with no overflow and
no antenna violation in 8 minutes. Detailed routing took 1 h 41 min on eight
threads and stood at four violations from its thirteenth iteration to its
last, the 24th::

    [INFO DRT-0199]   Number of violations = 47711.
    [INFO DRT-0199]   Number of violations = 14077.
    [INFO DRT-0199]   Number of violations = 11121.
    [INFO DRT-0199]   Number of violations = 241.
    [INFO DRT-0199]   Number of violations = 4.

All four are M4 spacing between a tree memory's lowest read pin and the
obstruction of the tree memory that abuts it in the forest's stacks, the same
fault as the slice's banks in run slice-r7::

    violation type: Metal Spacing
        srcs: inst:u_forest.tree\[6\].u_tree.u_sram.u_ram net:u_forest.tree\[4\].u_tree.node\[0\]
        bbox = (247.5700, 97.2480) - (247.5940, 97.2960) on Layer M4

The outer tree memories now stand six M4 pitches off the inner ones
(``flow/hfc_top/macros.tcl``); that floorplan has not been run.
