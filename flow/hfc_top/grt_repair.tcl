# While the resizer works, the nets of each move are routed again at once. Where a move
# overflows a gcell, the incremental router takes up every net near the overflow,
# routes them again and legalizes the whole core, which cost up to 75 s a move in the
# spine. Congestion is therefore allowed during each repair, and the router clears it
# once, after the new cells are legalized, where it still fails on overflow that it
# cannot remove.
# The incremental route weighs layer resistance as the first route did
# (ENABLE_RESISTANCE_AWARE).
proc hfc_legalize_and_route {name} {
    set options {}
    if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
        lappend options -resistance_aware
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -verbose {*}$options \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
    estimate_parasitics -global_routing
}

proc hfc_report_slack {label} {
    puts "grt_repair: $label"
    foreach scene {slow fast} {
        report_check_types -scenes $scene -max_delay -min_delay -format slack_only
    }
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators -max_count 10
}

proc hfc_took {label start} {
    puts [format "grt_repair: %s took %d s" $label [expr {[clock seconds] - $start}]]
}

set repair_start [clock seconds]
hfc_report_slack "before repair"

# slew and capacitance
# On the nets that broke the slew limit after detailed routing, the slew read from
# global-route parasitics was up to a third lower than the extracted one (219 ps
# against 327 ps), and on run top-r10 net17344, 150 um from a BUFx3 to its far load, read
# 204 ps here and 345.9 ps extracted (30.1 against 40.1 fF of wire), so repair aims
# HFC_GRT_SLEW_MARGIN (%) inside the limit. Cutting wires over 120 um instead took the
# worst setup at global route from -22.6 to -68.3 ps (run top-t24).
set step_start [clock seconds]
grt::set_allow_congestion 1
repair_design -slew_margin $::env(HFC_GRT_SLEW_MARGIN) -cap_margin 20 -verbose
hfc_legalize_and_route post_repair_design
hfc_took "slew and capacitance repair" $step_start

# scan inputs
# The nets from the scan_in ports to the first registers of the top's own chains are long
# and run through repeaters, and global-route parasitics overstated them: on run
# top-r10, scan_in[35] into u_queue.entry[1].value[32]/SI had +39.5 ps of hold slack at
# FF here and -11.0 ps on the extraction (its last net 16.4 fF estimated, 7.2 fF
# extracted), and scan_in[36] lost 43.1 ps, against a median change of -0.6 ps over all
# register inputs (runs/vt_eco.rst). Those registers' hold is therefore repaired here
# against HFC_SCAN_IN_HOLD_MARGIN more uncertainty on their clock pins. A pin's uncertainty
# replaces the clock's for setup and hold alike, so the pins take the clock's setup
# uncertainty too, and the clock's again after the repair.
set common_sdc [open $::env(HFC_CONSTRAINTS)/hfc_top.common.sdc]
set common [read $common_sdc]
close $common_sdc
if {![regexp {set_clock_uncertainty -setup (\d+) \[all_clocks\]} $common -> setup_uncertainty]
        || ![regexp {set_clock_uncertainty -hold (\d+) \[all_clocks\]} $common -> hold_uncertainty]} {
    error "grt_repair: the clock uncertainties are not in hfc_top.common.sdc"
}
# registers reached from a net through buffers and inverters
proc hfc_registers_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[hfc_registers_behind [$output getNet]]
                }
            }
        }
    }
    return $found
}
set scan_in_clock_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        foreach inst [hfc_registers_behind [$bterm getNet]] {
            set name [string map {\\[ [ \\] ]} [$inst getName]]
            lappend scan_in_clock_pins [get_pins $name/CLK]
        }
    }
}
if {[llength $scan_in_clock_pins] == 0} {
    error "grt_repair: no register is reached from the scan_in ports"
}
puts "grt_repair: [llength $scan_in_clock_pins] registers behind the scan_in ports take\
    $::env(HFC_SCAN_IN_HOLD_MARGIN) ps more hold uncertainty"
set_clock_uncertainty -setup $setup_uncertainty $scan_in_clock_pins
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(HFC_SCAN_IN_HOLD_MARGIN)}] \
    $scan_in_clock_pins

# hold
# Setup is not repaired here. Repair of the worst path took the worst setup slack from
# -190 ps to -223 ps on this database (run top-g7), and repair of every violating
# endpoint made the total worse within a few hundred moves (run top-g7d).
set step_start [clock seconds]
grt::set_allow_congestion 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
hfc_legalize_and_route post_repair_timing
hfc_took "hold repair" $step_start

# Hold buffers load the nets ahead of them, and legalization moves them by up to 10 um,
# so slew and hold are repaired once more on the legalized placement.
set step_start [clock seconds]
grt::set_allow_congestion 1
repair_design -slew_margin $::env(HFC_GRT_SLEW_MARGIN) -cap_margin 20 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
hfc_legalize_and_route post_second_repair
hfc_took "second slew and hold repair" $step_start

unset_clock_uncertainty -setup -hold $scan_in_clock_pins

hfc_report_slack "after repair"
hfc_took "repair at global route" $repair_start

# The flow writes the guides before this step, so they are written again.
write_guides $::env(RESULTS_DIR)/route.guide
