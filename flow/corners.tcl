# ============================================================================
# corners.tcl  Timing views by corner from the clock tree on
# ============================================================================

# Earlier stages time the slow corner alone. From the clock tree on, hold is
# repaired at the fast corner too, and a corner must be named before any
# Liberty file is read, so these stages read their views here. CORNERS
# selects them (slow fast, or one for a report of one corner).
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
    fast {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_views $corner] cell_view pad_view sram_view
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    read_liberty -corner $corner $platform_dir/lib/sg13g2_io_$pad_view.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $sram_dir/lib/${master}_$sram_view.lib
    }
}

# Pads would serve repair as buffers, and clock gates are instantiated only
# through their wrapper. The keeper and dfrbp_2 follow the kit's platform.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
