# run through the flow's "make run" with IR_DATABASE, IR_SPEF (empty before routing), IR_SDC,
# IR_ACTIVITY, IR_LIMITS, IR_CONFIG and IR_REPORT_DIR set, IR_SIGNOFF on a routed database,
# and BUMP_MAP, IR_SLICE_REPORT and IR_SLICE_SIGNOFF where the design holds slices
set level $::env(DESIGN_NAME)
set report_dir $::env(IR_REPORT_DIR)
file mkdir $report_dir
set report_file [file join $report_dir ir_routed.rpt]
file delete -force $report_file

# bump map
set sources [dict create VDD {} VSS {}]
set source_text ""
if {[info exists ::env(BUMP_MAP)] && $::env(BUMP_MAP) ne ""} {
    if {![file exists $::env(BUMP_MAP)]} {
        error "ir_routed: bump map $::env(BUMP_MAP) is missing"
    }
    set bump_file [open $::env(BUMP_MAP)]
    set net_name ""
    set line_number 0
    while {[gets $bump_file line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line] || $line eq "\[power\]" || $line eq "\]"} {
            continue
        }
        if {[regexp {^sources\.(\w+) = \[$} $line -> net_name]} {
            if {![dict exists $sources $net_name]} {
                error "$::env(BUMP_MAP), line $line_number: unknown net $net_name"
            }
            continue
        }
        if {$net_name ne "" && [regexp {^\["M9", ([0-9.]+), ([0-9.]+)\],?$} $line -> x y]} {
            dict lappend sources $net_name [list $x $y]
            continue
        }
        error "$::env(BUMP_MAP), line $line_number not understood: $line"
    }
    close $bump_file
    foreach net_name {VDD VSS} {
        if {![llength [dict get $sources $net_name]]} {
            error "ir_routed: no supply point for $net_name in $::env(BUMP_MAP)"
        }
    }
    set source_text "bump map $::env(BUMP_MAP), points on M9"
}

foreach name {IR_DATABASE IR_SDC IR_ACTIVITY IR_LIMITS IR_CONFIG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "ir_routed: $name is not set or names a missing file"
    }
}
set spef [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
    error "ir_routed: $spef is missing"
}

