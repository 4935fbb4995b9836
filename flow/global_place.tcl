# ============================================================================
# global_place.tcl  Global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD)/pdn/4_pdn.odb
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ----------------------------------------------------------------------------
# Narrow channels
# ----------------------------------------------------------------------------
# The placer fills the channel of about 40 um between the bank column and the
# east macros, and the nets through it overflow global routing beside the
# checkpoint macro. Every channel between two macros narrower than
# channel_width is kept free of cells.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
foreach left $macros {
    foreach right $macros {
        set gap [expr {[$right xMin] - [$left xMax]}]
        set bottom [expr {max([$left yMin], [$right yMin])}]
        set top    [expr {min([$left yMax], [$right yMax])}]
        if {$gap > 0 && $gap < $channel_width * $dbu && $top > $bottom} {
            odb::dbBlockage_create $block [$left xMax] $bottom [$right xMin] $top
        }
    }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven

# ----------------------------------------------------------------------------
# Output registers at their pads
# ----------------------------------------------------------------------------
# The placer leaves the O registers near their data, up to a millimetre from
# the pads. Each one, with the cells between it and its pad, moves to the
# core edge at the pad, and the forwarded clock's gate to the vec_clk_out pad,
# so that only short wires follow the registers and the tree reaches all of
# them near the pads. They move ahead of scan stitching, which orders the
# chains by location.
lassign [core_outline] core_left core_bottom core_right core_top
set pad_inset 8.0

proc move_to_pad {inst pad_pin} {
    global block dbu core_left core_bottom core_right core_top pad_inset
    set box [$pad_pin getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_left + $pad_inset),
                     $core_right - $pad_inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_bottom + $pad_inset),
                     $core_top - $pad_inset)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

foreach port [get_ports {vec_out[*] stat_*}] {
    foreach term [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
        if {[[[$term getInst] getMaster] getName] eq "sg13g2_IOPadOut16mA"} {
            set pad_pin [[$term getInst] findITerm c2p]
        }
    }
    foreach point [get_property [find_timing_paths -to $port] points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && ![string match sg13g2_IOPad* [get_property [$pin instance] ref_name]]} {
            move_to_pad [sta::sta_to_db_inst [$pin instance]] $pad_pin
        }
    }
}

# The gate's enable tie goes with it.
set forward_gate [get_cells -filter "ref_name == sg13g2_slgcp_1" u_core.u_vector_pipe.u_clock_out.*]
set forward_gate [sta::sta_to_db_inst $forward_gate]
set forward_pad  [$block findInst u_pad_vec_clk_out]
move_to_pad $forward_gate [$forward_pad findITerm c2p]
foreach term [[[$forward_gate findITerm GATE] getNet] getITerms] {
    if {[$term isOutputSignal]} {
        move_to_pad [$term getInst] [$forward_pad findITerm c2p]
    }
}


# ----------------------------------------------------------------------------
# Revision field
# ----------------------------------------------------------------------------
# The placer leaves each bit's driving tie beside its load in the host port
# and the unused twin wherever it likes. The twin moves beside its driver,
# and both, with the bit's net, become dont_touch.
foreach inst [$block getInsts] {
    if {[string match *u_revision.*u_alternate [$inst getName]]} {
        set driver [$block findInst [string map {u_alternate u_value} [$inst getName]]]
        lassign [$driver getLocation] x y
        $inst setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
        $inst setPlacementStatus PLACED
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal]} {
                [$term getNet] setDoNotTouch 1
            }
        }
        $driver setDoNotTouch 1
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Scan chains and spare cells
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_stitch.tcl
check_constrained
source $::env(FLOW_DIR)/spares.tcl

write_db $::env(BUILD)/place/5_1_global_place.odb
