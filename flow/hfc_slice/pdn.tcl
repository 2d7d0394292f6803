set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the slice's supply pins. Their 4.032 um pitch divides the top's
# 8.064 um M7/M8 pitch. VDD straps are centred on the odd half pitches and VSS straps on
# the whole pitches, counted from the die's south edge, and the die is a whole number of
# pitches tall, so the pattern maps onto itself under MX and every slice instance meets
# the same grid. pdngen counts the offset to a strap's centre from the core's edge.
set strap_pitch 4.032
set m6_width 0.288
set m5_width 0.120
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m6_offset [expr {$strap_pitch / 2 - $core_bottom}]
# The M5 straps sit 0.432 um (three M5 tracks) east of the half pitch. On the half
# pitch, the VSS strap of the west count-min row's update channel fell 0.9 um from the
# bank's edge, outside the rows, which start at the 1.08 um halo: that channel's VSS
# rails had one column of vias for 10 um, and a clock buffer at their dead end drew the
# slice's worst drop (run slice-r10, VSS 1.310% at peak). With the offset, the rails of
# every channel cross two straps of each supply.
set m5_shift 0.432
set m5_offset [expr {$strap_pitch / 2 + $m5_shift - $core_left}]

# core grid
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width $m5_width -spacing [expr {$strap_pitch / 2 - $m5_width}] \
    -pitch $strap_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid slice -layer M6 -width $m6_width -spacing [expr {$strap_pitch / 2 - $m6_width}] \
    -pitch $strap_pitch -offset $m6_offset -starts_with POWER
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# banks
# The banks' supply pins are M4 rails across the macro, taken up by the M5 straps
# that pass over them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}