# The sign-off run must have read this very database, or its activity and power belong to
# another layout.
proc signoff_run {folder database} {
    set report [file join $folder report.json]
    if {![file exists $report]} {
        error "ir_routed: no sign-off report $report"
    }
    set in [open $report]
    set text [read $in]
    close $in
    if {![regexp {"[^"]*/6_final\.odb": "([0-9a-f]{64})"} $text -> signed_sum]} {
        error "ir_routed: $report names no routed database among its inputs"
    }
    set sum [lindex [exec sha256sum $database] 0]
    if {$sum ne $signed_sum} {
        error "ir_routed: $report was made from another database than $database"
    }
    if {![regexp {"power_mw": ([0-9.eE+-]+)} $text -> power_mw]} {
        error "ir_routed: $report gives no power_mw"
    }
    return $power_mw
}

# sign-off's simulated activity, required on a routed database
set signoff_activity ""
if {$spef ne ""} {
    if {![info exists ::env(IR_SIGNOFF)] || $::env(IR_SIGNOFF) eq ""} {
        error "ir_routed: IR_SIGNOFF is not set for a routed database"
    }
    set signoff_mw [signoff_run $::env(IR_SIGNOFF) $::env(IR_DATABASE)]
    set signoff_activity [file join $::env(IR_SIGNOFF) activity activity.tcl]
    if {![file exists $signoff_activity]} {
        error "ir_routed: $signoff_activity is missing"
    }
}

# one key of a TOML section, as the signoff files write it
proc toml_value {file section key} {
    set in [open $file]
    set current ""
    set found ""
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\[([^\]]+)\]$} $line -> current]} {
            continue
        }
        if {$current eq $section && [regexp "^$key\\s*=\\s*(.+)$" $line -> found]} {
            break
        }
    }
    close $in
    if {$found eq ""} {
        error "ir_routed: $file has no $key in \[$section\]"
    }
    return [string trim $found {" }]
}

# corner, supply and limit
# Sign-off measures the drop at peak power against the level's share, so the share at
# 1.25 times power is that figure times 1.25.
set scale 1.25
set corner_name [toml_value $::env(IR_LIMITS) power corner]
set corners {SS {SLOW_LIB_FILES WC_VOLTAGE} TT {TYPICAL_LIB_FILES TC_VOLTAGE} FF {FAST_LIB_FILES BC_VOLTAGE}}
if {![dict exists $corners $corner_name]} {
    error "ir_routed: power corner $corner_name has no Liberty set"
}
lassign [dict get $corners $corner_name] lib_variable voltage_variable
set supply $::env($voltage_variable)
set signoff_pct [toml_value $::env(IR_LIMITS) limits ir_drop_pct]
set limit_pct [expr {$signoff_pct * $scale}]

# macro power floors, name = mW
set macro_mw [dict create]
set floors [toml_value $::env(IR_CONFIG) power macro_mw]
foreach pair [split [string trim $floors "{} "] ,] {
    if {[string trim $pair] eq ""} {
        continue
    }
    if {![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $pair -> master_name mw]} {
        error "ir_routed: macro_mw entry not understood: $pair"
    }
    dict set macro_mw $master_name $mw
}

# design, Liberty and parasitics
read_db $::env(IR_DATABASE)
foreach lib $::env($lib_variable) {
    read_liberty $lib
}
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement (no SPEF before routing); the clock is ideal"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# workload activity of the input ports
set activity_window ""
set port_figures [dict create]
proc activity_window {window_ns period_ns} {
    set ::activity_window [list $window_ns $period_ns]
}
proc port_activity {name kind activity duty} {
    dict set ::port_figures $name [list $kind $activity $duty]
}
source $::env(IR_ACTIVITY)
if {$activity_window eq ""} {
    error "ir_routed: $::env(IR_ACTIVITY) gives no window"
}
lassign $activity_window window_ns period_ns

# set_power_activity takes -activity per period of the fastest clock, whatever -clock
# says, so the file's period must be that clock's.
set fastest_ns [expr {[sta::clock_min_period [sta::cmd_mode]] * 1e9}]
if {abs($fastest_ns - $period_ns) > 1e-3} {
    error "ir_routed: activity per $period_ns ns, but the fastest clock has $fastest_ns ns"
}

set counts [dict create data 0 undriven 0 clock 0]
set data_activity 0.0
set clock_ports {}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} {
        continue
    }
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend clock_ports $name
        dict incr counts clock
        continue
    }
    if {![dict exists $port_figures $name]} {
        error "ir_routed: $::env(IR_ACTIVITY) has no activity for input port $name"
    }
    lassign [dict get $port_figures $name] kind activity duty
    dict incr counts $kind
    if {$kind eq "undriven"} {
        set activity 0.0
        set duty 0.0
    } else {
        set data_activity [expr {$data_activity + $activity}]
    }
    set_power_activity -input_ports $port -activity $activity -duty $duty
}
if {[dict get $counts data] == 0} {
    error "ir_routed: no input port took an activity"
}

# slice power from its own report and its sign-off run
set slice_mw ""
if {[info exists ::env(IR_SLICE_REPORT)] && $::env(IR_SLICE_REPORT) ne ""} {
    if {![file exists $::env(IR_SLICE_REPORT)]} {
        error "ir_routed: slice report $::env(IR_SLICE_REPORT) is missing; run the slice first"
    }
    set in [open $::env(IR_SLICE_REPORT)]
    set slice_text [read $in]
    close $in
    if {![regexp -line {^peak power\s+([0-9.]+) mW} $slice_text -> slice_mw] ||
        ![regexp -line {^database\s+(\S+)} $slice_text -> slice_database]} {
        error "ir_routed: no peak power or database in $::env(IR_SLICE_REPORT)"
    }
    if {[file tail $slice_database] ne [file tail $::env(IR_DATABASE)]} {
        error "ir_routed: $::env(IR_SLICE_REPORT) is for [file tail $slice_database], not [file tail $::env(IR_DATABASE)]"
    }
    set slice_report_mw $slice_mw
    set slice_signoff_mw ""
    if {$spef ne ""} {
        if {![info exists ::env(IR_SLICE_SIGNOFF)] || $::env(IR_SLICE_SIGNOFF) eq ""} {
            error "ir_routed: IR_SLICE_SIGNOFF is not set for a routed database"
        }
        set slice_signoff_mw [signoff_run $::env(IR_SLICE_SIGNOFF) $slice_database]
        set slice_mw [expr {max($slice_mw, $slice_signoff_mw)}]
    }
}

