source [file join $::env(TOP_FLOW_DIR) slice_master.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_pitch $::env(TOP_STRAP_PITCH)

# rails and lower straps
# M5 and M6 stop at the slices' obstructions, so they cover the spine and the middle column.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# upper straps over the whole die
# Offsets name the centre of the first strap, a VSS one. M7 keeps the strap pitch, on
# which it crosses every slice's supply pins.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] -pitch $strap_pitch -offset 1.0

# About half of the top's drop lies in M8 and M9, so they take the deck's widest line
# (2.0 um) at the least spacing beside it (1.0 um), four pairs in three strap pitches.
set upper_width 2.0
set upper_pitch [expr {round($strap_pitch * 750) / 1000.0}]
set upper_spacing [expr {$upper_pitch / 2 - $upper_width}]

# The VSS straps on M7 end at the topmost VSS strap on M8. That strap ends 0.8 um over
# the upper slices, as the 1.6 um straps on the strap pitch did, so the M7 straps keep
# their ends and M8 and M9 can be changed on a routed database.
set slice_name [[slice_master] getName]
set slice_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_name} {
        set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    }
}
set core_bottom [[$block getCoreArea] yMin]
set top_vss_centre [expr {($slice_top - $core_bottom) / double($dbu) + 0.8 - $upper_width / 2}]
set m8_offset [expr {fmod($top_vss_centre, $upper_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Without the cut pitches the default via arrays break V6 and M9 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM macros
# Their supply pins are M4 bars across the whole macro, reached by M5 straps.
define_pdn_grid -macro -name sram -cells {fakeram7_256x256 fakeram7_256x32} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# slices
# A slice's supply pins are its M6 straps, and the top's M7 straps cross them.
define_pdn_grid -macro -name slice -cells $slice_name -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
