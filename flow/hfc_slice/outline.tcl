source [file join [file dirname [info script]] ../../scripts/utilization.tcl]
set top_outline [file join [file dirname [info script]] ../hfc_top/outline.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set inset_x [expr {([$die dx] - [$core dx]) / $dbu}]
set inset_y [expr {([$die dy] - [$core dy]) / $dbu}]
set strap_pitch 8.064
set width_step 0.432
set target 0.56

# The widest tier is the count-min pairs with 10 um channels, between two halos.
set bank_width 0
set count_min_banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $::env(SLICE_COUNT_MIN_BANKS) [$inst getName]]} {
        set bank_width [expr {[[$inst getMaster] getWidth] / $dbu}]
        incr count_min_banks
    }
}
if {!$count_min_banks} {
    error "no count-min banks match $::env(SLICE_COUNT_MIN_BANKS)"
}
set tier_width [expr {$count_min_banks * $bank_width + $count_min_banks / 2 * 10.0 + 2 * $::env(MACRO_ROWS_HALO_X)}]

# The banks block about the same area whatever the outline, so each height in whole
# strap pitches gets the width, in whole steps, that holds the cells at 56%. The top's
# outline follows from each, and the slice takes the one that gives the smallest die
# within 2% of 1.2:1.
set cell_area [dict get $utilization cell_area_um2]
set blocked [dict get $utilization blocked_area_um2]
puts [format "outline: %.0f um2 of cells and %.0f um2 blocked, %.0f um2 of core at 56%%" \
    $cell_area $blocked [expr {$cell_area / $target + $blocked}]]
puts [format "%8s %10s %10s %12s %10s %10s %20s %8s %12s" pitches height width utilization spine middle "top die" ratio "top um2"]
set best {}
foreach pitches {16 17 18 19 20} {
    set height [expr {$pitches * $strap_pitch}]
    set core_height [expr {$height - $inset_y}]
    set core_width [expr {($cell_area / $target + $blocked) / $core_height}]
    set width [expr {round(($core_width + $inset_x) / $width_step) * $width_step}]
    set free [expr {($width - $inset_x) * $core_height - $blocked}]
    set size [format "%.3fx%.3f" $width $height]
    lassign [exec tclsh $top_outline die $size] - - top_width top_height
    set spine [exec tclsh $top_outline spine $size]
    set middle [exec tclsh $top_outline middle $size]
    set top_area [expr {$top_width * $top_height}]
    set ratio [expr {$top_width / $top_height}]
    set note ""
    if {$width - $inset_x < $tier_width} {
        set note "count-min tier does not fit"
    } elseif {abs($ratio / 1.2 - 1) > 0.02} {
        set note "top not near 1.2:1"
    } elseif {![llength $best] || $top_area < [lindex $best 1]} {
        set best [list $size $top_area]
    }
    puts [format "%8d %10.3f %10.3f %11.1f%% %10s %10s %20s %8.3f %12.0f %s" $pitches $height $width \
        [expr {100.0 * $cell_area / $free}] $spine $middle "$top_width x $top_height" \
        $ratio $top_area $note]
}
if {![llength $best]} {
    error "no height gives a top near 1.2:1"
}
puts "outline: slice [lindex $best 0] um gives the smallest top near 1.2:1"