# power of each instance
# Each instance counts with the larger of two powers: sta's with the ports' activity
# propagated through the cells, and sta's with sign-off's activity of every pin from its
# simulation of the final netlist. A macro gets its [power] macro_mw figure on top, as
# sign-off adds it.
set scene [sta::cmd_scene]
set instances {}
foreach inst [$block getInsts] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst ne "NULL"} {
        lappend instances $inst [lindex [sta::instance_power $sta_inst $scene] 3]
    }
}
report_power > [file join $report_dir power.rpt]
if {$signoff_activity ne ""} {
    # sign-off's annotation keeps its table in ::so
    namespace eval ::so {}
    source $signoff_activity
    if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
        error "ir_routed: $signoff_activity sets no activity"
    }
    report_power > [file join $report_dir power_simulated.rpt]
}

set groups [dict create]
foreach {inst ports_watts} $instances {
    set master_name [[$inst getMaster] getName]
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    set simulated [expr {$signoff_activity ne "" ? $own : 0.0}]
    set cells [expr {max($ports_watts, $simulated)}]
    if {$master_name eq "hfc_slice"} {
        if {$slice_mw eq ""} {
            error "ir_routed: $level holds hfc_slice but IR_SLICE_REPORT is not set"
        }
        set peak [expr {$slice_mw * 1e-3}]
        set group hfc_slice
    } elseif {[[$inst getMaster] isBlock]} {
        if {![dict exists $macro_mw $master_name]} {
            error "ir_routed: macro $master_name has no power figure in $::env(IR_CONFIG)"
        }
        set peak [expr {$cells + [dict get $macro_mw $master_name] * 1e-3}]
        set group $master_name
    } elseif {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        set peak $cells
        set group "taps and fill"
    } else {
        set peak $cells
        set group "standard cells"
    }
    # The analysis adds this to the instance's own power from sta, so it is the difference.
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$peak * $scale - $own}]
    dict update groups $group figures {
        lassign [expr {[info exists figures] ? $figures : {0 0.0 0.0 0.0}}] count ports_sum simulated_sum peak_sum
        set figures [list [incr count] [expr {$ports_sum + $ports_watts}] [expr {$simulated_sum + $simulated}] \
            [expr {$peak_sum + $peak}]]
    }
}
set peak_total 0.0
dict for {group figures} $groups {
    set peak_total [expr {$peak_total + [lindex $figures 3]}]
}

