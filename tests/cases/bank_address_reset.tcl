# ============================================================================
# bank_address_reset.tcl  One bank write address bit on the vector reset
# ============================================================================

read_db $::env(CASE_BASE)
set block [ord::get_db_block]

# The lowest load_addr bit leaves its tie for the reset net of the bank 0
# write strobe, which is the vector domain's reset.
set address NULL
set strobe  NULL
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_host_port\.load_addr\\?\[0\\?\]} [$inst getName]]} {
        set address $inst
    }
    if {[regexp {^u_core\.u_host_port\.load_write\\?\[0\\?\]} [$inst getName]]} {
        set strobe $inst
    }
}
if {$address eq "NULL" || $strobe eq "NULL"} {
    error "no load_addr\[0\] or load_write\[0\] register in $::env(CASE_BASE)"
}
set reset_pin [$address findITerm RESET_B]
set tie_net   [$reset_pin getNet]
set reset_net [[$strobe findITerm RESET_B] getNet]
set tie       [[$tie_net getFirstOutput] getInst]
if {![string match sg13g2_tiehi* [[$tie getMaster] getName]]} {
    error "RESET_B of [$address getName] is on [$tie_net getName], which no high tie drives"
}
puts "Moved RESET_B of [$address getName] from [$tie_net getName] to [$reset_net getName]"
$reset_pin disconnect
$reset_pin connect $reset_net

write_db $::env(CASE_ODB)
