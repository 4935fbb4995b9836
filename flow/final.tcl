# ============================================================================
# final.tcl  Final database, DEF, netlist and parasitics
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD)/eco3/8_eco.odb
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
if {![design_is_routed]} {
    utl::error FLW 60 "unrouted nets in the routed database"
}
check_constrained

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set final $::env(BUILD)/final
write_db  $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_sdc $final/final.sdc

