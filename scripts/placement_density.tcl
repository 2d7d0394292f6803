# openroad -exit scripts/placement_density.tcl, with DENSITY_DATABASE set (a placed database)
read_db $::env(DENSITY_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set bin [expr {round(8.064 * $dbu)}]

# cells and macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
        lappend cells $inst
    }
}
if {![llength $cells]} {
    error "no placed cells in $::env(DENSITY_DATABASE)"
}

# overlap of two boxes given as {x0 y0 x1 y1}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# density map
# Each bin of one strap pitch square shows its cell area over the area that macros leave
# free, in tenths (9 for 90% or more, # where macros cover nine tenths of the bin).
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
array set used {}
array set blocked {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set used($row,$column) 0.0
        set x0 [expr {[$core xMin] + $column * $bin}]
        set y0 [expr {[$core yMin] + $row * $bin}]
        set box [list $x0 $y0 [expr {min($x0 + $bin, [$core xMax])}] [expr {min($y0 + $bin, [$core yMax])}]]
        set area($row,$column) [overlap $box $box]
        set blocked($row,$column) 0.0
        foreach macro $macros {
            set m [$macro getBBox]
            set blocked($row,$column) [expr {$blocked($row,$column) + [overlap $box [list [$m xMin] [$m yMin] [$m xMax] [$m yMax]]]}]
        }
    }
}
foreach inst $cells {
    set b [$inst getBBox]
    set column [expr {int(([$b xMin] + [$b xMax]) / 2 - [$core xMin]) / $bin}]
    set row [expr {int(([$b yMin] + [$b yMax]) / 2 - [$core yMin]) / $bin}]
    if {[info exists used($row,$column)]} {
        set used($row,$column) [expr {$used($row,$column) + double([$b getDX]) * [$b getDY]}]
    }
}
puts "density map, north at the top, bins of 8.064 um"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set free [expr {$area($row,$column) - $blocked($row,$column)}]
        if {$free < 0.1 * $area($row,$column)} {
            append line "#"
        } else {
            append line [expr {min(9, int(10 * $used($row,$column) / $free))}]
        }
    }
    puts [format "%8.3f  %s" [expr {([$core yMin] + $row * $bin) / $dbu}] $line]
}

# registers of each row by place
# A unit with two banks of its own has its channel between them. Its registers count
# as in the channel, beside its banks (in the pair's columns, above or below), or away.
set banks_of [dict create]
foreach macro $macros {
    if {[regexp {^([^.]+)\.} [$macro getName] -> unit]} {
        dict lappend banks_of $unit $macro
    }
}
puts [format "%-10s %10s %12s %14s %10s" unit registers "in channel" "beside banks" away]
foreach unit [lsort -dictionary [dict keys $banks_of]] {
    set boxes {}
    foreach macro [dict get $banks_of $unit] {
        lappend boxes [$macro getBBox]
    }
    if {[llength $boxes] != 2} {
        continue
    }
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] left right
    set channel_x0 [$left xMax]
    set channel_x1 [$right xMin]
    set pair_x0 [$left xMin]
    set pair_x1 [$right xMax]
    set y0 [$left yMin]
    set y1 [$left yMax]
    set counts [dict create channel 0 beside 0 away 0]
    foreach inst $cells {
        if {[string first "$unit." [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} {
            continue
        }
        set b [$inst getBBox]
        set x [expr {([$b xMin] + [$b xMax]) / 2}]
        set y [expr {([$b yMin] + [$b yMax]) / 2}]
        if {$x >= $channel_x0 && $x <= $channel_x1 && $y >= $y0 && $y <= $y1} {
            dict incr counts channel
        } elseif {$x >= $pair_x0 && $x <= $pair_x1} {
            dict incr counts beside
        } else {
            dict incr counts away
        }
    }
    set total [expr {[dict get $counts channel] + [dict get $counts beside] + [dict get $counts away]}]
    if {!$total} {
        error "no registers of $unit"
    }
    puts [format "%-10s %10d %11.1f%% %13.1f%% %9.1f%%" [string map {\\ ""} $unit] $total \
        [expr {100.0 * [dict get $counts channel] / $total}] [expr {100.0 * [dict get $counts beside] / $total}] \
        [expr {100.0 * [dict get $counts away] / $total}]]
}
