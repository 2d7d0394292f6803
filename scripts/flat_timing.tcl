set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set constraints $::env(FLAT_CONSTRAINTS)
set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
set failures {}

# Ends the session with one summary line, which the driver collects. A run without
# parasitics never passes.
proc finish {{timing ""}} {
    global corner mode failures no_spef
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    if {$no_spef} {
        set verdict [expr {[llength $failures] ? "FAIL, NO PARASITICS" : "NO PARASITICS"}]
    }
    set line "flat $corner $mode:"
    if {$timing ne ""} {
        append line " $timing"
    }
    append line " $verdict"
    if {[llength $failures]} {
        append line " ([join $failures {; }])"
    }
    puts ""
    puts $line
    if {[llength $failures]} {
        exit 1
    }
    exit [expr {$no_spef ? 3 : 0}]
}

# inputs
set sdc [file join $constraints hfc_top.$mode.sdc]
set inputs [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $sdc [file join $constraints hfc_slice.derate.sdc]]
lappend inputs {*}$::env(FLAT_LIBS)
if {!$no_spef} {
    lappend inputs $::env(TOP_SPEF) $::env(SLICE_SPEF)
}
foreach file $inputs {
    if {![file readable $file]} {
        lappend failures "missing $file"
    }
}
if {[llength $failures]} {
    finish
}

# The header is read ahead of the libraries so that a SPEF of the wrong level
# fails at once instead of after thousands of unmatched nets.
proc spef_design {file} {
    set channel [open $file]
    set design ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
            break
        }
        if {[string match "\*D_NET*" $line]} {
            break
        }
    }
    close $channel
    return $design
}

if {$no_spef} {
    puts "NO PARASITICS: NO_SPEF=1, so no SPEF is read and every net is timed without wires."
} else {
    foreach {file expected} [list $::env(TOP_SPEF) hfc_top $::env(SLICE_SPEF) hfc_slice] {
        set design [spef_design $file]
        if {$design ne $expected} {
            lappend failures "$file is a SPEF of '$design', not of $expected"
        }
    }
    if {[llength $failures]} {
        finish
    }
}

puts "corner $corner, mode $mode"
puts "top netlist   $::env(TOP_NETLIST)"
puts "slice netlist $::env(SLICE_NETLIST)"
if {!$no_spef} {
    puts "top SPEF      $::env(TOP_SPEF)"
    puts "slice SPEF    $::env(SLICE_SPEF)"
}
puts "constraints   $sdc"

# libraries
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
set_cmd_units -time ps -capacitance fF

# netlists
foreach netlist [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
        lappend failures "read_verilog $netlist: $message"
        finish
    }
}
# link_design reports a missing module as a warning and returns 0.
if {[catch {link_design -no_black_boxes hfc_top} linked] || !$linked || ![sta::network_is_linked]} {
    lappend failures "link failed or left a black box, see the report"
    finish
}

