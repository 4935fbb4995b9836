# ============================================================================
# check_clock.tcl  Vector clock skew and insertion delay at one corner
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(CLOCK_ODB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

set passed 0
set failed 0

proc judge {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-50s %s" $item $detail]
    } else {
        incr failed
        puts [format "FAIL  %-50s %s" $item $detail]
    }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Arrivals are measured from the edge at the vclk pad, through the pad cell,
# with propagated clocks and without the sign-off derates, which would add
# 10% of the insertion delay to the skew.
unset_timing_derate
set_propagated_clock [all_clocks]

set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        incr wired
    }
}
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
    read_spef $::env(CLOCK_SPEF_DIR)/$corners.spef
    set parasitics "from [file join $::env(CLOCK_SPEF_DIR) $corners.spef]"
} elseif {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "from [file tail $::env(CLOCK_SPEF)]"
} elseif {$wired > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(CLOCK_WORK)/$corners.spef
    read_spef $::env(CLOCK_WORK)/$corners.spef
    set parasitics "extracted"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "Corner $corners, [file tail $::env(CLOCK_ODB)], parasitics $parasitics"

proc vclk_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

proc clocked_by_vclk {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "vclk"} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every flip-flop clock pin and every SRAM clock pin on vclk. Clock gates are
# part of the tree, not sinks.
set sinks     {}
set registers 0
set macros    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set names {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
    } elseif {[$master isSequential] && ![string match *gcp* [$master getName]]} {
        set names {CLK}
    } else {
        continue
    }
    foreach name $names {
        if {[$inst findITerm $name] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/$name]
        if {[clocked_by_vclk $pin]} {
            lappend sinks $pin
            if {[$master isBlock]} {
                incr macros
            } else {
                incr registers
            }
        }
    }
}
judge "vclk sinks found" [expr {$registers > 0 && $macros > 0}] \
    "$registers flip-flop and $macros SRAM clock pins"

set missing {}
set arrivals {}
foreach pin $sinks {
    set arrival [vclk_arrival $pin]
    if {$arrival eq ""} {
        lappend missing [get_full_name $pin]
    } else {
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
}
judge "every sink has a vclk arrival" [expr {[llength $missing] == 0}] [lrange $missing 0 3]

# A sink on the pad's own net means that no tree was built above it.
set pad_net [[[$block findInst u_pad_vclk] findITerm p2c] getNet]
set on_pad 0
foreach term [$pad_net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} {
        incr on_pad
    }
}
judge "clock tree below the pad" [expr {$on_pad == 0}] "$on_pad sinks on the pad's net [$pad_net getName]"

# ----------------------------------------------------------------------------
# Skew and insertion delay
# ----------------------------------------------------------------------------
# Targets of the Zydeco-PSQ specification, section 12
set skew_limit      0.6
set insertion_limit 3.5
set forward_limit   0.3

if {[llength $arrivals] > 0} {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    judge "vclk skew at most $skew_limit ns" [expr {$latest - $earliest <= $skew_limit}] \
        [format "%.3f ns, %s %.3f ns to %s %.3f ns" [expr {$latest - $earliest}] \
            $earliest_pin $earliest $latest_pin $latest]
    judge "vclk insertion delay at most $insertion_limit ns" [expr {$latest <= $insertion_limit}] \
        [format "%.3f ns at %s" $latest $latest_pin]
} else {
    judge "vclk skew at most $skew_limit ns" 0 "no arrivals"
    judge "vclk insertion delay at most $insertion_limit ns" 0 "no arrivals"
}

# ----------------------------------------------------------------------------
# Output registers and the forwarded clock gate
# ----------------------------------------------------------------------------
# The O and status registers and the gate that drives vec_clk_out must be
# clocked within 0.3 ns of each other for the output hold budget.
set output_pins [get_pins -of_objects [get_cells {u_core.u_vector_pipe.vec_out* u_core.u_vector_pipe.stat_*}] \
                     -filter "name == CLK"]
set gate_pin    [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" \
                     u_core.u_vector_pipe.u_clock_out.*] -filter "name == CLK"]
set group {}
foreach pin [concat $output_pins $gate_pin] {
    set arrival [vclk_arrival $pin]
    if {$arrival ne ""} {
        lappend group [list $arrival [get_full_name $pin]]
    }
}
set expected [expr {[llength $output_pins] + [llength $gate_pin]}]
if {[llength $output_pins] == 43 && [llength $gate_pin] == 1 && [llength $group] == $expected} {
    set group [lsort -real -index 0 $group]
    lassign [lindex $group 0] earliest earliest_pin
    lassign [lindex $group end] latest latest_pin
    judge "O registers and vec_clk_out gate within $forward_limit ns" \
        [expr {$latest - $earliest <= $forward_limit}] \
        [format "%.3f ns, %s %.3f ns to %s %.3f ns, gate %.3f ns" [expr {$latest - $earliest}] \
            $earliest_pin $earliest $latest_pin $latest [vclk_arrival $gate_pin]]
} else {
    judge "O registers and vec_clk_out gate within $forward_limit ns" 0 \
        "found [llength $output_pins] register and [llength $gate_pin] gate clock pins, [llength $group] with arrivals"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "Corner $corners: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
