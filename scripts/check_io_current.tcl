# ============================================================================
# check_io_current.tcl  Pad ring supply current density against half the limit
# ============================================================================

read_db $::env(IO_CURRENT_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set passed 0
set failed 0
set items  {}

proc judge {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-62s %s" $item $detail]
    } else {
        incr failed
        puts [format "FAIL  %-62s %s" $item $detail]
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# DCCURRENTDENSITY AVERAGE of each metal, in mA per um of width, halved, and
# the pad current taken at 1.25 times the power report's (Zydeco-PSQ
# specification, section 11).
set scale    1.25
set derating 0.5

set limits [dict create]
set layer  ""
set channel [open $::env(TECH_LEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set limits $layer [expr {$derating * $value}]
    }
}
close $channel

set missing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $limits [$layer getName]]} {
        lappend missing [$layer getName]
    }
}
judge "DC limit of every metal" [expr {[dict size $limits] > 0 && [llength $missing] == 0}] \
    "[dict size $limits] layers in [file tail $::env(TECH_LEF)] [lrange $missing 0 5]"

# ----------------------------------------------------------------------------
# Pad supplies in the Liberty
# ----------------------------------------------------------------------------
# Each supply pin's voltage, and for each pad cell the supply pair of its
# pad pin (the I/O side) and of its core pin.
set voltages     [dict create]
set pin_voltage  [dict create]
set pad_side     [dict create]
set core_side    [dict create]
set directions   [dict create]
set nominal      [dict create]
set cell   ""
set pin    ""
set is_pad 0
set channel [open $::env(IO_LIBERTY)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.eE+-]+)\s*\)} $line -> name value]} {
        dict set voltages $name $value
    } elseif {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([0-9.eE+-]+)} $line -> key value]} {
        dict set nominal $key $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        set cell $name
        set pin  ""
    } elseif {[regexp {^\s*pg_pin\s*\(\s*(\w+)\s*\)} $line -> name]} {
        set pin "pg:$name"
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        set pin $name
        set is_pad 0
    } elseif {[string match pg:* $pin] && [regexp {voltage_name\s*:\s*"?(\w+)"?} $line -> name]} {
        dict set pin_voltage $cell [string range $pin 3 end] $name
    } elseif {$pin ne "" && [regexp {^\s*is_pad\s*:\s*true} $line]} {
        set is_pad 1
        dict set pad_side $cell pin $pin
    } elseif {$pin ne "" && ![string match pg:* $pin]
              && [regexp {^\s*related_(power|ground)_pin\s*:\s*"?(\w+)"?} $line -> kind name]} {
        if {$is_pad} {
            dict set pad_side $cell $kind $name
        } else {
            dict set core_side $cell $kind $name
        }
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
        dict set directions $cell $pin $direction
    }
}
close $channel
judge "supply voltages in the I/O Liberty" \
    [expr {[dict size $voltages] > 0 && [dict exists $nominal nom_voltage] && [dict exists $nominal nom_temperature]}] \
    "[file tail $::env(IO_LIBERTY)]: $voltages"

# ----------------------------------------------------------------------------
# Sign-off's power report
# ----------------------------------------------------------------------------
# The corner of the power check must be the Liberty's, and the pad rows of
# instances.tsv must add up to the report's pad power.
set report [file join $::env(IO_CURRENT_DIR) report.json]
set corner ""
set pad_power_mw ""
if {[file readable $report]} {
    set text [read_text $report]
    regexp {"pad_power_mw":\s*([0-9.eE+-]+)} $text -> pad_power_mw
    regexp {mW on the run [^"]*corner ([A-Za-z0-9_]+)} $text -> corner
}
set corner_volts ""
set corner_temperature ""
regexp {(\d+)p(\d+)V} $corner -> whole fraction
if {[info exists whole]} {
    set corner_volts [expr "$whole.$fraction"]
}
if {[regexp {_(m?)(\d+)C} $corner -> sign degrees]} {
    set corner_temperature [expr {$sign eq "m" ? -$degrees : $degrees}]
}
judge "power corner of the I/O Liberty" \
    [expr {$corner_volts ne "" && $corner_temperature ne "" && [dict exists $nominal nom_voltage]
           && abs($corner_volts - [dict get $nominal nom_voltage]) < 0.01
           && abs($corner_temperature - [dict get $nominal nom_temperature]) < 0.5}] \
    "power corner '$corner' in $report, Liberty at [dict get $nominal nom_voltage] V\
     [dict get $nominal nom_temperature] C"

# Pad ring cells, bond pads and supply nets of the database
set ring  {}
set bonds {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type]} {
        lappend ring $inst
    } elseif {$type eq "COVER"} {
        lappend bonds $inst
    }
}

