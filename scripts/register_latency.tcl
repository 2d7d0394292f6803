# Clock latency of every register of the top on clk at the slow corner, with the clock
# gate whose tree clocks it, on a stage's database with placement estimates and the
# func constraints. Writes one line per register: clock pin, gate (or "free" on the
# register tree, "other:NET" elsewhere) and latency in ps. Run through the flow's
# "run" target with TIMING_STAGE and LATENCY_OUT; scripts/latency_spread.py sums it up.
# LATENCY_SPEF reads a routed database's parasitics in place of the estimates, and
# LATENCY_CORNER (fast) and LATENCY_CLOCK (pclk) choose another corner and clock.
set corner [expr {[info exists ::env(LATENCY_CORNER)] ? $::env(LATENCY_CORNER) : "slow"}]
set measured [expr {[info exists ::env(LATENCY_CLOCK)] ? $::env(LATENCY_CLOCK) : "clk"}]
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(HFC_CONSTRAINTS)/hfc_top.func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(LATENCY_SPEF)]} {
    read_spef $::env(LATENCY_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
proc hfc_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
set ::hfc_net_gate [dict create]
proc hfc_gate_of_net {net} {
    if {[dict exists $::hfc_net_gate [$net getName]]} { return [dict get $::hfc_net_gate [$net getName]] }
    set gate ""
    set driver [hfc_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set gate [hfc_gate_of_net [$input getNet]] }
        }
    }
    dict set ::hfc_net_gate [$net getName] $gate
    return $gate
}
set out [open $::env(LATENCY_OUT) w]
# the SRAMs and slices are no registers of the top
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne $measured} continue
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set latency [expr {[tcl::mathfunc::max {*}[dict values $corners]] * 1e12}]
        set gate [hfc_gate_of_net $net]
        if {$gate eq ""} { set gate [expr {[string match *_regs [$net getName]] ? "free" : "other:[$net getName]"}] }
        puts $out "[get_full_name $pin] $gate [format %.1f $latency]"
    }
}
close $out
