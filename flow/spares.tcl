# ============================================================================
# spares.tcl  Spare-cell groups for metal-only changes
# ============================================================================

# Sourced by global_place.tcl once the chains are stitched, so that no spare
# joins a scan chain. Every point of the placeable core lies within
# spare_reach of a group, so a metal change finds its gates nearby wherever
# the logic later grows.

set spare_masters {
    inv_a  sg13g2_inv_2
    inv_b  sg13g2_inv_2
    nand2  sg13g2_nand2_2
    nor2   sg13g2_nor2_2
    aoi21  sg13g2_a21oi_2
    oai21  sg13g2_o21ai_1
    mux2   sg13g2_mux2_2
    xor2   sg13g2_xor2_1
    buf    sg13g2_buf_4
    dff    sg13g2_dfrbp_1
}
set spare_tie_fanout 8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cover_reach [expr {$spare_reach - $spare_margin}]
lassign [core_outline] core_left core_bottom core_right core_top notch_left notch_bottom

# ----------------------------------------------------------------------------
# Placeable area
# ----------------------------------------------------------------------------
# A group's site lies outside the macros with their halo and outside the
# kept-free channels, and keeps spare_clearance from them, so that its cells
# legalize in place. The points to cover lie outside the macros and the
# channels but inside the halos, since tie cells and buffers at a macro's
# pins stand there.
set sample_blocked {}
set site_blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        lappend sample_blocked [list $x0 $y0 $x1 $y1]
        lappend site_blocked [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                                   [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    lappend sample_blocked $area
    lappend site_blocked $area
}

proc placeable {x y margin blocked} {
    global core_left core_bottom core_right core_top notch_left notch_bottom
    if {$x - $margin < $core_left || $x + $margin > $core_right
        || $y - $margin < $core_bottom || $y + $margin > $core_top} {
        return 0
    }
    if {$x + $margin > $notch_left && $y + $margin > $notch_bottom} {
        return 0
    }
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x + $margin > $x0 && $x - $margin < $x1 && $y + $margin > $y0 && $y - $margin < $y1} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# Sample points of the placeable core on a fine grid, and candidate sites on
# a coarser one. Samples are binned by the reach, so a site looks at nine
# bins. Sites are taken greedily, each the one that covers the most
# points not yet covered, until every point is covered.
set samples {}
set bins [dict create]
set uncovered [dict create]
set sample_count 0
for {set y [expr {$core_bottom + $spare_sample_pitch / 2}]} {$y < $core_top} \
    {set y [expr {$y + $spare_sample_pitch}]} {
    for {set x [expr {$core_left + $spare_sample_pitch / 2}]} {$x < $core_right} \
        {set x [expr {$x + $spare_sample_pitch}]} {
        if {[placeable $x $y 0.0 $sample_blocked]} {
            lappend samples [list $x $y]
            dict lappend bins [list [expr {int(($x - $core_left) / $cover_reach)}] \
                                    [expr {int(($y - $core_bottom) / $cover_reach)}]] $sample_count
            dict set uncovered $sample_count 1
            incr sample_count
        }
    }
}

set sites {}
set site_count 0
for {set y [expr {$core_bottom + $spare_site_pitch / 2}]} {$y < $core_top} \
    {set y [expr {$y + $spare_site_pitch}]} {
    for {set x [expr {$core_left + $spare_site_pitch / 2}]} {$x < $core_right} \
        {set x [expr {$x + $spare_site_pitch}]} {
        if {![placeable $x $y $spare_clearance $site_blocked]} {
            continue
        }
        set bin_x [expr {int(($x - $core_left) / $cover_reach)}]
        set bin_y [expr {int(($y - $core_bottom) / $cover_reach)}]
        set count 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach index [dict get $bins $key] {
                    lassign [lindex $samples $index] sample_x sample_y
                    if {hypot($sample_x - $x, $sample_y - $y) <= $cover_reach} {
                        lappend site_covers($site_count) $index
                        lappend sample_sites($index) $site_count
                        incr count
                    }
                }
            }
        }
        lappend sites [list $x $y]
        set site_uncovered($site_count) $count
        incr site_count
    }
}