# supply points of the slice
if {$source_text eq ""} {
    # The slice is fed where the top's M7 straps cross its M6 supply pins. The top's
    # grid puts a VSS strap 1.0 um from the west edge of every slice and alternates
    # VDD and VSS every 4.032 um, and every slice origin lies on that 8.064 um pitch.
    # Each crossing is fed over the strap's width (0.544 um), where its V6 vias stand.
    set m7_pitch 8.064
    set m7_width 0.544
    set first_strap [dict create VSS 1.0 VDD [expr {1.0 + $m7_pitch / 2}]]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "ir_routed: no net $net_name"
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M6"} {
                        continue
                    }
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    set left [expr {[$box xMin] / double($dbu)}]
                    set right [expr {[$box xMax] / double($dbu)}]
                    for {set x [dict get $first_strap $net_name]} {$x < $right} {set x [expr {$x + $m7_pitch}]} {
                        if {$x > $left} {
                            dict lappend sources $net_name [list [format %.3f $x] [format %.3f $y] $m7_width]
                        }
                    }
                }
            }
        }
    }
    set source_text "crossings of the top's M7 straps with the slice's M6 supply pins, squares of the 0.544 um strap width on M6"
} else {
    # A bump feeds each strap under its pad over the strap's whole width, so every point is
    # a square of the width of the M9 strap that it lies on.
    foreach net_name {VDD VSS} {
        set straps {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set sized {}
        foreach point [dict get $sources $net_name] {
            lassign $point x y
            set size ""
            foreach strap $straps {
                lassign $strap x_low y_low x_high y_high
                if {$x * $dbu >= $x_low && $x * $dbu <= $x_high && $y * $dbu >= $y_low && $y * $dbu <= $y_high} {
                    set size [expr {min($x_high - $x_low, $y_high - $y_low) / double($dbu)}]
                    break
                }
            }
            if {$size eq ""} {
                error "ir_routed: $net_name point ($x, $y) of $::env(BUMP_MAP) lies on no M9 strap of $net_name"
            }
            lappend sized [list $x $y $size]
        }
        dict set sources $net_name $sized
    }
    append source_text ", each a square of its strap's width"
}
foreach net_name {VDD VSS} {
    if {![llength [dict get $sources $net_name]]} {
        error "ir_routed: no supply point for $net_name"
    }
}

# grid resistances
# The analysis takes a layer's sheet resistance from set_layer_rc times the layer's least
# width. The platform's values are fitted for signal wires and give M8 and M9 none, so each
# metal takes the extraction rules' value of a least-width wire. The rules hold no vias,
# which keep the platform's values.
set rules_file $::env(RCX_RULES)
set in [open $rules_file]
set level_number ""
set rule_ohms [dict create]
while {[gets $in line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER 0$} $line -> level_number]} {
        continue
    }
    if {$level_number ne "" && [llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
        dict set rule_ohms $level_number [lindex $line 3]
        set level_number ""
    }
}
close $in
set grid_layers [dict create M1 1]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set grid_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set resistance_text {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set level_number [$layer getRoutingLevel]
    if {![dict exists $rule_ohms $level_number] || [dict get $rule_ohms $level_number] <= 0} {
        if {[dict exists $grid_layers $name]} {
            error "ir_routed: $rules_file gives no resistance for $name"
        }
        continue
    }
    set per_um [dict get $rule_ohms $level_number]
    set_layer_rc -layer $name -resistance $per_um
    lappend resistance_text [format "%s %.3f" $name [expr {$per_um * 1e3 * [$layer getWidth] / double($dbu)}]]
}

# both rails
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results {}
foreach net_name {VDD VSS} {
    set source_file [file join $report_dir $net_name.vsrc]
    set out [open $source_file w]
    set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    foreach point [dict get $sources $net_name] {
        puts $out [join [list {*}$point $voltage] ,]
    }
    close $out

    set voltage_file [file join $report_dir $net_name.voltage.csv]
    # The capture runs its body in its own scope and hides errors, so the command is built
    # here and repeated openly when no result comes back.
    set analyze [list analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file \
        -error_file [file join $report_dir $net_name.errors.rpt]]
    with_output_to_variable analysis $analyze
    puts $analysis
    if {![regexp {Worstcase IR drop} $analysis]} {
        {*}$analyze
    }
    if {![regexp {Worstcase IR drop: *(\S+) V} $analysis -> worst_v] ||
        ![regexp {Average IR drop *: *(\S+) V} $analysis -> average_v]} {
        error "ir_routed: no result for $net_name in the analysis output"
    }

    # the instance pin that sees the worst drop
    set csv [open $voltage_file]
    gets $csv
    set worst_pin ""
    set worst_drop -1
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] inst_name term layer x y volts
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst_pin [format "%s/%s at (%.1f, %.1f)" $inst_name $term $x $y]
        }
    }
    close $csv
    if {$worst_pin eq ""} {
        error "ir_routed: no instance pin on $net_name in $voltage_file"
    }
    dict set results $net_name [list [expr {$worst_v * 1000}] [expr {100 * $worst_v / $supply}] \
        [expr {$average_v * 1000}] [expr {100 * $average_v / $supply}] $worst_pin]
}

