# ============================================================================
# output_hold.tcl  Output hold repair at the fast corner alone
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD)/cts/6_1_cts.odb
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Output hold
# ----------------------------------------------------------------------------
# A falling data bit leaves its pad up to 0.45 ns before the rising forwarded
# clock, so each vec_out and status output gets delay cells here. Every other
# endpoint was repaired at both corners with the tree.
set outputs [get_ports {vec_out[*] stat_*}]
puts [format "Outputs before repair: worst hold slack %.3f ns" \
    [get_property [lindex [find_timing_paths -to $outputs -path_delay min -sort_by_slack] 0] slack]]

repair_timing -hold -hold_margin $hold_margin

repair_output_hold $outputs $hold_margin output_hold {estimate_parasitics -placement}
detailed_placement
check_placement -verbose

puts [format "Outputs after repair: worst hold slack %.3f ns" \
    [get_property [lindex [find_timing_paths -to $outputs -path_delay min -sort_by_slack] 0] slack]]

write_db $::env(BUILD)/cts/6_cts.odb
