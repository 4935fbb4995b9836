# ============================================================================
# clock_sink_on_pad.tcl  One vclk flip-flop taken off its clock tree leaf
# ============================================================================

read_db $::env(CASE_BASE)
set block [ord::get_db_block]

# The flip-flop is hung on the pad's own net, so that it is clocked by the
# pad alone, ahead of every other sink.
set pad_net [[[$block findInst u_pad_vclk] findITerm p2c] getNet]
set moved NULL
foreach inst [$block getInsts] {
    if {[string match u_core.u_sequencer.* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set moved $inst
        break
    }
}
if {$moved eq "NULL"} {
    error "no scan flip-flop of the sequencer in $::env(CASE_BASE)"
}
set clock_pin [$moved findITerm CLK]
puts "Moved [$moved getName] from [[$clock_pin getNet] getName] to [$pad_net getName]"
$clock_pin disconnect
$clock_pin connect $pad_net

write_db $::env(CASE_ODB)
