# The slice is the one block macro with a promotion port, which no SRAM has, so the
# scripts hold whatever name its abstract gives it.
proc slice_master {} {
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] && [$master findMTerm promo_valid] ne "NULL"} {
                lappend found $master
            }
        }
    }
    if {[llength $found] != 1} {
        error "expected one block macro with a promo_valid pin, found [llength $found]"
    }
    return [lindex $found 0]
}