set power_path [file join $::env(IO_CURRENT_DIR) power instances.tsv]
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
array unset pad_row
foreach inst $ring {
    set pad_row([string map {\\ {}} [$inst getName]]) ""
}
set rows  0
set bad   {}
set first ""
if {[file readable $power_path]} {
    set channel [open $power_path]
    set first [gets $channel]
    while {[gets $channel line] >= 0} {
        incr rows
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            lappend bad $rows
            continue
        }
        lassign $fields name master internal switching leakage total
        if {![string is double -strict $internal] || ![string is double -strict $switching]
            || ![string is double -strict $leakage] || ![string is double -strict $total]} {
            lappend bad $rows
            continue
        }
        if {[info exists pad_row($name)]} {
            set pad_row($name) [list $master $internal $switching $leakage $total]
        }
    }
    close $channel
}
judge "power report read" [expr {$first eq $header && $rows > 0 && [llength $bad] == 0}] \
    "$power_path: $rows rows, [llength $bad] unreadable [lrange $bad 0 3]"

set signal_pads {}
set unlisted    {}
set pad_sum     0.0
foreach inst $ring {
    set name [string map {\\ {}} [$inst getName]]
    set type [[$inst getMaster] getType]
    if {$pad_row($name) ne ""} {
        set pad_sum [expr {$pad_sum + 1000.0 * [lindex $pad_row($name) 4]}]
    }
    if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
        lappend signal_pads $inst
        if {$pad_row($name) eq "" || [lindex $pad_row($name) 0] ne [[$inst getMaster] getName]} {
            lappend unlisted $name
        }
    }
}
judge "every signal pad in the power report" [expr {[llength $signal_pads] > 0 && [llength $unlisted] == 0}] \
    "[llength $signal_pads] signal pads, [llength $unlisted] without their row [lrange $unlisted 0 3]"
judge "pad power matches the report's" \
    [expr {[string is double -strict $pad_power_mw] && abs($pad_sum - $pad_power_mw) <= 0.001 * $pad_power_mw + 1e-6}] \
    [format "%.3f mW in instances.tsv, pad_power_mw %s" $pad_sum $pad_power_mw]

# ----------------------------------------------------------------------------
# Ring order
# ----------------------------------------------------------------------------
# Corners are the cells as deep as the ring both ways. The ring runs south
# west to east, east south to north, north east to west and west north to
# south, and each cell must abut the last one in line.
set die    [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set corners [dict create]
foreach side {south east north west} {
    set cells($side) {}
}
foreach inst $ring {
    set box [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$width == $height} {
        dict set corners [expr {$y < $middle_y ? "south" : "north"}][expr {$x < $middle_x ? "west" : "east"}] $inst
    } elseif {$width < $height} {
        lappend cells([expr {$y < $middle_y ? "south" : "north"}]) [list [$box xMin] $inst]
    } else {
        lappend cells([expr {$x < $middle_x ? "west" : "east"}]) [list [$box yMin] $inst]
    }
}

set order {}
set gaps  {}
set side_of [dict create]
if {[dict size $corners] == 4} {
    foreach {side start end axis direction} {
        south southwest southeast x increasing
        east  southeast northeast y increasing
        north northeast northwest x decreasing
        west  northwest southwest y decreasing
    } {
        set start_box [[dict get $corners $start] getBBox]
        set end_box   [[dict get $corners $end] getBBox]
        lappend order [dict get $corners $start]
        dict set side_of [dict get $corners $start] corner
        if {$direction eq "increasing"} {
            set sorted [lsort -integer -index 0 $cells($side)]
            set reach  [expr {$axis eq "x" ? [$start_box xMax] : [$start_box yMax]}]
            set finish [expr {$axis eq "x" ? [$end_box xMin] : [$end_box yMin]}]
        } else {
            set sorted [lsort -integer -decreasing -index 0 $cells($side)]
            set reach  [expr {$axis eq "x" ? [$start_box xMin] : [$start_box yMin]}]
            set finish [expr {$axis eq "x" ? [$end_box xMax] : [$end_box yMax]}]
        }
        foreach entry $sorted {
            set inst [lindex $entry 1]
            set box  [$inst getBBox]
            if {$axis eq "x"} {
                lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$start_box yMin] [$start_box yMax]] \
                    low high across_low across_high row_low row_high
            } else {
                lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$start_box xMin] [$start_box xMax]] \
                    low high across_low across_high row_low row_high
            }
            set near [expr {$direction eq "increasing" ? $low : $high}]
            if {$near != $reach || $across_low != $row_low || $across_high != $row_high} {
                lappend gaps [string map {\\ {}} [$inst getName]]
            }
            set reach [expr {$direction eq "increasing" ? $high : $low}]
            lappend order $inst
            dict set side_of $inst $axis
        }
        if {$reach != $finish} {
            lappend gaps "$end corner"
        }
    }
}
judge "pad ring closed and abutted" [expr {[dict size $corners] == 4 && [llength $gaps] == 0}] \
    "[llength $order] cells, [dict size $corners] corners, [llength $gaps] out of line [lrange $gaps 0 3]"

