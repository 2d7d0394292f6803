source [file join $::env(TOP_FLOW_DIR) slice_master.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

# places the lower-left corner of the oriented outline and fixes it
proc put {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# slices
set slice_master [slice_master]
set slices [instances_of $block [$slice_master getName]]
if {[llength $slices] != 4} {
    error "expected four [$slice_master getName] instances, found [llength $slices]"
}
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Slices are placed from the core's lower-left corner, because the core's upper and
# right edges are rounded to whole rows and sites.
set middle_width [expr {round($::env(TOP_MIDDLE_WIDTH) * $dbu)}]
set spine_height [expr {round($::env(TOP_SPINE_HEIGHT) * $dbu)}]
set west [$core xMin]
set east [expr {$west + $slice_width + $middle_width}]
set south [$core yMin]
set north [expr {$south + $slice_height + $spine_height}]
lassign $slices slice0 slice1 slice2 slice3
put $slice0 $west $north R0
put $slice1 $east $north R0
put $slice2 $west $south MX
put $slice3 $east $south MX

set spine_bottom [expr {$south + $slice_height}]
set spine_top $north
set middle_left [expr {$west + $slice_width}]
set middle_right $east

# Macro pins lie on M4 tracks only when the macro's y is a multiple of the M4 pitch.
set m4_pitch [[[$block getTech] findLayer M4] getPitch]
set above_spine [expr {int(ceil(double($spine_top) / $m4_pitch)) * $m4_pitch}]
set below_spine [expr {int(floor(double($spine_bottom) / $m4_pitch)) * $m4_pitch}]

# table ways and tree memories
# The two ways of each pair face each other across the table channel, west way MY and
# east way R0, one pair above the spine and one below. East of them, two stacked pairs of
# tree memories face each other across the forest channel. The group is centred in the
# middle column with up to 10 um of logic between the ways and the trees.
set ways [instances_of $block fakeram7_256x256]
if {[llength $ways] != 4} {
    error "expected four fakeram7_256x256 ways, found [llength $ways]"
}
set trees [instances_of $block fakeram7_256x32]
if {[llength $trees] != 8} {
    error "expected eight fakeram7_256x32 tree memories, found [llength $trees]"
}
set table_channel [expr {round(18.0 * $dbu)}]
set forest_channel [expr {round(10.0 * $dbu)}]
set way_width [[[lindex $ways 0] getMaster] getWidth]
set way_height [[[lindex $ways 0] getMaster] getHeight]
set tree_width [[[lindex $trees 0] getMaster] getWidth]
set tree_height [[[lindex $trees 0] getMaster] getHeight]
set packed [expr {2 * $way_width + $table_channel + 2 * $tree_width + $forest_channel}]
if {$packed > $middle_width} {
    error "middle column too narrow for the ways and the trees"
}
set table_to_forest [expr {min(round(10.0 * $dbu), $middle_width - $packed)}]
set group_left [expr {$middle_left + ($middle_width - $packed - $table_to_forest) / 2}]

set way_west $group_left
set way_east [expr {$way_west + $way_width + $table_channel}]
lassign $ways way0 way1 way2 way3
put $way0 $way_west $above_spine MY
put $way1 $way_east $above_spine R0
put $way2 $way_west [expr {$below_spine - $way_height}] MY
put $way3 $way_east [expr {$below_spine - $way_height}] R0

# A tree memory's lowest pin sits 0.048 um above its edge, so the outer row stands six
# M4 pitches off the inner one; abutting, the pins' access broke M4 spacing against the
# other memory's obstruction (four violations in run top-r5).
set tree_gap [expr {6 * $m4_pitch}]
set tree_west [expr {$way_east + $way_width + $table_to_forest}]
set tree_east [expr {$tree_west + $tree_width + $forest_channel}]
foreach {inst row side} [list \
        [lindex $trees 0] 0 west [lindex $trees 1] 0 east \
        [lindex $trees 2] 1 west [lindex $trees 3] 1 east \
        [lindex $trees 4] 0 west [lindex $trees 5] 0 east \
        [lindex $trees 6] 1 west [lindex $trees 7] 1 east] {
    set x [expr {$side eq "west" ? $tree_west : $tree_east}]
    set orient [expr {$side eq "west" ? "MY" : "R0"}]
    if {[lsearch [lrange $trees 0 3] $inst] >= 0} {
        set y [expr {$above_spine + $row * ($tree_height + $tree_gap)}]
    } else {
        set y [expr {$below_spine - ($row + 1) * $tree_height - $row * $tree_gap}]
    }
    put $inst $x $y $orient
}

foreach inst [concat $slices $ways $trees] {
    set box [$inst getBBox]
    puts [format "placed %-28s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
