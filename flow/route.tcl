# ============================================================================
# route.tcl  Global routing, antennas, fill cells and detailed routing
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

# The ECO stage routes its own database again, into a folder of its own.
set input     [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "$::env(BUILD)/cts/6_cts.odb"}]
set route_dir [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "$::env(BUILD)/route"}]
set report    [file join $::env(BUILD) reports [file tail $route_dir]]
set margin    [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : $hold_margin}]

read_db $input
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc report_slack {label} {
    puts [format "%s: worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}]]
    report_checks -path_delay min_max -format end -group_path_count 3
}

# ----------------------------------------------------------------------------
# Vector clock trunk
# ----------------------------------------------------------------------------
# Every net of the vclk tree from the pad down to the inputs of the leaf
# buffers and clock gates is trunk: every net that drives a tree buffer or a
# clock gate, whatever else it drives, and every net that drives no
# flip-flop or SRAM clock pin. A tree buffer is one whose output has loads,
# so a dummy load of the tree builder is none. The nets below a clock gate
# serve only its own group of flip-flops and keep the default rule.
set block   [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width {*2} -spacing {*2}
}
set trunk   {}
set visited {}
set pending [list [[[$block findInst u_pad_vclk] findITerm p2c] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} {
        continue
    }
    dict set visited $net 1
    set tree  0
    set sinks 0
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {![$term isInputSignal] || [$master isPad] || [$master isCover]} {
            continue
        }
        if {[$master isBlock] || [$master isSequential]} {
            if {[string match *gcp* [$master getName]]} {
                set tree 1
            } else {
                incr sinks
            }
        } else {
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    if {[llength [[$output getNet] getITerms]] > 1} {
                        set tree 1
                    }
                }
            }
        }
    }
    if {$tree || $sinks == 0} {
        lappend trunk $net
    }
}

# ----------------------------------------------------------------------------
# SRAM pin diodes
# ----------------------------------------------------------------------------
# The diodes go in before global routing, so that its repair counts their
# load and fanout, and again after the repair, within the fanout limit, for
# the pins whose nets it split. An ECO's reroute places those that its edits
# left wanting in the same way, before it finds the nets that changed.
if {![info exists ::env(ROUTE_PINS)]} {
    if {[llength [place_macro_diodes 0]] > 0} {
        detailed_placement
    }
    check_macro_diodes
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Metal2 is held back most, since its crowding slows detailed routing.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists ::env(ROUTE_PINS)]} {
    # The ECO's database keeps the first routing's wires and global routes.
    # A fresh global routing of the whole database detoured the window's
    # clock nets by up to 4 mm, so only the nets whose pins the ECO changed,
    # and its new nets, lose their wires and are routed again, around the
    # wires of the others. Detailed routing then routes every net again
    # within its global route.
    # The SRAM pin diodes that the ECO's repairs left wanting go into the
    # free sites, with every other cell locked, before the changed nets are
    # found.
    remove_plain_fill
    set placed [lock_cells]
    if {[llength [place_macro_diodes]] > 0} {
        detailed_placement
    }
    unlock_cells $placed
    check_macro_diodes
    source $::env(FLOW_DIR)/net_pins.tcl
    set changed [changed_nets $::env(ROUTE_PINS)]
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    global_route -congestion_report_file ${report}_congestion.rpt -verbose
    set unguided 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getGuides]] == 0
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unguided
        }
    }
    if {$unguided > 0} {
        utl::error FLW 52 "$unguided nets have no global route after the ECO's global routing"
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO global routing: [llength $changed] nets routed again"
} else {
    global_route -congestion_report_file ${report}_congestion.rpt -verbose
}

# The ECO's global routing holds only the nets that it routed; its timing
# is read after extraction.
if {![info exists ::env(ROUTE_PINS)]} {
    estimate_parasitics -global_routing
    report_slack "Global routing"
}

