# ============================================================================
# extract.tcl  Parasitics of a routed database by corner
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(EXTRACT_ODB)

# ----------------------------------------------------------------------------
# Rules and cut resistances
# ----------------------------------------------------------------------------
# The kit's reference rules are nominal only. The slow corner is timed with
# maximum and the fast with minimum RC, which the kit's other rule sets put
# 12% either side of nominal in capacitance, so each corner's file is the
# nominal extraction with its capacitance unit scaled. The rules hold no via
# resistance, so the cuts take the technology LEF's values.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal $::env(EXTRACT_DIR)/nominal.spef
write_spef $nominal

# ----------------------------------------------------------------------------
# Corner files
# ----------------------------------------------------------------------------
set channel [open $nominal r]
set text [read $channel]
close $channel
if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
    utl::error FLW 70 "$nominal: no capacitance unit of 1 PF or no net"
}
foreach corner $::env(EXTRACT_CORNERS) {
    set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $rc_scale $corner] PF"] $text]
    set channel [open $::env(EXTRACT_DIR)/$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
file delete $nominal
