# ============================================================================
# macro_diodes.tcl  Antenna diodes at the SRAM pins
# ============================================================================
# A diode stands beside every input pin of an SRAM and beside every standard
# cell input that an SRAM output drives. The router's antenna check sees
# neither case whole: the SRAM's LEF gives an input's gate area but the
# check leaves out the metal inside the macro, which takes up to 41% of the
# cumulative ratio limit (ANTENNAMAXAREACAR 82.44 of 200 on the address
# pins of the two-port macro), and an output's driver joins its pin only
# through the macro's own metal. Every routing places the diodes that its
# nets lack, since a repair buffer that splits a net can leave a pin and
# its diode on different nets.

# The pins of the SRAMs and of the cells that they drive, as
# {iterm net x y}, in name order.
proc macro_guarded_pins {} {
    set block [ord::get_db_block]
    set pins {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$inst getName] $inst]
        }
    }
    foreach pair [lsort -index 0 $macros] {
        set inst [lindex $pair 1]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$term isInputSignal]} {
                lappend pins $term
            } elseif {[$term isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && [$master isCore]
                        && [$master getType] ne "CORE_ANTENNACELL"} {
                        lappend pins $load
                    }
                }
            }
        }
    }
    set result {}
    foreach term $pins {
        lassign [$term getAvgXY] ok x y
        if {!$ok} {
            utl::error FLW 130 "[[$term getInst] getName]/[[$term getMTerm] getName] has no pin shape"
        }
        lappend result [list $term [$term getNet] $x $y]
    }
    return $result
}

# A pin's own diode carries the pin's name, as instance/pin, in the
# property macro_pin.
proc guarded_pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# The diodes of a net, as a dict of the pin name each guards to the diode
proc net_pin_diodes {net} {
    global macro_diode_cell
    set diodes {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq $macro_diode_cell} {
            set property [odb::dbStringProperty_find $inst macro_pin]
            if {$property ne "NULL"} {
                dict set diodes [$property getValue] $inst
            }
        }
    }
    return $diodes
}

# Gives each guarded pin whose net lacks its diode a diode, moved to the pin
# itself for the detailed placer to legalize: a diode of the net that
# guards none of its pins, else the pin's own diode from the net where a
# repair buffer left it, else a new one, as long as the net stays within the
# Liberty's fanout limit unless keep_fanout is 0, for a repair to follow.
# Returns the diodes placed.
proc place_macro_diodes {{keep_fanout 1}} {
    global macro_diode_cell macro_diode_fanout
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $macro_diode_cell]
    if {$master eq "NULL"} {
        utl::error FLW 131 "no master $macro_diode_cell"
    }
    set input ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set input [$mterm getName]
        }
    }
    set width  [$master getWidth]
    set height [$master getHeight]

    set index 0
    foreach inst [$block getInsts] {
        if {[regexp {^MACRO_DIODE_([0-9]+)$} [$inst getName] -> n] && $n >= $index} {
            set index [expr {$n + 1}]
        }
    }

    # Each diode by the pin that it guards, wherever its net
    set guards {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_diode_cell} {
            set property [odb::dbStringProperty_find $inst macro_pin]
            if {$property ne "NULL"} {
                dict set guards [$property getValue] $inst
            }
        }
    }

    set pins   [macro_guarded_pins]
    set by_net {}
    foreach pin $pins {
        dict lappend by_net [lindex $pin 1] $pin
    }
    set kept       0
    set relabelled 0
    set moved      0
    set added      0
    set left       {}
    set placed     {}
    dict for {net net_pins} $by_net {
        set names [lmap pin $net_pins {guarded_pin_name [lindex $pin 0]}]
        set own   [net_pin_diodes $net]
        # The net's diodes that guard no pin of it, left by a repair that
        # split their pins' net, serve its pins that lack their own.
        set stray {}
        dict for {name inst} $own {
            if {$name ni $names} {
                lappend stray $inst
            }
        }
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        foreach pin $net_pins name $names {
            lassign $pin term net x y
            if {[dict exists $own $name]} {
                incr kept
                continue
            }
            if {[llength $stray] > 0} {
                set stray [lassign $stray inst]
                [odb::dbStringProperty_find $inst macro_pin] setValue $name
                incr relabelled
            } elseif {$keep_fanout && $loads >= $macro_diode_fanout} {
                # A diode more would break the Liberty's fanout limit, which
                # no later repair follows; the log lists the pin, and the
                # GDS check judges it.
                lappend left "$name on [$net getName]"
                continue
            } else {
                set inst ""
                if {[dict exists $guards $name]} {
                    set inst [dict get $guards $name]
                    if {[[odb::dbStringProperty_find $inst macro_pin] getValue] ne $name} {
                        set inst ""
                    }
                }
                if {$inst ne ""} {
                    [$inst findITerm $input] disconnect
                    incr moved
                } else {
                    set inst [odb::dbInst_create $block $master MACRO_DIODE_$index]
                    incr index
                    odb::dbStringProperty_create $inst macro_pin $name
                    incr added
                }
                [$inst findITerm $input] connect $net
                incr loads
            }
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
            lappend placed $inst
        }
    }
    puts "SRAM pin diodes: [llength $pins] pins, $kept with their diode; $relabelled taken from the net's\
          other diodes, $moved moved to their pin's net, $added new; [llength $left] left without, their\
          nets at a fanout of $macro_diode_fanout"
    foreach pin [lrange $left 0 19] {
        puts "SRAM pin without its diode: $pin"
    }
    return $placed
}

# After detailed placement: the pins without their diode, each pin's
# distance to its own diode, the farthest and those beyond
# macro_diode_reach, and the nets over the fanout limit.
proc check_macro_diodes {} {
    global macro_diode_reach macro_diode_fanout
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set worst 0
    set far   0
    set bare  0
    set pins  [macro_guarded_pins]
    foreach pin $pins {
        lassign $pin term net x y
        set diodes [net_pin_diodes $net]
        set name   [guarded_pin_name $term]
        if {![dict exists $diodes $name]} {
            incr bare
            continue
        }
        set box [[dict get $diodes $name] getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set worst [expr {max($worst, $d)}]
        if {$d > $macro_diode_reach * $dbu} {
            incr far
        }
    }
    set over 0
    foreach net [lsort -unique [lmap pin $pins {lindex $pin 1}]] {
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {$loads > $macro_diode_fanout} {
            incr over
        }
    }
    puts [format "SRAM pin diodes: %d pins, %d without their diode; farthest diode %.2f um from its pin,\
                  %d beyond %.1f um; %d of their nets over a fanout of %d" \
        [llength $pins] $bare [expr {$worst / double($dbu)}] $far $macro_diode_reach $over $macro_diode_fanout]
}