# ----------------------------------------------------------------------------
# Repair with global routing parasitics
# ----------------------------------------------------------------------------
# Routes around the macros and the kept-free channels run far longer than the
# placement estimate, so slew, capacitance and setup are repaired again. With
# both corners loaded the forwarded clock's latency mixes them, which shows
# about 4 ns of false setup and hold misses on the outputs. They are left out
# here and judged in the reports of one corner. The ECO's reroute skips this
# repair: its edits were made on extracted parasitics, and repair on global
# routing estimates there filled the window to 68% and congested it.
set repair [expr {[info exists ::env(ROUTE_REPAIR)] ? $::env(ROUTE_REPAIR) : 1}]
if {$repair} {
    set_false_path -to [get_ports {vec_out[*] stat_*}]
    repair_design_rules
    repair_timing -setup -repair_tns 100 -max_passes 20
    repair_timing -hold -hold_margin $margin

    global_route -start_incremental
    place_macro_diodes
    detailed_placement
    check_macro_diodes
    # Hold buffers can leave a few global cells over capacity, which detailed
    # routing then resolves.
    global_route -end_incremental -allow_congestion -congestion_report_file ${report}_congestion_repair.rpt

    estimate_parasitics -global_routing
    report_slack "Global routing after repair"
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# The rule goes on after global routing and its repair, so detailed routing
# draws the trunk at its width within guides found at the default width, and
# the repair's incremental global routing reroutes no net on the rule. With
# the rule during global routing, the trunk nets that cross the checkpoint
# macros through the 41 um gap beside them took about 45 extra passes and
# came out with detours that left -13.5 ns of setup; without it, 12 passes
# and -0.4 ns (run 027). check-trunk judges the routed widths.
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "vclk trunk: [llength $trunk] nets on the rule clock_trunk"

# Rerouting a net that carries the trunk rule stops the global router
# (GRT-0183, heap underflow), so the trunk leaves the rule for each
# incremental global routing and takes it back for detailed routing.
set trunk_rule [$block findNonDefaultRule clock_trunk]
proc set_trunk_rule {trunk rule} {
    foreach net $trunk {
        $net setNonDefaultRule $rule
    }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The detailed router draws a trunk net at the default width next to each of
# its pins. A diode in the row above or below another cell of its trunk net,
# less than trunk_diode_gap across from it, got one straight default-width
# run from pin to pin, longer than any taper. Each such diode moves along its
# row to the nearest free site within trunk_diode_search that keeps the gap
# to every cell of its net in the next rows, and the net is routed again
# globally. The trunk is off its rule meanwhile, as for the repair itself.
proc row_spans {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    set used {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced] || !([$master isCore] || [$master isBlock])} {
            continue
        }
        set box [$inst getBBox]
        if {[$master isCore]} {
            dict lappend used [$box yMin] [list [$box xMin] [$box xMax] $inst]
            continue
        }
        dict for {y spans} $rows {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                dict lappend used $y [list [$box xMin] [$box xMax] $inst]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        dict for {y spans} $rows {
            if {$y + $height > [$box yMin] && $y < [$box yMax]} {
                dict lappend used $y [list [$box xMin] [$box xMax] blockage]
            }
        }
    }
    return [list $rows $used]
}

proc spread_trunk_diodes {trunk rule} {
    global trunk_diode_gap trunk_diode_search row_height
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set gap    [expr {round($trunk_diode_gap * $dbu)}]
    set search [expr {round($trunk_diode_search * $dbu)}]
    set pitch  [expr {round($row_height * $dbu)}]
    lassign [row_spans] rows used
    set diodes 0
    set stuck  0
    set moves  {}
    foreach net $trunk {
        # Each cell of the net as {instance centre row}
        set cells {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![[$inst getMaster] isCore]} {
                continue
            }
            set box [$inst getBBox]
            lappend cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$inst getName]]
        }
        foreach cell [lsort -index 3 -dictionary $cells] {
            lassign $cell inst
            if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
                continue
            }
            incr diodes
            set box   [$inst getBBox]
            set y     [$box yMin]
            set width [expr {[$box xMax] - [$box xMin]}]
            set near  {}
            foreach other $cells {
                lassign $other other_inst other_x other_y
                if {$other_inst ne $inst && abs($other_y - $y) == $pitch} {
                    lappend near $other_x
                }
            }
            set clash 0
            foreach x $near {
                if {abs($x - ([$box xMin] + $width / 2)) < $gap} {
                    set clash 1
                }
            }
            if {!$clash || ![dict exists $rows $y]} {
                continue
            }
            set taken {}
            set row_used [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]
            foreach span $row_used {
                lassign $span low high owner
                if {$owner ne $inst && $high > [$box xMin] - $search - $width && $low < [$box xMax] + $search + $width} {
                    lappend taken [list $low $high]
                }
            }
            set site [lindex [dict get $rows $y] 0 2]
            set best ""
            for {set step $site} {$step <= $search && $best eq ""} {incr step $site} {
                foreach x [list [expr {[$box xMin] - $step}] [expr {[$box xMin] + $step}]] {
                    set inside 0
                    foreach span [dict get $rows $y] {
                        lassign $span low high
                        if {$x >= $low && $x + $width <= $high} {
                            set inside 1
                        }
                    }
                    if {!$inside} {
                        continue
                    }
                    set free 1
                    foreach span $taken {
                        lassign $span low high
                        if {$x < $high && $x + $width > $low} {
                            set free 0
                            break
                        }
                    }
                    foreach other_x $near {
                        if {abs($other_x - ($x + $width / 2)) < $gap} {
                            set free 0
                        }
                    }
                    if {$free} {
                        set best $x
                        break
                    }
                }
            }
            if {$best eq ""} {
                utl::warn FLW 120 "[$inst getName] on [$net getName]: no free site within $trunk_diode_search um keeps $trunk_diode_gap um from the net's cells in the next rows"
                incr stuck
                continue
            }
            puts [format "Trunk diode %s on %s: moved %.2f um along its row" [$inst getName] [$net getName] \
                [expr {($best - [$box xMin]) / double($dbu)}]]
            lappend moves [list $inst $best $y $net]
            set spans {}
            foreach span $row_used {
                if {[lindex $span 2] ne $inst} {
                    lappend spans $span
                }
            }
            lappend spans [list $best [expr {$best + $width}] $inst]
            dict set used $y $spans
            set index [lsearch -index 0 -exact $cells $inst]
            lset cells $index [list $inst [expr {$best + $width / 2}] $y [$inst getName]]
        }
    }
    puts "Trunk diodes: $diodes on the trunk, [llength $moves] moved apart from their net's cells in the next rows, $stuck left"
    if {[llength $moves] == 0} {
        return
    }
    set_trunk_rule $trunk NULL
    global_route -start_incremental
    # The repair places its diodes FIRM, which odb does not let move.
    foreach move $moves {
        lassign $move inst x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    # The incremental global router can stop on a net that it cannot reroute
    # within its region (GRT-0183); all nets are then routed globally again.
    if {[catch {global_route -end_incremental -allow_congestion} message]} {
        utl::warn FLW 121 "incremental global routing stopped ($message); every net is routed globally again"
        global_route -allow_congestion
    }
    set_trunk_rule $trunk $rule
    # A routed net goes to the detailed router afresh, to its diode's new site.
    foreach move $moves {
        set net [lindex $move 3]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# The trunk is off its rule while antennas are repaired. The ECO's global
# routing holds only the nets that it routed, so its antennas are repaired
# after detailed routing alone.
if {![info exists ::env(ROUTE_PINS)]} {
    set_trunk_rule $trunk NULL
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_ratio_margin
    set_trunk_rule $trunk $trunk_rule
}
spread_trunk_diodes $trunk $trunk_rule
check_placement -verbose

# ----------------------------------------------------------------------------
# Decap and fill cells
# ----------------------------------------------------------------------------
# Decap goes in before the detailed routing of the last ECO round, which
# routes every net again, so that it and the antenna rounds after it see the
# decap's Metal1 and draw their wires and vias clear of it, rather than
# leaving the clearance to chance as fill swapped into a routed database
# does. The detailed router took 2.2 times as long with the decap in place
# (run 018), so the earlier routings run with plain fill alone. The
# narrowest decap takes four sites, so the smallest plain fill closes the
# gaps between. Decap and fill then leave the reserve windows, which plain
# fill takes.
if {[info exists ::env(ROUTE_DECAP)] && $::env(ROUTE_DECAP)} {
    filler_placement [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
    lassign [core_outline] core_left core_bottom
    set dbu [$block getDbUnitsPerMicron]
    set kept 0
    set reserved 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $decap_cells && $master ni $fill_cells} {
            continue
        }
        set box [$inst getBBox]
        set row [expr {round(([$box yMin] / double($dbu) - $core_bottom) / $row_height)}]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_left - $row * $decap_reserve_width}]
        if {fmod(fmod($x, $decap_reserve_period) + $decap_reserve_period, $decap_reserve_period)
            < $decap_reserve_width} {
            odb::dbInst_destroy $inst
            if {$master in $decap_cells} {
                incr reserved
            }
        } elseif {$master in $decap_cells} {
            incr kept
        }
    }
    puts "Decap: $kept cells placed, $reserved left out of the reserve windows"
}
fill_gaps
check_placement -verbose
global_connect
check_supply_pins

write_db $route_dir/7_1_global_route.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc ${report}_drc.rpt \
    -verbose 1

write_db $route_dir/7_2_detail_route.odb

# Each round of repair reroutes the changed nets, with the trunk off its rule
# while the diodes go in, as before global routing's repair. The diodes are
# legalized in the free sites that plain fill leaves, with every other cell
# locked.
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    set_trunk_rule $trunk NULL
    remove_plain_fill
    set placed [lock_cells]
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_ratio_margin
    unlock_cells $placed
    spread_trunk_diodes $trunk $trunk_rule
    fill_gaps
    check_placement -verbose
    global_connect
    set_trunk_rule $trunk $trunk_rule
    detailed_route -output_drc ${report}_drc.rpt \
        -verbose 1
}
check_antennas -report_file ${report}_antennas.rpt

if {![design_is_routed -verbose]} {
    utl::error FLW 50 "unrouted nets after detailed routing"
}

write_db $route_dir/7_route.odb
