set block [ord::get_db_block]

# the tree builder left the trunk and its slice branches as they were built
foreach side {west east} {
    set branch $::hfc_slice_branches($side)
    set driver [hfc_driver $branch]
    if {$driver eq "" || ![string match clkbuf_slices_* [[$driver getInst] getName]]} {
        error "the $side slice branch [$branch getName] lost its own buffer in the tree builder"
    }
}
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hfc_slice"} {
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] ni [list $::hfc_slice_branches(west) $::hfc_slice_branches(east)]} {
            error "[$inst getName]/clk is off its slice branch"
        }
        lappend slice_pins "[$inst getName]/clk"
    }
}

# long leaf nets split
# A leaf net of a skid buffer's gated tree spread its 16 registers over 92 um of the
# spine and gave them 67 ps of clock slew at TT (run top-t1e), against sign-off's 60. A
# leaf net whose worst clock pin slew at the slow corner passes TOP_CLOCK_SLEW_LIMIT is
# cut across its longer side, and the half farther from its buffer gets a buffer of the
# same kind, placed among its pins and driven from the same net. One cut left 8 of those
# registers over 91 um (run top-t1i), so the nets are cut again until none passes. The
# tree builder names the leaves of a gate's tree clknet_1_0__leaf_ and the like; missed
# by the match, one of them drove seven set-state registers over 41 by 38 um at 84 ps
# of clock slew at TT (run top-r9).
set slew_limit [expr {$::env(TOP_CLOCK_SLEW_LIMIT) * 1e-12}]
set index 0
for {set round 0} {$round < 4} {incr round} {
    sta::worst_slack_cmd max
    set cut 0
    foreach net [$block getNets] {
        if {![string match clknet_*leaf_* [$net getName]] && ![string match clknet_split_* [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set vertex [lindex [$pin vertices] 0]
            set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
        }
        if {$worst <= $slew_limit} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] - x y
                lappend sinks [list $iterm $x $y]
            }
        }
        if {[llength $sinks] < 2} {
            continue
        }
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $sinks]
        set half [expr {[llength $sorted] / 2}]
        set low [lrange $sorted 0 [expr {$half - 1}]]
        set high [lrange $sorted $half end]
        lassign [$driver getAvgXY] - driver_x driver_y
        set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
        set low_mean [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
        set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
        set moved [expr {abs($low_mean - $driver_at) > abs($high_mean - $driver_at) ? $low : $high}]
        set centre_x [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]] / double([llength $moved]))}]
        set centre_y [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 2}]] / double([llength $moved]))}]
        set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clkbuf_split_$index"]
        $buffer setLocation $centre_x $centre_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
        set split_net [odb::dbNet_create $block "clknet_split_$index"]
        $split_net setSigType CLOCK
        [$buffer findITerm Y] connect $split_net
        foreach sink $moved {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $split_net
        }
        puts [format "clock_finish: %s cut, %d of %d pins to clkbuf_split_%d (worst slew %.1f ps)" \
            [$net getName] [llength $moved] [llength $sinks] $index [expr {$worst * 1e12}]]
        incr index
        incr cut
    }
    estimate_parasitics -placement
    if {!$cut} {
        break
    }
}
if {$round == 4} {
    error "clock slew still over TOP_CLOCK_SLEW_LIMIT after four cuts"
}

# The tree builder balances the slices' own tree, from their timing view, with delay
# buffers ahead of each branch. They are taken out, and the lead is set below instead.
foreach side {west east} {
    while 1 {
        set input [[$block findInst clkbuf_slices_${side}_0] findITerm A]
        set driver [hfc_driver [$input getNet]]
        if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
            break
        }
        remove_buffers [[$driver getInst] getName]
    }
}
estimate_parasitics -placement

# slice pin latency as the registers' is taken, midway between early and late, at the
# corner where it is longest, in ps
proc hfc_pin_latency {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found clk]} {
        error "no clock arrival at $pin_name"
    }
    return [expr {[tcl::mathfunc::max {*}[dict values [dict get $found clk]]] * 1e12}]
}

# a copy of a buffer ahead of its input, beside it
proc hfc_delay_ahead {inst_name index} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set input [$inst findITerm A]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block [$inst getMaster] "clkbuf_lead_$index"]
    $buffer setSourceType TIMING
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $input disconnect
    [$buffer findITerm A] connect $net
    set delayed [odb::dbNet_create $block "clknet_lead_$index"]
    $delayed setSigType CLOCK
    [$buffer findITerm Y] connect $delayed
    $input connect $delayed
    return "clkbuf_lead_$index"
}

# slices ahead of the registers by the lead
# The slices' interface registers see the clock a fixed time after their pin, so the
# slice pins lead the top's registers by TOP_SLICE_CLOCK_LEAD at the slow corner. A
# register tree that comes out short is delayed at its tap, where the delay is common to
# every register, and one that comes out long delays both slice branches.
set target $::env(TOP_SLICE_CLOCK_LEAD)
set index 0
set tap_buffers 0
set branch_buffers 0
set step [expr {[hfc_arrival clkbuf_tap/Y] - [hfc_arrival clkbuf_tap/A]}]
for {set round 0} {$round < 24} {incr round} {
    set registers [dict get [hfc_register_means] clk all]
    set total 0.0
    foreach pin $slice_pins {
        set total [expr {$total + [hfc_pin_latency $pin]}]
    }
    set lead [expr {$registers - $total / [llength $slice_pins]}]
    puts [format "clock_finish: registers at %.1f ps, slices lead them by %.1f ps" $registers $lead]
    if {abs($lead - $target) <= $step / 2} {
        break
    }
    if {$lead < $target} {
        if {$branch_buffers} {
            break
        }
        set added [list [hfc_delay_ahead clkbuf_tap $index]]
        incr index
        incr tap_buffers
    } else {
        if {$tap_buffers} {
            break
        }
        set added {}
        foreach side {west east} {
            lappend added [hfc_delay_ahead clkbuf_slices_${side}_0 $index]
            incr index
        }
        incr branch_buffers
    }
    estimate_parasitics -placement
    set buffer [lindex $added 0]
    set step [expr {[hfc_arrival $buffer/Y] - [hfc_arrival $buffer/A]}]
}
if {$round == 24} {
    error "the slice lead did not settle in 24 buffers"
}
puts [format "clock_finish: %d buffers ahead of the tap, %d on each slice branch, lead %.1f ps against %.1f ps" \
    $tap_buffers $branch_buffers $lead $target]
