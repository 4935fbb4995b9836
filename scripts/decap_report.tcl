# ============================================================================
# decap_report.tcl  Decap share of free sites and capacitance by region
# ============================================================================

read_db $::env(DECAP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Capacitance between VDD and VSS at 1.2 V and 25 C, in fF, from an AC
# analysis of each cell's kit netlist in ngspice (run 017)
set decap_ff [dict create sg13g2_decap_8 35.47 sg13g2_decap_4 17.92]
set reach    50.0

proc centre {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Distance from a point to a box, in um
proc box_distance {x y box} {
    global dbu
    set dx [expr {max([$box xMin] / double($dbu) - $x, 0.0, $x - [$box xMax] / double($dbu))}]
    set dy [expr {max([$box yMin] / double($dbu) - $y, 0.0, $y - [$box yMax] / double($dbu))}]
    return [expr {hypot($dx, $dy)}]
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set sites [dict create logic 0 decap 0 fill 0]
set decaps {}
set macros {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$master isCore]} {
        continue
    }
    set width [expr {[$master getWidth] / $site_width}]
    if {[dict exists $decap_ff $name]} {
        dict incr sites decap $width
        lappend decaps $inst
    } elseif {[string match sg13g2_fill_* $name]} {
        dict incr sites fill $width
    } else {
        dict incr sites logic $width
        if {[string match sg13g2_*lgcp* $name]} {
            lappend gates $inst
        }
    }
}
set free [expr {[dict get $sites decap] + [dict get $sites fill]}]
puts [format "%-36s %10d" "sites of cells" [dict get $sites logic]]
puts [format "%-36s %10d" "sites of decap" [dict get $sites decap]]
puts [format "%-36s %10d" "sites of plain fill" [dict get $sites fill]]
puts [format "%-36s %9.1f%%" "decap share of the free sites" [expr {100.0 * [dict get $sites decap] / $free}]]

set total 0.0
foreach inst $decaps {
    set total [expr {$total + [dict get $decap_ff [[$inst getMaster] getName]]}]
}
puts [format "%-36s %10d  %8.1f pF" "decap cells, capacitance" [llength $decaps] [expr {$total / 1000.0}]]

# ----------------------------------------------------------------------------
# Capacitance near each SRAM and each clock-gate bank
# ----------------------------------------------------------------------------
# A bank is a cluster of three clock gates or more, each within the reach of
# another one.
set banks {}
set left $gates
while {[llength $left] > 0} {
    set bank [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set index 0} {$index < [llength $bank]} {incr index} {
        lassign [centre [[lindex $bank $index] getBBox]] x y
        set rest {}
        foreach inst $left {
            lassign [centre [$inst getBBox]] gate_x gate_y
            if {hypot($gate_x - $x, $gate_y - $y) <= $reach} {
                lappend bank $inst
            } else {
                lappend rest $inst
            }
        }
        set left $rest
    }
    lappend banks $bank
}

proc near_capacitance {boxes} {
    global decaps decap_ff reach
    set capacitance 0.0
    foreach inst $decaps {
        lassign [centre [$inst getBBox]] x y
        foreach box $boxes {
            if {[box_distance $x $y $box] <= $reach} {
                set capacitance [expr {$capacitance + [dict get $decap_ff [[$inst getMaster] getName]]}]
                break
            }
        }
    }
    return $capacitance
}

puts ""
puts [format "%-44s %10s" "Within $reach um of" "decap, pF"]
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    puts [format "%-44s %10.2f" [$macro getName] [expr {[near_capacitance [list [$macro getBBox]]] / 1000.0}]]
}
# Clusters of one or two gates are summed as one line.
set loose {}
foreach bank $banks {
    if {[llength $bank] < 3} {
        lappend loose {*}$bank
        continue
    }
    set boxes {}
    set names {}
    foreach inst $bank {
        lappend boxes [$inst getBBox]
        lappend names [$inst getName]
    }
    lassign [centre [lindex $boxes 0]] x y
    set label [format "%d clock gates at %.0f %.0f um" [llength $bank] $x $y]
    puts [format "%-44s %10.2f" $label [expr {[near_capacitance $boxes] / 1000.0}]]
}
set boxes {}
foreach inst $loose {
    lappend boxes [$inst getBBox]
}
puts [format "%-44s %10.2f" "[llength $loose] clock gates in ones and twos" [expr {[near_capacitance $boxes] / 1000.0}]]
