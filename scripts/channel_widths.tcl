# openroad -exit scripts/channel_widths.tcl, with CHANNEL_DATABASE, TOP_SPINE_HEIGHT and TOP_MIDDLE_WIDTH set
source [file join [file dirname [info script]] ../flow/hfc_top/slice_master.tcl]
read_db $::env(CHANNEL_DATABASE)
set block [ord::get_db_block]
set slice_name [[slice_master] getName]
set dbu [$block getDbUnitsPerMicron]
set spine_height [expr {round($::env(TOP_SPINE_HEIGHT) * $dbu)}]
set middle_width [expr {round($::env(TOP_MIDDLE_WIDTH) * $dbu)}]
set limit [expr {round(10.0 * $dbu)}]

set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
    }
    if {[$master getName] eq $slice_name} {
        lappend slices $inst
    }
}
if {[llength $slices] != 4} {
    error "expected four slices, found [llength $slices]"
}

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# A channel between two slices that face each other is plain where it is neither the
# spine nor the middle column, so the band's designed width is taken off the gap.
set rows {}
set failed 0
foreach first $slices {
    foreach second $slices {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$overlap_x > 0} {
            set gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
            lappend rows [list [$first getName] [$second getName] spine $gap [expr {$gap - $spine_height}]]
        } elseif {$overlap_y > 0} {
            set gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
            lappend rows [list [$first getName] [$second getName] "middle column" $gap [expr {$gap - $middle_width}]]
        }
    }
}
if {![llength $rows]} {
    error "no two slices face each other"
}

puts [format "%-26s %-26s %-18s %10s %10s" slice slice channel "gap um" "plain um"]
foreach row $rows {
    lassign $row first second kind gap plain
    set verdict ok
    if {$plain > $limit || $plain < 0} {
        set verdict FAIL
        set failed 1
    }
    puts [format "%-26s %-26s %-18s %10s %10s  %s" $first $second $kind [um $gap] [um $plain] $verdict]
}
if {$failed} {
    error "a plain channel between slices is wider than 10 um, or a slice reaches into the spine or the middle column"
}
puts "every plain channel between slices is at most 10 um"
