set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "no design loaded: run with -db PLACED.odb"
}
if {![info exists ::env(FLOW_CONFIG)] || ![file readable $::env(FLOW_CONFIG)]} {
    error "FLOW_CONFIG must name the level's config.mk"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc judge {passed item detail} {
    if {$passed} {
        puts "pass  $item: $detail"
    } else {
        puts "FAIL  $item: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [format %.3f [expr {$value / $::dbu}]]
}

# flow settings, the platform's where the level sets none
set settings [dict create]
foreach file [list $::env(FLOW_CONFIG) [file join $::env(FLOW_HOME) platforms asap7 config.mk]] {
    set config [open $file]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^export\s+([A-Z0-9_]+)\s*\??=\s*(.*)$} $line -> name value] && ![dict exists $settings $name]} {
            dict set settings $name [string trim $value]
        }
    }
    close $config
}
foreach name {DESIGN_NAME MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name]} {
        error "$name is not set in $::env(FLOW_CONFIG)"
    }
}
set level [dict get $settings DESIGN_NAME]
if {$level ni {hfc_slice hfc_top} || [$block getName] ne $level} {
    error "the database holds [$block getName], and $::env(FLOW_CONFIG) names $level"
}
set top_layer [dict get {hfc_slice M6 hfc_top M7} $level]
set ::env(MACRO_ROWS_HALO_X) [dict get $settings MACRO_ROWS_HALO_X]
set ::env(MACRO_ROWS_HALO_Y) [dict get $settings MACRO_ROWS_HALO_Y]
judge [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] "routing layers" \
    "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], $top_layer wanted"
judge [expr {[dict get $settings MACRO_ROWS_HALO_X] >= 1.0 && [dict get $settings MACRO_ROWS_HALO_Y] >= 1.0}] "halo setting" \
    "[dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um, at least 1 um wanted"

# slices, by their promotion port
source [file join [file dirname [info script]] ../flow/hfc_top/slice_master.tcl]
set slices {}
if {$level eq "hfc_top"} {
    set slice_name [[slice_master] getName]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $slice_name} {
            lappend slices $inst
        }
    }
}

