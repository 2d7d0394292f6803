# One corner a session: with both loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses.
set corner $::env(MODEL_CORNER)
set suffix [dict get {slow ss fast ff} $corner]
set out $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DATABASE)

# slice model without its clock tree paths
# OpenSTA picks the earliest and latest clock sink by the arrival at the pin plus a
# macro's own clock tree path, but the model takes the arrival at the pin alone. At FF
# the slices' pins then lose the earliest sink to an SRAM pin 115 ps later. The slice's
# model is read here without those two groups, so every sink counts from its pin, and
# the slice's own insertion stays inside its arcs as before.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {![string match hfc_slice_*.lib [file tail $lib]]} {
        read_liberty $lib
        continue
    }
    set file [open $lib]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set group {}
    set depth 0
    set dropped 0
    foreach line $lines {
        if {$depth == 0} {
            if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
                lappend kept $line
                continue
            }
            set group {}
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $group "\n"]]} {
                incr dropped
            } else {
                lappend kept {*}$group
            }
        }
    }
    if {$dropped != 2} {
        error "top_timing_model: $lib holds $dropped clock tree path groups, 2 expected"
    }
    set plain $::env(RESULTS_DIR)/[file tail $lib]
    set file [open $plain w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    read_liberty $plain
}
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# The functional constraints set a driving cell on every input, and write_timing_model
# would count its delay into every arc, so set_driving_cell is skipped while they are read.
rename set_driving_cell held_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HFC_CONSTRAINTS)/hfc_top.func.sdc
rename set_driving_cell {}
rename held_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name hfc_top_$suffix -cell_name hfc_top $out/hfc_top_$suffix.lib

# mean clock arrival at the registers, the reference of every port budget
set clocks [open $out/hfc_top_$suffix.clocks w]
foreach clock {clk pclk} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0} {
        error "top_timing_model: no propagated arrival of $clock at any register"
    }
    puts $clocks [format "%-5s %s mean arrival %.1f ps, from the pin without a driver" \
        $clock [string toupper $suffix] $mean]
}
close $clocks

# the abstract once, with the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/hfc_top.lef

    # supply pins on M9
    # The abstract gives the whole grid, rails and vias included, as the supply pins (about
    # 20 MB). Only the M9 straps, which the bumps land on, are kept as pins, and the layers
    # below stay covered by the obstructions.
    set lef [open $out/hfc_top.lef]
    set lines [split [read $lef] "\n"]
    close $lef
    set kept {}
    set pin ""
    set layer ""
    set via ""
    foreach line $lines {
        if {$via ne ""} {
            if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $via} {
                set via ""
            }
            continue
        }
        if {[regexp {^VIA\s+(\S+)} $line -> via]} {
            continue
        }
        if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^\s+END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
        if {$pin in {VDD VSS}} {
            if {[regexp {^\s+LAYER\s+(\S+)} $line -> layer] && ($layer ne "M9" || [info exists written($pin)])} {
                continue
            }
            if {$layer eq "M9" && [regexp {^\s+LAYER} $line]} {
                set written($pin) 1
            }
            if {[regexp {^\s+(RECT|POLYGON|VIA)\s} $line -> shape] && ($layer ne "M9" || $shape eq "VIA")} {
                continue
            }
        } elseif {[regexp {^\s+VIA\s} $line]} {
            error "top_timing_model: the signal pin $pin uses a via, whose definition is left out"
        }
        lappend kept $line
    }
    foreach pin {VDD VSS} {
        if {![info exists written($pin)]} {
            error "top_timing_model: no M9 shape in the supply pin $pin"
        }
    }
    set lef [open $out/hfc_top.lef w]
    puts -nonewline $lef [join $kept "\n"]
    close $lef
}
