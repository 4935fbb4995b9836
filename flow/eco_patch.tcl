# ============================================================================
# eco_patch.tcl  Repair of one corner and mode on the routed database
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl

set step   $::env(PATCH_STEP)
set mode   $::env(PATCH_MODE)
set report [file join $::env(BUILD) reports eco_${step}_$mode]

read_db $::env(PATCH_INPUT)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATCH_SPEF)
set block [ord::get_db_block]

proc report_slack {label} {
    puts [format "%s: worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns, %d slew, %d capacitance misses" \
        $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}
report_slack "Routed, extracted, $corners corner, $mode"

# ----------------------------------------------------------------------------
# Misses to repair
# ----------------------------------------------------------------------------
# The repair steps see the extracted parasitics of every net they have not
# touched. A step with nothing to repair leaves the database as it is.
if {$step eq "setup"} {
    set misses [expr {[sta::worst_slack_cmd max] < $setup_patch_margin
                      || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
} else {
    set misses [expr {[sta::worst_slack_cmd min] < $hold_patch_margin}]
}
if {!$misses} {
    puts "ECO $step, $mode: nothing to repair"
    write_db $::env(PATCH_OUTPUT)
    exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

if {$step eq "setup"} {
    repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_patch_margin -repair_tns 100 -max_passes 20
} else {
    repair_timing -hold -hold_margin $hold_patch_margin
    repair_output_hold [all_outputs] $hold_patch_margin eco_hold_$mode {}
}

# Only new and resized cells are legalized, and every other cell keeps its
# status, so that macros and pads stay fixed.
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
puts "ECO $step, $mode: [llength $changed] new or resized cells"

# Wires of every net on a changed cell go, and incremental global routing
# gives them new guides.
set touched {}
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched $net]} {
            dict set touched $net 1
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "ECO $step, $mode: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file ${report}_congestion.rpt

# ----------------------------------------------------------------------------
# Wires, antennas and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc ${report}_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_ratio_margin
    check_placement -verbose
    detailed_route -output_drc ${report}_drc.rpt -verbose 1
}
check_antennas -report_file ${report}_antennas.rpt

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins
if {![design_is_routed -verbose]} {
    utl::error FLW 52 "unrouted nets after the $step patch"
}

write_db $::env(PATCH_OUTPUT)
