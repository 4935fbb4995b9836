# ============================================================================
# scan_swapped_si.tcl  Two neighbours of chain 3 with swapped scan inputs
# ============================================================================

read_db $::env(CASE_BASE)
set block [ord::get_db_block]

# Flip-flops 100 and 101 of chain 3, from the stitching report
set channel [open $::env(SCAN_REPORT)]
set chain -1
set members {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain\s+([0-9]+)} $line -> chain]} {
        continue
    }
    if {$chain == 3} {
        lappend members [string trim $line]
    }
}
close $channel

set first  [$block findInst [lindex $members 100]]
set second [$block findInst [lindex $members 101]]
if {$first eq "NULL" || $second eq "NULL"} {
    error "chain 3 of $::env(SCAN_REPORT) has no flip-flops 100 and 101 in $::env(CASE_BASE)"
}

# The first flip-flop now feeds itself, and the chain passes it by.
set first_input  [[$first findITerm SCD] getNet]
set second_input [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_input
[$second findITerm SCD] connect $first_input
puts "Swapped the scan inputs of [$first getName] and [$second getName]"

write_db $::env(CASE_ODB)