set chosen {}
while {[dict size $uncovered] > 0} {
    set best -1
    set best_count 0
    for {set site 0} {$site < $site_count} {incr site} {
        if {$site_uncovered($site) > $best_count} {
            set best $site
            set best_count $site_uncovered($site)
        }
    }
    if {$best < 0} {
        utl::error FLW 70 "[dict size $uncovered] placeable points lie beyond $cover_reach um of every spare site"
    }
    lappend chosen $best
    foreach index $site_covers($best) {
        if {[dict exists $uncovered $index]} {
            dict unset uncovered $index
            foreach site $sample_sites($index) {
                incr site_uncovered($site) -1
            }
        }
    }
}

# The last sites taken cover few points, some of which later sites cover
# too. A site whose every point another site covers is dropped, the last
# taken first.
foreach site $chosen {
    foreach index $site_covers($site) {
        incr times_covered($index)
    }
}
foreach site [lreverse $chosen] {
    set needed 0
    foreach index $site_covers($site) {
        if {$times_covered($index) == 1} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        foreach index $site_covers($site) {
            incr times_covered($index) -1
        }
        set chosen [lsearch -all -inline -not -exact $chosen $site]
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A group is two rows of cells centred on its site. Every input is tied low
# but the flip-flop's reset, which is tied high, and no output is connected.
# Gates and ties are dont_touch. The flip-flops are left free, since a
# dont_touch flip-flop stops the clock tree builder.
proc spare_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

# Supply pins are joined here, since a dont_touch cell refuses the later
# global connection.
proc new_inst {master_name name} {
    global block supply_nets
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setPlacementStatus PLACED
    dict for {pin net} $supply_nets {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# The first row holds the gates, the second the buffer, flip-flop and xor,
# about 25 um each.
set row_cells 7
set supply_nets [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
set group 0
foreach site $chosen {
    lassign [lindex $sites $site] site_x site_y
    set prefix [format "spare_%02d" $group]
    set row_y [expr {$core_bottom + round(($site_y - $core_bottom) / $row_height) * $row_height}]

    set low_inputs {}
    set cells {}
    foreach {kind master_name} $spare_masters {
        set inst [new_inst $master_name ${prefix}_$kind]
        lappend cells $inst
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            if {[[$term getMTerm] getName] eq "RESET_B"} {
                set reset_term $term
            } else {
                lappend low_inputs $term
            }
        }
    }

    set ties {}
    set tie_index 0
    for {set first 0} {$first < [llength $low_inputs]} {incr first $spare_tie_fanout} {
        set tie [new_inst sg13g2_tielo ${prefix}_tielo_$tie_index]
        set net [spare_net ${prefix}_low_$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach term [lrange $low_inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $term connect $net
        }
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
        lappend ties $tie
        incr tie_index
    }
    set tie [new_inst sg13g2_tiehi ${prefix}_tiehi]
    set net [spare_net ${prefix}_high]
    [$tie findITerm L_HI] connect $net
    $reset_term connect $net
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend ties $tie
    foreach inst $cells {
        if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} {
            $inst setDoNotTouch 1
        }
    }

    # Cells side by side in two rows, ties at the ends
    set rows [list [concat [lrange $ties 0 1] [lrange $cells 0 [expr {$row_cells - 1}]]] \
                   [concat [lrange $cells $row_cells end] [lrange $ties 2 end]]]
    foreach row $rows y [list $row_y [expr {$row_y - $row_height}]] {
        set width 0
        foreach inst $row {
            incr width [[$inst getMaster] getWidth]
        }
        set left [expr {round($site_x * $dbu) - $width / 2}]
        foreach inst $row {
            $inst setLocation $left [expr {round($y * $dbu)}]
            incr left [[$inst getMaster] getWidth]
        }
    }
    incr group
}
puts "Spare cells: $group groups of [expr {[llength $spare_masters] / 2}] cells, [llength $samples] points within $cover_reach um"
