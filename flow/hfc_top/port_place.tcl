# descriptor registers at the west pins
# Global placement put port 3's register beside the east slice that it feeds through
# its relay, 290 um from its pins, and the clock-gate enable that takes desc3_valid
# straight then missed setup by up to 121 ps (runs top-t14, top-t15). Each cell of a
# port register, with the port's own reset copy and the gates ahead of its enable, is
# moved beside the pin that feeds it or the port's valid pin, as the floorplan intends.
# Moving the register alone left the enable's OR gate by the shared reset copy in the
# east, and the enable crossed the die twice (run top-t16).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round(3.0 * $dbu)}]
# Moved cells are dealt over eight columns 3 um apart. Stacked on one column beside
# the pins, 1,561 cells left the global route congested at the west end of the spine
# (run top-t18).
set column_step [expr {round(3.0 * $dbu)}]
set columns 8

proc hfc_feeding_pin {net} {
    foreach bterm [$net getBTerms] {
        if {[string match desc* [$bterm getName]]} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {![[$driver getMaster] isBlock] && [string match BUF* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                foreach bterm [[$input getNet] getBTerms] {
                    if {[string match desc* [$bterm getName]]} {
                        return $bterm
                    }
                }
            }
        }
    }
    return ""
}

proc hfc_pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a port's cells and its reset copy
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^u_port([0-3])\.} [$inst getName] -> port] ||
            [regexp {^port_reset_n\[([0-3])\]} [$inst getName] -> port]} {
        lappend members [list $inst $port]
    }
}
# gates ahead of the registers' data inputs and the clock gates' enables, which
# synthesis names outside the port
proc hfc_cone {net depth} {
    set cells {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [string match u_port* [$driver getName]] || [[$driver getMaster] isSequential]} {
        return $cells
    }
    lappend cells $driver
    if {$depth > 1} {
        foreach iterm [$driver getITerms] {
            set input_net [$iterm getNet]
            if {[$iterm isInputSignal] && $input_net ne "NULL" && ![llength [$input_net getBTerms]] &&
                    [$input_net getSigType] eq "SIGNAL"} {
                lappend cells {*}[hfc_cone $input_net [expr {$depth - 1}]]
            }
        }
    }
    return $cells
}
set cone_members {}
foreach member $members {
    lassign $member inst port
    foreach pin_name {D ENA} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach cell [hfc_cone [$iterm getNet] 3] {
                lappend cone_members [list $cell $port]
            }
        }
    }
}
lappend members {*}$cone_members

set moved 0
foreach member $members {
    lassign $member inst port
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [hfc_feeding_pin [$iterm getNet]]
            if {$pin ne ""} {
                break
            }
        }
    }
    if {$pin eq ""} {
        set pin [$block findBTerm desc${port}_valid]
    }
    lassign [hfc_pin_location $pin] x y
    $inst setLocation [expr {$x + $inset + ($moved % $columns) * $column_step}] $y
    incr moved
}
if {$moved == 0} {
    error "port_place: no descriptor register cells found"
}
puts "port_place: $moved cells of the descriptor registers moved to their pins"
