# ============================================================================
# common.tcl  Procedures shared by the layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------
# Returns the core box and the notch's lower-left corner, in microns.
proc core_outline {} {
    global core_origin site_width row_height core_sites core_rows notch_sites notch_rows
    lassign $core_origin left bottom
    set right        [expr {$left + $core_sites * $site_width}]
    set top          [expr {$bottom + $core_rows * $row_height}]
    set notch_left   [expr {$right - $notch_sites * $site_width}]
    set notch_bottom [expr {$top - $notch_rows * $row_height}]
    return [list $left $bottom $right $top $notch_left $notch_bottom]
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
# Every macro is fixed on the manufacturing grid, inside the L and clear of
# the other macros. Returns the number of faults found.
proc check_macro_placement {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set grid   [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    lassign [core_outline] left bottom right top notch_left notch_bottom
    set faults 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {
        set name [$macro getName]
        set box  [$macro getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {![$macro isFixed]} {
            puts "Macro $name is not fixed"
            incr faults
        }
        lassign [$macro getOrigin] origin_x origin_y
        if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
            puts "Macro $name is off the manufacturing grid"
            incr faults
        }
        if {$x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top} {
            puts "Macro $name leaves the core"
            incr faults
        }
        if {$x1 > $notch_left && $y1 > $notch_bottom} {
            puts "Macro $name enters the notch"
            incr faults
        }
        foreach other $macros {
            if {$other ne $macro && [string compare [$other getName] $name] > 0} {
                set other_box [$other getBBox]
                if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                    puts "Macros $name and [$other getName] overlap"
                    incr faults
                }
            }
        }
    }
    return $faults
}

# ----------------------------------------------------------------------------
# Plain fill
# ----------------------------------------------------------------------------
# Plain fill leaves before diodes or ECO cells go in. Decap, which the router
# has drawn its wires around, stays.
proc remove_plain_fill {} {
    global fill_cells
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "Plain fill: $removed cells removed"
}

# Plain fill in every free site of every row outside the placement
# blockages. The placer's own fill command ignores fill and decap already
# placed and lays new fill over them, so the rows' free gaps are found here
# from every placed instance.
proc fill_gaps {} {
    global fill_cells
    set block [ord::get_db_block]
    set widths {}
    foreach name $fill_cells {
        set master [[ord::get_db] findMaster $name]
        lappend widths [list [$master getWidth] $master]
    }
    set masters {}
    foreach pair [lsort -decreasing -integer -index 0 $widths] {
        lappend masters [lindex $pair 1]
    }

    set rows {}
    foreach row [$block getRows] {
        dict lappend rows [[$row getBBox] yMin] $row
    }
    set used {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced] || !([$master isCore] || [$master isBlock])} {
            continue
        }
        set box [$inst getBBox]
        if {[$master isCore]} {
            dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
            continue
        }
        dict for {y row_list} $rows {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                dict lappend used $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    # Placement blockages stay empty, as the placer's own fill leaves them.
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        dict for {y row_list} $rows {
            if {$y + [[[lindex $row_list 0] getSite] getHeight] > [$box yMin] && $y < [$box yMax]} {
                dict lappend used $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    set placed 0
    dict for {y row_list} $rows {
        set taken [expr {[dict exists $used $y] ? [lsort -integer -index 0 [dict get $used $y]] : {}}]
        foreach row $row_list {
            set site [[$row getSite] getWidth]
            set box [$row getBBox]
            set x [$box xMin]
            foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
                lassign $span start end
                set start [expr {min($start, [$box xMax])}]
                while {$x < $start} {
                    foreach master $masters {
                        if {$x + [$master getWidth] <= $start} {
                            break
                        }
                    }
                    if {$x + [$master getWidth] > $start} {
                        break
                    }
                    set inst [odb::dbInst_create $block $master PLAIN_FILL_$placed]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    incr x [$master getWidth]
                    incr placed
                }
                # Back on the site grid past a macro's edge
                set x [expr {max($x, $end)}]
                set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
            }
        }
    }
    puts "Plain fill: $placed cells placed"
}

# Every placed cell is locked while the repair places its own cells, so that
# only those move. Returns the statuses to put back.
proc lock_cells {} {
    set status {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend status $inst
            $inst setPlacementStatus LOCKED
        }
    }
    return $status
}

proc unlock_cells {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
proc check_supply_pins {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                incr unconnected
            }
        }
    }
    if {$unconnected > 0} {
        utl::error FLW 10 "$unconnected supply pins unconnected"
    }
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# The database escapes the brackets of flattened generate blocks.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any warning while the SDC is read means a constraint that matches nothing.
proc read_constraints {sdc} {
    utl::redirectStringBegin
    read_sdc $sdc
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {[regexp {STA-[0-9]+} $messages]} {
        utl::error FLW 20 "$sdc holds constraints that match nothing"
    }
}

