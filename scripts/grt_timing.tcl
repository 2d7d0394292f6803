# Setup at SS on a globally routed top (5_1_grt.odb) under one parasitic model, through
# the flow's run target with GRT_TIMING_MODE and GRT_TIMING_REPORT:
#   stored      the routes saved in the database
#   clock_rc    placement estimates with the clock wires at M4 and M5 values
#   reroute     a fresh global route with the flow's settings
#   resistance  a fresh resistance-aware global route
set mode $::env(GRT_TIMING_MODE)
if {$mode ni {stored clock_rc reroute resistance}} {
    error "GRT_TIMING_MODE is stored, clock_rc, reroute or resistance, not $mode"
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HFC_CONSTRAINTS)/hfc_top.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

switch $mode {
    stored {
        estimate_parasitics -global_routing
    }
    clock_rc {
        # Placement estimates give clock wires 51.4 ohm/um, where the global route lays
        # long clock nets on M4 and M5 at about 20.
        set_wire_rc -clock -resistance 1.98E-02 -capacitance 1.80E-01
        estimate_parasitics -placement
    }
    default {
        # the database holds the slice keep-out, so only the router's own settings
        source $::env(HFC_SCRIPTS)/clock_ndr_off.tcl
        set_global_routing_layer_adjustment M2-M7 0.15
        set options [list -congestion_iterations 30]
        if {$mode eq "resistance"} {
            lappend options -resistance_aware
        }
        global_route {*}$options
        estimate_parasitics -global_routing
    }
}

set report [open $::env(GRT_TIMING_REPORT) w]
puts $report "mode $mode"
puts $report [format "wns %.2f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "tns %.2f ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 2 >> $::env(GRT_TIMING_REPORT)
