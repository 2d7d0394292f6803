set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc banks_matching {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

# x and y of the lower-left corner of the oriented outline, in database units
proc put {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set count_min [banks_matching $block $::env(SLICE_COUNT_MIN_BANKS)]
set reversible [banks_matching $block $::env(SLICE_REVERSIBLE_BANKS)]
if {[llength $count_min] % 2 != 0 || [llength $count_min] < 4 || [llength $reversible] != 4} {
    error "expected 4 to 8 count-min banks and 4 reversible-sketch banks, found [llength $count_min] and [llength $reversible]"
}

set bank_width [[[lindex $count_min 0] getMaster] getWidth]
set bank_height [[[lindex $count_min 0] getMaster] getHeight]
set channel [expr {round(10.0 * $dbu)}]
set pair_width [expr {2 * $bank_width + $channel}]

# Bank pins lie on M4 tracks only when the bank's y is a multiple of the M4 pitch.
set m4_pitch [[[$block getTech] findLayer M4] getPitch]

# The count-min rows feed the minimum and the promotion record, which leave at the
# pin edge, while the reversible-sketch rows end in their banks and are read only over
# cfg. So the count-min pairs form the near tier and the reversible-sketch pairs the far
# tier along the north edge, both centred, and each tier's pairs abut back to back with
# their two banks facing across the row's update channel (left MY, right R0).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc tier_left {core pairs pair_width site_width} {
    set width [expr {$pairs * $pair_width}]
    return [expr {[$core xMin] + (([$core dx] - $width) / 2 / $site_width) * $site_width}]
}

# far tier
set far_y [expr {(([$core yMax] - $bank_height) / $m4_pitch) * $m4_pitch}]
set left_x [tier_left $core [expr {[llength $reversible] / 2}] $pair_width $site_width]
foreach {left right} $reversible {
    put $left $left_x $far_y MY
    put $right [expr {$left_x + $bank_width + $channel}] $far_y R0
    set left_x [expr {$left_x + $pair_width}]
}

# near tier
# The far banks' lowest pins (rd_out[0]) sit 0.048 um above their bottom edge, so with
# the tiers abutting, the pin's M4 access lay within spacing of the near bank's
# obstruction (four M4 spacing violations left by detailed routing in run slice-r7).
# The near tier stands six M4 pitches lower.
set tier_gap [expr {6 * $m4_pitch}]
set near_y [expr {$far_y - $bank_height - $tier_gap}]
set left_x [tier_left $core [expr {[llength $count_min] / 2}] $pair_width $site_width]
foreach {left right} $count_min {
    put $left $left_x $near_y MY
    put $right [expr {$left_x + $bank_width + $channel}] $near_y R0
    set left_x [expr {$left_x + $pair_width}]
}

foreach inst [concat $count_min $reversible] {
    set box [$inst getBBox]
    puts [format "placed %-36s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