# Fails on an endpoint that no clock or budget constrains. A port that is
# itself a clock's source (the forwarded clock) is no data endpoint.
proc check_constrained {} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    set unconstrained 0
    foreach line [split $messages "\n"] {
        if {[string match "  *" $line] && [string trim $line] ni $clock_sources} {
            incr unconstrained
        }
    }
    if {$unconstrained > 0} {
        utl::error FLW 21 "$unconstrained unconstrained endpoints"
    }
}

# Delay cells in front of each output pad whose hold misses, one a round, at
# the core edge beside the pad. The repairer leaves paths that end behind a
# pad alone (RSZ-0064). The refresh command times the new nets.
proc repair_output_hold {ports margin prefix refresh} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [core_outline] core_left core_bottom core_right core_top
    set inset 8.0
    for {set round 1} {$round <= 4} {incr round} {
        set added 0
        foreach port $ports {
            set path [lindex [find_timing_paths -to $port -path_delay min] 0]
            if {$path eq "" || [get_property $path slack] >= $margin} {
                continue
            }
            set pad_pin ""
            foreach term [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
                if {[string match sg13g2_IOPadOut* [[[$term getInst] getMaster] getName]]} {
                    set pad_pin [[$term getInst] findITerm c2p]
                }
            }
            if {$pad_pin eq ""} {
                continue
            }
            set box [$pad_pin getBBox]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_left + $inset), $core_right - $inset)}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_bottom + $inset), $core_top - $inset)}]
            set name ${prefix}_[string map {[ _ ] _} [get_full_name $port]]_$round
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [[$pad_pin getNet] getName] \
                -load_pins [list [$pad_pin getName]] -location [list $x $y] \
                -buffer_name $name -net_name $name
            incr added
        }
        if {$added == 0} {
            break
        }
        puts "Output hold round $round: $added delay cells"
        eval $refresh
    }
}

# A buffer at each SRAM output whose net carries more than the margin below
# the pin's limit. repair_design leaves the nets that a macro drives: in run
# 012t a reroute left the checkpoint macro's B_DOUT[31] at 70.6 fF against
# the 64 fF of the SRAM's Liberty, and repair_design, run on those
# parasitics, did not touch it. The limit is the slow view's
# max_capacitance, the smallest in the file; the buffer stands at the pin
# and drives the long wire to the read logic.
proc liberty_max_capacitance {lib} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set limits [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text]
    if {[llength $limits] == 0} {
        utl::error FLW 60 "$lib gives no max_capacitance"
    }
    set limit {}
    foreach {match value} $limits {
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    # Liberty in pF, the timer in farads
    return [expr {$limit * 1e-12}]
}