# outline
# The slice's die is the one in its settings. The top's follows the slice, so its rule
# is held: spine and middle column cross in at least the release's 64.512 x 141.984 um,
# the column is at least 115 um wide and the die within 2% of 1.2:1.
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
if {$level eq "hfc_slice"} {
    set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    set wanted_outline {}
    foreach value [dict get $settings DIE_AREA] {
        lappend wanted_outline [format %.3f $value]
    }
    judge [expr {$outline eq $wanted_outline}] "outline" "die $outline, DIE_AREA $wanted_outline"
} else {
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set sides [dict create north {} south {} west {} east {}]
    foreach inst $slices {
        set box [$inst getBBox]
        set north [expr {[$box yMin] >= $centre_y}]
        dict lappend sides [expr {$north ? "north" : "south"}] $box
        dict lappend sides [expr {[$box xMin] >= $centre_x ? "east" : "west"}] $box
        set wanted [expr {$north ? "R0" : "MX"}]
        judge [expr {[$inst getOrient] eq $wanted}] "slice orientation [$inst getName]" \
            "[$inst getOrient], $wanted wanted so that its pins face the spine"
    }
    judge [expr {[llength $slices] == 4 && [llength [dict get $sides north]] == 2 && [llength [dict get $sides west]] == 2}] \
        "slices" "[llength $slices] found, two a side wanted"
    if {[llength $slices] == 4} {
        set spine 1e9
        foreach upper [dict get $sides north] {
            foreach lower [dict get $sides south] {
                set spine [expr {min($spine, ([$upper yMin] - [$lower yMax]) / $dbu)}]
            }
        }
        set middle 1e9
        foreach right [dict get $sides east] {
            foreach left [dict get $sides west] {
                set middle [expr {min($middle, ([$right xMin] - [$left xMax]) / $dbu)}]
            }
        }
        set crossing [expr {$spine * $middle}]
        judge [expr {$crossing > 64.512 * 141.984 - 0.01}] "crossing" \
            [format "spine %.3f x middle column %.3f um = %.0f um2, at least %.0f um2 wanted" $spine $middle $crossing [expr {64.512 * 141.984}]]
        judge [expr {$middle >= 115.0 && $spine >= 64.0}] "bands" \
            [format "middle column %.3f um, at least 115 wanted; spine %.3f um, at least 64 wanted" $middle $spine]

        # table state
        # Its registers lie wholly inside the crossing, the area that the crossing rule
        # keeps for them.
        set left [tcl::mathfunc::max {*}[lmap box [dict get $sides west] {$box xMax}]]
        set right [tcl::mathfunc::min {*}[lmap box [dict get $sides east] {$box xMin}]]
        set bottom [tcl::mathfunc::max {*}[lmap box [dict get $sides south] {$box yMax}]]
        set top [tcl::mathfunc::min {*}[lmap box [dict get $sides north] {$box yMin}]]
        set state_registers 0
        set outside 0
        set farthest 0
        foreach inst [$block getInsts] {
            if {![string match u_table.u_state.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
                continue
            }
            incr state_registers
            set box [$inst getBBox]
            set distance [expr {max(0, $left - [$box xMin], [$box xMax] - $right, $bottom - [$box yMin], [$box yMax] - $top)}]
            if {$distance > 0} {
                incr outside
                set farthest [expr {max($farthest, $distance)}]
            }
        }
        judge [expr {$state_registers > 0 && !$outside}] "table state" \
            [format "%d of %d u_table.u_state registers outside the crossing, up to %s um" $outside $state_registers [um $farthest]]
    }
    set ratio [expr {$die_width / $die_height}]
    judge [expr {abs($ratio / 1.2 - 1) <= 0.02}] "aspect" \
        [format "die %.3f x %.3f um, %.3f:1, within 2%% of 1.2:1 wanted" $die_width $die_height $ratio]
}

# utilization and threshold voltages
# The slice is held to 56%; the top's figure is reported.
source [file join [file dirname [info script]] utilization.tcl]
set measured [dict get $utilization utilization_pct]
if {$level eq "hfc_slice"} {
    judge [expr {abs($measured - 56.0) <= 3.0}] "utilization" [format "%.1f%%, 56%% +/- 3 wanted" $measured]
}
source [file join [file dirname [info script]] slvt_share.tcl]
judge [expr {$slvt_share <= 28.0}] "slvt share" [format "%.1f%%, at most 28%% wanted" $slvt_share]

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
judge [expr {[llength $macros] > 0}] "macros" "[llength $macros] found"
set m4_pitch [[[$block getTech] findLayer M4] getPitch]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        judge [expr {$orient in {R0 MY}}] "orientation $name" "$orient, R0 or MY wanted"
        judge [expr {[$box yMin] % $m4_pitch == 0}] "M4 tracks $name" "y [um [$box yMin]] on the 0.048 um pitch"
    }
    judge [expr {$status in {FIRM LOCKED COVER}}] "fixed $name" $status
    judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "inside core $name" "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            judge 0 "macro overlap" "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
        }
    }
}

# keep-outs
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
            incr intruders
            break
        }
    }
}
judge [expr {$unplaced == 0}] "placed" "$unplaced cells without a place"
judge [expr {$intruders == 0}] "keep-outs" "$intruders cells inside a macro or its halo"

# pins
# Every slice pin is on the south edge, on M3 or M5. At the top, descriptors enter on
# the west edge and class records leave on the east, both on M4 and M6, and APB, clocks,
# resets and timestamp sit on the north edge and scan on the south, on M5.
proc pin_side {name} {
    if {$::level eq "hfc_slice"} {
        return {south {M3 M5}}
    }
    foreach {pattern side layers} {
        desc* west {M4 M6}
        rec_* east {M4 M6}
        apb_* north M5 presetn north M5 pclk north M5 clk north M5 rst_n north M5 timestamp* north M5
        scan_* south M5
    } {
        if {[string match $pattern $name]} {
            return [list $side $layers]
        }
    }
    return {none {}}
}

set off_edge {}
set wrong_layer {}
set supply_pins 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply} {
        incr supply_pins
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {$level eq "hfc_slice" && [[$shape getTechLayer] getName] ne "M6"} {
                    lappend wrong_layer "$name on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    lassign [pin_side $name] side layers
    if {![llength [$bterm getBPins]]} {
        lappend off_edge $name
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set edge [dict get [dict create \
                south [expr {[$shape yMin] == [$die yMin]}] north [expr {[$shape yMax] == [$die yMax]}] \
                west [expr {[$shape xMin] == [$die xMin]}] east [expr {[$shape xMax] == [$die xMax]}] none 0] $side]
            if {!$edge} {
                lappend off_edge $name
            }
            if {[[$shape getTechLayer] getName] ni $layers} {
                lappend wrong_layer "$name on [[$shape getTechLayer] getName]"
            }
        }
    }
}
judge [expr {[llength $off_edge] == 0}] "pin sides" "$signal_pins signal pins, [llength $off_edge] off their edge [lrange $off_edge 0 4]"
judge [expr {[llength $wrong_layer] == 0}] "pin layers" "[llength $wrong_layer] on another layer [lrange $wrong_layer 0 4]"
if {$level eq "hfc_slice"} {
    judge [expr {$supply_pins == 2}] "supply pins" "$supply_pins supply ports, VDD and VSS wanted"
}

