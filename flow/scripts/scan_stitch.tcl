set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "no scan_in ports"
}

# chains of each clock
# SCAN_CLOCK_CHAINS pairs each clock port with the chains that its flops take, so that no
# chain crosses a clock domain. Without it every scan port takes a chain of one clock.
if {[info exists ::env(SCAN_CLOCK_CHAINS)] && $::env(SCAN_CLOCK_CHAINS) ne ""} {
    set clock_chains $::env(SCAN_CLOCK_CHAINS)
} else {
    set chains {}
    for {set k 0} {$k < $chain_count} {incr k} {
        lappend chains $k
    }
    set clock_chains [dict create all $chains]
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set net "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    error "no clock port found behind [$inst getName]"
}

# scan flops and their centres, by clock
set flops_of [dict create]
foreach port [dict keys $clock_chains] {
    dict set flops_of $port {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port all
    if {![dict exists $clock_chains all]} {
        set port [clock_port $inst]
        if {![dict exists $clock_chains $port]} {
            error "[$inst getName] is clocked from $port, which has no chain"
        }
    }
    set box [$inst getBBox]
    dict lappend flops_of $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain takes a vertical stripe of equal flop count. It climbs the west half of its
# stripe and comes back down the east half, each half as a snake in 2 um bands, so both
# of its ends lie near the pin edge.
set band [expr {2 * $dbu}]
proc snake {flops band upward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along [[lindex $flop 0] getName] $inst]
    }
    set ordered [lsort -dictionary -index 2 $keyed]
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set insts {}
    foreach entry $ordered {
        lappend insts [lindex $entry 3]
    }
    return $insts
}

# Chains invert at every stage, since SDFH has QN only. A chain must not end on a
# synchronizer's first stage, so such a flop is moved one place up its chain.
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

set stitched 0
set dead_nets {}
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
dict for {port chains} $clock_chains {
    set by_x [lsort -integer -index 1 [dict get $flops_of $port]]
    set total [llength $by_x]
    set count [llength $chains]
    if {$total < 2 * $count} {
        error "$total scan flops on $port for $count chains"
    }
    for {set k 0} {$k < $count} {incr k} {
        set stripe [lrange $by_x [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set chain [concat [snake [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
            [snake [lrange $stripe $half end] $band 0]]
        # With SCAN_ORDER_BY_CLOCK, the flops of one clock net follow each other, in
        # the order of the net's first flop along the snake, because neighbouring flops
        # on different clock-gate branches need hold buffers on the shift path.
        if {[env_var_equals SCAN_ORDER_BY_CLOCK 1]} {
            set groups [dict create]
            foreach inst $chain {
                dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
            }
            set chain [concat {*}[dict values $groups]]
        }
        if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $chain end] getName]]} {
            set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
        }

        set index [lindex $chains $k]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$index"]
            $scan_in connect $previous
        }
        foreach inst $chain {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [output_net $block $inst]
            incr stitched
        }

        # The scan output's port buffer leaves its tie cell for the chain's last QN.
        # Repair's buffer removal took six of the slice's away in run slice-r8. Removal
        # keeps a buffer whose output net is untouched, so the net from the buffer to the
        # port is marked, not the buffer: an untouched buffer stopped repair_design with
        # RSZ-3006, since it may not buffer the chain's last wire before such a load.
        # Without a port buffer, one is added at the port.
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set port_net [$scan_out getNet]
        set port_buffer ""
        if {$port_net ne "NULL"} {
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set port_buffer [$iterm getInst]
                }
            }
        }
        if {$port_buffer ne ""} {
            set buffer_input [$port_buffer findITerm A]
            set old_net [$buffer_input getNet]
            $buffer_input disconnect
            $buffer_input connect $previous
        } else {
            set old_net $port_net
            set box [[lindex [$scan_out getBPins] 0] getBBox]
            set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
            $port_buffer setLocation [$box xMin] [$box yMin]
            $port_buffer setPlacementStatus PLACED
            set buffered_net [odb::dbNet_create $block "scan_out_port_$index"]
            $scan_out disconnect
            $scan_out connect $buffered_net
            [$port_buffer findITerm Y] connect $buffered_net
            [$port_buffer findITerm A] connect $previous
        }
        [[$port_buffer findITerm Y] getNet] setDoNotTouch 1
        if {$old_net ne "NULL"} {
            lappend dead_nets $old_net
        }
        puts [format "chain %d on %s: %d flops, from %s to %s" $index $port [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
}

# the tie cells that drove scan_out before now drive nothing
# A net left with a port's name would give each scan_out a second driver in the written
# netlist, so they go first, from the port side back.
set removed 0
while {[llength $dead_nets]} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {[$iterm isInputSignal] && $input_net ne "NULL"} {
                $iterm disconnect
                lappend dead_nets $input_net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "scan stitch: $removed cells that drove the scan outputs removed"
eliminate_dead_logic
puts "scan stitch: $stitched flops in [llength [concat {*}[dict values $clock_chains]]] chains"
