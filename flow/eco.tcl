# ============================================================================
# eco.tcl  Clock balance and timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set balance_prefix clock_eco

# A round reads a routed database, the folder of its extracted parasitics,
# and writes into a folder of its own: the first round starts from routing,
# the second from the first round's routed result.
set eco_odb  [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "$::env(BUILD)/route/7_route.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "$::env(BUILD)/route"}]
set eco_dir  [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$::env(BUILD)/eco"}]
# The last round leaves the clock trees as they are routed and repairs only
# (ECO_CLOCKS = 0): run 012's second round moved 161 leaf buffers that
# legalization had left 40 to 90 um from their flip-flops, their rerouted
# nets moved the arrivals after the hold repair, and one fast-corner hold
# path ended 5 ps short.
set eco_clocks [expr {[info exists ::env(ECO_CLOCKS)] ? $::env(ECO_CLOCKS) : 1}]

read_db $eco_odb
# The reroute keeps the routes of every net whose pins the ECO leaves as
# they are.
source $::env(FLOW_DIR)/net_pins.tcl
write_net_pins $eco_dir/routed_pins.txt
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timer against extraction
# ----------------------------------------------------------------------------
# Placement parasitics put long trunk wires up to 0.5 ns late and weak
# drivers on coupled nets early, so the tree balanced on them spread again
# once routed. Each sink's arrival is taken from the extracted database, and
# the difference to the placement estimate is kept as its offset while the
# new buffers are placed and timed on estimates. Arrivals carry the late
# derate, which scales them all alike.
set clock_pads {u_pad_vclk u_pad_ret_clk u_pad_host_clk}

proc tree_sinks {net} {
    set sinks {}
    foreach term [clock_loads $net] {
        if {[is_sink $term]} {
            lappend sinks $term
        } elseif {[output_net [$term getInst]] ne "NULL"} {
            lappend sinks {*}[tree_sinks [output_net [$term getInst]]]
        }
    }
    return $sinks
}

set sinks [output_terms]
foreach pad $clock_pads {
    lappend sinks {*}[tree_sinks [[[$block findInst $pad] findITerm p2c] getNet]]
}

# Extraction rewrites the router's patches, which the detailed router then
# cannot read, so the parasitics come from a session of their own, at the
# slow corner's maximum RC.
read_spef $eco_spef/slow.spef
puts [format "Routed, extracted: worst setup slack %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
set extracted {}
foreach term $sinks {
    dict set extracted [$term getName] [sink_arrival $term]
}
foreach pad $clock_pads {
    clock_spread $pad
}

# Flip-flop clock pins over the slew limit on a net that also drives clock
# buffers, from the extracted parasitics; the repair round moves them below.
# The limit is 150 ps at the typical corner; the pin of run 020 had 1.18
# times its typical slew at the slow corner, so 0.17 ns there.
set eco_sink_slew 0.17
set strays {}
set leaf_strays {}
if {!$eco_clocks} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sink_terms {}
        set drives_buffer 0
        foreach term [clock_loads $net] {
            if {[is_sink $term]} {
                if {![[[$term getInst] getMaster] isBlock]} {
                    lappend sink_terms $term
                }
            } elseif {[output_net [$term getInst]] ne "NULL"} {
                set drives_buffer 1
            }
        }
        foreach term $sink_terms {
            if {[get_property [get_pins [$term getName]] slew_max] > $eco_sink_slew} {
                if {$drives_buffer} {
                    lappend strays [list $term $net]
                } else {
                    dict lappend leaf_strays [$net getName] $term
                }
            }
        }
    }
}

# Buffers whose loads are all flip-flops or SRAM clock pins, farther than
# the leaf reach from the centre of those pins. The tree builder left the
# last buffers of the window entries' gated trees up to 640 um from their
# flip-flops, and those clock pins had up to 302 ps of slew at the typical
# corner in run 010 (the flow's own leaf move knew only the leaf buffers by
# name). A load that drives nothing, the tree builder's dummy load
# (clkload*) or an antenna diode, goes with its buffer: in run 011 the
# window entries' buffers that carry one stood 250 to 350 um from their
# flip-flops, and their 41 clock pins kept up to 274 ps of slew. Each
# input's extracted arrival is kept for the offsets below.
set far_leaves {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set sink_terms {}
    set riders {}
    set xs {}
    set ys {}
    foreach term [clock_loads $net] {
        if {[is_sink $term]} {
            lappend sink_terms $term
            set box [$term getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[output_net [$term getInst]] eq "NULL"} {
            lappend riders [$term getInst]
        } else {
            set xs {}
            break
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set box [$inst getBBox]
    set reach [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$reach > $cts_leaf_reach * $dbu} {
        lappend far_leaves [list $inst $x $y [sink_arrival [$inst findITerm A]] $sink_terms $riders]
    }
}
if {!$eco_clocks} {
    puts "Leaf buffers: [llength $far_leaves] beyond the leaf reach, left in place in a repair round"
    set far_leaves {}
}

# The O registers are in the list twice, as outputs and as tree sinks, so
# every estimate is taken before any offset is set: set one at a time, the
# second pass over an O register read its own offset back and set it to
# zero, which hid the O registers' early arrival (0.3 ns) from the balance
# of runs 009 and 010.
estimate_parasitics -placement
set estimated {}
foreach term $sinks {
    dict set estimated [$term getName] [sink_arrival $term]
}
dict for {name arrival} $estimated {
    dict set arrival_offset $name [expr {[dict get $extracted $name] - $arrival}]
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------
remove_plain_fill

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The far leaf buffers move to the centre of their sinks. Their sinks then
# keep the offset of the buffer's input, since the short leaf net that
# remains is timed alike by estimate and extraction.
# Dummy loads and diodes stand in a row beside the buffer, and
# legalization then finds them their sites.
set riders_moved 0
foreach leaf $far_leaves {
    lassign $leaf inst x y input loads riders
    set left [expr {$x - [[$inst getMaster] getWidth] / 2}]
    set bottom [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    $inst setLocation $left $bottom
    set left [expr {$left + [[$inst getMaster] getWidth]}]
    # Diodes that the antenna rounds placed beside locked cells are FIRM,
    # which forbids a move until the status is lifted.
    foreach rider $riders {
        $rider setPlacementStatus PLACED
        $rider setLocation $left $bottom
        set left [expr {$left + [[$rider getMaster] getWidth]}]
        incr riders_moved
    }
}
estimate_parasitics -placement
foreach leaf $far_leaves {
    lassign $leaf inst x y input loads
    set offset [expr {$input - [sink_arrival [$inst findITerm A]]}]
    foreach term $loads {
        dict set arrival_offset [$term getName] $offset
    }
}
puts "Leaf buffers: [llength $far_leaves] moved to their sinks, with $riders_moved dummy loads and diodes"

# Sinks on an upper tree net. The tree builder hung a flip-flop of the bank
# 0 load tree on a level-6 net beside three leaf buffers, 570 um from its
# driver, and the clock pin had 290 ps of slew at the typical corner in
# run 020 (limit 150 ps; 341 ps at the slow corner, where the next clock
# pin had 158 ps). The repair round, which works on the final trees, moves
# each flip-flop clock pin whose extracted slew at the slow corner exceeds
# eco_sink_slew, on a net that also drives clock buffers, to the nearest
# leaf net below that net: one whose loads are all sinks, with room within
# the fanout of 8, within the leaf reach doubled. Sinks on a leaf net with
# the balance's delay buffers keep their place, since they have a slew
# within the limit.
proc leaf_nets_below {net} {
    set leaves {}
    foreach term [clock_loads $net] {
        if {[is_sink $term]} {
            continue
        }
        set below [output_net [$term getInst]]
        if {$below eq "NULL"} {
            continue
        }
        set all_sinks 1
        foreach load [clock_loads $below] {
            if {![is_sink $load] && [output_net [$load getInst]] ne "NULL"} {
                set all_sinks 0
                break
            }
        }
        if {$all_sinks} {
            lappend leaves $below
        } else {
            lappend leaves {*}[leaf_nets_below $below]
        }
    }
    return $leaves
}

set stray_moved 0
foreach stray $strays {
    lassign $stray term net
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best "NULL"
    set best_distance 1e18
    foreach leaf [leaf_nets_below $net] {
        set loads [clock_loads $leaf]
        if {[llength $loads] >= $cts_cluster_size} {
            continue
        }
        foreach leaf_term [$leaf getITerms] {
            if {[$leaf_term isOutputSignal]} {
                set box [[$leaf_term getInst] getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq "NULL" || $best_distance > 2 * $cts_leaf_reach * $dbu} {
        utl::warn FLW 110 "[$term getName] on [$net getName]: no leaf net with room within [expr {2 * $cts_leaf_reach}] um below it, left in place"
        continue
    }
    set sibling ""
    foreach load [clock_loads $best] {
        if {[is_sink $load]} {
            set sibling [$load getName]
            break
        }
    }
    $term disconnect
    $term connect $best
    if {$sibling ne "" && [dict exists $arrival_offset $sibling]} {
        dict set arrival_offset [$term getName] [dict get $arrival_offset $sibling]
    }
    puts [format "Stray sink: %s from %s to %s, %.1f um from its buffer" [$term getName] [$net getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
    incr stray_moved
}

# Sinks over eco_sink_slew on a leaf net. The tree builder gave one leaf
# buffer of window stage 5's gated tree two flip-flops 240 um above its two
# others, and in run 033 two of their clock pins had 173.6 ps of slew at the
# typical corner (limit 150 ps), behind a buffer that the first round had
# moved toward the centre of the four. A leaf's slow sinks get a buffer of
# their own, a copy of the leaf buffer on the same upper net, at their
# centre, so that they stay at the leaf's level of the tree; where the upper
# net has no room within the fanout, the new buffer stands between the leaf
# buffer and them.
set leaf_split 0
dict for {name terms} $leaf_strays {
    set net [$block findNet $name]
    set driver "NULL"
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        utl::warn FLW 111 "[llength $terms] sinks over the slew limit on $name, which no clock buffer drives: left in place"
        continue
    }
    set xs {}
    set ys {}
    foreach term $terms {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set master [$driver getMaster]
    set upper [[$driver findITerm A] getNet]
    set split_name clock_split_$leaf_split
    set split_net [odb::dbNet_create $block clock_split_net_$leaf_split]
    $split_net setSigType CLOCK
    set split [odb::dbInst_create $block $master $split_name]
    $split setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $split setPlacementStatus PLACED
    if {[llength [clock_loads $upper]] < $cts_cluster_size} {
        [$split findITerm A] connect $upper
        set where "beside $name on [$upper getName]"
    } else {
        [$split findITerm A] connect $net
        set where "behind [$driver getName]"
    }
    [$split findITerm X] connect $split_net
    foreach term $terms {
        $term disconnect
        $term connect $split_net
    }
    puts [format "Leaf split: %d sinks of %s to %s, %s, at %.1f %.1f um" [llength $terms] $name \
        $split_name $where [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr leaf_split
}
if {$stray_moved > 0 || $leaf_split > 0} {
    estimate_parasitics -placement
}
puts "Stray sinks: [llength $strays] over [expr {$eco_sink_slew * 1000}] ps at the slow corner, $stray_moved moved to leaf nets"
puts "Leaf sinks: [llength [concat {*}[dict values $leaf_strays]]] over [expr {$eco_sink_slew * 1000}] ps at the slow corner, on [dict size $leaf_strays] leaf nets, $leaf_split new leaf buffers"

if {$eco_clocks} {
    foreach pad $clock_pads {
        balance_clock $pad
    }
    balance_outputs
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Extraction gave some long nets of weak gates several times the capacitance
# that global routing had estimated, and setup at the slow corner failed by
# up to 1.7 ns on them. Slew, capacitance and setup are repaired with the
# extracted parasitics of every net that the ECO has not touched, with a
# margin for the nets that are routed differently the second time.
read_spef $eco_spef/slow.spef
puts [format "Before repair: worst setup slack %.3f ns, TNS %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
repair_design_rules
if {[repair_macro_outputs $repair_margin sram_[file tail $eco_dir]] > 0} {
    repair_design_rules
}
repair_extracted_capacitance $eco_dir
# The round whose reroute places the decap keeps a wider margin, the make
# variable ECO_DECAP_SETUP_MARGIN: run 019's decap slowed every stage of a
# ten-stage host-port path by 1 to 3% and took 0.150 ns from its slack.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
puts "Setup margin: $eco_setup_margin ns"
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 20
puts [format "After repair: worst setup slack %.3f ns, TNS %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# Only new and resized cells are legalized. The others keep their status,
# so that macros and pads stay fixed.
set changed {}
set status  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
check_placement -verbose
puts "ECO: [llength $changed] new or resized cells"

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# The wires stay until the reroute, which finds the nets whose pins the ECO
# has changed by the list written above.
global_connect
write_db $eco_dir/8_0_edits.odb
