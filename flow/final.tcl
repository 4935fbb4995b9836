# ============================================================================
# final.tcl  Final database, DEF, netlist and parasitics
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD)/eco/8_eco.odb
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pad straps
# ----------------------------------------------------------------------------
# A supply pad's strap crosses the gap between the two ring rails, and a mesh
# stripe of the other net runs through that gap to the outer rail, on the
# same TopMetal layer, so the two short. Such a stripe ends 5 um short of the
# other net's strap and vias instead, and its own vias beyond that go, since
# the mesh feeds it along its length.
lassign [core_outline] core_left core_bottom core_right core_top
set dbu    [$block getDbUnitsPerMicron]
set gap    [expr {round(5.0 * $dbu)}]
set core   [list [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
                 [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]

proc box_layers {box} {
    if {![$box isVia]} {
        return [list [[$box getTechLayer] getName]]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    set layers {}
    foreach shape [$via getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
    }
    return $layers
}

proc overlaps {a x0 y0 x1 y1} {
    return [expr {[$a xMin] < $x1 && $x0 < [$a xMax] && [$a yMin] < $y1 && $y0 < [$a yMax]}]
}

set trimmed 0
foreach {net_name other_name} {VDD VSS VSS VDD} {
    foreach layer {TopMetal1 TopMetal2} {
        set others {}
        foreach swire [[$block findNet $other_name] getSWires] {
            foreach box [$swire getWires] {
                lassign $core cx0 cy0 cx1 cy1
                if {$layer in [box_layers $box] && ![overlaps $box $cx0 $cy0 $cx1 $cy1]} {
                    lappend others $box
                }
            }
        }
        foreach swire [[$block findNet $net_name] getSWires] {
            set cuts {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                foreach other $others {
                    if {![overlaps $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                        continue
                    }
                    if {[$other xMax] <= [lindex $core 0]} {
                        set x0 [expr {max($x0, [$other xMax] + $gap)}]
                    } elseif {[$other xMin] >= [lindex $core 2]} {
                        set x1 [expr {min($x1, [$other xMin] - $gap)}]
                    } elseif {[$other yMax] <= [lindex $core 1]} {
                        set y0 [expr {max($y0, [$other yMax] + $gap)}]
                    } else {
                        set y1 [expr {min($y1, [$other yMin] - $gap)}]
                    }
                }
                if {[list $x0 $y0 $x1 $y1] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    lappend cuts $box [list $x0 $y0 $x1 $y1]
                }
            }
            foreach {box kept} $cuts {
                lassign $kept x0 y0 x1 y1
                set layer_object [$box getTechLayer]
                set shape_type   [$box getWireShapeType]
                foreach via [$swire getWires] {
                    if {[$via isVia] && $layer in [box_layers $via]
                        && [overlaps $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        && ![overlaps $via $x0 $y0 $x1 $y1]} {
                        odb::dbSBox_destroy $via
                    }
                }
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer_object $x0 $y0 $x1 $y1 $shape_type
                incr trimmed
            }
        }
    }
}
puts "Pad straps: $trimmed mesh stripes cut back from the other net's straps"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
if {![design_is_routed]} {
    utl::error FLW 60 "unrouted nets in the routed database"
}
check_constrained

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database and the DEF are
# written first.
set final $::env(BUILD)/final
write_db  $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_sdc $final/final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/final.spef
