set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hfc_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# the net at the head of the buffer chain above a net: the clock port's net, or a
# clock gate's output
proc hfc_tree_source {net} {
    while 1 {
        set driver [hfc_driver $net]
        if {$driver eq "" || ![hfc_is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# register clock pins on a net
proc hfc_tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# nets below a net through buffers, the net included
proc hfc_tree_below {net} {
    set below [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [hfc_is_buffer [$iterm getInst]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend below {*}[hfc_tree_below $output]
            }
        }
    }
    return $below
}

proc hfc_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc hfc_mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [hfc_arrival [hfc_pin_name $iterm]]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc hfc_median_arrival {iterms} {
    set arrivals [lsort -real [lmap iterm $iterms {hfc_arrival [hfc_pin_name $iterm]}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# leaf nets of the tree builder: buffer-driven clock nets with register clock pins
proc hfc_leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
            continue
        }
        set driver [hfc_driver $net]
        if {$driver eq "" || ![hfc_is_buffer [$driver getInst]]} {
            continue
        }
        if {[llength [hfc_tree_sinks $net]]} {
            lappend leaves $net
        }
    }
    return $leaves
}

# far sinks of a leaf on a buffer of their own
# The register tree's H-tree left some leaf buffers at branch points up to 90 um from
# their registers (run slice-c10), and the leaf wire then took 35 to 64 ps at SS. A
# sink whose wire from its leaf buffer takes more than 15 ps is grouped with other such
# sinks of the leaf within 20 um, and each group gets a buffer like the leaf's, placed
# on its member nearest its centre and fed from the leaf buffer's input net. A leaf
# whose loads are all far keeps its buffer, moved to the first group.
estimate_parasitics -placement
set wire_limit 15.0
set radius [expr {20 * $dbu}]
set index 0
foreach net [hfc_leaf_nets] {
    set driver [hfc_driver $net]
    set leaf_buffer [$driver getInst]
    set start [hfc_arrival [hfc_pin_name $driver]]
    set far {}
    foreach iterm [hfc_tree_sinks $net] {
        if {[hfc_arrival [hfc_pin_name $iterm]] - $start > $wire_limit} {
            lassign [$iterm getAvgXY] - x y
            lappend far [list $iterm $x $y]
        }
    }
    set near [expr {[llength [$net getITerms]] - 1 - [llength $far]}]

    lassign [$driver getAvgXY] - driver_x driver_y
    set groups {}
    while {[llength $far]} {
        set far [lsort -real -decreasing -index 0 [lmap sink $far {
            list [expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}] {*}$sink
        }]]
        set far [lmap sink $far {lrange $sink 1 end}]
        lassign [lindex $far 0] - seed_x seed_y
        set group {}
        set rest {}
        foreach sink $far {
            if {abs([lindex $sink 1] - $seed_x) + abs([lindex $sink 2] - $seed_y) <= $radius} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        lappend groups $group
        set far $rest
    }

    foreach group $groups {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
        set spot [lindex [lsort -real -index 0 [lmap sink $group {
            list [expr {abs([lindex $sink 1] - $centre_x) + abs([lindex $sink 2] - $centre_y)}] [[lindex $sink 0] getInst]
        }]] 0 1]
        lassign [$spot getLocation] spot_x spot_y
        if {!$near} {
            $leaf_buffer setLocation $spot_x $spot_y
            puts [format "clock_finish: %s moved to its %d sinks at (%.1f %.1f)" [$leaf_buffer getName] \
                [llength $group] [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}]]
            set near 1
            continue
        }
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_regroup_$index"]
        $buffer setLocation $spot_x $spot_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        # the name keeps the leaf's root, by which the free registers are told apart
        set group_net [odb::dbNet_create $block [regsub {^clknet_} [$net getName] "clknet_regroup${index}_"]]
        $group_net setSigType CLOCK
        [$buffer findITerm Y] connect $group_net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $group_net
        }
        puts [format "clock_finish: %d sinks of %s to clkbuf_regroup_%d at (%.1f %.1f)" [llength $group] \
            [$net getName] $index [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}]]
        incr index
    }
}
estimate_parasitics -placement

