# ============================================================================
# floorplan.tcl  Die, L-shaped core, pad ring and SRAM placement
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/common.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_verilog $::env(BUILD)/synth/1_synth.v
link_design zydeco_psq
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# Synthesis buffers are removed, since repair after placement buffers by
# distance.
remove_buffers

# The revision field's tie cells, each bit's driver and its unused twin of
# the other value, stay as synthesis left them, so that a bit changes in
# metal alone. Tie fanout repair would replace the drivers and delete the
# twins, so they are dont_touch while it runs. They become dont_touch for
# good after global placement, once the grid has connected their supply
# pins, which a dont_touch cell refuses.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match *u_revision.* [$inst getName]]} {
        lappend revision_ties $inst
    }
}
if {[llength $revision_ties] != 16} {
    utl::error FLW 71 "[llength $revision_ties] revision tie cells in the netlist, 16 expected"
}
foreach inst $revision_ties {
    $inst setDoNotTouch 1
}
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
foreach inst $revision_ties {
    $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Die and L-shaped core
# ----------------------------------------------------------------------------
lassign [core_outline] core_left core_bottom core_right core_top notch_left notch_bottom
puts [format "Die %.2f um square, core box %.2f x %.2f um, notch %.2f x %.2f um" \
    $die_size [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
    [expr {$core_right - $notch_left}] [expr {$core_top - $notch_bottom}]]

# Polygon mode makes rows only inside the L, so the notch gets none.
initialize_floorplan \
    -die_area  [list 0 0 $die_size 0 $die_size $die_size 0 $die_size] \
    -core_area [list $core_left $core_bottom $core_right $core_bottom \
                     $core_right $notch_bottom $notch_left $notch_bottom \
                     $notch_left $core_top $core_left $core_top] \
    -site CoreSite

# The kit's tracks miss the cell pins, so every lower metal gets the site
# width across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
# Bond pads of 70 um sit inside the 70 um seal-ring margin, pads inside them.
set pad_offset  140.0
set pad_length  180.0
set pad_width   80.0
set ring_inner  [expr {$pad_offset + $pad_length}]
set ring_outer  [expr {$die_size - $ring_inner}]

make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $pad_offset

# Spread a side's pads evenly over a span, on whole microns for the fillers.
proc place_pad_row {row names first last} {
    global pad_width
    set slot [expr {($last - $first) / [llength $names]}]
    set index 0
    foreach name $names {
        set location [expr {floor($first + $index * $slot + ($slot - $pad_width) / 2.0)}]
        place_pad -row $row -location $location [db_name $name]
        incr index
    }
}

# Pad order by side follows the Zydeco-PSQ specification, section 10.1.

# South, west to east
set south_pads {
    g_vec_out[0].u_pad   g_vec_out[1].u_pad   g_vec_out[2].u_pad
    u_pad_iovdd_south_0  u_pad_iovss_south_0
    g_vec_out[3].u_pad   g_vec_out[4].u_pad   g_vec_out[5].u_pad   g_vec_out[6].u_pad
    u_pad_vdd_south_0    u_pad_vss_south_0
    g_vec_out[7].u_pad   g_vec_out[8].u_pad   g_vec_out[9].u_pad
    g_vec_out[10].u_pad  g_vec_out[11].u_pad  g_vec_out[12].u_pad
    u_pad_vdd_south_1    u_pad_vss_south_1
    g_vec_out[13].u_pad  g_vec_out[14].u_pad  g_vec_out[15].u_pad  g_vec_out[16].u_pad
    u_pad_iovdd_south_1  u_pad_iovss_south_1
    g_vec_out[17].u_pad  g_vec_out[18].u_pad  g_vec_out[19].u_pad
}

# West, south to north
set west_pads {
    u_pad_vec_clk_out
    g_vec_out[20].u_pad  g_vec_out[21].u_pad  g_vec_out[22].u_pad
    u_pad_iovdd_west_0   u_pad_iovss_west_0
    g_vec_out[23].u_pad  g_vec_out[24].u_pad  g_vec_out[25].u_pad
    u_pad_vdd_west_0     u_pad_vss_west_0
    g_vec_out[26].u_pad  u_pad_vclk           g_vec_out[27].u_pad
    g_vec_out[28].u_pad  g_vec_out[29].u_pad  g_vec_out[30].u_pad  g_vec_out[31].u_pad
    u_pad_vdd_west_1     u_pad_vss_west_1
    g_vec_out[32].u_pad  g_vec_out[33].u_pad  g_vec_out[34].u_pad  g_vec_out[35].u_pad
    u_pad_iovdd_west_1   u_pad_iovss_west_1
    g_vec_out[36].u_pad  g_vec_out[37].u_pad  g_vec_out[38].u_pad  g_vec_out[39].u_pad
}

# North, west to east, up to the notch
set north_pads {
    u_pad_rst_n          u_pad_host_rst_n     u_pad_test_mode
    g_host_rx_data[0].u_pad  g_host_rx_data[1].u_pad
    g_host_rx_data[2].u_pad  g_host_rx_data[3].u_pad
    u_pad_host_rx_valid
    u_pad_vdd_north_0    u_pad_vss_north_0
    u_pad_host_clk
    g_host_tx_data[0].u_pad  g_host_tx_data[1].u_pad
    g_host_tx_data[2].u_pad  g_host_tx_data[3].u_pad
    u_pad_host_tx_valid
}

# East, south to north, up to the notch
set east_pads {
    u_pad_stat_run       u_pad_stat_fail      u_pad_stat_err
    u_pad_iovdd_east_0   u_pad_iovss_east_0
    g_ret_in[0].u_pad    g_ret_in[1].u_pad    g_ret_in[2].u_pad    g_ret_in[3].u_pad
    u_pad_vdd_east_0     u_pad_vss_east_0
    g_ret_in[4].u_pad    g_ret_in[5].u_pad    u_pad_ret_clk
    g_ret_in[6].u_pad    g_ret_in[7].u_pad    g_ret_in[8].u_pad
    g_ret_in[9].u_pad    g_ret_in[10].u_pad   g_ret_in[11].u_pad
}

# Sites facing the notch carry only their side's I/O supply pair.
set north_notch_pads {u_pad_iovdd_north_notch u_pad_iovss_north_notch}
set east_notch_pads  {u_pad_iovdd_east_notch  u_pad_iovss_east_notch}

place_pad_row IO_SOUTH $south_pads       $ring_inner   $ring_outer
place_pad_row IO_WEST  $west_pads        $ring_inner   $ring_outer
place_pad_row IO_NORTH $north_pads       $ring_inner   $notch_left
place_pad_row IO_NORTH $north_notch_pads $notch_left   $ring_outer
place_pad_row IO_EAST  $east_pads        $ring_inner   $notch_bottom
place_pad_row IO_EAST  $east_notch_pads  $notch_bottom $ring_outer

# The abutment step names the pad ring's supply buses after these rules.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Core coordinates from the Zydeco-PSQ specification, section 10.2: 60 um
# margins, bank columns 60 um apart, a 260 um channel, and the east region's
# macros facing their own channels.
set macro_plan {
    g_bank[0]   60.00    60.48  MX
    g_bank[1]  904.80    60.48  R180
    g_bank[2]   60.00   947.18  R0
    g_bank[3]  904.80   947.18  MY
    g_fail[0] 1730.40    60.48  MX
    g_fail[1] 1730.40   355.32  R0
    g_ckpt[0] 1730.40   567.00  MX
    g_ckpt[1] 1730.40   947.18  R0
}

foreach {group x y orientation} $macro_plan {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "[db_name $group]." [$inst getName]] >= 0} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        utl::error FLW 1 "$group matches [llength $matches] macros"
    }
    set macro [lindex $matches 0]
    place_macro -macro_name [$macro getName] -orientation $orientation -exact \
        -location [list [expr {$core_left + $x}] [expr {$core_bottom + $y}]]
    $macro setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        utl::error FLW 2 "macro [$inst getName] has no place in the plan"
    }
}

# Rows stop a halo short of every macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------
create_blockage -region [list $notch_left $notch_bottom $core_right $core_top]

# The rail on the notch's lower edge falls under the keep-out, so the row
# below the notch stays empty.
create_blockage -region [list $notch_left [expr {$notch_bottom - $row_height}] $core_right $notch_bottom]

set dbu [$block getDbUnitsPerMicron]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [expr {round($notch_left * $dbu)}] [expr {round($notch_bottom * $dbu)}] \
            [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
    }
}

if {[check_macro_placement] > 0} {
    utl::error FLW 3 "illegal macro placement"
}
write_db $::env(BUILD)/floorplan/2_floorplan.odb
