# Threshold-voltage ECO on a routed database, run through the flow's "make run" in the
# variant's results after its final report. The platform's R, L and SL flavours of a cell
# have the same outline, pins and routing obstructions and differ only in their
# threshold-implant layers (asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef), so a swap leaves every
# wire where it is and needs no routing: the final report and the GDS are then made again
# from the database that this script writes as 6_1_fill.odb.
#
# Setup: on each path that misses ECO_SETUP_MARGIN, the data cells with the largest stage
# delay go one flavour faster (R to L to SL), one at a time, until the path's endpoint
# meets the margin. Hold: on each path that misses ECO_HOLD_MARGIN, the cells go one
# flavour slower (SL to L to R). A swap is taken back when it leaves any pin of the cell
# short of the other check's margin (or worse than it was, where it was already short).
# Cells on clock nets and macros are never swapped by these two steps. Before them, the
# drivers of nets near the slew limit go faster (ECO_SLEW_MARGIN); after them, paths that
# their data cells could not mend are helped from the clock side (setup always, hold with
# ECO_CLOCK_HOLD=1). Timing is that of the flow's SDC
# (scan_en free, so functional and shift paths both) on the final report's extraction at
# both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(HFC_DERATE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2.0}]
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 20}]
set path_count [expr {[info exists ::env(ECO_PATHS)] ? $::env(ECO_PATHS) : 2000}]

set db [ord::get_db]
set block [ord::get_db_block]

# The worst slack is taken from the worst path of each group: after a clock cell's master
# is swapped and restored, OpenSTA's incremental worst slack (worst_slack_cmd) read
# -1031 ps on the top where its paths and a fresh session read +6.0 ps (run top-e5).
proc worst {kind} {
    set slack 1e30
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return [format %.2f $slack]
}
set start_setup [worst max]
set start_hold [worst min]
puts "eco_vt: start setup [worst max] ps, hold [worst min] ps"

# the flavour ladder, slow to fast
set ladder {R L SL}
proc flavour_step {master_name step} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $::ladder $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::ladder]} {
        return ""
    }
    set name $stem[lindex $::ladder $index]
    if {[$::db findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
        return ""
    }
    return $name
}

# instances that drive a clock net (clock buffers and gates), and macros, stay as they are
proc swappable {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# worst slack of a kind over the cell's pins, or a large number where none is timed
proc instance_slack {cell kind} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# data-path cells of a path (STA cell, database instance, stage delay), largest delay
# first; the path's points begin at the launching register's output, whose clock-to-output
# is not among them and is taken as 30 ps
proc path_cells {path} {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            set delay [expr {$previous eq "" ? 30.0 : $arrival - $previous}]
            lappend cells [list $cell [sta::sta_to_db_inst $cell] $delay]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 2 $cells]
}

proc pin_slack {pin kind} {
    return [get_property $pin slack_$kind]
}

set swaps [dict create]
proc try_swap {cell inst step guard_kind guard_margin} {
    set old [[$inst getMaster] getName]
    set new [flavour_step $old $step]
    if {$new eq ""} {
        return 0
    }
    set guard_before [instance_slack $cell $guard_kind]
    $inst swapMaster [$::db findMaster $new]
    if {[get_property $cell ref_name] ne $new} {
        error "eco_vt: the timer did not take the swap of [$inst getName] to $new"
    }
    set guard_after [instance_slack $cell $guard_kind]
    if {$guard_after < $guard_margin && $guard_after < $guard_before} {
        $inst swapMaster [$::db findMaster $old]
        return 0
    }
    dict set ::swaps [$inst getName] $new
    return 1
}

# $kind is the check repaired, max (setup) or min (hold); the other is guarded
proc repair {kind} {
    if {$kind eq "max"} {
        set margin $::setup_margin
        set step 1
        set guard min
        set guard_margin $::hold_margin
    } else {
        set margin $::hold_margin
        set step -1
        set guard max
        set guard_margin $::setup_margin
    }
    set total 0
    for {set round 1} {$round <= $::max_rounds} {incr round} {
        set paths [find_timing_paths -path_delay $kind -group_path_count $::path_count \
            -endpoint_path_count 1 -slack_max $margin]
        if {[llength $paths] == 0} {
            break
        }
        # A swap rebuilds the cell's timing arcs, after which the path objects are stale:
        # each path's endpoint and cells are taken before the first swap.
        set work {}
        foreach path $paths {
            set endpoint [get_property $path endpoint]
            set cells [path_cells $path]
            # For hold, the capturing register comes last: as R, u_queue.entry[1].value[32]
            # of top-r10 read 1.5 ps more hold slack at its scan input than as L.
            set capture [get_cells -quiet -of_objects $endpoint]
            if {$kind eq "min" && [llength $capture] && [is_flop [sta::sta_to_db_inst $capture]]} {
                lappend cells [list $capture [sta::sta_to_db_inst $capture] 0.0]
            }
            lappend work [list $endpoint $cells]
        }
        set count 0
        foreach item $work {
            lassign $item endpoint cells
            if {[pin_slack $endpoint $kind] >= $margin} {
                continue
            }
            foreach entry $cells {
                lassign $entry cell inst
                if {![swappable $inst]} {
                    continue
                }
                if {[try_swap $cell $inst $step $guard $guard_margin]} {
                    incr count
                    if {[pin_slack $endpoint $kind] >= $margin} {
                        break
                    }
                }
            }
        }
        puts "eco_vt: $kind round $round, [llength $work] paths, $count swaps, worst [worst $kind] ps"
        incr total $count
        if {$count == 0} {
            break
        }
    }
    return $total
}