proc repair_macro_outputs {margin prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set scene [lindex [sta::scenes] 0]
    set limits {}
    set added 0
    set worst 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {![dict exists $limits $name]} {
            dict set limits $name [liberty_max_capacitance $::sram_dir/lib/${name}_slow_1p08V_125C.lib]
        }
        set ceiling [expr {[dict get $limits $name] * (1.0 - $margin / 100.0)}]
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            set net [get_nets -of_objects [get_pins "[$inst getName]/[[$term getMTerm] getName]"]]
            set load [$net capacitance $scene max]
            set worst [expr {max($worst, $load / [dict get $limits $name])}]
            if {$load <= $ceiling} {
                continue
            }
            set box [$term getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            puts [format "SRAM output %s: %.1f fF, ceiling %.1f fF, buffered" \
                [get_full_name $net] [expr {$load * 1e15}] [expr {$ceiling * 1e15}]]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [[$term getNet] getName] \
                -location [list $x $y] -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
            incr added
        }
    }
    puts [format "SRAM outputs: %d buffered, worst load %.0f%% of its limit before" $added [expr {$worst * 100}]]
    return $added
}

# Drivers over their Liberty max_capacitance on the extracted parasitics.
# repair_design judges its own estimate of a net, not the parasitics read
# from SPEF: in run 033 it reported one capacitance violation in every ECO
# round and left it, a sg13g2_buf_1 (place10802) with 310.1 fF on a 390 um
# net against 300 fF, which failed sign-off's electrical check at the slow
# corner. Each such driver takes the next drive strength of its cell, until
# the timer, on the parasitics loaded, finds none over; pads are left to
# their own rule. The timer's report is kept in the folder given.
proc repair_extracted_capacitance {folder} {
    set block [ord::get_db_block]
    set sizes {1 2 4 8 16}
    set resized 0
    for {set pass 0} {$pass < [llength $sizes]} {incr pass} {
        set file [file join $folder max_capacitance_$pass.rpt]
        report_check_types -max_capacitance -violators > $file
        set stream [open $file]
        set text [read $stream]
        close $stream
        set over 0
        foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
            set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
            if {$sta_pin eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $sta_pin]]
            set master [$inst getMaster]
            if {[$master isPad]} {
                continue
            }
            incr over
            if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> base size]} {
                utl::warn FLW 112 "$pin over its capacitance limit on a cell without a drive strength, [$master getName]"
                continue
            }
            set stronger ""
            foreach candidate $sizes {
                if {$candidate <= $size || [get_lib_cells -quiet $base$candidate] eq ""} {
                    continue
                }
                set allowed 1
                foreach pattern $::dont_use_cells {
                    if {[string match $pattern $base$candidate]} {
                        set allowed 0
                    }
                }
                if {$allowed} {
                    set stronger $base$candidate
                    break
                }
            }
            if {$stronger eq ""} {
                utl::warn FLW 113 "$pin over its capacitance limit, and [$master getName] has no stronger size"
                continue
            }
            puts "Capacitance: $pin over its limit on the extracted parasitics, [$master getName] to $stronger"
            replace_cell [get_cells -of_objects $sta_pin] $stronger
            incr resized
        }
        if {$over == 0} {
            break
        }
    }
    puts "Capacitance on the extracted parasitics: $resized drivers resized, $over over the limit after"
    return $over
}

# Slew, capacitance and fanout repair with test_mode's case analysis lifted.
# Under it the scan-enable nets are constant, and repair_design leaves
# constant nets alone, while sign-off judges their slew in every mode: run
# 028 ended with 9 scan-enable pins at 2.55 ns against the slow corner's
# 2.507 ns, behind a sg13g2_buf_1 that repair_design had seen and left. The
# flow's SDC is func's, so test_mode goes back to 0.
proc repair_design_rules {} {
    global max_wire_length repair_margin
    if {[file tail $::env(SDC_FILE)] ne "func.sdc"} {
        utl::error FLW 140 "repair_design_rules restores func's test_mode, not that of $::env(SDC_FILE)"
    }
    unset_case_analysis [get_ports test_mode]
    repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
    set_case_analysis 0 [get_ports test_mode]
}