# leaf arrivals balanced
# A leaf whose registers come more than half a buffer from the median of the registers
# under the same clock gate (or, for free registers, the same port) is fed from another
# net of that buffer tree. The median is taken, since the late leaves put the mean of
# the register tree 10 ps above its median (run slice-c10). The net chosen is the one
# whose driver's arrival, with 0.2 ps/um of wire, brings the leaf nearest the median,
# at a cost of 0.05 ps/um of wire. The move is kept only where the leaf's new arrival
# is nearer the median.
set tree_nets [dict create]
set tree_sinks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [hfc_driver $net]
    if {$driver eq "" || ![hfc_is_buffer [$driver getInst]]} {
        continue
    }
    set source [[hfc_tree_source $net] getName]
    dict lappend tree_nets $source $net
    dict lappend tree_sinks $source {*}[hfc_tree_sinks $net]
}
set targets [dict create]
dict for {source sinks} $tree_sinks {
    if {[llength $sinks]} {
        dict set targets $source [hfc_median_arrival $sinks]
    }
}
set step 28.0
set kept 0
foreach net [hfc_leaf_nets] {
    set source [[hfc_tree_source $net] getName]
    set target [dict get $targets $source]
    set sinks [hfc_tree_sinks $net]
    set before [hfc_mean_arrival $sinks]
    if {abs($before - $target) <= $step / 2} {
        continue
    }
    set leaf_buffer [[hfc_driver $net] getInst]
    set input [$leaf_buffer findITerm A]
    set old_net [$input getNet]
    set old_driver [hfc_driver $old_net]
    if {$old_driver eq ""} {
        continue
    }
    set downstream [expr {$before - [hfc_arrival [hfc_pin_name $input]]}]
    set below [hfc_tree_below $net]
    set chosen ""
    set cost ""
    foreach candidate [dict get $tree_nets $source] {
        if {$candidate eq $old_net || $candidate in $below} {
            continue
        }
        set driver [hfc_driver $candidate]
        set distance [hfc_distance $driver $input]
        set predicted [expr {[hfc_arrival [hfc_pin_name $driver]] + 0.2 * $distance + $downstream}]
        set this_cost [expr {abs($predicted - $target) + 0.05 * $distance}]
        if {$cost eq "" || $this_cost < $cost} {
            set cost $this_cost
            set chosen $candidate
        }
    }
    if {$chosen eq "" || $cost >= abs($before - $target) + 0.05 * [hfc_distance $old_driver $input]} {
        continue
    }
    $input disconnect
    $input connect $chosen
    estimate_parasitics -placement
    set after [hfc_mean_arrival $sinks]
    if {abs($after - $target) < abs($before - $target)} {
        puts [format "clock_finish: %s from %s to %s, sinks at %.1f ps, were %.1f, tree median %.1f" \
            [$leaf_buffer getName] [$old_net getName] [$chosen getName] $after $before $target]
        incr kept
    } else {
        $input disconnect
        $input connect $old_net
        estimate_parasitics -placement
    }
}
puts "clock_finish: $index leaf groups split off, $kept leaves fed from another net"

