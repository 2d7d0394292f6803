# The model's clock tree paths must match the earliest and latest arrival at the
# block's sinks in the routed database, as scripts/clock_sinks.tcl wrote them, to
# within this many ps. Both sides print with three decimals of the same arrivals.
set tolerance 0.5

# database arrivals
set sinks [open $::env(CHECK_SINKS)]
set expected {}
set classes {}
foreach line [split [read $sinks] "\n"] {
    if {[regexp {^count (\S+) (\S+) (\d+)$} $line -> clock class count]} {
        dict set classes $clock $class $count
    } elseif {[regexp {^arrival (\S+) \S+ (rise|fall) (rise|fall) (min|max) (-?[0-9.]+) \S+$} $line -> clock source end side time]} {
        set key [list $clock $source $end $side]
        if {![dict exists $expected $key] || [tcl::mathfunc::$side $time [dict get $expected $key]] == $time} {
            dict set expected $key $time
        }
    } elseif {$line ne ""} {
        error "check_clock_model: unparsed line in $::env(CHECK_SINKS): $line"
    }
}
close $sinks
foreach {clock class} {clk register clk sram clk slice pclk register} {
    if {![dict exists $classes $clock $class]} {
        error "check_clock_model: $::env(CHECK_SINKS) has no $class sink of $clock"
    }
}

# the model alone on its clock pins
read_liberty $::env(CHECK_MODEL)
set clocks [dict keys $classes]
set wrapper [file join $::env(CHECK_DIR) hfc_top_clocks.v]
set file [open $wrapper w]
puts $file "module hfc_top_clocks ([join $clocks {, }]);"
foreach clock $clocks {
    puts $file "  input $clock;"
}
set connections {}
foreach clock $clocks {
    lappend connections ".$clock\($clock\)"
}
puts $file "  hfc_top block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design hfc_top_clocks
foreach clock $clocks {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]

set failed 0
set compared 0
puts [format "%-5s %-12s %-4s %10s %10s %8s" clock edge side model database difference]
foreach clock $clocks {
    sta::redirect_string_begin
    set status [catch {report_clock_latency -clock $clock -include_internal_latency -digits 3} message]
    set report [sta::redirect_string_end]
    if {$status} {
        error "check_clock_model: report_clock_latency of $clock: $message"
    }
    set found {}
    set edges ""
    foreach line [split $report "\n"] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source end]} {
            set edges [list $source $end]
        } elseif {$edges ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            dict set found [list {*}$edges min] $early
            dict set found [list {*}$edges max] $late
            set edges ""
        }
    }
    dict for {key time} $expected {
        if {[lindex $key 0] ne $clock} continue
        set model_key [lrange $key 1 end]
        lassign $model_key source end side
        if {![dict exists $found $model_key]} {
            puts [format "%-5s %-12s %-4s %10s %10.3f %8s FAIL" $clock "$source->$end" $side none $time ""]
            incr failed
            continue
        }
        set model [dict get $found $model_key]
        set difference [expr {$model - $time}]
        set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "pass"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        incr compared
        puts [format "%-5s %-12s %-4s %10.3f %10.3f %8.3f %s" $clock "$source->$end" $side $model $time $difference $verdict]
        dict unset found $model_key
    }
    dict for {key time} $found {
        puts [format "%-5s %-12s %-4s %10.3f %10s %8s FAIL" $clock [join [lrange $key 0 1] ->] [lindex $key 2] $time none ""]
        incr failed
    }
}

if {$failed || !$compared} {
    puts "check_clock_model: FAIL, $failed of the model's clock tree paths differ from the database by more than $tolerance ps"
    exit 1
}
puts "check_clock_model: pass, $compared clock tree paths within $tolerance ps of the database"
