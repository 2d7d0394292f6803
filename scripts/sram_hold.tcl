# Hold at the inputs of the top's SRAMs, for flat timing and the staged timing report.
# Their setup and hold are 55 ps, the library's 50 ps grown by 10% in
# constraints/hfc_top.derate.sdc. For each SRAM master, sram_hold prints the worst hold
# slack at its inputs as constrained and again with the hold check at the library's
# value, reads the derate file again and returns the constrained figures. It raises an
# error when the top has no SRAM or a master's inputs have no hold path.
proc sram_hold {derate_file} {
    set masters {}
    foreach cell [get_cells -quiet -filter "ref_name =~ fakeram7_*" *] {
        dict lappend masters [get_property $cell ref_name] $cell
    }
    if {![dict size $masters]} {
        error "no SRAM macro in the top"
    }
    set figures {}
    set missing {}
    foreach master [lsort [dict keys $masters]] {
        set cells [dict get $masters $master]
        set pins [get_pins -of_objects $cells -filter "direction == input"]
        set line [format "SRAM hold, %d %s, %d input pins:" [llength $cells] $master [llength $pins]]
        foreach {label early} {constrained "" "library check" 1.0} {
            if {$early ne ""} {
                set_timing_derate -cell_check -early $early [get_lib_cells */$master]
            }
            set path_end [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1 -sort_by_slack] 0]
            if {$path_end eq "" || [$path_end is_unconstrained]} {
                lappend missing $master
                break
            }
            set slack [format %.1f [sta::time_sta_ui [$path_end slack]]]
            append line [format " %s: slack %s ps, check %.1f ps at %s;" $label $slack \
                [sta::time_sta_ui [$path_end margin]] [get_full_name [get_property $path_end endpoint]]]
            if {$early eq ""} {
                lappend figures "$master $slack ps"
            }
        }
        puts [string trimright $line ";"]
    }
    source $derate_file
    if {[llength $missing]} {
        error "no hold path into the inputs of [join [lsort -unique $missing] {, }]"
    }
    return $figures
}
