# ============================================================================
# eco_hold.tcl  Hold repair of one mode before the ECO's reroute
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl

set mode   $::env(HOLD_MODE)
set margin $::env(HOLD_MARGIN)

read_db $::env(HOLD_INPUT)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Nets that the ECO left alone keep each corner's extraction of the routed
# database that the round started from, and new nets are timed on
# placement estimates.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $::env(HOLD_SPEF_DIR)/$corner.spef
}
puts [format "Hold, $mode, $corners: worst slack %.3f ns, TNS %.3f ns" \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each mode has its own hold paths: shift times the scan chains and the
# scan-out pads, mbist the controller's paths into the SRAMs. Hold is
# repaired with both corners loaded, so that no delay cell breaks setup at
# the slow one. With both loaded the forwarded clock's latency mixes them,
# so the outputs are repaired in a session of the fast corner alone.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {[llength $corners] > 1} {
    set_false_path -hold -to [all_outputs]
    repair_timing -hold -hold_margin $margin
} else {
    repair_output_hold [all_outputs] $margin eco_hold_$mode {}
}

# Only new and resized cells are legalized, and every other cell keeps its
# status, so that macros and pads stay fixed.
set status {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    } else {
        incr changed
    }
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
check_placement -verbose
puts [format "Hold, $mode, $corners: %d new or resized cells, worst hold slack %.3f ns, worst setup slack %.3f ns" \
    $changed [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]

write_db $::env(HOLD_OUTPUT)
