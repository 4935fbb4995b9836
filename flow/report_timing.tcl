# ============================================================================
# report_timing.tcl  Clock arrivals and slack of a stage at one corner
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl

set stage     $::env(STAGE)
set databases {cts cts/6_cts.odb route route/7_route.odb eco eco/8_eco.odb eco2 eco2/8_eco.odb eco3 eco3/8_eco.odb final final/final.odb}
set spefs     [list cts {} route route/$corners.spef eco eco/$corners.spef eco2 eco2/$corners.spef eco3 eco3/$corners.spef \
                   final final/$corners.spef]

read_db $::env(BUILD)/[dict get $databases $stage]
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# The tree is timed with placement estimates, routed stages with the
# corner's extracted parasitics.
if {[dict get $spefs $stage] eq ""} {
    estimate_parasitics -placement
} else {
    read_spef $::env(BUILD)/[dict get $spefs $stage]
}

set base [file join $::env(BUILD) reports ${stage}_$corners]
set file [open $base.rpt w]
puts $file "zydeco_psq after $stage, $corners corner, [file tail $::env(SDC_FILE)]"
puts $file ""

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# The commands answer in seconds.
puts $file [format "%-40s %9.3f ns" "Worst setup slack" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $file [format "%-40s %9.3f ns" "Total negative setup slack" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $file [format "%-40s %9.3f ns" "Worst hold slack" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $file [format "%-40s %9.3f ns" "Total negative hold slack" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
puts $file ""

proc port_slack {delay direction ports} {
    set paths [find_timing_paths $direction [get_ports $ports] -path_delay $delay -sort_by_slack]
    if {[llength $paths] == 0} {
        return "     none"
    }
    return [format "%9.3f ns" [get_property [lindex $paths 0] slack]]
}

set port_groups {
    "vec_out outputs"  -to    {vec_out[*]}
    "status outputs"   -to    {stat_*}
    "host outputs"     -to    {host_tx_data[*] host_tx_valid}
    "ret_in inputs"    -from  {ret_in[*]}
    "host inputs"      -from  {host_rx_data[*] host_rx_valid}
}
foreach {label direction ports} $port_groups {
    puts $file [format "%-40s %s" "Worst setup slack, $label" [port_slack max $direction $ports]]
    puts $file [format "%-40s %s" "Worst hold slack, $label" [port_slack min $direction $ports]]
}
puts $file ""

# ----------------------------------------------------------------------------
# Output registers and forwarded clock
# ----------------------------------------------------------------------------
set forward_gate [get_cells -filter "ref_name == sg13g2_slgcp_1" u_core.u_vector_pipe.u_clock_out.*]
set output_pins  [get_pins -of_objects [get_cells {u_core.u_vector_pipe.vec_out* u_core.u_vector_pipe.stat_*}] \
                      -filter "name == CLK"]
set earliest {}
set latest   {}
foreach pin [concat $output_pins [get_pins -of_objects $forward_gate -filter "name == CLK"]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
}
puts $file [format "%-40s %9.3f ns" "Forwarded clock gate, CLK arrival" \
    [get_property [get_pins -of_objects $forward_gate -filter "name == CLK"] arrival_max_rise]]
puts $file [format "%-40s %9.3f ns  %s" "O registers and gate, earliest" {*}$earliest]
puts $file [format "%-40s %9.3f ns  %s" "O registers and gate, latest" {*}$latest]
puts $file [format "%-40s %9.3f ns" "O registers and gate, spread" \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
puts $file ""

# ----------------------------------------------------------------------------
# Clock latency, pad to sink
# ----------------------------------------------------------------------------
# Late arrivals of the rising edge at every vclk flip-flop and SRAM clock pin,
# then the tool's own report, which takes the early arrival for the minimum.
set arrivals {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_register_clock]} {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "vclk"} {
            lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
    }
}
set arrivals [lsort -real -index 0 $arrivals]
puts $file [format "%-40s %9.3f ns  %s" "vclk sinks, earliest arrival" {*}[lindex $arrivals 0]]
puts $file [format "%-40s %9.3f ns  %s" "vclk sinks, latest arrival" {*}[lindex $arrivals end]]
puts $file [format "%-40s %9.3f ns  (%d sinks)" "vclk sinks, spread" \
    [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] [llength $arrivals]]
puts $file ""

utl::redirectStringBegin
report_clock_latency -clocks {vclk rclk hclk} -include_internal_latency -digits 3
puts $file [utl::redirectStringEnd]
close $file

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $base.paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $base.paths
report_checks -path_delay min_max -to [get_ports {vec_out[*] stat_*}] -format full_clock_expanded \
    -digits 3 >> $base.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.drv

puts [exec cat $base.rpt]
