set corner $::env(MODEL_CORNER)

read_db $::env(HANDOFF_DATABASE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# constraints as the model reads them
rename set_driving_cell held_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HFC_CONSTRAINTS)/hfc_top.func.sdc
rename set_driving_cell {}
rename held_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# write_timing_model sets the derates aside, so the arrivals are taken without them
unset_timing_derate
sta::find_requireds

# earliest and latest arrival of each clock edge at each class of sink
set extremes {}
set counts {}
foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "hfc_slice"} {
        set class slice
    } elseif {[string match fakeram* $master]} {
        set class sram
    } else {
        set class register
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        foreach end {rise fall} {
            dict for {key seconds} [::clock_arrival::edges $vertex $end $side] {
                lassign $key clock analysis source
                set time [sta::time_sta_ui $seconds]
                dict set counts [list $clock $class] $pin 1
                set slot [list $clock $class $source $end $side]
                if {[dict exists $extremes $slot]} {
                    set best [lindex [dict get $extremes $slot] 0]
                    if {($side eq "min" && $time >= $best) || ($side eq "max" && $time <= $best)} {
                        continue
                    }
                }
                dict set extremes $slot [list $time [get_full_name $pin]]
            }
        }
    }
}
if {![dict size $extremes]} {
    error "clock_sinks: no propagated clock arrival at any sink"
}

set out [open $::env(SINKS_OUT) w]
dict for {key pins} $counts {
    puts $out "count $key [dict size $pins]"
}
dict for {slot extreme} $extremes {
    lassign $extreme time pin
    puts $out [format "arrival %s %.3f %s" $slot $time $pin]
}
close $out
