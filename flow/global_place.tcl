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
# The placer leaves each bit's driving tie beside its load and the unused
# twin wherever it likes. The driver is put on the nearest free sites of its
# row with the twin against it, and both are fixed there (FIRM), so that no
# later legalization parts them. Both cells and the bit's net are dont_touch.
set revision_taken {}
foreach driver [$block getInsts] {
    if {![string match *u_revision.*u_value [$driver getName]]} {
        continue
    }
    set twin [$block findInst [string map {u_value u_alternate} [$driver getName]]]
    set pair_width [expr {[[$driver getMaster] getWidth] + [[$twin getMaster] getWidth]}]
    lassign [$driver getLocation] x y
    set left   [expr {round($core_left * $dbu)}]
    set bottom [expr {round($core_bottom * $dbu)}]
    set site   [expr {round($site_width * $dbu)}]
    set height [expr {round($row_height * $dbu)}]
    set row_y  [expr {$bottom + round(($y - $bottom) / double($height)) * $height}]
    set x      [expr {$left + round(($x - $left) / double($site)) * $site}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach taken $revision_taken {
            lassign $taken taken_x taken_y
            if {$taken_y == $row_y && abs($taken_x - $x) < $pair_width} {
                set x [expr {$taken_x + $pair_width}]
                set moved 1
            }
        }
    }
    set orient ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $row_y && [$box xMin] <= $x && $x + $pair_width <= [$box xMax]} {
            set orient [$row getOrient]
        }
    }
    if {$orient eq ""} {
        utl::error FLW 72 "no row under [$driver getName] at [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] um"
    }
    lappend revision_taken [list $x $row_y]
    foreach inst [list $driver $twin] {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr x [[$inst getMaster] getWidth]
    }
    foreach term [$driver getITerms] {
        if {[$term isOutputSignal]} {
            [$term getNet] setDoNotTouch 1
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains and spare cells
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_stitch.tcl
check_constrained
source $::env(FLOW_DIR)/spares.tcl

write_db $::env(BUILD)/place/5_1_global_place.odb
