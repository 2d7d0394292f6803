# Congestion map of a placed or clock-tree database, run through the flow's "make run"
# with CONGESTION_DATABASE, CONGESTION_SDC, CONGESTION_REPORT (overflowing global-route
# cells, the router's own format) and CONGESTION_ITERATIONS set. The route is allowed to
# end congested, so that the map shows where the overflow stays; the database is not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CONGESTION_DATABASE) $::env(CONGESTION_SDC)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(CONGESTION_ADJUST_TCL)] && $::env(CONGESTION_ADJUST_TCL) ne ""} {
  source $::env(CONGESTION_ADJUST_TCL)
}
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(CONGESTION_REPORT)