# ----------------------------------------------------------------------------
# Bars of each supply net through a cell
# ----------------------------------------------------------------------------
# A bar is a pin shape of the net that runs the whole length of the cell
# along the ring. The width of each layer is the merged extent of its bars
# across the ring.
proc merged_length {spans} {
    set total 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$reach eq "" || $low > $reach} {
            set total [expr {$total + $high - $low}]
            set reach $high
        } elseif {$high > $reach} {
            set total [expr {$total + $high - $reach}]
            set reach $high
        }
    }
    return $total
}

proc bars {inst net_name axis} {
    set box [$inst getBBox]
    set spans [dict create]
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getNet] getName] ne $net_name} {
            continue
        }
        foreach geometry [$term getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            if {$axis eq "x" && [$rect xMin] <= [$box xMin] && [$rect xMax] >= [$box xMax]} {
                dict lappend spans [$layer getName] [list [$rect yMin] [$rect yMax]]
            } elseif {$axis eq "y" && [$rect yMin] <= [$box yMin] && [$rect yMax] >= [$box yMax]} {
                dict lappend spans [$layer getName] [list [$rect xMin] [$rect xMax]]
            }
        }
    }
    set widths [dict create]
    dict for {layer list} $spans {
        dict set widths $layer [merged_length $list]
    }
    return $widths
}

# Worst layer of a cross-section for a current in mA, each layer taken alone
proc worst_layer {widths milliamps} {
    global limits
    set worst {-1.0 "" 0 0.0 0.0}
    dict for {layer width} $widths {
        set microns [microns $width]
        set density [expr {$milliamps / $microns}]
        set limit   [dict get $limits $layer]
        set ratio   [expr {$density / $limit}]
        if {$ratio > [lindex $worst 0]} {
            set worst [list $ratio $layer $microns $density $limit]
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Supply pads and pad currents
# ----------------------------------------------------------------------------
# A supply pad is a PAD POWER cell whose bond pad is on the net. A signal
# pad's report gives one power, while its Liberty charges internal power to
# both supplies, so each side is charged with all of it: the I/O pair with
# the whole power at its voltage, the core pair with all but the switching
# of an output pad's pad pin, which drives the board load from the I/O side.
proc touching {first second} {
    return [expr {[$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax]
                  && [$first yMin] <= [$second yMax] && [$second yMin] <= [$first yMax]}]
}

array unset bond_of
foreach bond $bonds {
    foreach inst $ring {
        if {[touching [$bond getBBox] [$inst getBBox]]} {
            set bond_of($inst) $bond
        }
    }
}

set sources [dict create]
foreach inst $order {
    if {[[$inst getMaster] getType] ne "PAD_POWER" || ![info exists bond_of($inst)]} {
        continue
    }
    foreach term [$bond_of($inst) getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict lappend sources [[$term getNet] getName] $inst
        }
    }
}

array unset load
array unset fed
array unset io_net
array unset supply_volts
set unknown {}
foreach inst $signal_pads {
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $pad_side $master power] || ![dict exists $core_side $master power]
        || ![dict exists $pin_voltage $master] || $pad_row($name) eq ""} {
        lappend unknown $name
        continue
    }
    lassign $pad_row($name) cell internal switching leakage total
    set pad_pin [dict get $pad_side $master pin]
    set output  [expr {[dict exists $directions $master $pad_pin] && [dict get $directions $master $pad_pin] eq "output"}]
    foreach {kind_of_side side watts} [list io $pad_side $total core $core_side \
                                           [expr {$output ? $total - $switching : $total}]] {
        set supply [dict get $side $master power]
        if {![dict exists $pin_voltage $master $supply]
            || ![dict exists $voltages [dict get $pin_voltage $master $supply]]} {
            lappend unknown $name
            continue
        }
        set volts [dict get $voltages [dict get $pin_voltage $master $supply]]
        set milliamps [expr {$scale * 1000.0 * $watts / $volts}]
        foreach kind {power ground} {
            set term [$inst findITerm [dict get $side $master $kind]]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                lappend unknown $name
                continue
            }
            set net_name [[$term getNet] getName]
            if {![info exists load($inst,$net_name)]} {
                set load($inst,$net_name) 0.0
            }
            set load($inst,$net_name) [expr {$load($inst,$net_name) + $milliamps}]
            set fed($net_name) 1
            if {$kind eq "power"} {
                set supply_volts($net_name) $volts
            }
            if {$kind_of_side eq "io"} {
                set io_net($net_name) 1
            }
        }
    }
}
set fed_nets [lsort [array names fed]]
set without_pads {}
foreach net_name $fed_nets {
    if {![dict exists $sources $net_name]} {
        lappend without_pads $net_name
    }
}
judge "supply pins of every signal pad" [expr {[llength $unknown] == 0 && [llength $fed_nets] > 0}] \
    "nets $fed_nets, [llength [lsort -unique $unknown]] pads without a supply pair or voltage [lrange $unknown 0 3]"
