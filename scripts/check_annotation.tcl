foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

sta::redirect_string_begin
set status [catch {report_parasitic_annotation -report_unannotated} message]
set report [sta::redirect_string_end]
if {$status} {
    error "check_annotation: report_parasitic_annotation: $message"
}

# unannotated and partly annotated drivers
set lists {}
set counts {}
set kind ""
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set kind unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set kind partial
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict lappend lists $kind $name
        continue
    } elseif {$line eq ""} {
        continue
    } else {
        error "check_annotation: unparsed line of report_parasitic_annotation: $line"
    }
    dict set counts $kind $count
    dict set lists $kind {}
}
foreach kind {unannotated partial} {
    if {![dict exists $counts $kind]} {
        error "check_annotation: report_parasitic_annotation gave no $kind count"
    }
    if {[llength [dict get $lists $kind]] != [dict get $counts $kind]} {
        error "check_annotation: $kind count [dict get $counts $kind], [llength [dict get $lists $kind]] names"
    }
}

# A driver without parasitics carries no timing only when nothing loads it.
set classes {}
set others {}
foreach name [dict get $lists unannotated] {
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {[llength $port] == 1} {
        set net [[[sta::get_port_pin $port] term] net]
        set class "input port that no cell reads"
    } elseif {[llength $pin] == 1} {
        set net [$pin net]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match clkload* [get_full_name $cell]]} {
            set class "output of a clock tree load cell"
        } elseif {[string match fakeram* $master]} {
            set class "SRAM output that no cell reads"
        } elseif {$master eq "hfc_slice"} {
            set class "slice output that no cell reads"
        } else {
            set class ""
        }
    } else {
        error "check_annotation: driver $name not found in the netlist"
    }
    set loads 0
    if {$net ne "NULL"} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$class eq "" || $loads} {
        lappend others "$name ($loads loads)"
    } else {
        dict incr classes $class
    }
}

puts "$::env(CHECK_DESIGN): [dict get $counts unannotated] unannotated drivers, [dict get $counts partial] partly annotated"
dict for {class count} $classes {
    puts [format "%6d %s" $count $class]
}
foreach name [concat $others [dict get $lists partial]] {
    puts "  not allowed: $name"
}
if {[llength $others] || [dict get $counts partial]} {
    puts "check_annotation: FAIL, [llength $others] unannotated and [dict get $counts partial] partly annotated drivers carry timing"
    exit 1
}
puts "check_annotation: pass, every driver that carries timing is annotated"
