# ============================================================================
# pinout_swapped_pads.tcl  Final database with two output pads swapped
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(CASE_BASE)
set block [ord::get_db_block]

# vec_out[3] and vec_out[4] trade sites, each with its bond pad. The pads
# are FIRM in the routed database, which OpenROAD does not let move
# (ODB-0359), so each is PLACED for the move and gets its status back.
set first  [$block findInst [db_name g_vec_out[3].u_pad]]
set second [$block findInst [db_name g_vec_out[4].u_pad]]
foreach prefix {"" IO_BOND_} {
    set a [$block findInst "$prefix[$first getName]"]
    set b [$block findInst "$prefix[$second getName]"]
    set a_status [$a getPlacementStatus]
    set b_status [$b getPlacementStatus]
    $a setPlacementStatus PLACED
    $b setPlacementStatus PLACED
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    $a setLocation $bx $by
    $b setLocation $ax $ay
    $a setPlacementStatus $a_status
    $b setPlacementStatus $b_status
    puts "Swapped [$a getName] and [$b getName]"
}

write_db $::env(CASE_ODB)
