# ============================================================================
# write_netlist.tcl  Simulation netlist of a layout database
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(NETLIST_ODB)

# Bond pads, pad fillers and corners have no Liberty view and no function.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[llength [get_lib_cells -quiet [$master getName]]] == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "Left out of the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
