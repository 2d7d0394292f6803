set corner $::env(TIMING_CORNER)
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
# After the tree, clocks are propagated and the port budgets follow the tree's mean
# arrival, as sign-off reads them.
set ::clock_tree_built [expr {$::env(TIMING_STAGE) ne "3_place"}]
read_sdc $::env(HFC_CONSTRAINTS)/$::env(DESIGN_NAME).$::env(TIMING_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# a globally routed stage is timed on its stored routes
if {[string match 5_* $::env(TIMING_STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# path groups by kind of endpoint
set banks [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
group_path -name to_banks -to $bank_inputs
group_path -name from_banks -from $banks

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -format end

# hold at the top's SRAM inputs with the constrained and the library's check
if {$::env(DESIGN_NAME) eq "hfc_top"} {
    source [file join [file dirname [file dirname [file dirname [info script]]]] scripts sram_hold.tcl]
    sram_hold $::env(HFC_CONSTRAINTS)/hfc_top.derate.sdc
}
