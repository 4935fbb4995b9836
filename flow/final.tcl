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
# A VSS pad strap on TopMetal1 crosses the ring gap where a VDD stripe of the
# mesh runs on to the outer ring, and the two short. Such a stripe ends 5 um
# short of the strap instead, without its vias there, since the mesh feeds
# it from both ends of the core.
lassign [core_outline] core_left core_bottom core_right core_top
set dbu       [$block getDbUnitsPerMicron]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set gap       [expr {round(5.0 * $dbu)}]

proc on_top_metal {box} {
    global top_metal
    if {![$box isVia]} {
        return [expr {[$box getTechLayer] eq $top_metal}]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $top_metal} {
            return 1
        }
    }
    return 0
}

set straps {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_metal && [$box getDX] > 20 * $dbu
            && ([$box yMin] >= $core_top * $dbu || [$box yMax] <= $core_bottom * $dbu)} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set trimmed 0
foreach swire [[$block findNet VDD] getSWires] {
    set crossing {}
    foreach box [$swire getWires] {
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {[on_top_metal $box] && [$box xMin] < $sx1 && $sx0 < [$box xMax]
                && [$box yMin] < $sy1 && $sy0 < [$box yMax]} {
                lappend crossing $box $strap
            }
        }
    }
    foreach {box strap} $crossing {
        lassign $strap sx0 sy0 sx1 sy1
        if {![$box isVia]} {
            if {$sy0 >= $core_top * $dbu} {
                odb::dbSBox_create $swire $top_metal [$box xMin] [$box yMin] [$box xMax] [expr {$sy0 - $gap}] \
                    [$box getWireShapeType]
            } else {
                odb::dbSBox_create $swire $top_metal [$box xMin] [expr {$sy1 + $gap}] [$box xMax] [$box yMax] \
                    [$box getWireShapeType]
            }
        }
        odb::dbSBox_destroy $box
        incr trimmed
    }
}
puts "Pad straps: $trimmed VDD shapes cut back from [llength $straps] VSS straps"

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
