lassign $argv what slice

# The M7/M8 strap pitch is a whole multiple of 0.144 um, the common pitch of M3 and M5
# tracks, and the core inset also of the 0.054 um site, so slice pins land on the top's
# tracks wherever a slice sits.
set strap_pitch 8.064
set core_inset 2.16
set site_width 0.054
set row_height 0.27
# The table's set state (3,840 registers and their set multiplexers) sits where the
# spine crosses the middle column, between the four ways. With a 40 um spine it did
# not fit there and spread along the spine, so the spine is at least 64 um tall, and
# the crossing keeps at least the area in which it fitted, 64.512 x 141.984 um.
set spine_min_height 64.0
set middle_min_width 115.0
set crossing_min_area [expr {64.512 * 141.984}]

# slice size from its abstract, the one block macro there, or given as WIDTHxHEIGHT
if {![regexp {^([0-9.]+)x([0-9.]+)$} $slice -> slice_width slice_height]} {
    set lef [open $slice]
    set lines [split [read $lef] "\n"]
    close $lef
    set sizes {}
    set macro ""
    foreach line $lines {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set class ""
        } elseif {$macro ne "" && [regexp {^\s*CLASS\s+(\S+)} $line -> class]} {
        } elseif {$macro ne "" && $class eq "BLOCK" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            lappend sizes [list $width $height]
        } elseif {$macro ne "" && [regexp "^\\s*END\\s+$macro\\s*$" $line]} {
            set macro ""
        }
    }
    if {[llength $sizes] != 1} {
        error "expected one block macro in $slice, found [llength $sizes]"
    }
    lassign [lindex $sizes 0] slice_width slice_height
}

# The north slices sit a whole number of strap pitches above the south ones, and the
# east slices as far from the west ones, so every instance sees the same grid. The
# middle column takes the width that brings the die nearest 1.2:1, and at least what its
# macros need. Where spine and column cross in less than the set state's area, the spine
# grows by a pitch, which also widens the column at 1.2:1.
set aspect 1.2
set spine_height [expr {ceil($spine_min_height / $strap_pitch) * $strap_pitch}]
while {1} {
    set core_height [expr {ceil((2 * $slice_height + $spine_height) / $row_height) * $row_height}]
    set die_height [expr {$core_height + 2 * $core_inset}]
    set middle_width [expr {max($middle_min_width, $aspect * $die_height - 2 * $core_inset - 2 * $slice_width)}]
    set slice_step [expr {round(($slice_width + $middle_width) / $strap_pitch) * $strap_pitch}]
    if {$slice_step - $slice_width < $middle_min_width} {
        set slice_step [expr {$slice_step + $strap_pitch}]
    }
    set middle_width [expr {$slice_step - $slice_width}]
    if {$spine_height * $middle_width > $crossing_min_area - 0.01} {
        break
    }
    set spine_height [expr {$spine_height + $strap_pitch}]
}

# whole sites, the sliver left at the east edge
set core_width [expr {ceil((2 * $slice_width + $middle_width) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_inset}]

switch $what {
    die { puts [format "0 0 %.3f %.3f" $die_width $die_height] }
    core { puts [format "%.3f %.3f %.3f %.3f" $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]] }
    middle { puts [format "%.3f" $middle_width] }
    spine { puts [format "%.3f" $spine_height] }
    pitch { puts [format "%.3f" $strap_pitch] }
    default { error "usage: outline.tcl die|core|middle|spine|pitch SLICE_LEF|WIDTHxHEIGHT" }
}
