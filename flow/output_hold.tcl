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

# The repairer leaves paths that end behind a pad alone (RSZ-0064), so delay
# cells go in front of each output pad's c2p pin, one a round, at the core
# edge beside the pad.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [core_outline] core_left core_bottom core_right core_top
set inset 8.0

for {set round 1} {$round <= 4} {incr round} {
    set added 0
    foreach port $outputs {
        set path [lindex [find_timing_paths -to $port -path_delay min] 0]
        if {[get_property $path slack] >= $hold_margin} {
            continue
        }
        foreach term [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            if {[[[$term getInst] getMaster] getName] eq "sg13g2_IOPadOut16mA"} {
                set pad_pin [[$term getInst] findITerm c2p]
            }
        }
        set box [$pad_pin getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_left + $inset), $core_right - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_bottom + $inset), $core_top - $inset)}]
        set name [string map {[ _ ] _} [get_full_name $port]]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [[$pad_pin getNet] getName] \
            -load_pins [list [$pad_pin getName]] -location [list $x $y] \
            -buffer_name output_hold_${name}_$round -net_name output_hold_${name}_$round
        incr added
    }
    if {$added == 0} {
        break
    }
    puts "Output hold round $round: $added delay cells"
    estimate_parasitics -placement
}
detailed_placement
check_placement -verbose

puts [format "Outputs after repair: worst hold slack %.3f ns" \
    [get_property [lindex [find_timing_paths -to $outputs -path_delay min -sort_by_slack] 0] slack]]

write_db $::env(BUILD)/cts/6_cts.odb