set slices [get_cells -quiet -filter "ref_name == hfc_slice" *]
set slice_names {}
foreach slice $slices {
    lappend slice_names [get_full_name $slice]
}
puts "slice instances: $slice_names"
if {[llength $slices] != 4} {
    lappend failures "[llength $slices] hfc_slice instances in the top netlist, 4 expected"
}
foreach slice $slices {
    if {![get_property $slice is_hierarchical] || ![llength [get_cells -quiet [get_full_name $slice]/*]]} {
        lappend failures "[get_full_name $slice] is empty"
    }
}
set blind 0
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [$instance liberty_cell] eq "NULL"} {
        puts "no Liberty cell: [get_full_name $instance] ([get_property $instance ref_name])"
        incr blind
    }
}
if {$blind} {
    lappend failures "$blind leaf instances without a Liberty cell"
}
if {[llength $failures]} {
    finish
}

# parasitics
# A driver that reaches no load has no wire to time, so it may stay unannotated. A name
# that can't be found counts as a load, so that it fails.
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            return -1
        }
        set pin [sta::get_port_pin $port]
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        if {[[$connected next] is_load]} {
            incr loads
        }
    }
    $connected finish
    return $loads
}

# Every slice instance takes the same slice SPEF under its own path, and OpenSTA joins
# each boundary net's top and slice parts at the slice pin.
if {!$no_spef} {
    if {[catch {read_spef $::env(TOP_SPEF)} message]} {
        lappend failures "read_spef $::env(TOP_SPEF): $message"
        finish
    }
    foreach slice $slice_names {
        if {[catch {read_spef -path $slice $::env(SLICE_SPEF)} message]} {
            lappend failures "read_spef -path $slice $::env(SLICE_SPEF): $message"
            finish
        }
    }

    set annotation [file join $::env(FLAT_WORK) annotation.txt]
    report_parasitic_annotation -report_unannotated > $annotation
    set accepted {}
    if {[info exists ::env(UNANNOTATED_ACCEPTED)]} {
        set accepted $::env(UNANNOTATED_ACCEPTED)
    }
    set counts {}
    set kind ""
    set open 0
    set channel [open $annotation]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind $count
            puts $line
            continue
        }
        if {[string trim $line] eq ""} {
            continue
        }
        if {$kind eq "" || ![regexp {^( +)(\S+)$} $line -> indent name]} {
            lappend failures "unparsed annotation line '$line'"
            continue
        }
        if {[string length $indent] > 1} {
            puts "      load without parasitics: $name"
            continue
        }
        set reason ""
        foreach pattern $accepted {
            if {[string match $pattern $name]} {
                set reason "accepted"
                break
            }
        }
        if {$reason eq "" && $kind eq "unannotated" && [load_count $name] == 0} {
            set reason "no load"
        }
        puts "  $kind: $name[expr {$reason ne "" ? " ($reason)" : ""}]"
        if {$reason eq ""} {
            incr open
        }
    }
    close $channel
    if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
        lappend failures "report_parasitic_annotation gave no counts"
    } elseif {$open} {
        lappend failures "$open drivers unannotated or partially annotated"
    }
    if {[llength $failures]} {
        finish
    }
}

# constraints
# The mode SDC measures the port budgets against the propagated tree, so it is read
# after the SPEF. Sign-off reads the slices and the SRAMs as macros and takes the mean
# clock arrival over the top's own registers. The clock inputs inside the slices and the
# SRAMs' clock pins are disabled while the SDC is read, so that the ports count from a
# top register here too.
set held {}
foreach slice $slice_names {
    set found 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/clk]] {
        if {[string first "$slice/" [get_full_name $pin]] == 0 && ![get_property $pin is_hierarchical]
            && [get_property $pin direction] eq "input"} {
            lappend held $pin
            incr found
        }
    }
    if {!$found} {
        lappend failures "no clock load inside $slice to hold from the port reference"
    }
}
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $macros]} {
    lappend held {*}[get_pins -of_objects $macros -filter "lib_pin_name == clk"]
}
if {[llength $failures]} {
    finish
}
puts "held from the port reference: [llength $held] clock pins in [llength $slice_names] slices and [llength $macros] SRAMs"

set_disable_timing $held
set clock_tree_built 1
read_sdc $sdc
unset_disable_timing $held
set_propagated_clock [all_clocks]
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "port reference: [string map {, " at "} $key]"
    }
}

# sign-off's check set
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's derate names only its own macros. The banks inside the slices have a
# typical view only and take the slice's own derate.
source [file join $constraints hfc_slice.derate.sdc]

# slack
proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Names the levels that the data part of a path passes through in order, for example
# "u_slice2 > top".
proc route {path_end} {
    global slice_names
    set pins [lreverse [[$path_end path] pins]]
    set start [lsearch -exact $pins [get_property $path_end startpoint]]
    set levels {}
    foreach pin [lrange $pins [expr {max($start, 0)}] end] {
        set level top
        set name [get_full_name $pin]
        foreach slice $slice_names {
            if {[string first "$slice/" $name] == 0} {
                set level $slice
                break
            }
        }
        if {[lindex $levels end] ne $level} {
            lappend levels $level
        }
    }
    return [join $levels " > "]
}

proc level {name} {
    global slice_names
    foreach slice $slice_names {
        if {[string first "$slice/" $name] == 0} {
            return slices
        }
    }
    return top
}

set top_starts [all_inputs -no_clocks]
foreach pin [all_registers -clock_pins] {
    if {[level [get_full_name $pin]] eq "top"} {
        lappend top_starts $pin
    }
}

set figures {}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} {
        lappend failures "no $check path is timed"
        dict set figures $check "none"
        continue
    }
    set total [sta::total_negative_slack_cmd $side]
    set violators [sta::endpoint_violation_count $side]
    if {$worst < 0} {
        lappend failures "$check slack [ps $worst] ps"
    }

    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4]
    set worst_route [route [lindex $ends 0]]
    dict set figures $check "WNS [ps $worst] TNS [ps $total] ps, $violators violating, worst $worst_route"

    puts ""
    puts "$check: worst slack [ps $worst] ps, total negative slack [ps $total] ps, $violators violating endpoints"
    puts ""
    puts [format "%10s  %-60s  %-60s  %s" "slack ps" startpoint endpoint route]
    foreach path_end $ends {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        puts [format "%10s  %-60s  %-60s  %s" [ps [$path_end slack]] $start $end [route $path_end]]
    }
    puts ""
    sta::report_path_ends $ends

    # paths inside the top
    # These compare with sign-off's run of the top. Every other path starts or ends in a
    # slice, which sign-off reads as its timing model.
    set inside_worst ""
    set inside_violators 0
    foreach path_end [find_timing_paths -path_delay $side -from $top_starts -group_path_count 100000000 -endpoint_path_count 1] {
        if {[level [get_full_name [get_property $path_end endpoint]]] ne "top"} {
            continue
        }
        set slack [$path_end slack]
        if {$inside_worst eq "" || $slack < $inside_worst} {
            set inside_worst $slack
        }
        if {$slack < 0} {
            incr inside_violators
        }
    }
    if {$inside_worst eq ""} {
        lappend failures "no $check path inside the top"
        dict append figures $check ", none inside the top"
    } else {
        puts "$check inside the top: worst slack [ps $inside_worst] ps, $inside_violators violating endpoints"
        dict append figures $check ", inside the top WNS [ps $inside_worst] ps, $inside_violators violating"
    }
}

# unconstrained endpoints
# check_setup also lists an endpoint that an exception leaves timed one way only, such
# as a reset synchronizer under set_max_delay and set_false_path -hold. Such an endpoint
# is listed as "one way" and is not counted.
proc timed_one_way {name} {
    if {[string first / $name] < 0} {
        set pin [sta::get_port_pin [get_ports -quiet $name]]
    } else {
        set divider [string last / $name]
        set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$divider - 1}]]]
        set pin [get_pins -quiet $instance/[string range $name [expr {$divider + 1}] end]]
    }
    if {[llength $pin] != 1 || $pin eq "NULL"} {
        return -1
    }
    foreach side {max min} {
        if {[llength [find_timing_paths -to $pin -path_delay $side]]} {
            return 1
        }
    }
    return 0
}

set unconstrained_file [file join $::env(FLAT_WORK) unconstrained.txt]
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set listed_count 0
set listed 0
set unconstrained 0
set channel [open $unconstrained_file]
while {[gets $channel line] >= 0} {
    set name [string trim $line]
    if {[regexp {There are (\d+) unconstrained endpoints\.} $line -> listed_count]} {
        puts ""
        puts "check_setup: $listed_count unconstrained endpoints"
    } elseif {$name ne ""} {
        incr listed
        set timed [timed_one_way $name]
        if {$timed == 1} {
            puts "  one way: $name"
        } else {
            puts "  unconstrained: $name[expr {$timed < 0 ? " (not found)" : ""}]"
            incr unconstrained
        }
    }
}
close $channel
if {$listed != $listed_count} {
    lappend failures "check_setup listed $listed unconstrained endpoints but counted $listed_count"
} elseif {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints"
}

# hold at the top's SRAM inputs, last, so that no other figure sees its change of the
# check derate (scripts/sram_hold.tcl)
source [file join [file dirname [info script]] sram_hold.tcl]
puts ""
if {[catch {sram_hold [file join $constraints hfc_top.derate.sdc]} sram_figures]} {
    lappend failures $sram_figures
    set sram_figures {}
}

finish "setup [dict get $figures setup], hold [dict get $figures hold], SRAM hold [join $sram_figures {, }], $unconstrained unconstrained,"
