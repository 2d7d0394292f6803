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
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Bank pins lie on M4 tracks only when the bank's y is a multiple of the M4 pitch.
set m4_pitch [[[$block getTech] findLayer M4] getPitch]

# The count-min rows feed the minimum and the promotion record, which leave at the
# pin edge, while the reversible-sketch rows end in their banks and are read only over
# cfg. So the count-min pairs form the near tier and the reversible-sketch pairs the far
# tier along the north edge. The two banks of a pair face each other across the row's
# update channel (left MY, right R0), and neighbouring pairs abut back to back.
# A row's valid map and update pipeline (about 970 flip-flops) do not fit a 10 um
# channel, so the near tier's spare width goes into its channels, which every pair takes
# alike. The far pairs stand over the outer near pairs, so that their channels
# continue each other and the middle channel opens into the free band between them.
set count_min_pairs [expr {[llength $count_min] / 2}]
set edge [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set spare [expr {[$core dx] - 2 * $edge - 2 * $count_min_pairs * $bank_width}]
set channel [expr {($spare / $count_min_pairs / $site_width) * $site_width}]
if {$channel < round(10.0 * $dbu)} {
    error "the near tier leaves [expr {$channel / double($dbu)}] um a channel, 10 um wanted"
}
set pair_width [expr {2 * $bank_width + $channel}]
set tier_width [expr {$count_min_pairs * $pair_width}]
set tier_left [expr {[$core xMin] + (([$core dx] - $tier_width) / 2 / $site_width) * $site_width}]
set near_x {}
for {set pair 0} {$pair < $count_min_pairs} {incr pair} {
    lappend near_x [expr {$tier_left + $pair * $pair_width}]
}
set far_x [list [lindex $near_x 0] [lindex $near_x end]]

# far tier
set far_y [expr {(([$core yMax] - $bank_height) / $m4_pitch) * $m4_pitch}]
foreach {left right} $reversible x $far_x {
    put $left $x $far_y MY
    put $right [expr {$x + $bank_width + $channel}] $far_y R0
}

# near tier
# The far banks' lowest pins (rd_out[0]) sit 0.048 um above their bottom edge, so with
# the tiers abutting, the pin's M4 access lay within spacing of the near bank's
# obstruction (four M4 spacing violations left by detailed routing in run slice-r7).
# The near tier stands six M4 pitches lower.
set tier_gap [expr {6 * $m4_pitch}]
set near_y [expr {$far_y - $bank_height - $tier_gap}]
foreach {left right} $count_min x $near_x {
    put $left $x $near_y MY
    put $right [expr {$x + $bank_width + $channel}] $near_y R0
}

puts [format "update channels %.3f um, pairs %.3f um" [expr {$channel / double($dbu)}] [expr {$pair_width / double($dbu)}]]
foreach inst [concat $count_min $reversible] {
    set box [$inst getBBox]
    puts [format "placed %-36s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
