# Takes the tree's non-default rules off every clock net. In the top's spine the
# double-spaced clock nets of the table's set gates held global routing in overflow:
# the router dropped the rule one net per round of extra iterations and did not end.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "clock_ndr_off: rule taken off $ndr_nets nets"
