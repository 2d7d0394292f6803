Release history
===============

This record keeps what the README carried while the two-row design was being
closed: the misses of release 1.0, the builds that closed them, and the flow
changes between them. Each class and its attempts are in
runs/closure_attempts.rst, and each build in its own record.

Misses by build
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Release 1.0 (slice-r12, top-r9)
     - Build of bf16872 (slice-r14, top-r11)
     - Release 1.1, clean build of 8ee7867 (slice-r16, top-r13)
   * - slice
     - setup, SS
     - -16.0 ps on 14 endpoints
     - +2.3 ps, pass
     - +2.3 ps, pass
   * - slice
     - hold, FF
     - -0.4 ps on 1 endpoint
     - +4.0 ps, pass
     - +4.0 ps, pass
   * - slice
     - port skew, SS
     - 44.7 ps (42 ps allowed)
     - 28.8 ps, pass
     - 28.8 ps, pass
   * - top
     - setup, SS
     - -100.2 ps on 1,077 endpoints
     - +5.3 ps, pass
     - +6.2 ps, pass
   * - top
     - hold, FF
     - -4.5 ps on 1 endpoint
     - -7.4 ps on 2 endpoints, ``scan_in[35]`` and ``[36]`` into a queue
       entry's scan input
     - +4.4 ps, pass
   * - top
     - clock slew, TT
     - 84.0 ps on 12 pins
     - 47.1 ps, pass
     - 47.8 ps, pass
   * - top
     - data slew, SS
     - pass
     - 345.9 ps on 1 pin (320 ps allowed), a 150 um wire
     - 270.5 ps, pass
   * - top
     - levels
     - the slice is not signed off
     - pass
     - pass

How the top was closed
----------------------

Against the build of bf16872, three commits closed the top. Commit 6c1fc84
makes the ECO help hold from the clock side, up to three levels of the tree,
and also makes the capturing register one flavour slower. Commit 90bf828
repairs slew 45% inside the limit at global route and gives the 8 registers
behind the ``scan_in`` ports 50 ps more hold margin. Commit e670092 makes the
routed slew buffer a step of the top's final stage. The clock-side hold step
also closed the flat hold across the slice edge, because it made 25 clock
buffers of the skid buffers' gate trees SL. The slice's routed netlist in the
builds of 39463ce and 8ee7867 is slice-r14's, since its ECO made the same
swaps.

The routed slew step was run inside the flow with its margin raised to 100 ps
(trial top-e15, runs/vt_eco.rst). It found a fault, fixed in ec44426; its
route then stopped twice on scan-enable pins without an access point
(DRT-1231), and its third and last attempt routed clean, after which
sign-off's slack, electrical and LVS checks passed (setup +6.2 ps, hold
+4.4 ps). In the release builds no pin came within the step's 10 ps margin,
so the step left the database alone.

Flow changes between release 1.0 and the build of 986e7a0
---------------------------------------------------------

Commit 11af719 put two register tree balancing methods behind an option of
the top's flow that stayed off (runs/top_tree_balance.rst), and 167a2f7 cut
the long leaf nets of the gates' own trees at the top.
``scripts/grt_timing.tcl`` (088335a) times a globally routed top under four
parasitic models, and ``scripts/port_skew.tcl`` measures the slice's port
skew as sign-off does. Commit baa31e4 added the ECO, gave the SRAM clock pins
the clock's 25 ps setup uncertainty in the flow constraints again (a pin's
hold uncertainty had replaced it since 31ed800, so the SRAM inputs' setup was
repaired against none), turned on the slice's port skew step at the tree
(``SLICE_PORT_SKEW_BALANCE``) and resistance-aware global routing at both
levels.

Locked limits at RTL freeze
---------------------------

The locked limits changed at RTL freeze. The die-area goals hold both
two-row outlines, the top's size limit is 42,000 cells, and the IR split is
1.1% for the slice and 1.3% for the top at peak power. Slice utilization is
held on the placed design, before the clock tree.
