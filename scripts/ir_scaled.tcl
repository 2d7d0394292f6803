# run through the flow's "make run", with IR_DATABASE, IR_SDC, BUMP_MAP and IR_REPORT_DIR set
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] ../flow/hfc_top/slice_master.tcl]
load_design $::env(IR_DATABASE) $::env(IR_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(IR_REPORT_DIR)
file mkdir $report_dir

# M8 and M9 have no resistance in the platform, so they take the kit's value.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# The analysis runs at 1.25 times the peak workload's power. Macros count with the given
# power at 1.19 GHz. A cell counts 0.7 uW, which is the estimate of 2 W/mm2 over the die
# less 160 mW of macros, spread over 118,000 cells.
set scale 1.25
set macro_mw [dict create fakeram7_256x256 6.0 fakeram7_256x32 2.0]
set cell_uw 0.7

# The slice holds ten banks at three count-min rows, and counts with the 42,646 cells
# of its placement (run slice-p10, taps left out), which lie well above the estimate.
set slice_banks 10
set slice_cells 42646
set slice_mw [expr {$slice_banks * 3.0 + $slice_cells * $cell_uw / 1000}]

# bump map
set sources [dict create VDD {} VSS {}]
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
        error "$::env(BUMP_MAP) has no sources for $net_name"
    }
}

# power of each instance
# The flow's own power of an instance is taken off what is added, so that each instance
# draws exactly its estimate.
set corner [sta::cmd_scene]
set cells {}
set placed_cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
        if {[$inst isPlaced]} {
            lappend placed_cells $inst
        }
    }
}

# The floorplan already holds the tie cells that the flow put at the core's edge, some of
# them over a slice. They are taken out of this session until the placer has placed them.
set stray_cells 0
if {[llength $placed_cells] < [llength $cells] / 2} {
    set stray_cells [llength $placed_cells]
    foreach inst $placed_cells {
        $inst setPlacementStatus NONE
    }
    set placed_cells {}
}

# Before placement the netlist's cells are spread over the top's rows through the tap
# cells.
set top_cells [llength $cells]
if {[llength $placed_cells]} {
    set cell_basis "placed cells, $cell_uw uW each"
    set power_of_cell [dict create]
    foreach inst $placed_cells {
        dict set power_of_cell $inst [expr {$cell_uw * 1e-6}]
    }
} else {
    set cell_basis "$top_cells cells at $cell_uw uW, spread over the rows by their tap cells ($stray_cells cells placed before the placer left out)"
    set row_length [dict create]
    set total_length 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict incr row_length [$box yMin] [$box dx]
        incr total_length [$box dx]
    }
    set taps_in_row [dict create]
    foreach inst $taps {
        dict lappend taps_in_row [[$inst getBBox] yMin] $inst
    }
    set power_of_cell [dict create]
    dict for {y length} $row_length {
        if {![dict exists $taps_in_row $y]} {
            error "row at [expr {$y / double($dbu)}] um has no tap cell"
        }
        set row_power [expr {$top_cells * $cell_uw * 1e-6 * $length / $total_length}]
        set row_taps [dict get $taps_in_row $y]
        foreach inst $row_taps {
            dict set power_of_cell $inst [expr {$row_power / [llength $row_taps]}]
        }
    }
}

set slice_name [[slice_master] getName]
set totals [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master_name]} {
        set power [expr {[dict get $macro_mw $master_name] * 1e-3}]
        set group $master_name
    } elseif {$master_name eq $slice_name} {
        set power [expr {$slice_mw * 1e-3}]
        set group $slice_name
    } elseif {[dict exists $power_of_cell $inst]} {
        set power [dict get $power_of_cell $inst]
        set group cells
    } else {
        continue
    }
    set power [expr {$power * $scale}]
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power - $own}]
    dict set totals $group count [expr {[dict exists $totals $group count] ? [dict get $totals $group count] + 1 : 1}]
    dict set totals $group watts [expr {[dict exists $totals $group watts] ? [dict get $totals $group watts] + $power : $power}]
}

# The top's share of the 3% limit, at 1.25 times peak power.
set limit_pct 1.625
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# both rails
set results {}
foreach net_name {VDD VSS} {
    set source_file [file join $report_dir $net_name.vsrc]
    set out [open $source_file w]
    set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    foreach point [dict get $sources $net_name] {
        puts $out "[lindex $point 0],[lindex $point 1],0.2,$voltage"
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
        error "no result for $net_name in the analysis output"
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
        error "no instance pin on $net_name in $voltage_file"
    }
    dict set results $net_name [list [expr {$worst_v * 1000}] [expr {100 * $worst_v / $supply}] [expr {$average_v * 1000}] $worst_pin]
}

# report
set report_file [file join $report_dir ir_scaled.rpt]
set out [open $report_file w]
puts $out "database      $::env(IR_DATABASE)"
puts $out "bump map      $::env(BUMP_MAP) ([llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS points on M9)"
puts $out "activity      none; every instance at its estimate below, times $scale"
puts $out "cells         $cell_basis"
puts $out "supply        $supply V at SS"
puts $out ""
puts $out [format "%-18s %6s %12s" group count "power mW"]
set total 0
dict for {group values} $totals {
    puts $out [format "%-18s %6d %12.2f" $group [dict get $values count] [expr {[dict get $values watts] * 1000}]]
    set total [expr {$total + [dict get $values watts]}]
}
puts $out [format "%-18s %6s %12.2f" total "" [expr {$total * 1000}]]
puts $out ""
puts $out [format "%-5s %10s %8s %12s  %s" net "worst mV" "worst %" "average mV" "worst instance pin"]
set failed 0
dict for {net_name values} $results {
    lassign $values worst_mv worst_pct average_mv worst_pin
    puts $out [format "%-5s %10.2f %8.3f %12.2f  %s" $net_name $worst_mv $worst_pct $average_mv $worst_pin]
    if {$worst_pct > $limit_pct} {
        set failed 1
    }
}
puts $out ""
puts $out [format "limit         %.4f%% of the supply on each rail, the top's share at %.2f times peak power" $limit_pct $scale]
puts $out "verdict       [expr {$failed ? "FAIL" : "PASS"}]"
close $out

set in [open $report_file]
puts [read $in]
close $in
if {$failed} {
    error "static drop above $limit_pct% at $scale times power, see $report_file"
}
