# Cell pins within reach of a slew limit (ps) at any corner, as {pin slew} pairs, read
# from report_check_types with the limit set on the design; a hardened block's pin is
# judged inside the block and left out. Sourced by flow/scripts/eco_vt.tcl and
# flow/scripts/eco_slew.tcl.
proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    set file [file join $::env(RESULTS_DIR) eco_slew.rpt]
    report_check_types -max_slew -violators -max_count 10000 > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    file delete $file
    set pins {}
    foreach line $lines {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line \
                -> name limit_read slew]} {
            # a hardened block's pin is judged inside the block, at its first cell
            set pin [get_pins -quiet $name]
            if {$pin ne "" && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                lappend pins [list $name $slew]
            }
        } elseif {[string match *VIOLATED* $line]} {
            error "unread slew report line: $line"
        }
    }
    return $pins
}