judge "supply pads of every net" [expr {[llength $fed_nets] > 0 && [llength $without_pads] == 0}] \
    "[join [lmap net_name $fed_nets {format "%s %d" $net_name [expr {[dict exists $sources $net_name] ? [llength [dict get $sources $net_name]] : 0}]}] ", "]"

# ----------------------------------------------------------------------------
# Ring segments between supply pads
# ----------------------------------------------------------------------------
# Each segment between two supply pads of a net that are next to each other
# along the ring is judged at the whole current of the signal pads between
# them, as if all of it came from one end, in every cell on its way and on
# each layer of the bus alone. The corners' LEF shows only their ends, so
# corners are not judged.
set count [llength $order]
for {set index 0} {$index < $count} {incr index} {
    set position([lindex $order $index]) $index
}
array unset segment
foreach net_name $fed_nets {
    if {![dict exists $sources $net_name]} {
        continue
    }
    set feeds [lsort -integer [lmap inst [dict get $sources $net_name] {set position($inst)}]]
    set total [llength $feeds]
    for {set number 0} {$number < $total} {incr number} {
        set from [lindex $feeds $number]
        set to   [lindex $feeds [expr {($number + 1) % $total}]]
        set span [expr {($to - $from + $count - 1) % $count + 1}]
        set milliamps 0.0
        set broken {}
        set worst {-1.0 "" 0 0.0 0.0}
        set worst_cell ""
        for {set step 0} {$step <= $span} {incr step} {
            set inst [lindex $order [expr {($from + $step) % $count}]]
            if {[info exists load($inst,$net_name)] && $step > 0 && $step < $span} {
                set milliamps [expr {$milliamps + $load($inst,$net_name)}]
            }
        }
        for {set step 0} {$step <= $span} {incr step} {
            set inst [lindex $order [expr {($from + $step) % $count}]]
            if {[dict get $side_of $inst] eq "corner"} {
                continue
            }
            set widths [bars $inst $net_name [dict get $side_of $inst]]
            if {[dict size $widths] == 0} {
                lappend broken [string map {\\ {}} [$inst getName]]
                continue
            }
            set candidate [worst_layer $widths $milliamps]
            if {[lindex $candidate 0] > [lindex $worst 0]} {
                set worst $candidate
                set worst_cell [string map {\\ {}} [$inst getName]]
            }
        }
        set first_pad [string map {\\ {}} [[lindex $order $from] getName]]
        set last_pad  [string map {\\ {}} [[lindex $order $to] getName]]
        set segment($net_name,$from,out) $milliamps
        set segment($net_name,$to,in)    $milliamps
        lassign $worst ratio layer microns density limit
        set item "$net_name ring $first_pad to $last_pad"
        set place [format "%s %.2f um at %s" $layer $microns $worst_cell]
        if {[llength $broken] > 0} {
            judge $item 0 "no $net_name bar through [llength $broken] cells [lrange $broken 0 3]"
            continue
        }
        judge $item [expr {$ratio <= 1.0}] \
            [format "%.2f mA, %.3f of %.3f mA/um (%.0f%%), %s" $milliamps $density $limit [expr {100.0 * $ratio}] $place]
        lappend items [list $ratio $item $milliamps $density $limit $place]
    }
}

