# ============================================================================
# cts_repair.tcl  Timing repair after the clock tree, at both corners
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD)/cts/6_0_tree.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The mode's constraints are read once the tree exists, so that budgets
# taken from the clock arrival follow it.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Clock tree: worst setup slack %.3f ns, worst hold slack %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

repair_timing -setup -repair_tns 100 -max_passes 20

# With both corners loaded, the forwarded clock's latency mixes them (the slow
# gate against fast data) and asks for 4 ns of hold delay on every output.
# Output hold is repaired with the fast corner alone in the next step.
set_false_path -hold -to [get_ports {vec_out[*] stat_*}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------
global_connect
check_supply_pins

write_db $::env(BUILD)/cts/6_1_cts.odb
