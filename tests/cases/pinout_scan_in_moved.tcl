# ============================================================================
# pinout_scan_in_moved.tcl  Chain 8 scan input moved to another pad
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(CASE_BASE)
set block [ord::get_db_block]

# Every scan data pin behind the ret_in[8] pad, through buffers and delay
# cells, is reconnected to the ret_in[9] pad.
set source [[[$block findInst [db_name g_ret_in[8].u_pad]] findITerm p2c] getNet]
set target [[[$block findInst [db_name g_ret_in[9].u_pad]] findITerm p2c] getNet]
set pending [list $source]
set moved 0
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SCD"} {
            $term disconnect
            $term connect $target
            incr moved
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
puts "Moved $moved scan data pins from ret_in\[8\] to ret_in\[9\]"

write_db $::env(CASE_ODB)
