# ============================================================================
# notch_wire.tcl  Design with a signal routed across the notch
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# A scan flip-flop's output net gets a Metal2 segment, a via and a Metal3
# segment in the middle of the notch, in place of any wire it had.
lassign [core_outline] core_left core_bottom core_right core_top notch_left notch_bottom
set x [expr {round(($notch_left + $core_right) / 2.0 * $dbu)}]
set y [expr {round(($notch_bottom + $core_top) / 2.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer Metal2] ROUTED
    $encoder addPoint [expr {$x - round(20 * $dbu)}] $y
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia Via2_YX]
    $encoder addPoint $x [expr {$y + round(20 * $dbu)}]
    $encoder end
    puts "Routed [$net getName] across the notch"
    break
}

write_db $::env(CASE_ODB)
