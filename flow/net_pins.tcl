# ============================================================================
# net_pins.tcl  Pins of each net, to find the nets that an ECO has changed
# ============================================================================

# A net's pins: every instance pin with its cell, location and orientation,
# and every port. A net whose list differs after an edit needs a new route.
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach term [$net getBTerms] {
        lappend pins [list [$term getName]]
    }
    return [lsort $pins]
}

proc write_net_pins {file} {
    set out [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            puts $out [list [$net getName] [net_pins $net]]
        }
    }
    close $out
}

# Nets whose pins differ from the file, nets that are new, and nets that
# have no global route
proc changed_nets {file} {
    set before {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        dict set before [lindex $line 0] [lindex $line 1]
    }
    close $in
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]
            || [llength [$net getGuides]] == 0} {
            lappend changed $net
        }
    }
    return $changed
}