# flip-flops only: the SRAMs and the clock gates' latches are no registers here
proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![string match ICG* [$master getName]] \
        && [$inst findITerm CLK] ne "NULL"}]
}

# instances on the nets that a cell drives, one entry per input pin
proc sinks {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                lappend found [$sink getInst]
            }
        }
    }
    return $found
}

# database names of the flip-flops that a clock cell drives, through buffers and gates
proc clocked_flops {inst} {
    set names {}
    foreach sink_inst [sinks $inst] {
        if {[is_flop $sink_inst]} {
            lappend names [$sink_inst getName]
        } elseif {![[$sink_inst getMaster] isBlock]} {
            lappend names {*}[clocked_flops $sink_inst]
        }
    }
    return $names
}

# the instance that drives the net on a database instance's clock input
proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                return [$driver getInst]
            }
        }
    }
    return "NULL"
}

# port skew first, where the level asks for it (flow/scripts/eco_port_skew.tcl)
if {[info exists ::env(ECO_PORT_SKEW_TARGET)] && $::env(ECO_PORT_SKEW_TARGET) ne ""} {
    source [file join [file dirname [info script]] eco_port_skew.tcl]
    puts "eco_vt: after the port skew step, setup [worst max] ps, hold [worst min] ps"
}

# Slew (ECO_SLEW_MARGIN, ps): the driver of each net with a cell pin within the margin of
# the data slew limit (ECO_SLEW_LIMIT, ps) goes one flavour faster, which lowers its output
# resistance, where the swap keeps its pins' hold slack at the margin.
source [file join [file dirname [info script]] slew_violators.tcl]

set slew_swaps 0
if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
    set slew_limit [expr {$::env(ECO_SLEW_LIMIT) - $::env(ECO_SLEW_MARGIN)}]
    for {set round 1} {$round <= 3} {incr round} {
        set count 0
        set violators [slew_violators $slew_limit]
        foreach item $violators {
            lassign $item name slew
            set pin [get_pins $name]
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                set inst [sta::sta_to_db_inst $cell]
                if {[swappable $inst] && [try_swap $cell $inst 1 min $hold_margin]} {
                    puts [format "eco_vt: slew %s %.1f ps, driver %s to %s" $name $slew \
                        [$inst getName] [[$inst getMaster] getName]]
                    incr count
                }
            }
        }
        incr slew_swaps $count
        if {$count == 0} {
            break
        }
    }
    set left [slew_violators $slew_limit]
    puts "eco_vt: $slew_swaps slew swaps, [llength $left] cell pins left within the margin\
        [lrange [lsort -real -decreasing -index 1 $left] 0 4]"
}

set setup_swaps [repair max]
set hold_swaps [repair min]
# hold swaps can take setup margin from paths that they share, so setup goes once more
set setup_swaps [expr {$setup_swaps + [repair max]}]

# Paths whose data cells can go no further are helped from the clock side, up to two
# levels up the tree (three for hold). For setup, the clock cell that drives the capturing register goes
# one flavour slower, or the one that drives the launching register one flavour faster;
# for hold (ECO_CLOCK_HOLD=1), the capturing register's one faster or the launching
# register's one slower. A swap stays where the endpoint's slack improves and every
# flip-flop that the cell clocks keeps its setup and hold slack at the margins, or no
# worse than before where it was already short. A hold swap must also leave no macro
# behind the cell and the design's worst setup and hold at the margins or no worse.
proc flops_slack {inst kind} {
    set worst 1e9
    foreach name [clocked_flops $inst] {
        set cell [get_cells [string map {\\[ [ \\] ]} $name]]
        set worst [expr {min($worst, [instance_slack $cell $kind])}]
    }
    return $worst
}

