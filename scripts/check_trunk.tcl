# ============================================================================
# check_trunk.tcl  Vector clock trunk width and spacing on the routed database
# ============================================================================

read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set passed 0
set failed 0

proc judge {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-46s %s" $item $detail]
    } else {
        incr failed
        puts [format "FAIL  %-46s %s" $item $detail]
    }
}

proc microns {value} {
    global dbu
    return [format "%.3f" [expr {$value / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------
# The tree is followed from the vclk pad through buffers and inverters. A
# clock gate starts a local tree for its own group of flip-flops, so it ends
# the trunk as a leaf buffer does. A net that drives a tree buffer or a
# clock gate is trunk, whatever else it drives, down to the inputs of the
# leaf buffers and clock gates. A tree buffer is one whose output has loads,
# so a dummy load of the tree builder is none. A net that drives a
# flip-flop or SRAM clock pin, or logic, and no tree buffer or clock gate is
# a leaf net, and every other net is trunk. Antenna diodes count as
# neither.
proc tree_buffer {master} {
    return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

proc clock_gate {master} {
    return [regexp {^sg13g2_s?lgcp_} [$master getName]]
}

set pad_net [[[$block findInst u_pad_vclk] findITerm p2c] getNet]
set trunk   {}
set leaves  0
set gates   0
set pending [list $pad_net]
set seen    [dict create]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    set next {}
    set tree 0
    set leaf 0
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {![$term isInputSignal] || [$master isPad] || [$master isCover]
            || [$master getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        if {[tree_buffer $master]} {
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                    if {[llength [[$output getNet] getITerms]] > 1} {
                        set tree 1
                    }
                }
            }
        } elseif {[clock_gate $master] && [[$term getMTerm] getName] eq "CLK"} {
            set tree 1
            incr gates
        } else {
            set leaf 1
        }
    }
    lappend pending {*}$next
    if {$tree || !$leaf} {
        lappend trunk $net
    } else {
        incr leaves
    }
}
judge "trunk from the vclk pad" [expr {[lsearch -exact $trunk $pad_net] >= 0 && $leaves > 0}] \
    "[llength $trunk] trunk nets above $leaves leaf nets and $gates clock gates"

# ----------------------------------------------------------------------------
# Non-default rule
# ----------------------------------------------------------------------------
# Each trunk net carries a rule of at least twice the minimum width and
# spacing on every signal layer and on any other layer that it is routed on.
# Wire segments of a net, decoded from its wire: layer, width and ends. A
# segment is as wide as the rule in force on its path, or else as the
# layer's default width. Patches (RECT) are no wire segments and are left out.
proc wire_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $segments
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer    NULL
    set rule     NULL
    set previous {}
    while {1} {
        set opcode [$decoder next]
        switch $opcode {
            0 - 1 - 2 - 3 {
                set layer    [$decoder getLayer]
                set rule     NULL
                set previous {}
            }
            11 {
                set rule [$decoder getRule]
            }
            4 - 5 {
                set point [$decoder getPoint]
                if {[llength $previous] > 0 && $point ne $previous} {
                    if {$rule ne "NULL" && [$rule getLayer] eq $layer} {
                        set width [$rule getWidth]
                    } else {
                        set width [$layer getWidth]
                    }
                    lappend segments [list $layer $width {*}$previous {*}$point]
                }
                set previous $point
            }
            6 - 7 {
                set layer    [$decoder getLayer]
                set previous [$decoder getPoint]
            }
            12 {
                break
            }
        }
    }
    return $segments
}

proc used_layers {net} {
    set layers {}
    foreach segment [wire_segments $net] {
        lappend layers [lindex $segment 0]
    }
    return [lsort -unique $layers]
}

set signal_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend signal_layers [[ord::get_db_tech] findLayer $name]
}

set no_rule   {}
set weak_rule {}
foreach net $trunk {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        lappend no_rule [$net getName]
        continue
    }
    foreach layer [lsort -unique [concat $signal_layers [used_layers $net]]] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"
            || [$layer_rule getWidth] < 2 * [$layer getMinWidth]
            || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
            lappend weak_rule "[$net getName]:[$rule getName]:[$layer getName]"
        }
    }
}
judge "non-default rule on every trunk net" [expr {[llength $no_rule] == 0}] \
    "[llength $no_rule] without [lrange $no_rule 0 3]"
judge "rule twice minimum width and spacing" [expr {[llength $weak_rule] == 0}] \
    "[llength $weak_rule] layers short [lrange $weak_rule 0 3]"

# ----------------------------------------------------------------------------
# Routed widths
# ----------------------------------------------------------------------------
# The router reaches each pin at the default width, so a narrow segment of
# at most 5 um with both ends within 5 um of a pin of its own net is a pin
# taper. Any other narrow segment fails, however near its pins.
set taper [expr {round(5.0 * $dbu)}]

proc pin_distance {boxes x y} {
    set nearest 1e12
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set nearest [expr {min($nearest, max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1))}]
    }
    return $nearest
}

set unrouted {}
set narrow   {}
set tapers   0
set farthest 0
set longest  0
set segments 0
foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach segment [wire_segments $net] {
        lassign $segment layer width x0 y0 x1 y1
        incr segments
        if {$width >= 2 * [$layer getMinWidth]} {
            continue
        }
        set distance [expr {max([pin_distance $pins $x0 $y0], [pin_distance $pins $x1 $y1])}]
        set length   [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $taper && $length <= $taper} {
            incr tapers
            set farthest [expr {max($farthest, $distance)}]
            set longest  [expr {max($longest, $length)}]
        } else {
            lappend narrow [format "%s:%s:%s at (%s %s)" [$net getName] [$layer getName] [microns $width] \
                [microns $x0] [microns $y0]]
        }
    }
}
judge "every trunk net routed" [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] unrouted [lrange $unrouted 0 3]"
judge "trunk wires at least twice minimum width" [expr {$segments > 0 && [llength $narrow] == 0}] \
    "[llength $narrow] of $segments segments narrow [lrange $narrow 0 2]"
puts [format "%d pin tapers at default width, up to %s um long and %s um from a pin" $tapers \
    [microns $longest] [microns $farthest]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
