# Slew ECO with routing on the routed top, a step of its final stage (mk/top.mk), run
# through the flow's "make run" after the threshold-voltage ECO and its final report. Each
# net with a cell pin within ECO_SLEW_MARGIN of ECO_SLEW_LIMIT on that extraction gets a
# buffer halfway to its farthest load, which then drives the loads in the far half; the
# new cells alone are legalized, the touched nets routed again, and the fill put back. It
# writes 6_1_fill.odb and .sdc, from which the flow's do-6_report makes the final views,
# and the number of buffers to eco_slew.buffers; with no pin within the margin it writes
# 0 there and leaves the database alone.
#
# The detailed route can stop on an untouched pin without an access point (DRT-1231):
# it did on two scan-enable pins in run top-e12. ECO_RIPUP_FILE names such pins, one a
# line as the router prints them, and their nets are routed again too; the stage runs
# this script again with the pins of each failed attempt added.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(HFC_DERATE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(ECO_SLEW_LIMIT) - $::env(ECO_SLEW_MARGIN)}]

source [file join [file dirname [info script]] slew_violators.tcl]

set violators [slew_violators $limit]
puts "eco_slew: [llength $violators] cell pins over [format %.0f $limit] ps: $violators"
set count_file [file join $::env(RESULTS_DIR) eco_slew.buffers]
file delete $count_file
if {[llength $violators] == 0} {
    set channel [open $count_file w]
    puts $channel 0
    close $channel
    puts "eco_slew: nothing to do, the database is left alone"
    exit
}
remove_fillers
set insts_before [dict create]
foreach inst [$block getInsts] { dict set insts_before [$inst getName] 1 }
global_route -start_incremental

set touched {}
set index 0
set done [dict create]
foreach item $violators {
    lassign $item name slew
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {$iterm eq "NULL"} { set iterm [$block findITerm $name] }
    if {$iterm eq "NULL"} { error "eco_slew: no pin $name" }
    set net [$iterm getNet]
    if {[dict exists $done [$net getName]]} continue
    dict set done [$net getName] 1
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] ok dx dy
    set far 0
    set loads {}
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        lassign [$it getAvgXY] ok x y
        set d [expr {abs($x - $dx) + abs($y - $dy)}]
        lappend loads [list $it $x $y $d]
        set far [expr {max($far, $d)}]
    }
    # loads in the far half go behind the new buffer, placed halfway to the farthest
    set moved {}
    foreach l $loads {
        lassign $l it x y d
        if {$d > $far / 2} {
            lappend moved [list $it $x $y]
        }
    }
    lassign [lindex [lsort -real -decreasing -index 3 $loads] 0] fit fx fy
    set mx [expr {($dx + $fx) / 2.0 / $dbu}]
    set my [expr {($dy + $fy) / 2.0 / $dbu}]
    set pins {}
    foreach m $moved {
        set it [lindex $m 0]
        lappend pins [get_pins [string map {\\[ [ \\] ]} [[$it getInst] getName]]/[[$it getMTerm] getName]]
    }
    set master [[[$driver getInst] getMaster] getName]
    # a BUFx4f of the driver's flavour; an L one where the driver is no standard cell (a
    # slice's output drove such a net in run top-e15, and the slice's own name was taken)
    if {![regsub {^[A-Z0-9a-z]+x[0-9]+f?_(ASAP7_75t_(R|L|SL))$} $master {BUFx4f_\1} buffer]
            || [$db findMaster $buffer] eq "NULL"} {
        set buffer BUFx4f_ASAP7_75t_L
    }
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $mx $my] \
        -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
    puts [format "eco_slew: %s %.1f ps, %s at (%.1f, %.1f) drives %d of %d loads" $name $slew $buffer $mx $my [llength $pins] [llength $loads]]
    lappend touched $net
    incr index
}

# only the new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $insts_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

foreach inst [$block getInsts] {
    if {![dict exists $insts_before [$inst getName]]} {
        foreach it [$inst getITerms] {
            set n [$it getNet]
            if {$n ne "NULL" && ![$n isSpecial] && [lsearch -exact $touched $n] < 0} { lappend touched $n }
        }
    }
}
# nets of pins that the router found without an access point in an earlier attempt
if {[info exists ::env(ECO_RIPUP_FILE)] && $::env(ECO_RIPUP_FILE) ne ""} {
    set channel [open $::env(ECO_RIPUP_FILE)]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    foreach name $names {
        set name [string trim $name]
        if {$name eq ""} continue
        # as the router prints it (brackets escaped), or plain
        set it [$block findITerm $name]
        if {$it eq "NULL"} { set it [$block findITerm [string map {[ \\[ ] \\]} $name]] }
        if {$it eq "NULL"} { error "eco_slew: no pin $name" }
        set n [$it getNet]
        if {$n eq "NULL"} { error "eco_slew: pin $name has no net" }
        if {[lsearch -exact $touched $n] < 0} { lappend touched $n }
        puts "eco_slew: [$n getName] ([llength [$n getITerms]] pins) routed again for $name"
    }
}
foreach n $touched {
    if {[$n getWire] ne "NULL"} { odb::dbWire_destroy [$n getWire] }
}
puts "eco_slew: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set channel [open $count_file w]
puts $channel $index
close $channel