# whether a clock cell's tree reaches a macro (an SRAM or a hardened block)
proc clocks_macro {inst} {
    foreach sink_inst [sinks $inst] {
        if {[[$sink_inst getMaster] isBlock]
                || (![is_flop $sink_inst] && [clocks_macro $sink_inst])} {
            return 1
        }
    }
    return 0
}

proc kept {after before margin} {
    return [expr {$after >= $margin || $after >= $before}]
}

proc clock_side_swap {endpoint flop step kind} {
    set inst $flop
    # three levels for hold: with two, scan_in[35] into u_queue.entry[1].value[32] of
    # top-r10 kept -2.2 ps at sign-off (run top-e9)
    set levels [expr {$kind eq "min" ? 3 : 2}]
    for {set level 1} {$level <= $levels} {incr level} {
        set inst [clock_driver $inst]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            return 0
        }
        set old [[$inst getMaster] getName]
        set new [flavour_step $old $step]
        if {$new eq "" || ($kind eq "min" && [clocks_macro $inst])} {
            continue
        }
        set slack_before [pin_slack $endpoint $kind]
        set setup_before [flops_slack $inst max]
        set hold_before [flops_slack $inst min]
        set worst_setup_before [worst max]
        set worst_hold_before [worst min]
        $inst swapMaster [$::db findMaster $new]
        set ok [expr {[pin_slack $endpoint $kind] > $slack_before
            && [kept [flops_slack $inst max] $setup_before $::setup_margin]
            && [kept [flops_slack $inst min] $hold_before $::hold_margin]}]
        if {$ok && $kind eq "min"} {
            set ok [expr {[kept [worst max] $worst_setup_before $::setup_margin]
                && [kept [worst min] $worst_hold_before $::hold_margin]}]
        }
        if {$ok} {
            puts [format "eco_vt: clock %s to %s, endpoint %.1f to %.1f ps (%s)" [$inst getName] \
                $new $slack_before [pin_slack $endpoint $kind] $kind]
            dict set ::swaps [$inst getName] $new
            return 1
        }
        $inst swapMaster [$::db findMaster $old]
    }
    return 0
}

proc clock_side {kind} {
    set margin [expr {$kind eq "max" ? $::setup_margin : $::hold_margin}]
    # capture and launch steps: setup slows the capture clock, hold speeds it up
    if {$kind eq "max"} {
        set steps {-1 1}
    } else {
        set steps {1 -1}
    }
    set total 0
    for {set round 1} {$round <= 5} {incr round} {
        set work {}
        foreach path [find_timing_paths -path_delay $kind -group_path_count $::path_count \
                -endpoint_path_count 1 -slack_max $margin] {
            set endpoint [get_property $path endpoint]
            set start [get_property $path startpoint]
            # a port at either end has no register there
            set capture NULL
            set launch NULL
            set cells [get_cells -quiet -of_objects $endpoint]
            if {[llength $cells]} {
                set capture [sta::sta_to_db_inst $cells]
            }
            set cells [get_cells -quiet -of_objects $start]
            if {[llength $cells]} {
                set launch [sta::sta_to_db_inst $cells]
            }
            lappend work [list $endpoint $capture $launch]
        }
        set count 0
        foreach item $work {
            lassign $item endpoint capture launch
            if {[pin_slack $endpoint $kind] >= $margin} {
                continue
            }
            if {$capture ne "NULL" && [is_flop $capture]
                    && [clock_side_swap $endpoint $capture [lindex $steps 0] $kind]} {
                incr count
            } elseif {$launch ne "NULL" && [is_flop $launch]
                    && [clock_side_swap $endpoint $launch [lindex $steps 1] $kind]} {
                incr count
            }
        }
        incr total $count
        if {$count == 0} {
            break
        }
    }
    if {$total} {
        puts "eco_vt: $total clock cells swapped for $kind, setup [worst max] ps, hold [worst min] ps"
    }
    return $total
}

set clock_swaps [clock_side max]
if {[env_var_equals ECO_CLOCK_HOLD 1]} {
    incr clock_swaps [clock_side min]
}
if {[worst max] < min($setup_margin, $start_setup) || [worst min] < min($hold_margin, $start_hold)} {
    report_checks -path_delay min_max -format full_clock_expanded -digits 2
}

set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
puts "eco_vt: $setup_swaps setup and $hold_swaps hold swaps on [dict size $swaps] cells"
puts "eco_vt: setup $start_setup to [worst max] ps, hold $start_hold to [worst min] ps"
puts "eco_vt: cells by flavour R [dict get $flavours R], L [dict get $flavours L], SL [dict get $flavours SL]"
report_tns -digits 1

# ECO_REPORT_ONLY=1 judges the swaps and writes nothing.
if {[env_var_equals ECO_REPORT_ONLY 1]} {
    puts "eco_vt: report only, nothing written"
    exit
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