# ----------------------------------------------------------------------------
# I/O supply pad connections
# ----------------------------------------------------------------------------
# A pad connection carries the current of both ring segments beside its pad.
# Its width on each layer is the overlap of the cell's pin of the net with
# its bond pad along the ring, and each layer is judged alone.
foreach net_name $fed_nets {
    if {![dict exists $sources $net_name]} {
        continue
    }
    foreach inst [dict get $sources $net_name] {
        if {![info exists io_net($net_name)]} {
            continue
        }
        set index $position($inst)
        set milliamps $segment($net_name,$index,out)
        if {[llength [dict get $sources $net_name]] > 1} {
            set milliamps [expr {$milliamps + $segment($net_name,$index,in)}]
        }
        set bond  $bond_of($inst)
        set axis  [dict get $side_of $inst]
        set spans [dict create]
        foreach term [$inst getITerms] {
            if {[$term getNet] eq "NULL" || [[$term getNet] getName] ne $net_name} {
                continue
            }
            foreach geometry [$term getGeometries] {
                lassign $geometry layer rect
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                foreach bond_term [$bond getITerms] {
                    foreach bond_geometry [$bond_term getGeometries] {
                        lassign $bond_geometry bond_layer bond_rect
                        if {$bond_layer ne $layer || ![touching $rect $bond_rect]} {
                            continue
                        }
                        if {$axis eq "x"} {
                            set low  [expr {max([$rect xMin], [$bond_rect xMin])}]
                            set high [expr {min([$rect xMax], [$bond_rect xMax])}]
                        } else {
                            set low  [expr {max([$rect yMin], [$bond_rect yMin])}]
                            set high [expr {min([$rect yMax], [$bond_rect yMax])}]
                        }
                        if {$high > $low} {
                            dict lappend spans [$layer getName] [list $low $high]
                        }
                    }
                }
            }
        }
        set widths [dict create]
        dict for {layer list} $spans {
            dict set widths $layer [merged_length $list]
        }
        set item "$net_name pad [string map {\\ {}} [$inst getName]]"
        if {[dict size $widths] == 0} {
            judge $item 0 "no pin of $net_name on its bond pad [string map {\\ {}} [$bond getName]]"
            continue
        }
        lassign [worst_layer $widths $milliamps] ratio layer microns density limit
        set place [format "%s %.2f um to its bond pad" $layer $microns]
        judge $item [expr {$ratio <= 1.0}] \
            [format "%.2f mA, %.3f of %.3f mA/um (%.0f%%), %s" $milliamps $density $limit [expr {100.0 * $ratio}] $place]
        lappend items [list $ratio $item $milliamps $density $limit $place]
    }
}

# ----------------------------------------------------------------------------
# Worst items and verdict
# ----------------------------------------------------------------------------
puts ""
puts "Worst items at $scale times the power of $power_path, against half the DC limit:"
puts [format "%-62s %9s %12s %12s %6s  %s" Item "mA" "mA/um" "Half limit" Share Place]
foreach entry [lrange [lsort -real -decreasing -index 0 $items] 0 9] {
    lassign $entry ratio item milliamps density limit place
    puts [format "%-62s %9.2f %12.3f %12.3f %5.0f%%  %s" $item $milliamps $density $limit [expr {100.0 * $ratio}] $place]
}
puts ""
puts "note: supply pads are ideal sources, and each ring segment carries all the current of the signal pads between its two supply pads"
puts "note: each layer of a bus or pad connection is taken to carry the whole current alone"
puts "note: signal pads are charged with their whole power on the I/O pair and, less an output's pad switching, on the core pair,\
      at [join [lmap net_name [lsort [array names supply_volts]] {format "%s %s V" $net_name $supply_volts($net_name)}] ", "]"
puts "note: left out are the corner cells' bends, the cells' own vias and metal behind their pins, the core supply pads' connections, bond wires and transients"
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
