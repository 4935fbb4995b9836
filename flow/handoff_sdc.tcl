# ============================================================================
# handoff_sdc.tcl  Constraints of one mode as read after the clock tree
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(HANDOFF_ODB)
read_constraints constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC)
