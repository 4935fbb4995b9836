# ============================================================================
# handoff_model.tcl  Liberty timing model of the chip at one corner
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
# The slow and fast views are those of the flow's timing corners. Each corner
# runs in a session of its own, since a model written with several corners
# loaded carries the slow corner's delays.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Library name endings: cells, pads, SRAMs
set corner_views {
    slow {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
    typ  {typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C}
    fast {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}

set corner $::env(CORNER)
lassign [dict get $corner_views $corner] cell_view pad_view sram_view
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $platform_dir/lib/sg13g2_io_$pad_view.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_view.lib
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
read_db $::env(HANDOFF_ODB)
read_constraints $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# With test_mode at 0 the scan enable is a constant 0, so no flip-flop
# captures scan data in function. The checks on the scan data pins are left
# out of the model, since they would time the scan-in pads (ret_in[7:0])
# against vclk.
set scan_enables [get_pins -of_objects [get_cells -hierarchical *] -filter "name == SCE"]
set scan_data    [get_pins -of_objects [get_cells -hierarchical *] -filter "name == SCD"]
set enabled 0
foreach pin $scan_enables {
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
        incr enabled
    }
}
if {[llength $scan_enables] == 0 || $enabled > 0} {
    utl::error FLW 80 "$enabled of [llength $scan_enables] scan enables not held at 0 in function"
}
set_false_path -to $scan_data

# The forwarded clock's generated clock has its own output port as source,
# and the model writer would time that port against itself. Without it,
# vec_clk_out, vec_out and stat_* are all timed from vclk.
delete_generated_clock [get_clocks vclk_out]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set model $::env(HANDOFF_LIB)
write_timing_model -library_name zydeco_psq_$corner -cell_name zydeco_psq $model.raw

# The writer times vec_clk_out as data on both clock edges. The forwarded
# clock rises only after a rising and falls only after a falling vclk edge,
# so the tables of the opposite output edge are dropped from each arc.
set drop {rising_edge {cell_fall fall_transition} falling_edge {cell_rise rise_transition}}
set input  [open $model.raw r]
set output [open $model w]
set in_pin   0
set depth    0
set arc      ""
set skipping 0
set dropped  0
while {[gets $input line] >= 0} {
    set opening [regexp -all {\{} $line]
    set closing [regexp -all {\}} $line]
    if {!$in_pin && [string match {*pin("vec_clk_out")*} $line]} {
        set in_pin 1
        set depth  0
    }
    if {$in_pin} {
        if {[regexp {timing_type : (\w+);} $line -> type]} {
            set arc $type
        }
        if {!$skipping && [regexp {^\s*(\w+)\(} $line -> group]
            && [dict exists $drop $arc] && $group in [dict get $drop $arc]} {
            set skipping [expr {$depth + 1}]
            incr dropped
        }
        set depth [expr {$depth + $opening - $closing}]
        if {$skipping} {
            if {$depth < $skipping} {
                set skipping 0
            }
            continue
        }
        if {$depth == 0 && $closing > 0} {
            set in_pin 0
        }
    }
    puts $output $line
}
close $input
close $output
file delete $model.raw
if {$dropped != 4} {
    utl::error FLW 81 "vec_clk_out: $dropped tables dropped, 4 expected"
}
