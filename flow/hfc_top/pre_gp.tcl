source $::env(HFC_SCRIPTS)/derate.tcl
source [file join $::env(TOP_FLOW_DIR) slice_master.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# crossing of spine and middle column
set slice [slice_master]
set edges_x {}
set edges_y {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice} {
        set box [$inst getBBox]
        lappend edges_x [$box xMin] [$box xMax]
        lappend edges_y [$box yMin] [$box yMax]
    }
}
if {[llength $edges_x] != 8} {
    error "expected four slices around the crossing, found [expr {[llength $edges_x] / 2}]"
}
set crossing_right [lindex [lsort -integer $edges_x] 4]
lassign [lrange [lsort -integer $edges_y] 3 4] crossing_bottom crossing_top

# east edge of the table channel, the east ways' pin edge
set way_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend way_edges [[$inst getBBox] xMin]
    }
}
if {[llength $way_edges] != 4} {
    error "expected four fakeram7_256x256 ways, found [llength $way_edges]"
}
set channel_east [tcl::mathfunc::max {*}$way_edges]

# gates whose every load is already a member
proc drives_only {gate members} {
    set loads 0
    foreach output [$gate getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[$net getBTermCount]} {
            return 0
        }
        foreach sink [$net getITerms] {
            if {$sink eq $output} {
                continue
            }
            if {![dict exists $members [$sink getInst]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

# set state: its registers and the gates that feed only them
set members [dict create]
foreach inst [$block getInsts] {
    if {[string match u_table.u_state.* [$inst getName]]} {
        dict set members $inst 1
    }
}
set registers [dict size $members]
if {!$registers} {
    error "no u_table.u_state registers"
}
set pending [dict keys $members]
for {set next 0} {$next < [llength $pending]} {incr next} {
    foreach input [[lindex $pending $next] getITerms] {
        set net [$input getNet]
        if {![$input isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set gate [[$net getFirstOutput] getInst]
        if {[dict exists $members $gate] || [[$gate getMaster] isSequential] || [[$gate getMaster] getType] ne "CORE"} {
            continue
        }
        if {[drives_only $gate $members]} {
            dict set members $gate 1
            lappend pending $gate
        }
    }
}
set area 0.0
foreach inst [dict keys $members] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}

# The state's 4,064 registers and their selects reach the rest of the table by a few
# hundred nets, so density and routability inflation pushed 1,680 of them into the west
# spine (run top-place-h). They are fenced into the crossing east of the table channel,
# as wide as holds them at the placement density where the crossing allows. The channel's
# mouth stays open: the way data is compared there, and a fence over it kept the compare
# gates off the ways' pins, 281 ps short of setup after detailed placement (trial
# top-place-i).
# The fence stands eight rows inside the crossing's other edges. After the fence was
# lifted, legalization and repair moved 13 registers up to 1.1 um past a fence that ended
# 0.6 um inside (trial top-place-j).
set margin [expr {round(2.16 * $dbu)}]
set bottom [expr {$crossing_bottom + $margin}]
set top [expr {$crossing_top - $margin}]
set spine [expr {$top - $bottom}]
set width [expr {min(int(ceil($area / $::env(PLACE_DENSITY) / $spine)), $crossing_right - $margin - $channel_east)}]
set density [expr {$area / $width / $spine}]
if {$density > 0.8} {
    error [format "set state of %.0f um2 leaves %.0f%% free east of the table channel" [expr {$area / $dbu / $dbu}] \
        [expr {100 * (1 - $density)}]]
}
set region [odb::dbRegion_create $block table_state]
odb::dbBox_create $region $channel_east $bottom [expr {$channel_east + $width}] $top
set group [odb::dbGroup_create $region table_state]
foreach inst [dict keys $members] {
    $group addInst $inst
}
puts [format "table state: %d registers and %d gates, %.0f um2, fenced in %.3f to %.3f by %.3f to %.3f um at %.2f" \
    $registers [expr {[dict size $members] - $registers}] [expr {$area / $dbu / $dbu}] \
    [expr {double($channel_east) / $dbu}] [expr {double($channel_east + $width) / $dbu}] \
    [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $density]
