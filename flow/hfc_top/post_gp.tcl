source $::env(TOP_FLOW_DIR)/port_place.tcl
source $::env(HFC_SCRIPTS)/scan_stitch.tcl
