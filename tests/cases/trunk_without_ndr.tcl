# ============================================================================
# trunk_without_ndr.tcl  Routed database with one trunk net off its rule
# ============================================================================

read_db $::env(CASE_BASE)
set block [ord::get_db_block]

# The net below the first buffer after the pad keeps its wide wires, but
# loses the rule's spacing.
set pad_net [[[$block findInst u_pad_vclk] findITerm p2c] getNet]
set net NULL
foreach term [$pad_net getITerms] {
    if {[$term isInputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
        set net [[[$term getInst] findITerm X] getNet]
        break
    }
}
if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
    error "no buffer with a ruled output net below the vclk pad in $::env(CASE_BASE)"
}
puts "Removed the rule [[$net getNonDefaultRule] getName] from [$net getName]"
$net setNonDefaultRule NULL

write_db $::env(CASE_ODB)
