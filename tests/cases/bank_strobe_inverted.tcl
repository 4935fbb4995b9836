# ============================================================================
# bank_strobe_inverted.tcl  Bank 0 write strobes behind inverters
# ============================================================================

read_db $::env(CASE_BASE)
set block [ord::get_db_block]

# A_MEN and A_WEN of bank 0 each take an inverter, so that a clear of the
# write strobe register raises both.
set bank NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"
        && [regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
        set bank $inst
    }
}
if {$bank eq "NULL"} {
    error "no bank 0 macro in $::env(CASE_BASE)"
}
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
foreach pin {A_MEN A_WEN} {
    set term     [$bank findITerm $pin]
    set net      [$term getNet]
    set inverter [odb::dbInst_create $block $inverter_master case_${pin}_inverter]
    set inverted [odb::dbNet_create $block case_${pin}_inverted]
    $term disconnect
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    $term connect $inverted
    puts "Inverted [$bank getName]/$pin, formerly on [$net getName]"
}

write_db $::env(CASE_ODB)