# supply
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
judge [expr {$floating == 0}] "supply connections" "$floating supply pins of cells or macros on no net"

# Supply metal stays at M6 in the slice, and reaches M9 at the top, where M8 and M9
# carry power only.
set top_supply_layer [dict get {hfc_slice M6 hfc_top M9} $level]
set top_layer_number [[[$block getTech] findLayer $top_supply_layer] getRoutingLevel]
set above 0
set layers_used [dict create VDD {} VSS {}]
set m6_straps [dict create VDD {} VSS {}]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_layer_number} {
                incr above
            }
            if {[dict exists $layers_used [$net getName]] && [$layer getName] ni [dict get $layers_used [$net getName]]} {
                dict lappend layers_used [$net getName] [$layer getName]
            }
            if {[$layer getName] eq "M6" && [dict exists $m6_straps [$net getName]]} {
                dict lappend m6_straps [$net getName] [expr {[$shape yMin] + [$shape yMax]}]
            }
        }
    }
}
judge [expr {$above == 0}] "supply layers" "$above supply shapes above $top_supply_layer"
foreach net {VDD VSS} {
    judge [expr {$top_supply_layer in [dict get $layers_used $net]}] "$net straps" \
        "on [lsort [dict get $layers_used $net]], $top_supply_layer wanted"
}

# The top places slices 2 and 3 MX, so each rail's M6 straps must map onto themselves.
if {$level eq "hfc_slice"} {
    foreach net {VDD VSS} {
        set centres [lsort -integer -unique [dict get $m6_straps $net]]
        set mirrored {}
        foreach twice $centres {
            lappend mirrored [expr {2 * [$die yMax] - $twice}]
        }
        judge [expr {[llength $centres] > 0 && $centres eq [lsort -integer $mirrored]}] "M6 $net under MX" \
            "[llength $centres] straps, pattern [expr {$centres eq [lsort -integer $mirrored] ? {symmetric} : {not symmetric}}]"
    }
}

# scan chains
# Repair may have put buffers on a chain's wires, so each step looks through repeaters.
proc repeated_nets {net} {
    set found [list $net]
    for {set i 0} {$i < [llength $found]} {incr i} {
        foreach iterm [[lindex $found $i] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                continue
            }
            foreach pin [$load getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ni $found} {
                    lappend found [$pin getNet]
                }
            }
        }
    }
    return $found
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set chain_count 0
set chained 0
set broken {}
while {[set scan_in [$block findBTerm "scan_in\[$chain_count\]"]] ne "NULL"} {
    set nets [repeated_nets [$scan_in getNet]]
    set length 0
    set seen [dict create]
    while {1} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                    lappend next [list $inst QN]
                } elseif {$inst in $slices && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
                    lappend next [list $inst "scan_out\[$bit\]"]
                }
            }
        }
        if {[llength $next] != 1} {
            if {[llength $next] > 1} {
                lappend broken "chain $chain_count forks after $length flops"
            }
            break
        }
        lassign [lindex $next 0] inst output
        if {[dict exists $seen [$inst getName]/$output]} {
            lappend broken "chain $chain_count loops"
            break
        }
        dict set seen [$inst getName]/$output 1
        if {$output eq "QN"} {
            incr length
        }
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $chain_count ends in an open [$inst getName]/$output"
            break
        }
        set nets [repeated_nets $net]
    }
    set scan_out [$block findBTerm "scan_out\[$chain_count\]"]
    if {$scan_out eq "NULL" || [$scan_out getNet] ni $nets} {
        lappend broken "chain $chain_count does not reach scan_out\[$chain_count\]"
    }
    incr chained $length
    incr chain_count
}
# Chains 0 to 31 of the top pass through the slices, eight a slice.
set chains_wanted [dict get {hfc_slice 8 hfc_top 40} $level]
judge [expr {$chain_count == $chains_wanted}] "chain count" "$chain_count scan_in ports, $chains_wanted wanted"
judge [expr {[llength $broken] == 0 && $chained == [llength $flops]}] "chains" \
    "$chained of [llength $flops] scan flops on chains [lrange $broken 0 3]"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
