# ============================================================================
# settings.tcl  Layout settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Each side of the die holds 140 um of seal-ring margin and bond pads, 180 um
# of pads and 50 um for the core ring around a 2.5 mm core. The core origin
# lies on the site and row grid, so rows start at its edge. The notch is a
# third of the core's width, and a third of its height rounded up to a row.
set die_size       3240.0
set core_origin    {370.08 370.44}
set site_width     0.48
set row_height     3.78
set core_sites     5208
set core_rows      661
set notch_sites    1736
set notch_rows     221
set macro_halo     10.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_layers    {Metal5 TopMetal1 TopMetal2}
set rail_layer     Metal1

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set signal_layers  {Metal2 Metal5}
set clock_layers   {Metal2 Metal5}
set place_density  0.60
set channel_width  50.0

# The kit's Liberty allows 2.5 ns of slew, so repair alone left weak buffers
# on wires of up to 2 mm. Longer wires get repeaters, and slew and
# capacitance keep a margin for the detours around the macros.
set max_wire_length 400
set repair_margin   20

# Spare groups: every placeable point within spare_reach of a group. The
# sites are chosen for spare_reach less spare_margin, which covers a cell
# between the sample points.
set spare_reach         200.0
set spare_margin        15.0
set spare_sample_pitch  20.0
set spare_site_pitch    20.0
set spare_clearance     15.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's Liberty limits every net to a fanout of 8, clock nets too.
set cts_cluster_size        8
set cts_cluster_diameter    60.0
set cts_macro_cluster_size  4
set cts_buffer_distance     300.0
set cts_branch_distance     50.0
set cts_leaf_reach          40.0
set hold_margin             0.04

# Every branch is brought to within balance_window of the latest sink, in
# buffer steps of about balance_step, and the output registers to within
# output_clock_window of each other.
set balance_buffer          sg13g2_buf_2
set balance_macro_buffer    sg13g2_buf_8
set balance_window          0.40
set balance_step            0.15
set balance_rounds          12
set output_clock_window     0.15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set routing_adjustments   {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_ratio_margin  30
set antenna_rounds        2
set trunk_diode_gap       6.0
set trunk_diode_search    40.0
# Each SRAM pin, and each input that an SRAM output drives, has a diode of
# its own; the routing log counts those placed beyond macro_diode_reach, and
# their nets over the Liberty's fanout limit.
set macro_diode_cell      sg13g2_antennanp
set macro_diode_reach     40.0
set macro_diode_fanout    8
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Decap fills the free sites before detailed routing, but for a window of
# decap_reserve_width every decap_reserve_period along each row, staggered
# from row to row, which plain fill holds for antenna diodes and ECO cells.
# The window takes the widest buffer that an ECO places (sg13g2_buf_16).
set decap_cells           {sg13g2_decap_8 sg13g2_decap_4}
set decap_reserve_period  48.0
set decap_reserve_width   12.0

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Setup repair on extracted parasitics keeps this margin, since every net is
# routed again after it. The hold margin is the make variable ECO_HOLD_MARGIN.
set eco_setup_margin      0.10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains per clock, in scan-in order: vclk 0 to 7, rclk 8, hclk 9 and 10.
set scan_chains    {vclk 8 rclk 1 hclk 2}