# report
set out [open $report_file w]
puts $out "design        $level"
puts $out "database      $::env(IR_DATABASE)"
puts $out "parasitics    $parasitics"
puts $out "corner        $corner_name, $supply V, Liberty from $lib_variable"
puts $out "sources       $source_text ([llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS)"
puts $out "resistance    ohm a square from $rules_file: [join $resistance_text {, }]"
puts $out "              vias from $::env(PLATFORM_DIR)/setRC.tcl"
puts $out ""
puts $out "activity      $::env(IR_ACTIVITY)"
puts $out [format "window        %.1f ns of the workload run's playback, activity per %.3f ns" $window_ns $period_ns]
puts $out [format "input ports   %d with activity (mean %.3f transitions a period), %d undriven by the bench (held at 0), %d clocks (%s, from the SDC)" \
    [dict get $counts data] [expr {$data_activity / [dict get $counts data]}] [dict get $counts undriven] \
    [dict get $counts clock] [join $clock_ports ", "]]
puts $out "other nets    propagated by sta from the ports and registers"
if {$signoff_activity ne ""} {
    puts $out "simulated     every pin's activity from $signoff_activity (sign-off's simulation of the final netlist)"
} else {
    puts $out "simulated     none, since sign-off simulates only the final netlist"
}
puts $out ""
puts $out [format "%-18s %7s %10s %10s %10s %12s" group count "ports mW" "sim mW" "peak mW" "x$scale mW"]
dict for {group figures} $groups {
    lassign $figures count ports_watts simulated_watts peak_watts
    puts $out [format "%-18s %7d %10.3f %10.3f %10.3f %12.3f" $group $count [expr {$ports_watts * 1e3}] \
        [expr {$simulated_watts * 1e3}] [expr {$peak_watts * 1e3}] [expr {$peak_watts * $scale * 1e3}]]
}
puts $out [format "%-18s %7s %10s %10s %10.3f %12.3f" total "" "" "" [expr {$peak_total * 1e3}] [expr {$peak_total * $scale * 1e3}]]
puts $out ""
puts $out "each instance counts with the larger of its ports and sim figures"
puts $out "each macro adds its figure in $::env(IR_CONFIG) \[power\] macro_mw"
if {$slice_mw ne ""} {
    puts $out "each hfc_slice counts with $slice_mw mW, the larger of the peak power of $::env(IR_SLICE_REPORT) ($slice_report_mw mW, database $slice_database)"
    if {$slice_signoff_mw ne ""} {
        puts $out "              and the power of its sign-off run in $::env(IR_SLICE_SIGNOFF) ($slice_signoff_mw mW)"
    }
}
if {$signoff_activity ne ""} {
    puts $out "sign-off      [format %.3f $signoff_mw] mW at peak in $::env(IR_SIGNOFF)"
}
puts $out [format "peak power    %.3f mW" [expr {$peak_total * 1e3}]]
puts $out ""
puts $out [format "%-5s %10s %8s %12s %10s  %s" net "worst mV" "worst %" "average mV" "average %" "worst instance pin"]
set failed 0
dict for {net_name values} $results {
    lassign $values worst_mv worst_pct average_mv average_pct worst_pin
    puts $out [format "%-5s %10.3f %8.4f %12.3f %10.4f  %s" $net_name $worst_mv $worst_pct $average_mv $average_pct $worst_pin]
    if {$worst_pct > $limit_pct} {
        set failed 1
    }
}
puts $out ""
puts $out [format "limit         %.4f%% of the supply on each rail at %.2f times peak power (%s%% at peak, %s)" \
    $limit_pct $scale $signoff_pct $::env(IR_LIMITS)]
puts $out "verdict       [expr {$failed ? "FAIL" : "PASS"}]"
close $out

set in [open $report_file]
puts [read $in]
close $in
if {$failed} {
    error "ir_routed: static drop above $limit_pct% at $scale times power, see $report_file"
}
