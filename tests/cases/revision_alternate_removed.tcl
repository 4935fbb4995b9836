# ============================================================================
# revision_alternate_removed.tcl  Placed design without one revision twin
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
    if {[regexp {u_revision\..*g_bit\[5\]\..*u_alternate$} [string map {\\ {}} [$inst getName]]]} {
        puts "Removed [$inst getName]"
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed != 1} {
    utl::error FLW 96 "$removed alternate ties of REVISION bit 5 found"
}

write_db $::env(CASE_ODB)
