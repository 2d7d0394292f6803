# The state's fence serves global placement only. Repair and clock buffers join no group,
# and the legalizer would keep them out of it, away from the registers they drive.
set block [ord::get_db_block]
set group [$block findGroup table_state]
if {$group eq "NULL"} {
    error "no table_state group after global placement"
}
set region [$group getRegion]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

source $::env(TOP_FLOW_DIR)/port_place.tcl
source $::env(HFC_SCRIPTS)/scan_stitch.tcl