# port registers toward the register mean
# Sign-off holds the registers on port paths within 42 ps (5% of the period) of the mean
# clock arrival of all registers, at every corner. In run slice-r12 the key copy behind
# key_register[0].u_gate came 37 to 45 ps early at SS (44.7 ps, 36 of 722 port registers
# over), while TT and FF passed at 34.2 and 31.0 ps. Each clock gate, or else each leaf
# buffer, that clocks port registers alone takes a delay buffer ahead of its clock input
# while its earliest register at the slow corner lies more than half the limit before the
# mean. A buffer that puts the unit's latest register more than half the limit after the
# mean, or that leaves a path launched from its registers short of setup, is taken out
# again, and the unit is left as it was. Without the setup test a buffer went ahead of
# u_config.u_request_gate, and the paths from u_config.address, which failed sign-off in
# slice-r12, became the worst at global route (-83.6 ps against -72.7 ps). The other half
# of the limit is kept for routing, which in slice-r12 put port registers up to 17 ps
# further from the mean than the placement estimates after the tree (at FF).
proc hfc_is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc hfc_port_registers_only {sinks} {
    if {![llength $sinks]} {
        return 0
    }
    foreach iterm $sinks {
        if {![dict exists $::hfc_port_registers [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

proc hfc_slow_arrivals {} {
    set arrivals [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        dict set arrivals [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e12}]
    }
    return $arrivals
}

if {[env_var_equals SLICE_PORT_SKEW_BALANCE 1]} {
    set ::hfc_port_registers [dict create]
    foreach end [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
            -group_path_count 10000000 -endpoint_path_count 1] {
        if {![$end is_check] && ![$end is_latch_check]} {
            continue
        }
        set inst [sta::sta_to_db_inst [[$end pin] instance]]
        if {[hfc_is_register $inst]} {
            dict set ::hfc_port_registers $inst 1
        }
    }
    set outputs {}
    foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max \
            -group_path_count 10000000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
            lappend outputs [$end pin]
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[hfc_is_register $inst]} {
            dict set ::hfc_port_registers $inst 1
        }
    }

    # units: gates whose trees clock port registers alone, then such leaves outside them
    set units {}
    set covered {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set sinks {}
        foreach net [hfc_tree_below $gated] {
            lappend sinks {*}[hfc_tree_sinks $net]
        }
        if {[hfc_port_registers_only $sinks]} {
            lappend units [list [$inst findITerm CLK] $sinks]
            lappend covered {*}[hfc_tree_below $gated]
        }
    }
    foreach net [hfc_leaf_nets] {
        set sinks [hfc_tree_sinks $net]
        if {$net ni $covered && [hfc_port_registers_only $sinks]} {
            lappend units [list [[[hfc_driver $net] getInst] findITerm A] $sinks]
        }
    }
    puts "clock_finish: [dict size $::hfc_port_registers] port registers, [llength $units] gates and leaves with port registers alone"

    set window [expr {0.5 * 0.05 * [get_property [get_clocks clk] period]}]
    set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set index 0
    set kept 0
    set settled {}
    for {set round 0} {$round < 3} {incr round} {
        set arrivals [hfc_slow_arrivals]
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set added {}
        foreach unit $units {
            lassign $unit input sinks
            set times [lmap iterm $sinks {dict get $arrivals $iterm}]
            if {$input in $settled || [tcl::mathfunc::min {*}$times] >= $mean - $window} {
                continue
            }
            set net [$input getNet]
            set buffer [odb::dbInst_create $block $delay_master "clkbuf_port_$index"]
            $buffer setSourceType TIMING
            $buffer setLocation {*}[[$input getInst] getLocation]
            $buffer setPlacementStatus PLACED
            $input disconnect
            [$buffer findITerm A] connect $net
            set delayed [odb::dbNet_create $block "clknet_port_$index"]
            $delayed setSigType CLOCK
            [$buffer findITerm Y] connect $delayed
            $input connect $delayed
            lappend added [list $input $sinks $buffer $net $delayed [expr {[tcl::mathfunc::min {*}$times] - $mean}]]
            incr index
        }
        if {![llength $added]} {
            break
        }
        estimate_parasitics -placement
        set arrivals [hfc_slow_arrivals]
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set taken_out 0
        foreach entry $added {
            lassign $entry input sinks buffer net delayed before
            set times [lmap iterm $sinks {dict get $arrivals $iterm}]
            set earliest [expr {[tcl::mathfunc::min {*}$times] - $mean}]
            set latest [expr {[tcl::mathfunc::max {*}$times] - $mean}]
            set name "[[$input getInst] getName]/[[$input getMTerm] getName]"
            set paths [sta::find_timing_paths -from [lmap iterm $sinks {get_pins [hfc_pin_name $iterm]}] \
                -path_delay max -group_path_count 1 -endpoint_path_count 1]
            set launch [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 1e9}]
            if {$latest > $window || $launch < 0} {
                $input disconnect
                $input connect $net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $delayed
                lappend settled $input
                incr taken_out
                puts [format "clock_finish: %s keeps its clock, a delay buffer put its registers %.1f to %.1f ps from the mean, launch slack %.1f ps" \
                    $name $earliest $latest $launch]
                continue
            }
            incr kept
            puts [format "clock_finish: %s delayed, its %d registers %.1f to %.1f ps from the mean %.1f ps, earliest was %.1f, launch slack %.1f ps" \
                $name [llength $sinks] $earliest $latest $mean $before $launch]
        }
        if {$taken_out} {
            estimate_parasitics -placement
        }
    }
    puts "clock_finish: $kept delay buffers ahead of port register gates and leaves"
}
