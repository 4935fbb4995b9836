# ============================================================================
# place.tcl  Repair, detailed placement and placement reports
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD)/place/5_1_global_place.odb
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The bond pad nets belong to the pads alone.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        [$bterm getNet] setDoNotTouch 1
    }
}

estimate_parasitics -placement
puts [format "Global placement: worst slack %.3f ns, TNS %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# In function, case analysis holds the scan enable, the test-mode muxes and
# the SRAMs' BIST enables constant, and repair skips constant nets. Lift it
# while those nets, the scan enable with 5,000 loads, get their buffer trees.
set mode_pins [list [get_ports test_mode] \
    [get_pins -of_objects [get_cells u_core.u_mbist.bist_mode*] -filter "name == Q"]]
foreach pin $mode_pins {
    unset_case_analysis $pin
}
repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
foreach pin $mode_pins {
    set_case_analysis 0 $pin
}
repair_timing -setup -repair_tns 100 -max_passes 20
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------
global_connect
check_supply_pins
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(BUILD)/place/5_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_place.tcl
