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

# one buffer ahead of an instance's input, beside it: by default a copy of the
# instance ahead of its A pin
proc hfc_delay_ahead {inst_name index {pin A} {master ""} {kind lead}} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set input [$inst findITerm $pin]
    set net [$input getNet]
    if {$master eq ""} {
        set master [$inst getMaster]
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_${kind}_$index"]
    $buffer setSourceType TIMING
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $input disconnect
    [$buffer findITerm A] connect $net
    set delayed [odb::dbNet_create $block "clknet_${kind}_$index"]
    $delayed setSigType CLOCK
    [$buffer findITerm Y] connect $delayed
    $input connect $delayed
    return "clkbuf_${kind}_$index"
}

# register tree balanced
# The tree builder leaves the register tap's tree unbalanced: at global route in trial
# top-t19 the free registers spread from 569 to 661 ps at SS, and the set-state gates'
# 14-register trees from 544 to 659 ps, by where each leaf buffer and each gate hangs
# in the tree. The worst paths ran between those extremes: u_table.issue_set, clocked at
# 658 ps, into set-state registers clocked at 585 ps (-101.4 ps routed, run top-r8),
# where hold repair had also buffered the early set-state registers' inputs. Each unit
# of the tree, a leaf buffer with its registers or a clock gate with the registers of
# its own tree, whose registers come more than TOP_TREE_BALANCE_WINDOW from the median
# of all the top's registers at the slow corner, is fed from the net of the tap's tree
# whose driver's arrival, with 0.2 ps/um of wire, brings it nearest the median, at a
# cost of 0.05 ps/um. A gate's enable is captured at its clock pin, so a gate is only
# moved later: in trial top-t21, where gates moved both ways, the set-state gates' enables
# missed by 46.5 ps after the tree. A net takes at most two moved units a pass, so that
# no net's load grows much; three passes, each on fresh estimates.
proc hfc_is_clock_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}
proc hfc_is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]]
}
proc hfc_is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}
# nets below a net through buffers, the net included
proc hfc_nets_below {net} {
    set below [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [hfc_is_clock_buffer [$iterm getInst]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend below {*}[hfc_nets_below $output]
            }
        }
    }
    return $below
}
# register clock pins on a net, and those of the gates' trees below it when asked
proc hfc_registers_on {net with_gates} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[hfc_is_register $inst]} {
            lappend found $iterm
        } elseif {$with_gates && [hfc_is_gate $inst]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                foreach below [hfc_nets_below $gated] {
                    lappend found {*}[hfc_registers_on $below 1]
                }
            }
        }
    }
    return $found
}
proc hfc_iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc hfc_tree_spread {registers} {
    set arrivals [lsort -real [lmap iterm $registers {hfc_arrival [hfc_iterm_name $iterm]}]]
    set count [llength $arrivals]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / $count}]
    set variance 0.0
    foreach arrival $arrivals {
        set variance [expr {$variance + ($arrival - $mean) ** 2}]
    }
    return [list [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {sqrt($variance / $count)}]]
}

