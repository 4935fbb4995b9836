# ============================================================================
# check_current.tcl  Supply current density against half the LEF limit
# ============================================================================

read_db $::env(CURRENT_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set passed 0
set failed 0

proc judge {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-40s %s" $item $detail]
    } else {
        incr failed
        puts [format "FAIL  %-40s %s" $item $detail]
    }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# DCCURRENTDENSITY AVERAGE of each layer, in mA per um of width on a metal
# and mA per cut on a via layer. The sign-off current is the workload's,
# and the target is 1.25 times it against half the limit (Zydeco-PSQ
# specification, section 11).
set scale      1.25
set derating   0.5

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

set metals {}
set cuts   {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend metals [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
              && [[$layer getLowerLayer] getType] eq "ROUTING"} {
        lappend cuts [$layer getName]
    }
}
set missing {}
foreach name [concat $metals $cuts] {
    if {![dict exists $limits $name]} {
        lappend missing $name
    }
}
judge "DC limit of every metal and via layer" [expr {[llength $missing] == 0}] \
    "[dict size $limits] layers in [file tail $::env(TECH_LEF)] [lrange $missing 0 5]"

# Node merging in the solver: at most 10 um, or 10 tracks of the layer
proc merge_distance {layer} {
    global dbu
    return [expr {min(round(10.0 * $dbu), 10 * max(1, [$layer getPitch]))}]
}

# ----------------------------------------------------------------------------
# Grid geometry
# ----------------------------------------------------------------------------
# Metal shapes of each supply net, with the pads' own pin shapes, in a
# bucket index of 50 um. Pad straps are the shapes that reach into a pad.
set bucket [expr {round(50.0 * $dbu)}]

proc buckets {x0 y0 x1 y1} {
    global bucket
    set keys {}
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            lappend keys "$bx,$by"
        }
    }
    return $keys
}

proc cut_count {via} {
    global via_cuts
    if {![info exists via_cuts($via)]} {
        set count 0
        set layer ""
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                incr count
                set layer [[$box getTechLayer] getName]
            }
        }
        set via_cuts($via) [list $count $layer]
    }
    return $via_cuts($via)
}

proc load_geometry {net} {
    global shapes shape_index vias block
    array unset shapes
    array unset shape_index
    array unset vias

    set pads {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match PAD* [[$inst getMaster] getType]]} {
            set box [$inst getBBox]
            lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach geometry [$term getGeometries] {
                lassign $geometry layer rect
                if {[$layer getType] eq "ROUTING"} {
                    lappend shapes([$layer getName]) \
                        [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pad]
                }
            }
        }
    }

    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [cut_count $via] count cut_layer
                lassign [$box getViaXY] x y
                set size [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
                lappend vias($cut_layer) [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax] $count $size]
                continue
            }
            set kind strap
            foreach pad $pads {
                lassign $pad px0 py0 px1 py1
                if {[$box xMin] < $px1 && $px0 < [$box xMax] && [$box yMin] < $py1 && $py0 < [$box yMax]} {
                    set kind pad
                }
            }
            lappend shapes([[$box getTechLayer] getName]) \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind]
        }
    }

    foreach layer [array names shapes] {
        set index 0
        foreach shape $shapes($layer) {
            lassign $shape x0 y0 x1 y1
            foreach key [buckets $x0 $y0 $x1 $y1] {
                lappend shape_index($layer,$key) $index
            }
            incr index
        }
    }
}

