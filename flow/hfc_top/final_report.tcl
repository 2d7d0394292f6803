source $::env(HFC_SCRIPTS)/derate.tcl
