# Worst setup slack of the classes that review finding D7 and the three-row plan name, on the
# routed slice at SS with its extraction and the final constraints. Run through the
# flow's "run" target: make -C $FLOW_HOME DESIGN_CONFIG=flow/hfc_slice/config.mk ... run
# RUN_SCRIPT=scripts/review_paths.tcl. Slack is printed in the constraints' unit (ps).
read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
proc cells_like {pattern} {
    set found {}
    foreach c [get_cells *] {
        if {[string match $pattern [get_full_name $c]]} { lappend found $c }
    }
    return $found
}
proc worst {label from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    foreach p $paths {
        puts [format "%s: %.1f ps from %s to %s" $label [get_property $p slack] \
            [get_full_name [get_property $p startpoint]] [get_full_name [get_property $p endpoint]]]
    }
}
set s5 [get_cells -quiet {u_promotion.*_s5*}]
puts "s5 registers: [llength $s5]"
for {set r 0} {$r < 3} {incr r} {
    worst "minimum from row $r" [cells_like "cm\\\[$r\\\].u_row.word_s4*"] $s5
    worst "row $r update loop" [cells_like "cm\\\[$r\\\].u_row.*_s3*"] [cells_like "cm\\\[$r\\\].u_row.word_s4*"]
}
for {set k 0} {$k < 5} {incr k} {
    worst "hash tree from key copy $k" [cells_like "key_register\\\[$k\\\].*"] [all_registers -data_pins]
}
report_wns
report_worst_slack -min
