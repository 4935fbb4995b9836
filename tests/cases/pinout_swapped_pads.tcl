# ============================================================================
# pinout_swapped_pads.tcl  Final database with two output pads swapped
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(CASE_BASE)
set block [ord::get_db_block]

# vec_out[3] and vec_out[4] trade sites, each with its bond pad.
set first  [$block findInst [db_name g_vec_out[3].u_pad]]
set second [$block findInst [db_name g_vec_out[4].u_pad]]
foreach prefix {"" IO_BOND_} {
    set a [$block findInst "$prefix[$first getName]"]
    set b [$block findInst "$prefix[$second getName]"]
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    $a setLocation $bx $by
    $b setLocation $ax $ay
    puts "Swapped [$a getName] and [$b getName]"
}

write_db $::env(CASE_ODB)