# Width across a segment: the merged extent, across the segment, of the
# shapes that hold the whole segment and run along it.
proc segment_width {layer x0 y0 x1 y1} {
    global shapes shape_index bucket
    set horizontal [expr {abs($x1 - $x0) >= abs($y1 - $y0)}]
    set key "$layer,[expr {($x0 + $x1) / 2 / $bucket}],[expr {($y0 + $y1) / 2 / $bucket}]"
    if {![info exists shape_index($key)]} {
        return {0 none}
    }
    set along  {}
    set across {}
    foreach index $shape_index($key) {
        lassign [lindex $shapes($layer) $index] sx0 sy0 sx1 sy1 kind
        if {min($x0, $x1) < $sx0 || max($x0, $x1) > $sx1 || min($y0, $y1) < $sy0 || max($y0, $y1) > $sy1} {
            continue
        }
        set length [expr {$horizontal ? $sx1 - $sx0 : $sy1 - $sy0}]
        set span   [expr {$horizontal ? [list $sy0 $sy1] : [list $sx0 $sx1]}]
        if {$length >= [lindex $span 1] - [lindex $span 0]} {
            lappend along [concat $span $kind]
        } else {
            lappend across [concat $span $kind]
        }
    }
    set pieces [expr {[llength $along] ? $along : $across}]
    if {[llength $pieces] == 0} {
        return {0 none}
    }
    set middle [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    set low  $middle
    set high $middle
    set kind strap
    set grown 1
    while {$grown} {
        set grown 0
        foreach piece $pieces {
            lassign $piece from to piece_kind
            if {$from <= $high && $to >= $low && ($from < $low || $to > $high)} {
                set low   [expr {min($low, $from)}]
                set high  [expr {max($high, $to)}]
                set grown 1
            }
            if {$piece_kind eq "pad" && $from <= $high && $to >= $low} {
                set kind pad
            }
        }
    }
    return [list [expr {$high - $low}] $kind]
}

proc root {index} {
    upvar parent parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# Vias that the solver keeps whole, being smaller than its node spacing, and
# lie within that spacing of each other share their nodes, so they are
# judged as one group with all their cuts.
proc via_groups {cut_layer reach} {
    global vias group_of group_cuts
    array unset group_of
    array unset group_cuts
    set count [llength $vias($cut_layer)]
    for {set index 0} {$index < $count} {incr index} {
        set parent($index) $index
    }
    set grid [dict create]
    set index 0
    foreach via $vias($cut_layer) {
        lassign $via x y x0 y0 x1 y1 cuts size
        if {$size < $reach} {
            dict lappend grid "[expr {$x / $reach}],[expr {$y / $reach}]" $index
        }
        incr index
    }
    dict for {key members} $grid {
        lassign [split $key ,] gx gy
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set other "[expr {$gx + $dx}],[expr {$gy + $dy}]"
                if {![dict exists $grid $other]} {
                    continue
                }
                foreach first $members {
                    lassign [lindex $vias($cut_layer) $first] ax ay
                    foreach second [dict get $grid $other] {
                        lassign [lindex $vias($cut_layer) $second] bx by
                        if {$first < $second && abs($ax - $bx) <= $reach && abs($ay - $by) <= $reach} {
                            set parent([root $first]) [root $second]
                        }
                    }
                }
            }
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set group [root $index]
        set group_of($index) $group
        if {![info exists group_cuts($group)]} {
            set group_cuts($group) 0
        }
        incr group_cuts($group) [lindex $vias($cut_layer) $index 6]
    }
}

# ----------------------------------------------------------------------------
# Current files
# ----------------------------------------------------------------------------
# Each row of the solver's file is one resistor: a metal segment between two
# nodes of a layer, a via between adjacent layers, or the link from a cell's
# pin to its own node, which is no wire of the grid.
set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"

foreach net_name {VDD VSS} {
    set net  [$block findNet $net_name]
    set path [file join $::env(CURRENT_DIR) ir $net_name.current.csv]
    if {$net eq "NULL" || ![file readable $path]} {
        judge "$net_name current file" 0 "cannot read $path or no net $net_name"
        continue
    }
    load_geometry $net

    set channel [open $path]
    set first [gets $channel]
    set rows      0
    set bad       {}
    set left_out  0
    set unmatched {}
    array unset worst
    array unset via_current
    array unset via_rows
    while {[gets $channel line] >= 0} {
        incr rows
        set fields [split $line ,]
        if {[llength $fields] != 7} {
            lappend bad $rows
            continue
        }
        lassign $fields layer0 x0 y0 layer1 x1 y1 current
        if {![string is double -strict $x0] || ![string is double -strict $y0] || ![string is double -strict $x1]
            || ![string is double -strict $y1] || ![string is double -strict $current]
            || [$tech findLayer $layer0] eq "NULL" || [$tech findLayer $layer1] eq "NULL"} {
            lappend bad $rows
            continue
        }
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        set milliamps [expr {abs($current) * 1000.0 * $scale}]
        set level0 [[$tech findLayer $layer0] getRoutingLevel]
        set level1 [[$tech findLayer $layer1] getRoutingLevel]

        # Metal segment
        if {$layer0 eq $layer1} {
            if {$x0 == $x1 && $y0 == $y1} {
                incr left_out
                continue
            }
            lassign [segment_width $layer0 $x0 $y0 $x1 $y1] width kind
            if {$width == 0} {
                incr left_out
                continue
            }
            set density [expr {$milliamps / ($width / double($dbu))}]
            set ratio   [expr {$density / [dict get $limits $layer0]}]
            foreach item [list "$layer0 straps" "pad connections"] {
                if {$item eq "pad connections" && $kind ne "pad"} {
                    continue
                }
                if {![info exists worst($item)] || $ratio > [lindex $worst($item) 0]} {
                    set worst($item) [list $ratio $density [dict get $limits $layer0] "mA/um" \
                        [format "(%.2f %.2f)-(%.2f %.2f), %.2f um wide" [expr {$x0 / double($dbu)}] \
                            [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                            [expr {$width / double($dbu)}]]]
                }
            }
            continue
        }

        # Via: the nearest via of its cut layer to the lower node
        if {abs($level0 - $level1) == 1} {
            if {$level0 < $level1} {
                set lower [$tech findLayer $layer0]
                set x $x0
                set y $y0
            } else {
                set lower [$tech findLayer $layer1]
                set x $x1
                set y $y1
            }
            set cut_layer [[$lower getUpperLayer] getName]
            lappend via_rows($cut_layer) [list $x $y $milliamps]
            continue
        }

        incr left_out
    }
    close $channel

    judge "$net_name current file read" [expr {$first eq $header && $rows > 0 && [llength $bad] == 0}] \
        "$rows rows, [llength $bad] unreadable [lrange $bad 0 3]"

    # Straps and pad connections
    judge "$net_name straps and pad connections found" \
        [expr {[info exists worst(pad\ connections)] && [llength [array names worst]] > 1}] \
        "[lsort [array names worst]]"
    foreach item [lsort [array names worst]] {
        lassign $worst($item) ratio density limit unit place
        judge "$net_name $item" [expr {$ratio <= 1.0}] \
            [format "%.3f of %.3f %s (%.0f%%) at %s" $density $limit $unit [expr {100.0 * $ratio}] $place]
    }

    # Vias, grouped as the solver merges them
    foreach cut_layer [lsort [array names via_rows]] {
        if {![info exists vias($cut_layer)]} {
            judge "$net_name $cut_layer vias" 0 "[llength $via_rows($cut_layer)] via rows and no via in the database"
            continue
        }
        set lower [[$tech findLayer $cut_layer] getLowerLayer]
        set upper [[$tech findLayer $cut_layer] getUpperLayer]
        set reach [expr {min([merge_distance $lower], [merge_distance $upper])}]
        via_groups $cut_layer $reach

        set grid [dict create]
        set index 0
        foreach via $vias($cut_layer) {
            lassign $via x y bx0 by0 bx1 by1
            for {set gx [expr {($bx0 - $reach) / $reach}]} {$gx <= ($bx1 + $reach) / $reach} {incr gx} {
                for {set gy [expr {($by0 - $reach) / $reach}]} {$gy <= ($by1 + $reach) / $reach} {incr gy} {
                    dict lappend grid "$gx,$gy" $index
                }
            }
            incr index
        }
        array unset group_current
        set lost 0
        foreach row $via_rows($cut_layer) {
            lassign $row x y milliamps
            set best     -1
            set distance 0
            set key "[expr {$x / $reach}],[expr {$y / $reach}]"
            if {[dict exists $grid $key]} {
                foreach candidate [dict get $grid $key] {
                    lassign [lindex $vias($cut_layer) $candidate] vx vy bx0 by0 bx1 by1
                    set gap [expr {max(0, $bx0 - $x, $x - $bx1) + max(0, $by0 - $y, $y - $by1)}]
                    if {$gap <= $reach && ($best < 0 || $gap < $distance)} {
                        set best     $candidate
                        set distance $gap
                    }
                }
            }
            if {$best < 0} {
                incr lost
                continue
            }
            set group $group_of($best)
            if {![info exists group_current($group)]} {
                set group_current($group) 0.0
            }
            set group_current($group) [expr {$group_current($group) + $milliamps}]
        }

        set limit     [dict get $limits $cut_layer]
        set worst_cut -1.0
        set worst_at  ""
        set over_cuts 0
        foreach group [array names group_current] {
            set per_cut [expr {$group_current($group) / $group_cuts($group)}]
            if {$per_cut > $limit} {
                incr over_cuts
            }
            if {$per_cut > $worst_cut} {
                set worst_cut $per_cut
                lassign [lindex $vias($cut_layer) $group] vx vy
                set worst_at [format "(%.2f %.2f), %d cuts" [expr {$vx / double($dbu)}] [expr {$vy / double($dbu)}] \
                    $group_cuts($group)]
            }
        }
        judge "$net_name $cut_layer vias" [expr {$lost == 0 && $over_cuts == 0}] \
            [format "%.4f of %.4f mA per cut (%.0f%%) at %s, %d groups over, %d rows on no via" \
                $worst_cut $limit [expr {100.0 * $worst_cut / $limit}] $worst_at $over_cuts $lost]
    }
    puts "$net_name: $left_out rows left out, inside cell, SRAM or pad pins or linking a pin to its node"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
