# ============================================================================
# handoff_views.tcl  Abstract LEF and netlists of the final database
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(HANDOFF_ODB)
set block   [ord::get_db_block]
set handoff $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Outline, the bond pads as pins of their port or supply net, and every
# layer's shapes merged into obstructions.
write_abstract_lef $handoff/zydeco_psq.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Cells with no Liberty view or no signal pin (fillers, decaps, corners,
# supply pads and bond pads) carry no function and are left out of the
# logical netlist. The netlist with supply pins keeps every instance, so that
# it matches the layout.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0 || [llength [get_lib_cells -quiet [$master getName]]] == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "Left out of the logical netlist: [lsort $physical]"

write_verilog -remove_cells $physical $handoff/zydeco_psq.v
write_verilog -include_pwr_gnd $handoff/zydeco_psq.pg.v
