# ============================================================================
# clock_balance.tcl  Clock tree balance by delay buffers
# ============================================================================

# A sink's arrival is the timer's, plus an offset where the caller has
# measured the timer against extracted parasitics.
set arrival_offset {}
set touched_nets   {}
set balance_index  0

proc sink_arrival {term} {
    global arrival_offset
    set arrival [get_property [get_pins [$term getName]] arrival_max_rise]
    if {[dict exists $arrival_offset [$term getName]]} {
        set arrival [expr {$arrival + [dict get $arrival_offset [$term getName]]}]
    }
    return $arrival
}

proc clock_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isInputSignal] && ![$master isPad] && ![$master isCover]} {
            lappend loads $term
        }
    }
    return $loads
}

proc is_sink {term} {
    set master [[$term getInst] getMaster]
    return [expr {[$master isBlock] || ([$master isSequential] && ![string match *gcp* [$master getName]])}]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return "NULL"
}

# Earliest and latest sink arrival below each net
proc sink_bounds {net} {
    global bounds
    set earliest 1e9
    set latest   -1e9
    foreach term [clock_loads $net] {
        if {[is_sink $term]} {
            set arrival [sink_arrival $term]
            set earliest [expr {min($earliest, $arrival)}]
            set latest   [expr {max($latest, $arrival)}]
        } else {
            set below [output_net [$term getInst]]
            if {$below ne "NULL"} {
                lassign [sink_bounds $below] low high
                set earliest [expr {min($earliest, $low)}]
                set latest   [expr {max($latest, $high)}]
            }
        }
    }
    dict set bounds $net [list $earliest $latest]
    return [list $earliest $latest]
}

# A buffer between a clock net and some of its loads, placed at the first of
# them, or at the driver when it takes all of them
proc delay_terms {net terms master location} {
    global block balance_prefix balance_index touched_nets
    incr balance_index
    while {[$block findInst ${balance_prefix}_$balance_index] ne "NULL"} {
        incr balance_index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${balance_prefix}_$balance_index]
    set output [odb::dbNet_create $block ${balance_prefix}_net_$balance_index]
    $output setSigType CLOCK
    lappend touched_nets $net $output
    foreach term $terms {
        $term disconnect
        $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

# A branch is delayed with the loads that have sinks below them. A load with
# none, such as the forwarded clock's gate, stays ahead of the delay: riding
# on a branch delay it came out later than every sink, and the output
# balance then raised the whole tree to it.
proc delay_net {net} {
    global bounds
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
        set master sg13g2_buf_8
    }
    set loads {}
    foreach term [clock_loads $net] {
        if {![is_sink $term]} {
            set below [output_net [$term getInst]]
            if {$below eq "NULL" || ([dict exists $bounds $below] && [lindex [dict get $bounds $below] 1] < 0)} {
                continue
            }
        }
        lappend loads $term
    }
    delay_terms $net $loads $master [$driver getLocation]
}

# Sinks that share a net with later branches are delayed one instance at a
# time, an SRAM's clock pins together.
proc balance_below {net floor ceiling step} {
    global bounds balance_buffer balance_macro_buffer
    lassign [dict get $bounds $net] earliest latest
    if {$earliest >= $floor} {
        return 0
    }
    if {$latest + $step <= $ceiling} {
        delay_net $net
        return 1
    }
    set added 0
    set sinks {}
    foreach term [clock_loads $net] {
        if {[is_sink $term]} {
            dict lappend sinks [$term getInst] $term
        } else {
            set below [output_net [$term getInst]]
            if {$below ne "NULL"} {
                incr added [balance_below $below $floor $ceiling $step]
            }
        }
    }
    dict for {inst terms} $sinks {
        set arrival 1e9
        foreach term $terms {
            set arrival [expr {min($arrival, [sink_arrival $term])}]
        }
        if {$arrival < $floor && $arrival + $step <= $ceiling} {
            set master [expr {[[$inst getMaster] isBlock] ? $balance_macro_buffer : $balance_buffer}]
            delay_terms $net $terms $master [$inst getLocation]
            incr added
        }
    }
    return $added
}

proc balance_clock {pad} {
    global block bounds balance_rounds balance_window balance_step
    set root [[[$block findInst $pad] findITerm p2c] getNet]
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        set bounds {}
        lassign [sink_bounds $root] earliest latest
        set floor [expr {$latest - $balance_window}]
        set added [balance_below $root $floor [expr {$latest - $balance_step / 4}] $balance_step]
        puts [format "Clock balance below %s, round %d: sinks %.3f to %.3f ns, %d buffers" \
            $pad $round $earliest $latest $added]
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
    }
}

proc clock_spread {pad} {
    global block bounds
    set bounds {}
    lassign [sink_bounds [[[$block findInst $pad] findITerm p2c] getNet]] earliest latest
    puts [format "Clock tree below %s: sinks %.3f to %.3f ns, spread %.3f ns" $pad $earliest $latest \
        [expr {$latest - $earliest}]]
    return [expr {$latest - $earliest}]
}

# ----------------------------------------------------------------------------
# Output registers and the forwarded clock
# ----------------------------------------------------------------------------
# The O and status registers sit by pads on three sides. Each one, and the
# forwarded clock's gate, is brought to within output_clock_window of the
# latest of them by buffers ahead of its clock pin alone.
proc output_terms {} {
    set gate  [get_cells -filter "ref_name == sg13g2_slgcp_1" u_core.u_vector_pipe.u_clock_out.*]
    set terms [list [[sta::sta_to_db_inst $gate] findITerm CLK]]
    foreach cell [get_cells {u_core.u_vector_pipe.vec_out* u_core.u_vector_pipe.stat_*}] {
        lappend terms [[sta::sta_to_db_inst $cell] findITerm CLK]
    }
    return $terms
}

# The latest register at the start sets the mark, and the others and the
# gate follow it. A delay buffer adds 0.11 to 0.25 ns at the slow corner, so
# a register delayed from just under the window can land past the mark.
# Taken afresh each round, the mark then rose with the balance's own
# buffers, and the rest followed: run 030's tree stage had its undelayed
# registers by 3.286 ns and ended with the latest at 3.479 ns, the latest
# sink of the whole tree. Taken as the mark, the gate, once delayed past
# every register, drew all of them after it in the same way.
proc balance_outputs {} {
    global balance_rounds output_clock_window balance_buffer
    set output_terms [output_terms]
    set registers [lrange $output_terms 1 end]
    set latest 0.0
    set mark ""
    foreach term $registers {
        if {[sink_arrival $term] > $latest} {
            set latest [sink_arrival $term]
            set mark [[$term getInst] getName]
        }
    }
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        set added 0
        foreach term $output_terms {
            if {[sink_arrival $term] < $latest - $output_clock_window} {
                delay_terms [$term getNet] [list $term] $balance_buffer [[$term getInst] getLocation]
                incr added
            }
        }
        puts [format "Output clock round %d: mark %.3f ns at %s, %d buffers" $round $latest $mark $added]
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
    }
    set highest 0.0
    foreach term $output_terms {
        set highest [expr {max($highest, [sink_arrival $term])}]
    }
    puts [format "Output clock: latest register or gate %.3f ns, %.3f ns past the mark" $highest [expr {$highest - $latest}]]
}