proc hfc_balance_units {} {
    set tap_net [[[[ord::get_db_block] findInst clkbuf_tap] findITerm Y] getNet]
    set window $::env(TOP_TREE_BALANCE_WINDOW)
    set moved_total 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set tree_nets [hfc_nets_below $tap_net]
        # units: a leaf buffer's input with the registers of its net, and a gate's clock pin
        # with the registers of its tree
        set units {}
        set all_registers {}
        foreach net $tree_nets {
            set driver [hfc_driver $net]
            set registers [hfc_registers_on $net 0]
            lappend all_registers {*}$registers
            if {[llength $registers] && $driver ne "" && $net ne $tap_net} {
                lappend units [list [[$driver getInst] findITerm A] $registers]
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [hfc_is_gate [$iterm getInst]]} {
                    set gate_registers {}
                    set gclk [[[$iterm getInst] findITerm GCLK] getNet]
                    foreach below [hfc_nets_below $gclk] {
                        lappend gate_registers {*}[hfc_registers_on $below 1]
                    }
                    if {[llength $gate_registers]} {
                        lappend units [list $iterm $gate_registers]
                        lappend all_registers {*}$gate_registers
                    }
                }
            }
        }
        if {$pass == 0} {
            set tree_registers [llength $all_registers]
        }
        lassign [hfc_tree_spread $all_registers] median earliest latest deviation
        puts [format "clock_finish: register tree pass %d, %d registers, median %.1f ps, %.1f to %.1f ps, deviation %.1f ps" \
            $pass [llength $all_registers] $median $earliest $latest $deviation]
        if {$pass == 3} {
            break
        }
        # arrivals at the drivers of the candidate nets, before any move
        set candidates {}
        foreach net $tree_nets {
            set driver [hfc_driver $net]
            if {$driver eq "" || [string match clknet_macro_* [$net getName]]} {
                continue
            }
            lappend candidates [list $net $driver [hfc_arrival [hfc_iterm_name $driver]]]
        }
        set moves {}
        foreach unit $units {
            lassign $unit input registers
            set total 0.0
            foreach iterm $registers {
                set total [expr {$total + [hfc_arrival [hfc_iterm_name $iterm]]}]
            }
            set before [expr {$total / [llength $registers]}]
            if {abs($before - $median) <= $window} {
                continue
            }
            # A gate's enable is captured at its clock pin, so a gate is only moved later.
            set inst [$input getInst]
            if {[hfc_is_gate $inst] && $before > $median} {
                continue
            }
            set old_net [$input getNet]
            set downstream [expr {$before - [hfc_arrival [hfc_iterm_name $input]]}]
            set below {}
            if {[hfc_is_clock_buffer $inst]} {
                set below [hfc_nets_below [[$inst findITerm Y] getNet]]
            }
            set old_driver [hfc_driver $old_net]
            set chosen ""
            set cost [expr {abs($before - $median) + ($old_driver eq "" ? 0.0 : 0.05 * [hfc_distance $old_driver $input])}]
            foreach candidate $candidates {
                lassign $candidate net driver arrival
                if {$net eq $old_net || $net in $below} {
                    continue
                }
                set distance [hfc_distance $driver $input]
                if {$distance > 150.0} {
                    continue
                }
                set predicted [expr {$arrival + 0.2 * $distance + $downstream}]
                set this_cost [expr {abs($predicted - $median) + 0.05 * $distance}]
                if {$this_cost < $cost} {
                    set cost $this_cost
                    set chosen $net
                }
            }
            if {$chosen ne ""} {
                lappend moves [list $input $chosen $cost]
            }
        }
        # at most two moves onto one net a pass, best first
        set taken [dict create]
        set moved 0
        foreach move [lsort -real -index 2 $moves] {
            lassign $move input net
            set name [$net getName]
            if {[dict exists $taken $name] && [dict get $taken $name] >= 2} {
                continue
            }
            # a unit moved earlier in this pass may have put this net below this unit
            set inst [$input getInst]
            if {[hfc_is_clock_buffer $inst] && $net in [hfc_nets_below [[$inst findITerm Y] getNet]]} {
                continue
            }
            dict incr taken $name
            $input disconnect
            $input connect $net
            incr moved
        }
        incr moved_total $moved
        puts "clock_finish: register tree pass $pass, $moved of [llength $units] units fed from another net"
        if {$moved == 0} {
            break
        }
        estimate_parasitics -placement
    }
    puts "clock_finish: $moved_total register tree units moved"
    if {[llength $all_registers] != $tree_registers} {
        error "the register tree lost registers: [llength $all_registers] below the tap against $tree_registers before"
    }
}

# the clock gate whose tree drives a net, through clock buffers, or ""
proc hfc_gate_of_net {net} {
    if {[dict exists $::hfc_net_gate [$net getName]]} {
        return [dict get $::hfc_net_gate [$net getName]]
    }
    set gate ""
    set driver [hfc_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[hfc_is_gate $inst]} {
            set gate [$inst getName]
        } elseif {[hfc_is_clock_buffer $inst]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set gate [hfc_gate_of_net [$input getNet]]
            }
        }
    }
    dict set ::hfc_net_gate [$net getName] $gate
    return $gate
}

# mean latency of each gate's registers and of the free registers, in ps
proc hfc_gate_means {} {
    set ::hfc_net_gate [dict create]
    set sums [dict create]
    set counts [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set gate [hfc_gate_of_net $net]
        if {$gate eq ""} {
            if {![string match *_regs [$net getName]]} {
                continue
            }
            set gate free
        }
        set latency [expr {[tcl::mathfunc::max {*}[dict values $corners]] * 1e12}]
        dict set sums $gate [expr {([dict exists $sums $gate] ? [dict get $sums $gate] : 0.0) + $latency}]
        dict incr counts $gate
    }
    set means [dict create]
    dict for {gate total} $sums {
        dict set means $gate [expr {$total / [dict get $counts $gate]}]
    }
    return $means
}

# delay buffers ahead of the gates whose registers come early
proc hfc_balance_gates {} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set index 0
    set step 0.0
    for {set round 0} {$round < 6} {incr round} {
        set means [hfc_gate_means]
        set free [dict get $means free]
        set added 0
        dict for {gate mean} $means {
            if {$gate eq "free"} {
                continue
            }
            set short [expr {$free - $mean}]
            # the first round adds one buffer at most, which measures the step
            set count [expr {$round == 0 ? ($short > 7.5 ? 1 : 0) : int(floor($short / $step + 0.5))}]
            for {set i 0} {$i < $count} {incr i} {
                hfc_delay_ahead $gate $index CLK $master gate
                incr index
                incr added
            }
        }
        puts "clock_finish: gate round $round, $added delay buffers ahead of clock gates"
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
        if {$round == 0} {
            set step [expr {max(5.0, [hfc_arrival clkbuf_gate_0/Y] - [hfc_arrival clkbuf_gate_0/A])}]
        }
    }
    puts "clock_finish: $index delay buffers ahead of clock gates"
}

switch -- $::env(TOP_TREE_BALANCE) {
    units { hfc_balance_units }
    gates { hfc_balance_gates }
    none {}
    default { error "TOP_TREE_BALANCE is units, gates or none, not $::env(TOP_TREE_BALANCE)" }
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
