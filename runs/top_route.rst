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

Drop at 1.25 times peak power
-----------------------------

``make top-ir`` ran ``scripts/ir_routed.tcl`` on the routed top with its SPEF,
at SS and 0.63 V, with the workload's input activity and the bump map's M9
points as sources. Each slice counts with the peak power of the slice's own
report on run slice-r8::

    group                count     sta mW    peak mW     x1.25 mW
    standard cells       61359     14.633     14.633       18.291
    fakeram7_256x32          8     26.652     26.652       33.315
    hfc_slice                4      0.000    192.160      240.200
    fakeram7_256x256         4     13.330     24.000       30.000
    total                                    257.445      321.806

    net     worst mV  worst %   average mV  average %  worst instance pin
    VDD        7.740   1.2286        2.890     0.4587  clkbuf_2_3_1_clk_regs/VDD at (252.9, 250.8)
    VSS        8.100   1.2857        3.040     0.4825  u_forest.tree\[0\].u_tree.u_sram.u_ram/VSS at (243.4, 224.5)

    limit         2.6875% of the supply on each rail at 1.25 times peak power (2.15% at peak, signoff/hfc_top.limits.toml)
    verdict       PASS

The drop inside each slice comes on top of this figure and is the slice's own
(runs/slice_route.rst). The SRAM powers rest on the given floors and are
estimates.

Sign-off of the routed top
--------------------------

``signoff run signoff/hfc_top.toml`` ran on the routed top of run top-r5 in
two parts, the layout, logic, timing and project checks in one and the
function checks in another, both with ``--record``. Placement, grid,
equivalence, the RTL comparison, power, IR at peak, LVS, DRC, constraints,
exceptions, corners and parasitics passed, as did the bench, coverage and
gate-level simulation of the routed netlist (24 of 24 items). DRC ran on the
294 of the die's 1,470 windows that sign-off draws. Structure and crossings
failed on their first run because the top's configuration listed no unread
input and no crossing. With the unread APB and timestamp bits and the six
crossing entries written out with their reasons, both passed in a run of
their own. These failed, each with its row in ``signoff/pending``::

    fail setup/func/SS: -0.22766 ns (at least 0), u_table.decide_hit[1]$_DFF_P_/QN to u_table.u_state.set[206].u_gate.u_icg/ENA; 5310 of 25912 endpoints miss, by 309.1 ns in all
    fail hold/func/FF: -0.057153 ns (at least 0), u_slice0/promo_data[72] to link[0].u_skid.head_data[72]$_DFF_P_/D; 685 of 25860 endpoints miss, by 15.62 ns in all
    fail slew/func/SS: 292 pins over; worst _50853_/A 0.5098 ns (at most 0.32), _53921_/B 0.5097 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[34]
    fail port_skew/func/SS/clk: 0.062769 ns (at most 0.042), u_port2.out_valid$_SDFF_PN0_/CLK at 0.7532, mean 0.6905; 15 of 627 port registers over
    fail slew/func/TT: 112.9 ps (at most 60), link[2].u_skid.head_data[185]$_DFF_P_/CLK; 8 of 11720 pins over
    fail lef/hfc_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, ...
    fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt
    fail hfc_slice: build/signoff/hfc_slice/report.json says FAIL

The goals check needs the bench's figures in the same run, so it could not be
judged in the first part and ran again with the bench.

A last run of every check but the function checks (``--only
lock,logic,layout,decks,timing,project,bench --record``, commit 5d6f57b) ended
with 18 checks passing and size, macros, routing, slack, clocks, electrical
and levels open on their pending rows, nothing failing::

    SIGNOFF PARTIAL hfc_top (not signed off): 18 passed; open: size, macros, routing, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: design, coverage, mutants, gatesim

The design, coverage, mutant and gate-level checks passed in their own run
with ``--record`` on the same netlists.

ECO repair on the routed top (top-e1)
-------------------------------------

``flow/scripts/eco.tcl`` read the routed database of run top-r5 with its
extracted SPEF at both corners (``ECO_REPAIR_ONLY=1``, 4 threads, 16 minutes,
nothing written). It buffered ``scan_out[34]``, then ran ``repair_design``,
setup repair and hold repair with the flow's 10 ps hold margin::

    worst slack max -227.7
    worst slack min -57.2
    eco: 1 scan outputs buffered
    [INFO RSZ-0038] Inserted 38 buffers in 35 nets.
    [INFO RSZ-0051] Resized 3247 instances: 1147 up, 5 up match, 0 down, 2095 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Took 817 seconds: repair_timing ... -setup -verbose
    [INFO RSZ-0032] Inserted 2502 hold buffers.
    worst slack max -127.2
    worst slack min 7.8
    tns max -15100.7

Diagnosis: hold is within reach of one ECO round, setup is not. Setup repair
stopped at -127.2 ps on ``u_table.u_state.set[28].u_gate.u_icg/ENA`` after
3,720 moves. The path runs from ``u_table.decide_hit`` through the lookup
decision (hit, pending, scored, queue full) to ``update``, which fans out to
the 256 set decoders, and then to each set's clock-gate enable. In the sign-off
report of run top-r5 at SS the gate of ``set[206]`` is clocked at 0.581 ns
against 0.764 ns at the launching register, and the gate takes 50 ps of setup,
so the enable has the least time of any endpoint on the path.

