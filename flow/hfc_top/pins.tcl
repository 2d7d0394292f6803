source [file join $::env(TOP_FLOW_DIR) slice_master.tcl]

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set slice_master [slice_master]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set spine_bottom [expr {[$core yMin] + $slice_height}]
set spine_top [expr {$spine_bottom + round($::env(TOP_SPINE_HEIGHT) * $dbu)}]
set middle_left [expr {[$core xMin] + $slice_width}]
set middle_right [expr {$middle_left + round($::env(TOP_MIDDLE_WIDTH) * $dbu)}]

# ports in the order given, with buses from the high bit down
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
                lappend matched $name
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary -decreasing $matched]
    }
    return $names
}

# positions of count pins on one layer, every step tracks from start downwards or rightwards
proc track_positions {layer_name start step count direction} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    if {$direction eq "down"} {
        set tracks [lsort -integer -decreasing $tracks]
        set first [lsearch -exact -integer -sorted -decreasing -bisect $tracks $start]
        if {[lindex $tracks $first] > $start} {
            incr first
        }
    } else {
        set tracks [lsort -integer -increasing $tracks]
        set first [lsearch -exact -integer -sorted -increasing -bisect $tracks $start]
        if {[lindex $tracks $first] < $start} {
            incr first
        }
    }
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        lappend positions [lindex $tracks [expr {$first + $i * $step}]]
    }
    return $positions
}

# pins on a west or east edge, alternating M4 and M6, from the top of the span down
proc side_pins {names edge_x top bottom} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set half [expr {([llength $names] + 1) / 2}]
    set m4 [track_positions M4 $top 3 $half down]
    set m6 [track_positions M6 $top 2 $half down]
    if {[lindex $m4 end] < $bottom || [lindex $m6 end] < $bottom} {
        error "[llength $names] pins do not fit between [expr {$bottom / $dbu}] and [expr {$top / $dbu}] um"
    }
    set i 0
    foreach name $names {
        if {$i % 2 == 0} {
            set layer M4
            set y [lindex $m4 [expr {$i / 2}]]
        } else {
            set layer M6
            set y [lindex $m6 [expr {$i / 2}]]
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {$edge_x / $dbu}] [expr {$y / double($dbu)}]] \
            -pin_size {0.2 0.032} -force_to_die_boundary
        incr i
    }
}

# pins on the north or south edge on M5, spread evenly over the span
proc edge_pins {names edge_y left right} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
    set step [expr {max(1, int(($right - $left) / ([llength $names] * $m5_pitch)))}]
    set used [expr {([llength $names] - 1) * $step * $m5_pitch}]
    set start [expr {($left + $right - $used) / 2}]
    set positions [track_positions M5 $start $step [llength $names] right]
    foreach name $names x $positions {
        place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] [expr {$edge_y / $dbu}]] \
            -pin_size {0.024 0.2} -force_to_die_boundary
    }
}

set margin [expr {round(1.0 * $dbu)}]

# descriptors, west edge inside the spine
# Ports 0 and 1 take the north half, nearest the north slices, and ports 3 and 2 the south
# half, so each west slice has its own port next to its pins.
set descriptors [ports desc0_valid desc0_data* desc1_valid desc1_data* desc3_valid desc3_data* desc2_valid desc2_data*]
side_pins $descriptors [$die xMin] [expr {$spine_top - $margin}] [expr {$spine_bottom + $margin}]

# class records, east edge inside the spine
set records [ports rec_valid rec_ready rec_data*]
side_pins $records [$die xMax] [expr {$spine_top - $margin}] [expr {$spine_bottom + $margin}]

# APB, clocks, resets and timestamp, north edge over the middle column
set north [ports apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_prdata* apb_pready apb_pslverr \
    presetn pclk clk rst_n timestamp*]
edge_pins $north [$die yMax] [expr {$middle_left + $margin}] [expr {$middle_right - $margin}]

# clock port over the middle of the column
# The clock trunk runs from here down the middle column to the spine, so the port is
# moved to the free M5 track nearest the column's centre, between two north pins.
set m5_pitch [[$tech findLayer M5] getPitch]
set taken {}
foreach name $north {
    if {$name ne "clk"} {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set centre [expr {($middle_left + $middle_right) / 2}]
set clock_x ""
foreach x [track_positions M5 [expr {$middle_left + $margin}] 1 \
        [expr {($middle_right - $middle_left - 2 * $margin) / $m5_pitch}] right] {
    set clear 1
    foreach other $taken {
        if {abs($other - $x) < 2 * $m5_pitch} {
            set clear 0
        }
    }
    if {$clear && ($clock_x eq "" || abs($x - $centre) < abs($clock_x - $centre))} {
        set clock_x $x
    }
}
if {$clock_x eq ""} {
    error "no free M5 track for the clock port over the middle column"
}
place_pin -pin_name clk -layer M5 -location [list [expr {$clock_x / double($dbu)}] [expr {[$die yMax] / $dbu}]] \
    -pin_size {0.024 0.2} -force_to_die_boundary

# scan, south edge over the middle column
set south [ports scan_en scan_in* scan_out*]
edge_pins $south [$die yMin] [expr {$middle_left + $margin}] [expr {$middle_right - $margin}]

set unplaced 0
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] eq "SIGNAL" && (![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE")} {
        puts "unplaced port [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced ports have no place"
}
