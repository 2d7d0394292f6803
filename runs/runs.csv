run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
top-fp-ir-a,hfc_top,floorplan,,,,,,123185,d47c3d1,stand-in netlist and slice abstract; IR at 1.25x VDD 3.222% VSS 2.333% (fail); no timing
top-fp-ir-b,hfc_top,floorplan,,,,,,123185,d47c3d1,as top-fp-ir-a with slice M6 pins split per M7 pitch; IR at 1.25x VDD 1.044% VSS 1.132% (pass)
top-fp-ir-c,hfc_top,floorplan,,,,,,193127,45f0054,stand-in at the slice outline 132.192x177.408; IR at 1.25x VDD 2.397% VSS 1.714% (pass)
slice-fp0,hfc_slice,floorplan,,,,,,8406,da8cf8f,RTL before ae85092 in 132.192 x 137.088 um; 83.0% utilization; outline reset to 177.408 um
slice-p1,hfc_slice,place,-56.5,-7445.7,-2.2,,,8620,da8cf8f,132.192 x 177.408 um; no setup repair at placement; 55.8%; hold at SS with ideal clocks
slice-p2,hfc_slice,place,-2.6,-9.2,-2.2,,,8622,5eda3eb,setup repair after detailed placement (bank check derate as in da8cf8f); hold at SS with ideal clocks
slice-p3,hfc_slice,place,-1.3,-2.8,-1.6,,,8298,5eda3eb,RTL a181e8f; 53.7%; outline then reset to 169.344 um; hold at SS with ideal clocks
slice-p4,hfc_slice,place,-1.3,-1.4,-10.4,,,8278,1af8147,132.192 x 169.344 um; 57.5%; 51419 cells with taps; SLVT 6.0%; hold at FF with ideal clocks
slice-c1,hfc_slice,cts,-87.7,-17393.7,-40.4,,,,e5faeca,trial of the post-tree hook on slice-p4; flow constraints with scan_en free; gates on the macro tree; 9799 hold buffers
slice-cm2-p1,hfc_slice,place,,,,,,,e5faeca,CM_ROWS=2 in 132.192 x 169.344 um; 42552 cells with 4063 taps; timing not read
slice-p5,hfc_slice,place,0.0,0.0,-1.1,,,7842,e5faeca,working copy of rtl/slice with an uncommitted hfc_sketch_bank.v after c3f923e; 48995 cells; 54.5%; SLVT 5.5%; hold at SS with ideal clocks
top-place-a,hfc_top,place,-116,-7720,,,,176022,698ba66,earlier top RTL with stand-in slice views; DPL-0036 on a repair buffer over slice 3 fixed by a larger legalizer reach
top-place-b,hfc_top,place,-15.8,-269.6,-10.8,,,176022,698ba66,slice views of the placed slice; hold is the worst SRAM input at FF before the tree; IR at 1.25x on the floorplan VDD 0.832% VSS 0.833%
slice-p6,hfc_slice,place,-2.9,-2.9,-9.6,,,6382,02c15c4,RTL eb83a32 (CM_ROWS 2 and one-entry write buffer); 132.192 x 137.088 um; 40311 cells with 3463 taps; 55.1%; SLVT 5.2%; derates in the placement stages; hold at SS with ideal clocks; early sign-off PARTIAL
top-place-c,hfc_top,place,-262.9,-63826.6,-5.5,,,123253,925512f,RTL 2192535 and slice-p6 views; 40.32 um spine and 117.792 um middle column; table set state spread along the west spine; IR at 1.25x on the floorplan VDD 1.570% VSS 1.338%; hold at SS with ideal clocks
top-place-d,hfc_top,place,-15.5,-122.3,13.7,,,140948,94c191e,as top-place-c with a 64.512 um spine and 141.984 um middle column (1.197:1); 51920 cells; SLVT 7.8%; IR at 1.25x on the floorplan VDD 1.221% VSS 1.432%; early sign-off PARTIAL on the placed database and on the netlist; hold at SS with ideal clocks
slice-p7,hfc_slice,place,-2.9,-2.9,-9.6,,,6382,66c880c,as slice-p6 with the shared stitch script taking the chain layout from SCAN_CLOCK_CHAINS; placement and scan connections equal to slice-p6; early sign-off PARTIAL
top-place-e,hfc_top,place,-9.1,-35.3,13.6,,,140948,66c880c,as top-place-d with the shared stitch script; same chain ends; 51910 cells; SLVT 8.0%; early sign-off PARTIAL on the placed database; hold at SS with ideal clocks
slice-c2,hfc_slice,cts,-83.9,-16260.3,,,,,0f1e835,RTL 8f5e4f3 (rst_n straight to the gate enables); post-tree repair from -238.4 ps with 6336 failing endpoints; stopped by hand
slice-c4,hfc_slice,cts,-62.6,,-118.1,,,,0f1e835,reset register at the slice edge; scan_en setup paths still timed in the flow; SRAM clock pins on the nearest register-tree leaf; RSZ-0060 after 8430 hold buffers
slice-c6,hfc_slice,cts,-3.0,-125.6,4.75,,,,1f750e8,each SRAM on a clock buffer of its own 55 ps ahead of its drivers; scan_en setup left out of the flow; RSZ-0060 after 8403 hold buffers at the 20% limit
slice-c7,hfc_slice,cts,-4.0,,9.7,,,,6522f44,8452 hold buffers (+4.9% area); placement parasitics
slice-g7,hfc_slice,grt,-12.5,-125.6,10.0,0,,,6522f44,global route with no overflow; 738 more hold buffers; 0 antenna violations
slice-r7,hfc_slice,final,-40.9,,4.3,0,4,7611,6522f44,detailed route of slice-g7 in 64 iterations (1 h 39 min on 8 threads) with 4 M4 spacing violations left at two SRAM pin columns; figures from sign-off at SS func (31 endpoints miss) and FF; utilization 66.5% from 9190 hold buffers; SLVT 4.7%; sign-off FAIL (structure, electrical, slack, routing, ir)
top-place-f,hfc_top,place,-13.4,-16.6,,,,,50233a1,RTL 0f1e835 against the placed slice's views; chains ordered by clock net; scan outputs lost their port buffers (stitch fixed in 765069e)
top-c1,hfc_top,cts,-125.6,-40620.2,-51.7,,,,bd78eee,placement of 1f750e8 with location-ordered chains; slices balanced by the tree builder through their clock-tree path; registers at 674 ps; stopped in hold repair at 13554 buffers
top-c3,hfc_top,cts,-111.9,,9.1,,,,50233a1,top-place-f; slices on the tree, SRAMs on buffers of their own; registers at 677 ps; 3981 hold buffers
slice-e1,hfc_slice,eco,1.5,,,,1461,,deca9b0,ECO round on slice-r7: 8 scan outputs buffered and setup repaired to +1.5 ps on the extracted parasitics by 37 resizes; 1642 nets routed again; detailed route stopped in its 2nd iteration with DRT-1231 (pins without access point) at 1461 violations; no database written
top-g3,hfc_top,grt,,,,,,,50233a1,global route of top-c3 on M2-M7; overflow not removed after 30 extra iterations and two further rounds that took the non-default rule off clock nets; stopped by hand after 80 min
top-g3a,hfc_top,grt,,,,887,,,c3235ed,congestion map of top-c3 (make top-congestion with the platform's 25% layer adjustment and the clock rule off): 643 gcells overflow after 10 extra iterations at x 120-140 um between y 130 and 210 um
top-g3b,hfc_top,grt,,,,1,,,c3235ed,as top-g3a with 25% held back on M2-M3 and 10% on M4-M7
top-g3c,hfc_top,grt,,,,0,,,c3235ed,as top-g3a with 15% held back on every layer; usage 20.2%; taken into flow/hfc_top/pre_grt.tcl
slice-p8,hfc_slice,place,,,,,,,c3235ed,RTL 1818c08; tiers 0.288 um apart; chains ordered by clock net; stitch keeps the scan outputs' port buffers
slice-c8,hfc_slice,cts,-13.5,,10.0,,,,c3235ed,2225 hold buffers (8452 in slice-c7); SRAM clock buffers 12x and 3 um inside the core; placement parasitics
slice-g8,hfc_slice,grt,-2.4,,,0,,,c3235ed,global route with no overflow; 206 more hold buffers and 37 repair buffers; 0 antenna violations
slice-r8,hfc_slice,final,,,,0,0,,c3235ed,detailed route with no violations after 7 iterations (1 h 45 min on 6 threads); 44710 cells; utilization 62.6%; SLVT 5.5%; sign-off figures in runs/signoff.csv
top-place-g,hfc_top,place,,,,,,,c3235ed,RTL 0f1e835 against the views of placement slice-p8; stitch keeps the scan outputs' port buffers
top-c4,hfc_top,cts,-143.0,,8.7,,,,c3235ed,against the views of global route slice-g8; registers at 726 ps; 6464 hold buffers; worst the skid buffers' clock-gate enables and the slices' scan inputs
top-g4,hfc_top,grt,-130.9,,-20.8,0,,,c3235ed,global route with no overflow (3 min 43 s); repair on global-route parasitics took setup to -130.9 ps and was at 420 iterations on 1390 hold endpoints (about 30 s each) when stopped by hand after 70 min; no database written
slice-e2,hfc_slice,eco,,,,,,,bb82133,ECO round on slice-r8: 6 scan outputs buffered; 24 cells resized for setup; 141 hold buffers; 365 nets routed again; detailed route stopped by hand at 15 GB beside the top's detailed route; no database written
top-g5,hfc_top,grt,,,,0,,,fe3655e,global route of top-c4 with no repair on global-route parasitics; no overflow; 0 antenna violations; 8 min 18 s
top-r5,hfc_top,final,,,,0,4,131803,fe3655e,detailed route of top-g5 in 24 iterations (1 h 41 min on 8 threads): 4 M4 spacing violations where the forest's stacked tree memories abut (fixed in macros.tcl for the next run); 72465 cells; utilization 20.0%; SLVT 7.1%; sign-off figures in runs/signoff.csv
top-e1,hfc_top,eco,-127.2,-15100.7,7.8,,,,c854419,repair-only ECO round on the routed top-r5 with its SPEF (16 min on 4 threads; nothing written): 1 scan output buffered; 3247 cells resized; 2502 hold buffers; setup repair stopped at the set-state clock-gate enables
top-x1,hfc_top,cts,-153.2,,6.6,,,,cde281d,set-state clock gates opened by decide_writes (RTL change); tree against the routed slice-r8 views; flow repair ended at u_slice0/scan_in[4]; placement parasitics at SS func (flow/scripts/timing.tcl): WNS -134.3 ps (scan inputs into the slices); clk group led by u_forest.slot[*] clock-gate enables at -73.8 ps; no u_table.u_state endpoint among the worst
top-e2,hfc_top,eco,,,,,,,c854419,ECO round on routed top-r5 (4 threads): repair as top-e1; 9294 nets routed again; detailed route stopped with DRT-1231 at u_forest.slot[1].features[120] SE 3 min into its first iteration; its fallback (every signal wire taken up) was stopped by hand at 22 GB beside the slice detailed route of the clean run; no database written
slice-e3,hfc_slice,eco,,,,,,,c4512c4,ECO round on slice-r8 with the wires of cells within 0.5 um of changed cells taken up too: 6 scan outputs buffered; 3299 nets routed again (2934 beside changed cells); first detailed-route iteration 38 min ending with 9769 violations; stopped by hand before the clean run's top detailed route; no database written
slice-c9,hfc_slice,cts,-18.5,-12113.6,10.0,,,,c854419,clean make signoff (8 threads): tree and repair after it; 2554 hold buffers; 262 s
slice-g9,hfc_slice,grt,-19.9,-12571.3,-3.8,0,,,c854419,clean make signoff: no overflow; 37 hold buffers; 569 s
slice-r9,hfc_slice,final,-54.9,,-0.6,0,0,7374,c854419,clean make signoff: detailed route with no violations after 4 iterations (1 h 14 min on 8 threads); 46488 cells; utilization 63.7%; SLVT 5.8%; scan-output port buffers kept; sign-off OPEN with 25 passing (setup and IR open); figures are sign-off's, area is cell area
top-c5,hfc_top,cts,-164.3,,7.6,,,,c854419,clean make signoff: tree against the routed slice-r9 views; 5495 hold buffers; flow repair ended at u_slice0/scan_in[4]
top-g6,hfc_top,grt,,,,0,,,c854419,clean make signoff: no overflow (no repair at global route); 5 min 55 s
top-r6,hfc_top,final,-176.9,,-27.5,0,1,10158,c854419,clean make signoff (8 threads): detailed route 1 h 31 min with 1 M3 spacing violation left after 24 iterations at u_slice2's edge; 71060 cells; utilization 19.8%; SLVT 7.8%; channels 0 um; sign-off FAIL only on a stale pending row (electrical OPEN once it went); setup and hold are sign-off's worst at SS and FF; area is cell area
slice-e4,hfc_slice,eco,0.7,,10.0,,1517,,453d653,ECO on slice-r9: repair on extracted parasitics by sizing and swaps (49 resized) and 123 hold buffers; detailed route stopped by hand in its second iteration after 72 min (1517 violations after the first)
top-r6-m89,hfc_top,final,,,,,,,9ad057d,top-r6 with M8 and M9 rebuilt at 2.0 um straps on a 6.048 um pair pitch (M1 to M7 unchanged): sign-off IR at peak VDD 0.972% and VSS 1.064% against 1.3% (was 1.504% and 1.592%); own analysis at 1.25 times 0.925% and 1.029%
slice-c10,hfc_slice,cts,-74.8,,10.0,,,,9c19fb0,seed read-back staged (ba45f2e) and scan-port setup left out of the flow SDC; worst rs[1].u_row.word_s4 (forwarding compare into the adder) with its launch 119 ps after its capture on the free-register tree; 2803 hold buffers; 580 s on 8 threads beside other runs
slice-g10,hfc_slice,grt,-52.8,,10.0,0,,,9c19fb0,no overflow; repair to -47.6 ps on the same rs row paths; 891 hold buffers; 1242 s
top-t4,hfc_top,cts,-105.1,,7.3,,,,9ad057d,clock tree from the floorplan on top-c5's placement (trunk down the table channel to the spine hub, ICGx4 gates, BUFx16f); registers at 560.2 ps against 688.5; 19 failing endpoints (23 slice scan_in pins under the func constraints of then); port skew 38.5 ps; clock slew 43.9 ps; 2709 hold buffers; runs/top_clock_tree.rst
top-g7a,hfc_top,grt,-189.2,-132000,-31.7,0,,,9ad057d,global route of top-c5 without repair (reference for the repair trials); 23 slew misses up to 359 ps
top-g7,hfc_top,grt,-224.4,-171900,9.5,0,,,9ad057d,repair at global route with deferred congestion: slew, worst setup path and hold twice in 30 min 26 s; setup repair made setup worse
top-g8,hfc_top,grt,-189.9,-130100,10.0,0,,,9ad057d,grt_repair.tcl: slew (35% margin) and hold twice in 53 min, 1968 hold buffers, no overflow, no slew miss; runs/top_grt_repair.rst
slice-t11,hfc_slice,cts,-160.7,,,,,,9c19fb0,trial on slice-r10's placement with ICGx4 gates and a BUFx16f tree: registers 308 ps against 346 but the reversible-sketch row path 51 ps worse before repair; stopped
slice-t12,hfc_slice,cts,-109.3,,,,,,9c19fb0,trial on slice-r10's placement with 20 um sink clusters: the same tree and slack as slice-c10; stopped
top-c7,hfc_top,cts,-13.3,,9.9,,,,61b2de0,RTL of the timing round with the floorplan tree; against slice-r9's views; 3570 hold buffers; registers at 573.7 ps; worst u_port3.u_gate.u_icg/ENA; runs/top_r7.rst
top-g9,hfc_top,grt,-70.6,-11453,10.0,0,,,cfe1334,global route with grt_repair.tcl (1541 s): no slew miss, hold +19.0 ps SS and +10.0 ps FF; worst path the core reset synchronizer into a skid gate enable; detailed route stopped by hand after its first minutes
slice-t13,hfc_slice,cts,-2.9,,10.0,,,,2da5863,slice-r10 placement with flow/hfc_slice/clock_finish.tcl (far registers regrouped under new leaf buffers, outlying leaves fed again): setup -74.8 to -2.9 ps after the tree repair, 2777 hold buffers; not routed; runs/slice_clock_skew.rst
slice-r10,hfc_slice,final,-29.1,,,0,0,,9c19fb0,RTL of the timing round (seed read-back staged); detailed route 9931 s to no violations; sign-off FAIL then OPEN with the pending list at its figures: setup on the reversible-sketch row, data slew 93 pins, clock slew 149 ps, port skew 43.2 ps, VSS drop 1.310%; own: scan shift and four-state pass, slice-ir VSS 2.016% fails, placed utilization 53.8%, SLVT 7.1%, 44185 cells
top-t14,hfc_top,grt,-38.7,-8855,0,0,,,288dfdc,top-r7 placement with the core reset register clocked from the register tree's root net through its own buffer (clocked 125 ps earlier in the flow's estimate); on the platform's clock wire estimate only 52 ps earlier and a hold buffer on its output took 38 ps back: skid gate enable -38.7 ps against -40.9 (top-r7); repair at global route 1929 s; runs/top_reset.rst
top-t15,hfc_top,grt,-121.0,-6915,25.0,0,,,62885d3,reset copy for each unit: reset off the worst paths (core worst u_table.write_data -33.0 ps); port 3's descriptor register placed by its east slice 290 um from its pins: desc3_valid into its gate enable -121.0 ps; runs/top_reset.rst
top-t16,hfc_top,cts,-209.3,-7809,-32.9,,,,62885d3,top-t15's netlist with the port registers' own cells moved to their pins after global placement: the enable's OR gate stayed in the east by the shared reset copy and the enable crossed the die twice; stopped after the tree, not kept
top-t17,hfc_top,cts,-122.8,-10057,-33.2,,,,2ddfee7,each descriptor register with its own reset copy; port cells and the gates ahead of the clock-gate enable moved to the pins: the enable met, the valid register's AND gate stayed in the east (u_port3.out_valid -122.8 ps); not kept
top-t18,hfc_top,cts,-37.0,-3293,17.0,,,,2ddfee7,as top-t17 with the gates ahead of every port register's data input moved too (1561 cells): no port path among the worst after the tree (table set state -37.0 ps); global route stopped on congestion (GRT-0116) at the west end of the spine
top-t19,hfc_top,grt,-48.1,-7481,0.3,0,,,2ddfee7,port registers with their reset copies and input gates dealt over eight columns beside their pins: descriptor inputs off the worst paths (desc3_valid gate enable from -121.0 ps to met), worst u_table.u_state set-state registers -48.1 ps; repair at global route 2804 s; runs/top_reset.rst
slice-r11,hfc_slice,final,-16.3,,-2.4,0,0,,288dfdc,release build (make signoff from a fresh clone): detailed route 3 h 23 min to no violations; sign-off FAIL on a stale IR row (drop now 0.624%/0.677%) and FF hold -2.4 ps on 9 SRAM data inputs; setup -16.3 ps on 17 endpoints, clock slew 67.6 ps on 14 pins, port skew 53.0 ps at SS, data slew 22 pins up to 0.329 ns; own: IR at 1.25x 0.849%/0.944% pass, scan shift and four-state pass, placed utilization 53.9%, SLVT 6.1%
top-r8,hfc_top,grt,-81.2,-51539,5.0,0,,,288dfdc,release build against slice-r11's views: repair at global route 1917 s, no overflow; worst u_queue.count into set-state victim registers (captured 229 ps earlier in the tree), port 1 input -44.7 ps; detailed route running when recorded; runs/release_build.rst
top-r8,hfc_top,final,-101.4,-14670,-3.0,0,,,288dfdc,release build routed clean (detailed route 1 h 14 min); sign-off partial when recorded: setup u_table.issue_set into set-state registers, FF hold on a forest SRAM we_in, port skew 47.9 ps on 2 registers, 32 unlisted scan-port crossings; size, slew, clock slew, IR, LVS, equivalence, gate-level pass
top-t20,hfc_top,grt,-40.1,-2401,,0,,,2ddfee7,top-t19 placement with delay buffers ahead of the clock gates whose registers come early (60 BUFx2): register latency deviation 19.8 to 12.6 ps at the tree; on placement estimates WNS -48.1 to -40.1 ps and TNS -7.5 to -2.4 ns; on the global route's parasitics -74.1 ps against -61.4 ps; runs/top_tree_balance.rst
top-t21,hfc_top,cts,-52.9,,8.7,,,,2ddfee7,top-t19 placement with leaf buffers and gates fed from other nets of the tap's tree toward the registers' median (246 units): deviation 14.9 ps; gates moved earlier took their enables' capture with them (set-state gate enables -46.5 ps after the tree repair); stopped
top-t22,hfc_top,grt,-40.7,-512,,0,,,2ddfee7,as top-t21 with gates moved later only (172 units): deviation 13.6 ps at the tree; on placement estimates WNS -40.7 ps and TNS -0.5 ns; on the global route's parasitics -65.9 ps against -61.4 ps; not routed; runs/top_tree_balance.rst
slice-r12,hfc_slice,final,-16.0,,-0.4,0,0,,31ed800,release 1.0 build (make signoff NUM_CORES=10 from a fresh clone): detailed route 1 h 37 min to no violations; sign-off FAIL on two stale pending rows (clock and data slew now pass), setup -16.0 ps on 14 endpoints (a seed gate enable), hold -0.4 ps on one shift path, port skew 44.7 ps on 36 registers; own checks pass; runs/release_1_0.rst
top-r9,hfc_top,grt,-55.2,-8487,0.4,0,,,31ed800,release 1.0 build: the top's flow up to global route on 4 threads beside the slice's detailed route, against the globally routed slice's views; repair at global route on its parasitics; register latency deviation 27.0 ps at the tree
top-r9,hfc_top,final,-100.2,-20230,-4.5,0,0,,31ed800,release 1.0 build against slice-r12's views: detailed route to no violations; sign-off FAIL on a new clock slew miss (84.0 ps at a gate tree's leaf) and a stale port skew row; setup -100.2 ps on 1077 endpoints (u_queue.read_pointer into u_forest slot registers clocked 148 ps earlier), hold -4.5 ps on one shift path; flat timing agrees inside the top; runs/release_1_0.rst
slice-t14,hfc_slice,grt,-3.5,,,0,,,baa31e4,release placement (slice-r12) with SLICE_PORT_SKEW_BALANCE=1 (guarded): port skew after the tree 27.2/20.1/16.0 ps at SS/TT/FF against 41.2/29.9/23.4 (scripts/port_skew.tcl); setup after the repair at global route -3.5 ps (release +0.1)
slice-t15,hfc_slice,grt,0.2,,,0,,,baa31e4,as slice-t14 with ENABLE_RESISTANCE_AWARE=1: setup after the repair at global route +0.2 ps; hold ahead of its repair -14.3 ps against -31.2; global route 154 s against 52
top-t23,hfc_top,grt,-42.4,-533,-3.9,0,,,baa31e4,release placement (top-r9) with the gate-tree leaf cut (167a2f7) and ENABLE_RESISTANCE_AWARE=1: setup ahead of the repair at global route -42.4 ps (TNS -0.5 ns) against -69.6 ps (-10.7 ns) at top-r9; no overflow; stopped during the repair to free cores for the build
slice-e5,hfc_slice,eco,2.4,,2.2,,,,baa31e4,threshold-voltage ECO (flow/scripts/eco_vt.tcl) on slice-r12's routed database: 17 setup and 2 hold swaps on 19 cells; with the SRAM clock pins' 25 ps setup uncertainty restored sign-off passes setup and hold (--only; equiv electrical drc lvs pass; port skew open); without it sign-off read -11.9 ps into SRAM wd_in (runs/vt_eco.rst)
top-e3,hfc_top,eco,2.0,,0.6,,,,baa31e4,threshold-voltage ECO on top-r9's routed database: 582 setup and 12 hold swaps on 538 cells; flow timing -100.2 to +2.0 ps setup and -10.1 to +0.6 ps hold; sign-off (--only) setup +2.0 ps and hold +0.6 ps pass, clock slew 84.0 ps open (runs/vt_eco.rst)
slice-e6,hfc_slice,eco,2.4,,2.2,,,,986e7a0,as slice-e5 with the port skew step (flow/scripts/eco_port_skew.tcl; target 36 ps): 10 leaf and gate-tree buffers of key_register[0] one flavour slower and one of key_register[1] faster; sign-off (--only slack clocks electrical equiv drc lvs) port skew 31.2 ps (was 44.7) setup +2.4 ps hold +2.2 ps; every check passes but the three stale pending rows (runs/vt_eco.rst)
slice-e7,hfc_slice,eco,2.3,,4.0,,,,b0050a6,the ECO of b0050a6 on slice-r13's final database: port skew step (four u_config request leaf buffers L to R) and the clock-side setup step (two leaf buffers of rs[1]'s update gate L to R: -4.3 to +2.3 ps); sign-off (--only slack clocks electrical equiv drc lvs) all pass: setup +2.3 ps, hold +4.0 ps, port skew 28.8 ps at SS, clock slew 31.1 ps (runs/vt_eco.rst)
slice-r13,hfc_slice,final,-4.3,,4.6,0,0,,986e7a0,build of 986e7a0 (make signoff NUM_CORES=10 from a fresh clone): port skew step at the tree and resistance-aware global route; detailed route 2 h 16 min to no violations (slower end than slice-r12: 45 violations over several iterations); ECO -12.4 to -4.3 ps (6 swaps; the last two paths all SL); sign-off FAIL on setup alone (-4.3 ps on 2 endpoints, epoch_pipe[3] into rs[1].u_row.word_s4); port skew 35.6 ps, clock slew 31.1 ps, hold +4.6 ps, IR 0.641/0.740%, 57.08 mW; own checks pass (IR 1.25x 0.871/1.032%, util 53.9% placed, SLVT 5.0%/6.2%)
top-r10,hfc_top,final,-1.9,,-7.4,0,0,,986e7a0,build of 986e7a0 against slice-r13's views: global route ahead of repair -22.6 ps (TNS -0.2 ns); detailed route 58 min to no violations; ECO setup -67.0 to +2.0 ps (191 swaps) under the flow's constraints, hold -18.3 ps left on input and slice paths through R cells; sign-off setup -1.9 ps (desc0_valid into u_port0.out_valid), hold -7.4 ps (scan_in[35] into a queue entry's SI), data slew 345.9 ps on 1 pin; clock slew 47.1 ps and port skew 27.4 ps pass, IR 0.966/1.050%, 318.8 mW; sign-off FAIL on slack, electrical and levels (25 checks pass)
top-e4,hfc_top,eco,-1031.4,,-8.4,,,,b490277,trial of a clock-side hold step on top-r10's final database (report only): capture clock cells one flavour faster took flow hold from -18.3 to -8.4 ps with 40 swaps, but the design's worst setup read -1031.4 ps after the step although each swap was guarded on the flops it clocks and on the design's worst; cause not found; not adopted
top-e5,hfc_top,eco,6.0,,-8.4,,,,146f2c6,the clock-side hold step again on top-r10's final database with the worst slack printed after each restored swap: OpenSTA's incremental worst slack read -1030.1 ps right after the first swap that was restored; the groups' worst paths read +6.0 ps and a fresh session on the written database +6.0/-8.39 ps; the ECO now takes its worst slack from the paths (runs/vt_eco.rst)
top-e6,hfc_top,eco,5.8,,-4.6,,,,146f2c6,the ECO with the hold step (ECO_CLOCK_HOLD) the slew step and setup margin 6 ps on top-r10's final database then final report and GDS: flow setup +6.0 ps hold -8.39 ps; sign-off (--only slack clocks electrical) setup passes (+5.8 ps) clocks pass hold -0.6 ps at TT and -4.6 ps at FF on scan_in[35] data slew 330.3 ps on place17343/A (was 345.9); both long wires (runs/vt_eco.rst)
top-e7,hfc_top,eco,6.0,,-8.4,,,,146f2c6,the ECO of 146f2c6 with its proc for a cell's sinks shared (report only) on top-r10's final database: the same swaps and figures as top-e6
top-t24,hfc_top,grt,-68.3,,,0,,,146f2c6,top-r10's tree with global-route repair cutting wires over 120 um (repair_design -max_wire_length; 1216 buffers in 993 nets; the repair took 1731 s against 230 s) and 50 ps more hold margin on the 8 registers behind the scan_in ports: setup at global route -22.6 to -68.3 ps after repair (TNS -557 ps) through new R repeaters on u_table.check_port[1] into decide_hit_class; the wire cut dropped
top-e8,hfc_top,eco,6.1,,-6.0,,,,146f2c6,as top-e7 with the capturing register in the hold step (report only): 148 registers L to R took flow hold from -18.29 to -14.94 ps and the clock-side step to -5.99 ps (was -8.39)
top-e9,hfc_top,eco,6.1,,-2.2,,,,146f2c6,the ECO of top-e8 on top-r10's final database written then final report and GDS: sign-off (--only slack electrical) setup +6.1 ps and hold -2.2 ps at FF (TT and SS pass) on scan_in[35] into u_queue.entry[1].value[32]/SI; data slew 330.3 ps on place17343/A
slice-r14,hfc_slice,final,2.3,,4.0,0,0,,bf16872,build of bf16872 (make signoff NUM_CORES=10 from a fresh clone): the flow repeated slice-r13 to its final report; detailed route 2 h 06 min; ECO port skew step (4 leaf buffers to R) 7 data swaps and 2 clock-side setup swaps: setup -12.44 to +2.28 ps; SIGNOFF PASS (27 checks pass); port skew 28.8 ps clock slew 31.1 ps hold +4.0 ps IR 0.641/0.740% 57.08 mW; own checks pass (IR 1.25x 0.871/1.032% util 53.9% placed SLVT 5.0%/6.2% scan 8 chains four-state)
top-e11,hfc_top,eco,6.1,,0.8,,,,1e20387,as top-e9 with the clock-side hold step three levels up the tree (clkbuf_0 of u_queue.entry[1]'s gate tree L to SL): flow hold -4.00 ps; sign-off (--only slack electrical clocks) slack passes (setup +6.1 ps hold +0.8 ps) clocks pass (16 of 16); electrical fails on data slew alone: 330.3 ps on place17343/A
top-t25,hfc_top,grt,-22.8,-87,6.5,0,,,6c1fc84,top-r10's tree with global-route repair 45% inside the slew limit (was 35%) and 50 ps more hold margin on the 8 registers behind the scan_in ports: 798 slew violations found and 1237 buffers in 711 nets (repair 734 s against 230 s); setup after repair -22.8 ps (-22.6 ps at top-r10) TNS -87 ps; hold +6.5 ps; no overflow; adopted for the next build
top-r11,hfc_top,final,5.3,,-7.4,0,0,,bf16872,build of bf16872 against slice-r14's views: the flow repeated top-r10 to its ECO (global route -22.6 ps ahead of repair; detailed route to no violations; ECO input setup -66.98 ps hold -18.29 ps); ECO with setup margin 6 ps: 269 setup swaps to +6.16 ps; sign-off setup +5.3 ps passes; FAIL on hold -7.4 ps at FF (scan_in[35] into u_queue.entry[1].value[32]/SI) and data slew 345.9 ps on place17343/A; levels passes with the slice's PASS; clock slew 47.1 ps port skew 27.4 ps IR 0.966/1.050% 318.8 mW; 26 checks pass
top-e12,hfc_top,eco,6.1,,-0.4,,0,,4596fe4,flow/scripts/eco_slew.tcl on top-e11's database: a BUFx4f (SL) inserted halfway on net17344 drives place17343/A; legalized alone; the first try stopped in the first detailed-route iteration on two untouched scan-enable pins without access point (DRT-1231) and a second was killed for memory (27 GB) beside the build's sign-off; with those pins' nets (55 and 28 pins) routed again too the route finished with no violations after two iterations (40 min, 27 GB); final report and GDS; sign-off (--only slack electrical equiv lvs; routing not finished at this record): electrical passes (data slew closed), equivalence and LVS pass, hold -0.43 ps at FF on scan_in[35] into u_queue.entry[1].value[32]/SI (+0.8 ps before the route)
top-e13,hfc_top,eco,6.1,,-4.0,,,,6047fda,the ECO of 6047fda (slew report parser shared with eco_slew.tcl) on top-r10's final database (report only): the same swaps and figures as top-e11
slice-r15,hfc_slice,final,2.3,,4.0,0,0,,39463ce,build of 39463ce on a copy of the build of bf16872 (stages with unchanged inputs kept; runs/build_39463ce.rst): the slice's final stage ran again with the ECO of e670092 and made slice-r14's swaps; routed netlist identical to slice-r14's; SIGNOFF PASS (27 checks pass) with slice-r14's figures; own checks pass
top-r12,hfc_top,final,6.2,,4.4,0,0,,39463ce,build of 39463ce (runs/build_39463ce.rst): global route with 90bf828's repair repeated top-t25 (-22.84 ps after repair; no overflow); detailed route 51 min to no violations; ECO input setup -71.26 ps hold -19.80 ps: 230 setup and 125 hold swaps and 25 skid-buffer clock buffers to SL (hold -15.80 to -1.24 ps under the flow's constraints; setup +6.18 ps); no pin within the slew ECO's margin (no ECO route); SIGNOFF PASS (28 checks pass): setup +6.2 ps hold +4.4 ps at FF data slew 270.5 ps clock slew 47.8 ps port skew 24.8 ps IR 0.966/1.050% 318.9 mW; own checks pass: flat timing hold +10.6 ps at SS and +4.4 ps at FF; scan shift 40 chains; IR 1.25x 0.778/0.849%; utilization 20.1%; SLVT 6.1%
top-t26,hfc_top,grt,-22.8,,6.5,0,,,e670092,top-r12's tree with the repair at global route of e670092 plus 15 ps more hold margin on the 1056 registers behind the slices' outputs (trial copy of grt_repair.tcl; 3 threads): 1847 endpoints found against the build's 347; hold repair 4513 s against 555 s; left -8.5 ps within the margin on link[0].u_skid.spare_data[223]; setup after repair -22.84 ps as top-r12; not adopted: top-r12's flat hold across the slice edge passes (+10.6 ps at SS) without it
top-e15,hfc_top,eco,6.2,,4.4,,0,,ec44426,top-r12's final stage (make top-final) run again in a copy of the build with ECO_SLEW_MARGIN raised on the command line to exercise the routed slew step: at 70 ps the first ECO's driver swap cleared the one pin; at 100 ps the step stopped with RSZ-0211 (a slice-driven net took the slice's name as buffer; fixed in ec44426); again at 100 ps: 33 buffers and 38 nets; attempt 1 stopped on the DRT-1231 pins of top-e12; attempt 2 routed their nets too (612 then 11 violations) and stopped in its third iteration on u_queue.entry[14].value[1]/SE; attempt 3 with the three pins' nets (41 nets) routed to no violations (618 12 5 0) and the stage ended with its second ECO and GDS; sign-off --only slack electrical lvs: setup +6.2 ps hold +4.4 ps worst data slew 219.5 ps LVS pass
slice-r16,hfc_slice,final,2.3,,4.0,0,0,,8ee7867,release 1.1: clean build of 8ee7867 (one make signoff NUM_CORES=10 on a fresh clone with an empty build/; runs/build_8ee7867.rst): detailed route 2 h 05 min to no violations; routed netlist identical to slice-r15's; SIGNOFF PASS (27 checks pass) with slice-r15's figures; own checks pass
top-r13,hfc_top,final,6.2,,4.4,0,0,,8ee7867,release 1.1: clean build of 8ee7867 (runs/build_8ee7867.rst): global route 1688 s on 4 threads; detailed route 55 min to no violations (32197 6247 4483 116 4 0); no pin within the slew step's margin; routed netlist identical to top-r12's; SIGNOFF PASS (28 checks pass) setup +6.2 ps hold +4.4 ps at FF; own checks pass (flat timing hold +10.6 ps at SS and +4.4 ps at FF; scan shift 40 chains; IR 1.25x 0.778/0.849%; utilization 20.1%; SLVT 6.1%; channels 0 um); hand-off manifest names 8ee7867 clean
slice-r17,hfc_slice,final,2.3,,4.0,0,0,,6970db6,release 1.2: clean build of 6970db6 (one make signoff NUM_CORES=10 on a fresh clone with an empty build/; runs/build_6970db6.rst): detailed route 2 h 10 min to no violations; routed netlist DEF and SPEF identical to slice-r16's; SIGNOFF PASS in make signoff (27 checks) and in the release run (28); own checks pass (IR 1.25x 0.681/0.765% at 71.6 mW peak)
top-r14,hfc_top,final,6.2,,4.4,0,0,,6970db6,release 1.2: clean build of 6970db6 (runs/build_6970db6.rst): global route 2050 s on 4 threads; detailed route 60 min to no violations (32197 6247 4483 116 4 0); routed netlist DEF and SPEF identical to top-r13's; the sign-off run inside make signoff was stopped by the kernel for lack of memory; release run SIGNOFF PASS (29 checks) setup +6.2 ps hold +4.4 ps at FF; own checks pass (flat timing hold +10.6 ps at SS and +4.4 ps at FF; scan shift 40 chains; IR 1.25x 1.144/1.237% at 380.5 mW peak; utilization 20.1%; SLVT 6.1%; channels 0 um); hand-off checks pass and the manifest names 6970db6 clean
slice-p9,hfc_slice,place,1.2,0.0,-6.5,,,7667,9b243e0,working copy before afed6c7: RTL 9b243e0 with CM_ROWS=3 (variant cm3) in the plan's 151.632 x 145.152 um; 45740 cells with 3134 taps; 55.7%; SLVT 5.6%; make slice-outline asked for 151.200 um; hold at SS with ideal clocks
slice-p10,hfc_slice,place,-2.4,-8.2,-6.3,,,7672,afed6c7,RTL 9b243e0 with CM_ROWS=3; 151.200 x 145.152 um with 15.93 um update channels; 45780 cells with 3134 taps; 56.0%; SLVT 5.6%; worst the forwarding compare of cm[2] into word_s4; minimum from row 0 +33.7 ps; floorplan check passes; early sign-off PARTIAL; hold at SS with ideal clocks
top-fp-ir-d,hfc_top,floorplan,,,,,,160752,0de4a40,three rows against slice-p10's placed views; 437.778 x 367.200 um (1.192:1) with a 72.576 um spine and 131.040 um middle column; 9 x 8 bumps; IR at 1.25x on the floorplan VDD 0.832% VSS 0.878% (pass); no timing
top-place-h,hfc_top,place,2.7,0.0,12.5,,,160752,0de4a40,as top-fp-ir-d; 52019 cells with 9140 taps; SLVT 5.5%; worst u_table.check_port into decide_hit_class; set state 2087 of 4064 registers in the crossing and 1680 in the west spine up to 63.1 um beyond it; floorplan check passes; early sign-off PARTIAL; hold at SS with ideal clocks
top-fp-renamed,hfc_top,floorplan,,,,,,160752,93fc791,as top-fp-ir-d with the slice renamed hfc_slice_r3 in copies of the placed views and of the top's RTL: slices placed alike; the same supply vias on every layer; channel check passes; not placed
top-place-i,hfc_top,place,-120.5,,,,,160752,9495558,working copy before ebd0675: set state fenced in the west part of the crossing (153.360 to 227.620 um) for global placement; every state register inside; the fence covered the table channel's mouth and the way compare; repair after detailed placement began at -281.5 ps on 846 endpoints and was stopped at -120.5 ps
top-place-j,hfc_top,place,-8.2,-22.2,12.3,,,160752,9495558,working copy before ebd0675: fence east of the table channel (209.520 to 283.780 um); 13 of 4064 state registers up to 1.1 um outside the crossing after the fence was lifted; 15 pins over the slew limit; hold at SS with ideal clocks
top-place-k,hfc_top,place,-1.7,-4.3,12.3,,,160752,ebd0675,fence east of the table channel eight rows inside the crossing (209.520 to 282.240 by 149.472 to 217.728 um); all 4064 state registers in the crossing; worst the victim broadcast into u_table.u_state; no slew violations; hold -14.3 ps at FF on a way's wd_in as in top-place-h; 61217 cells with taps; SLVT 5.9%; floorplan check passes; hold at SS with ideal clocks
slice-g1,hfc_slice,grt,0.0,0.0,,0,,7672,afed6c7,the placed slice of slice-p10 (CM_ROWS=3 on the command line) through the clock tree (267 s) and global route with repair (688 s) on 4 threads: no overflow (32.6% of the resource); repair left no setup violation (WNS +0.007 ps by the flow's report) and inserted 175 hold buffers; not routed
top-r15-grt,hfc_top,grt,-146.0,-966.1,10.0,0,,160752,f265b0e,three rows: clean build of f265b0e (runs/build_f265b0e.rst); top up to global route against the globally routed slice's views on 4 threads beside the slice's detailed route; global route with repair 4426 s (repair script 3601 s); no overflow (17.75% of the resource); flow's figures after repair setup -146.0 ps at SS and hold +10.0 ps at FF; on the stored routes -124.2 ps with desc0_valid into u_port0.out_valid through thirteen hold buffers and the table's way compare (check_port into decide_hit_class -64.9 ps)
slice-r18,hfc_slice,final,4.4,0.0,2.6,0,0,21947,f265b0e,three rows: clean build of f265b0e (one make signoff NUM_CORES=10 on a fresh clone with an empty build/; runs/build_f265b0e.rst); detailed route 2 h 01 min 51 s at 22.8 GB to no violations (18210 3377 2406 261 91 7 7 0); flow's final report setup -12.0 ps at SS and threshold-voltage ECO +4.4 ps (12 swaps); utilization 56.0% placed 65.0% routed; SLVT 5.6% placed 5.8% routed; scan shift 8 chains 11768 flops and four-state pass; minimum from rows 0 1 2 +10.8 +37.9 +74.7 ps at SS (scripts/review_paths.tcl); sign-off run stopped for memory beside the top's detailed route and restarted on 3 cores; its result is in the record where it finished
top-r15,hfc_top,final,-57.1,,-2.2,0,0,160752,f265b0e,three rows: clean build of f265b0e (runs/build_f265b0e.rst); detailed route 1 h 18 min 14 s at 35.0 GB to no violations (42388 10401 8067 568 95 28 5 5 0); flow's final report setup -192.0 ps at SS hold -7.1 ps; threshold-voltage ECO 348 setup 168 hold swaps and 104 clock-cell swaps to setup -57.1 ps and hold -2.2 ps (flow's figures); routed slew step: one buffer for _54348_/B at 370.8 ps; its detailed route stopped on pins without access point (DRT-1231) in all three attempts, so the final stage failed with no GDS and the top's sign-off did not run; make signoff ended after 5 h 18 min with exit status 2
slice-g2,hfc_slice,grt,,,,0,,,00ef737,two-row release line with the top's SRAM hold checks at 55 ps (runs/sram_hold_55.rst): make signoff NUM_CORES=10 from an empty build/ on a machine about twice as slow as earlier builds (synthesis alone 115 s against 52 s); clock tree 1803 s and global route 1237 s against 729 and 406 s; detailed route stopped after two minutes since neither level could have been signed off within the session
top-g2,hfc_top,grt,-22.8,-87.4,6.5,0,,,fc73d98,release 1.2's top rebuilt to global route against the slice of slice-g2 on 4 threads (2 h 02 min): flow's figures after repair; SRAM inputs' hold at FF on the stored routes with the 55 ps checks +22.9 ps on the ways and +20.7 ps on the tree memories (+27.9 and +25.7 ps at 50 ps); not routed (runs/sram_hold_55.rst)
top-g3,hfc_top,grt,-22.7,-119.1,6.2,0,,,00ef737,the same top with the SRAM hold checks at 55 ps in the flow (make signoff of slice-g2; 4 threads up to global route; global route 4463 s): flow's figures after repair; SRAM inputs' hold at FF on the stored routes +25.4 ps on the ways and +26.7 ps on the tree memories against 55 ps; not routed (runs/sram_hold_55.rst)
slice-r19,hfc_slice,final,2.3,,4.0,0,0,18122,c9face8,two-row release line (runs/build_a902646.rst): slice-g2 continued by make signoff NUM_CORES=10 in the same clone at c9face8 with every stage input unchanged; detailed route 3 h 20 min at 19.9 GB to no violations (14865 2795 2199 240 93 62 45 45 0 as in releases 1.1 and 1.2); final stage 242 s with 7 setup swaps; SIGNOFF PASS in make signoff (27 checks; lock not found from that clone) setup +2.3 ps hold +4.0 ps at FF; own checks pass (utilization 53.9% placed 63.0% routed; SLVT 5.0% placed 6.2% routed); release run from a clone of 70633e0 with the lock compared: SIGNOFF PASS (29 checks; control mutants 18 of 20 with the top bench alone)
top-r16,hfc_top,final,-1.7,-2.8,3.9,0,0,140949,c9face8,two-row release line (runs/build_a902646.rst): top-g3 detailed-routed on 4 threads beside the slice's route (3 h 01 min at 27.7 GB; 33123 6181 4433 156 22 0); final stage 15 min; ECO 230 setup 170 hold swaps to flow's setup +6.23 ps and hold -6.69 ps; sign-off FAIL on one item: setup func SS -1.7 ps at desc0_data[114] into u_port0.out_data[114] (2 endpoints); hold met at every corner in both modes (+3.9 ps at FF); that path reads -2.69 ps with the slow corner alone and +8.49 ps with both corners loaded as the ECO times it; the run was stopped after its power check
top-r16e,hfc_top,final,7.1,0.0,3.9,0,,140949,a902646,the routed database of top-r16 with the top's final stage run again after ECO_SETUP_MARGIN went from 6 to 14 ps (runs/build_a902646.rst): 387 setup 170 hold swaps on 541 cells to flow's setup +14.04 ps and hold -6.69 ps; sign-off (clone of a902646 with the lock compared) passes every timing item: setup +7.1 ps at SS (rec_ready into u_forest.reserved[2]) and hold +3.9 ps at FF in both modes; flat timing at FF func hold +2.4 ps and SRAM inputs +24.8 ps (ways) +19.0 ps (tree memories) against 55 ps; release run from a clone of 70633e0: SIGNOFF PASS (30 checks; levels and record included); all four flat runs pass (hold +9.9 ps SS +2.4 ps FF); IR at 1.25x VDD 1.144% VSS 1.237%; hand-off passed; release 1.3
slice-r20,hfc_slice,final,4.3,,2.6,0,0,21947,e3992fb,three rows: make signoff NUM_CORES=6 on a fresh clone of e3992fb (stages to global route 104 85 336 471 992 s); detailed route 4 h 11 min on 6 threads beside the top's flow (19.9 GB) to no violations with slice-r18's sequence (18210 3377 2406 261 91 7 7 0); final stage 345 s with 12 setup swaps (flow's setup -11.98 to +4.35 ps; hold +2.58 ps); sign-off run without --record in that clone (lock not found): 26 checks pass with setup +4.3 ps at SS and hold +2.6 ps at FF and mutants 30 and 20; record fails on the two-row figures of runs/signoff.csv and the die-area goal is open as listed; four-state netlist and scan shift (8 chains 11768 flops) pass; utilization 56.0% placed 65.0% routed; SLVT 5.6% placed 5.8% routed; then make slice-signoff with --record (-j 8): SIGNOFF OPEN with 26 checks and only the die-area goal open; drop at 1.25 times VDD 0.679% VSS 0.483%
top-g10,hfc_top,grt,-142.2,-947.4,10.1,0,,,e3992fb,three rows with the SRAM hold checks at 55 ps: the same build on 4 threads up to global route beside the slice's route (placement 603 s; clock tree 1523 s with 5726 hold buffers; global route with repair 6354 s of which repair 4947 s with 267 more hold buffers): flow's figures after repair (top-r15's descriptor inputs read -124.2 ps at global route); its detailed route is run top-r17
top-r17,hfc_top,final,-51.6,-197.8,2.9,0,0,160752,e3992fb,"three rows with the SRAM hold checks at 55 ps: detailed route from top-g10 on 12 threads in 1 h 29 min (36.8 GB) to no violations (41966 10364 8205 585 61 37 19 7 7 3 0); an earlier start on 6 threads ended with the session in its third iteration; final stage 49 min: ECO setup -175.8 to -51.6 ps and hold -6.6 to -1.3 ps (flow's two-corner figures; 435 setup and 108 hold swaps, 201 clock cells), routed slew step found no pin; sign-off (lock N/A in the clone): 24 checks pass, hold +2.9 ps at FF, setup -51.6 ps at SS (8 endpoints, table way compare), clocks fail port skew 54.8 ps and TT clock slew 80.3 ps, levels fail on the slice's unrecorded run; flat timing SRAM hold at FF +28.0 ps ways and +23.3 ps tree memories against 55 ps (+33.0 and +28.3 against 50 ps); flat ss func fails setup -51.6 ps, other three pass; four-state netlist and scan shift (40 chains 59234 flops) pass; utilization 19.1%, SLVT 7.3%; drop at 1.25 times VDD 1.148% VSS 1.271% (after slice-ir); a second full sign-off run with the new pending rows and the recorded slice run: SIGNOFF OPEN with 25 checks passed (record 31 of 31) and slack clocks levels goals open on listed items"