Fix: the set-state clock gate now opens on ``decide_writes`` (a lookup or a
write-back in the decide stage) for the addressed set, which comes from
registers through the set decoder only. The exact write condition stays on the
registers' data inputs, which hold their value unless the set is selected, so
the registers take the same values every cycle. The gate opens for a lookup
that drops or waits as well, which costs clock power on that set only.

The changed RTL was built to the clock tree against the routed slice's views
in a work folder of its own (run top-x1, 4 threads). The flow's repair after
the tree ended at -153.2 ps on ``u_slice0/scan_in[4]`` (top-c4: -143.0 ps,
against the globally routed slice's views). ``flow/scripts/timing.tcl`` on its
database at SS in func mode, with placement parasitics, gave::

    tns max -6697.1
    wns max -134.3
    u_slice0/scan_in[4] (hfc_slice)      1268.46 1402.75 -134.29 (VIOLATED)
    u_forest.slot[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1347.02 1420.84  -73.83 (VIOLATED)
    u_control.answer_data[24]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1522.06 1606.10  -84.04 (VIOLATED)

No set-state endpoint is among the worst three of any path group there. The
top-x1 database was not routed, so the change has no routed figure yet.

ECO round with detailed route (top-e2)
--------------------------------------

The same round with routing (4 threads) took up the wires of 9,294 nets whose
cells moved, changed or were added. Its detailed route stopped three minutes
into the first iteration::

    eco: 9294 nets routed again
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
    [ERROR DRT-1231] Pin u_forest.slot\[1\].features\[120\]$_DFF_P_/SE does not have access point

The script's fallback, which takes up every signal wire and routes the whole
top again, had reached 22 GB when it was stopped by hand, to keep the memory
for the detailed route of the clean-checkout run beside it. No database was
written.

Fix, not yet run: ``eco.tcl`` now also takes up the wires of every cell within
0.5 um of a changed cell, and on DRT-1231 takes up the wires of the named pin's
cell and routes again, up to five times, before it falls back to routing every
net. The fix was not run on the top, and the round was later removed from the flow.

Clean-checkout run (top-r6)
---------------------------

``make signoff NUM_CORES=8`` on a fresh clone of commit c854419 with an empty
``build/`` ran from 07:57 to 12:50 (4 h 54 min): the slice first (run
slice-r9, runs/slice_route.rst), then the top against the routed slice's
views while the slice's sign-off and own checks ran beside it, then the top's
sign-off and own checks. The top took synthesis 2 min 19 s, global placement
10 min 10 s, resize 1 min, detailed placement 3 min 34 s, tree and repair
20 min 49 s (5,495 hold buffers; the flow's repair ended at -164.3 ps on
``u_slice0/scan_in[4]``), global route 5 min 55 s with no overflow, detailed
route 1 h 31 min (28.2 GB at its peak), final report 5 min 53 s and GDS merge.
Detailed route went from 49,134 violations after the first iteration to 256
after the fifth and 1 after the tenth, which stayed to the 24th::

    fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:u_slice2 and link[2].record[194] at 122.517 139.255 um

The forest memories, parted by six M4 pitches, no longer meet.

Sign-off of the routed top, in one run with every check::

    fail setup/func/SS: -0.17694 ns (at least 0), u_table.decide_hit[3]$_DFF_P_/QN to link[0].u_skid.u_spare_gate.u_icg/ENA; 4417 of 25912 endpoints miss, by 207 ns in all
    fail hold/func/FF: -0.027468 ns (at least 0), u_slice0/promo_data[121] to link[0].u_skid.head_data[121]$_DFF_P_/D; 419 of 25860 endpoints miss, by 4.215 ns in all
    fail slew/func/SS: 67 pins over; worst _77191_/B 0.3967 ns (at most 0.32), _74011_/B 0.3963 ns (at most 0.32)
    fail port_skew/func/FF/clk: 0.057227 ns (at most 0.042), u_port2.out_valid$_SDFF_PN0_/CLK at 0.4866, mean 0.4294; 2 of 627 port registers over
    fail slew/func/TT: 82.949 ps (at most 60), link[0].u_skid.spare_data[209]$_DFF_P_/CLK; 4 of 11720 pins over
    fail lef/hfc_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, ...
    fail pending/port_buffers: nothing fails under the pending row hfc_top:electrical:port_buffers: remove the row
    SIGNOFF FAIL hfc_top (not signed off): 22 passed; failed: electrical; open: size, macros, routing, slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every scan output now has its port buffer, so the port-buffer row was stale.
With it removed, ``--only electrical`` on the same build ended OPEN. DRC
(sign-off's sampled windows), LVS, equivalence, IR at peak, power, crossings,
structure, the bench, coverage, mutants and gate-level simulation passed.

The project's own checks in the same run: scan shift passes (40 chains, 50,024
flops, 3,388 shift cycles), four-state passes on the routed netlist, IR at 1.25
times peak power passes (VDD 1.278%, VSS 1.397% against 2.6875%), routed
figures 71,060 cells, utilization 19.8%, SLVT 7.8%, plain channels 0 um. Flat
timing fails every run (doc/flat_timing.rst).

Diagnosis: the table's set-state enables no longer lead (setup -176.9 ps
against -227.7 ps in top-r5), now the skid buffers' spare-entry gates fed by
the same lookup decision do. The top still has had no repair after the tree:
no repair at global route and no ECO round. The ``lef/hfc_slice`` difference
stays because the top's database keeps the slice master that its floorplan
read from the placed slice's abstract; ``make gds`` and ``make signoff`` now
build the whole top against the routed slice's views (not yet run).
