# ============================================================================
# spare_group_removed.tcl  Placed design with one spare group deleted
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Group centres and the other standard cells
set groups [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> group kind]} {
        if {![string match tie* $kind]} {
            dict lappend groups $group [centre $inst]
        }
    } else {
        lappend cells $inst
    }
}
if {[dict size $groups] < 2} {
    utl::error FLW 95 "[dict size $groups] spare groups, at least two needed"
}
set centres [dict create]
dict for {group points} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# The group whose loss leaves a cell farthest from the others
set left [dict create]
foreach inst $cells {
    lassign [centre $inst] x y
    set nearest  {}
    set first    inf
    set second   inf
    dict for {group point} $centres {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $first} {
            set second  $first
            set first   $distance
            set nearest $group
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    if {![dict exists $left $nearest] || $second > [dict get $left $nearest]} {
        dict set left $nearest $second
    }
}
set removed {}
set worst 0.0
dict for {group distance} $left {
    if {$distance > $worst} {
        set removed $group
        set worst   $distance
    }
}

# Cells, ties and tie nets of that group, which the flow made dont_touch
set nets {}
foreach net [$block getNets] {
    if {[string match spare_${removed}_* [$net getName]]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_${removed}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net $nets {
    odb::dbNet_destroy $net
}
puts [format "Removed spare_%s, a cell now %.1f um from the nearest group" $removed $worst]

write_db $::env(CASE_ODB)
