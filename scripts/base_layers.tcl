# ============================================================================
# base_layers.tcl  Instance list and digest of the final database
# ============================================================================

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Ties are those of the spare groups and the revision field, which a metal
# revision reconnects. Pads include corners, I/O filler and bond pads.
proc class_of {inst} {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
        return macros
    }
    if {[string match PAD* [$master getType]] || [$master getType] eq "COVER"} {
        return pads
    }
    if {![$master isCore]} {
        return other
    }
    switch [$master getType] {
        CORE_ANTENNACELL { return antenna }
        CORE_SPACER {
            return [expr {[string match sg13g2_decap_* [$master getName]] ? "decap" : "fill"}]
        }
    }
    if {[regexp {^spare_[0-9]+_tie} $name] || [regexp {u_revision\..*u_(value|alternate)$} $name]} {
        return ties
    }
    if {[string match spare_* $name]} {
        return spares
    }
    return logic
}

# ----------------------------------------------------------------------------
# Full list
# ----------------------------------------------------------------------------
# One line an instance: name, cell, lower-left corner in um, orientation.
set classes {macros pads logic spares ties decap fill antenna other}
set counts [dict create]
foreach class $classes {
    dict set counts $class 0
}
set lines {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend lines [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    dict incr counts [class_of $inst]
}
if {[dict get $counts other] > 0} {
    utl::error FLW 100 "[dict get $counts other] instances of no known class"
}
set channel [open $::env(BASE_LIST) w]
puts $channel [join [lsort $lines] "\n"]
close $channel
set digest [lindex [exec sha256sum $::env(BASE_LIST)] 0]

# ----------------------------------------------------------------------------
# Digest
# ----------------------------------------------------------------------------
set channel [open $::env(BASE_DIGEST) w]
puts $channel "# [string repeat = 76]"
puts $channel "# base_layers_digest.txt  Base layers of the final database, generated"
puts $channel "# [string repeat = 76]"
puts $channel "#"
puts $channel "# Written by scripts/base_layers.tcl (make base-layers-doc) from the final"
puts $channel "# layout database, not by hand. The SHA-256 is that of the full list, one"
puts $channel "# line an instance with its name, cell, lower-left corner in um and"
puts $channel "# orientation, sorted by name, which make base-layers writes."
puts $channel "#"
foreach class [lrange $classes 0 end-1] {
    puts $channel [format "%-10s %d" $class [dict get $counts $class]]
}
puts $channel [format "%-10s %d" instances [llength $lines]]
puts $channel [format "%-10s %s" sha256 $digest]
close $channel
puts "Wrote [llength $lines] instances to $::env(BASE_LIST), digest $digest"
