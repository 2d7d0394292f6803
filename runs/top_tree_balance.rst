Top register tree balance (trials top-t20 to top-t22)
=====================================================

The routed release build top-r8 missed setup by 101.4 ps on
``u_table.issue_set[1]`` into ``u_table.u_state.row_state[105]``. The path
reads, at SS on the sign-off extraction:

* launch at 645.6 ps of clock arrival (``clkbuf_leaf_10_clk_tap_regs``),
  capture at 563.8 ps (``clkbuf_leaf_55_clk_tap_regs``), both free registers
  of the same register tree;
* 868 ps of data, 95 ps of it in three hold buffers ahead of
  ``row_state[105]/D``.

At FF the same register's hold paths start at the set-state registers
``u_table.u_state.set[112].pending[3]`` and others, which are clocked at 350 ps
against 420 ps for ``row_state``: the hold repair buffered the capture side of
the setup path, and on the routed database those paths keep 26.6 to 50.7 ps of
hold slack. Both the setup and the hold repair come from the spread of the
tree, not from the logic.

The clock latency of every register of the top at SS, on the global-route
databases with placement estimates (``func`` constraints), shows it. In trial
top-t19 (commit 2ddfee7) the free registers spread from 569 to 661 ps and the
256 set-state gates' 14-register trees from 544 to 659 ps, by where each leaf
buffer and each gate hangs in the tree; over all 12,073 registers the standard
deviation is 19.8 ps, the range 543 to 661 ps.

All three trials start from top-t19's placement (``build/hfc_top``, placed at
commit 2ddfee7 against slice-r9's views) and build the tree with its own
``flow/hfc_top/clock_finish.tcl``; the rest of the flow is that of the commit.

.. list-table:: Trials at the tree and at global route; register latency at SS over the top's 12,073 registers on the tree's database with placement estimates and the ``func`` constraints
   :header-rows: 1

   * - Run
     - Change
     - Register spread at the tree
     - Setup after the tree, before and after repair
     - Global route, setup on its parasitics (TNS)
   * - top-t19
     - none
     - 543 to 661 ps, deviation 19.8 ps
     - -73.3 ps, +0.05 ps
     - -61.4 ps (-5.6 ns)
   * - top-t20
     - a BUFx2 chain ahead of every gate whose registers come more than half a
       buffer before the free registers' mean (60 buffers, 30.1 ps each)
     - 583 to 677 ps, deviation 12.6 ps
     - -60.5 ps, +0.18 ps
     - -74.1 ps (-9.3 ns)
   * - top-t21
     - every leaf buffer and every gate whose registers lie more than 12 ps
       from the median fed from another net of the tap's tree (246 units in
       three passes)
     - 560 to 683 ps, deviation 14.9 ps
     - -65.3 ps, -52.9 ps
     - not run
   * - top-t22
     - as top-t21, with gates moved later only
     - 593 to 681 ps, deviation 13.6 ps
     - -108.3 ps, +0.30 ps
     - -65.9 ps (-8.2 ns)

In top-t20 the placement estimates at global route improved (-40.1 ps
against -48.1 ps, the set state at -32.7 ps against -48.1 ps), but the global
route's own parasitics read 12.7 ps worse, and the latest registers came 16 ps
later. In top-t21 the gates moved earlier in the tree took their enables'
capture with them: the set-state gates' enables missed by 46.5 ps after the
tree (``u_table.u_state.set[52].u_gate.u_icg/ENA``), which the repair could not
mend. Hence top-t22 moves gates later only.

On placement estimates at global route (``flow/scripts/timing.tcl`` at
``5_1_grt``, SS) the three read differently from the global route's own
parasitics:

.. list-table:: Setup at global route on placement estimates, SS
   :header-rows: 1

   * - Run
     - WNS
     - TNS
   * - top-t19
     - -48.1 ps
     - -7.48 ns
   * - top-t20
     - -40.1 ps (``rec_ready`` into ``u_export.count[1]``)
     - -2.40 ns
   * - top-t22
     - -40.7 ps
     - -0.51 ns

Neither measure has been checked against a routed database, which is where
the top misses (top-r8 and top-r9 at -101.4 and -100.2 ps, both on paths
between registers clocked 80 to 150 ps apart). The release build's own tree
(top-r9, commit 31ed800, without either change) spread its registers from 545
to 702 ps at the tree, a deviation of 27.0 ps. Both changes stay in
``flow/hfc_top/clock_finish.tcl`` behind ``TOP_TREE_BALANCE`` (``gates`` for
top-t20, ``units`` for top-t22), which is ``none`` until a routed run decides
between them. Top-t21's variant, which moved gates earlier too, is not kept.
Neither method was routed, and both were later removed from the flow with
``TOP_TREE_BALANCE``.

The latency figures come from ``scripts/register_latency.tcl``, run through
the flow's ``run`` target with ``TIMING_STAGE`` and ``LATENCY_OUT``, and
``scripts/latency_spread.py``. Work folders: ``build/hfc_top_b`` (top-t20),
``build/hfc_top_c`` (top-t21), ``build/hfc_top_d`` (top-t22).


Why the two measures disagree
-----------------------------

The three global-route databases were timed again at SS under four parasitic
models with ``scripts/grt_timing.tcl`` (WNS in ps and TNS in ns):

.. list-table:: Setup at SS on the global-route databases of the three trials
   :header-rows: 1

   * - Run
     - Placement estimates
     - Saved global routes (``stored``)
     - Placement, clock wires at M4 and M5 RC (``clock_rc``)
     - Fresh global route (``reroute``)
     - Fresh resistance-aware global route (``resistance``)
   * - top-t19
     - -48.1, -7.48
     - -61.4, -5.62
     - -1.8, -0.01
     - -70.8, -7.70
     - -29.3, -0.30
   * - top-t20
     - -40.1, -2.40
     - -74.1, -9.55
     - -15.5, -0.05
     - -49.1, -1.91
     - -18.4, -0.25
   * - top-t22
     - -40.7, -0.51
     - -65.9, -8.47
     - -15.0, -0.05
     - -75.2, -6.73
     - -24.6, -0.38

* Placement estimates give clock wires 51.4 ohm/um, where the global route
  lays long clock nets on M4 and M5 at about 20 ohm/um: on top-t19 a clock
  wire of 60 to 100 um takes 31.7 ps on the estimates and 18.6 ps on the
  route. Register latency falls by about 50 ps from the estimates to the
  route, unevenly, so the skew that both balancing methods corrected was
  partly the estimates' own. With the clock wires at M4 and M5 values, the
  placement figures follow the route's latencies to within 4 ps, and
  top-t19 comes out best.
* Both methods delay the forest's node gates, while the SRAM clock pins stay
  where ``post_cts.tcl`` put them, so the SRAM address paths lose slack
  (worst on the saved routes: -6.0, -33.1 and -45.7 ps).
* The rest of the difference on the saved routes is routing: most of the TNS
  comes from paths launched by ``u_table.decide_port[0]`` through a repair
  buffer chain, and one 102 um net of that chain reads 43.0 ps in top-t20
  against 28.7 ps in top-t19. A fresh global route of the same netlists
  reverses the order, so differences of 10 to 25 ps between these trials lie
  within the variation from one route to the next.
* The resistance-aware global route gives -18 to -29 ps and a TNS of
  -0.3 ns on all three. Its congestion, and whether detailed routing keeps
  its layers, have not been checked.

The next attempt therefore balances on clock wires at the route's RC, with
the SRAM clock pins in the balance, and is judged on a detailed route. The
resistance-aware global route is a separate candidate for the top.
