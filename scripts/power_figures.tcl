# ============================================================================
# power_figures.tcl  Power, drop, current density and trunk tables by run
# ============================================================================

package require json

set output [open $::env(POWER_FILE) w]

# Each entry of POWER_RUNS is a sign-off run folder and the folder of the own
# checks on its database, joined by a colon.
set runs {}
foreach entry $::env(POWER_RUNS) {
    lassign [split $entry :] signoff_dir own_dir
    if {![regexp {run0*(\d+\w*)$} [file tail $signoff_dir] -> number]} {
        utl::error FLW 100 "$signoff_dir is not named runNNN"
    }
    lappend runs [list [format "Run %03d" $number] $signoff_dir $own_dir]
}

proc read_file {path} {
    if {![file readable $path]} {
        utl::error FLW 101 "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# reStructuredText simple table from a header and rows
proc table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap column_width $widths {string repeat = $column_width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list RULE] $rows] {
        if {$row eq "RULE"} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row column_width $widths {
            lappend cells [format "%-*s" $column_width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    global output
    puts $output "[join $lines \n]\n"
}

set labels [lmap run $runs {lindex $run 0}]

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
set groups {
    clock      clock_power_mw
    registers  sequential_power_mw
    logic      combinational_power_mw
    SRAM       macro_power_mw
    pads       pad_power_mw
}
foreach run $runs {
    lassign $run label signoff_dir
    set report [json::json2dict [read_file $signoff_dir/report.json]]
    dict set reports $label $report
    set figures [dict get $report figures]
    set sum 0.0
    foreach {group key} $groups {
        if {![dict exists $figures $key]} {
            utl::error FLW 102 "$label: no figure $key"
        }
        set sum [expr {$sum + [dict get $figures $key]}]
    }
    set total [dict get $figures power_mw]
    if {abs($sum - $total) > 0.001 * $total} {
        utl::error FLW 103 "$label: groups add up to $sum mW, total $total mW"
    }
    set basis ""
    foreach item [dict get $report checks power items] {
        if {[dict get $item name] eq "total"} {
            set basis [dict get $item text]
        }
    }
    if {![regexp {mW on the run (\S+), mode (\S+), corner (\S+)} $basis -> workload mode corner]} {
        utl::error FLW 104 "$label: power check names no workload and corner"
    }
    puts $output "$label: power of $workload in $mode at corner $corner,\
        [format %.1f [expr {[dict get $figures workload_ns] / 1000.0}]] us of workload"
}
puts $output ""

set rows {}
foreach {group key} $groups {
    set row [list $group]
    foreach label $labels {
        set figures [dict get $reports $label figures]
        lappend row [format "%.2f (%.1f%%)" [dict get $figures $key] \
            [expr {100.0 * [dict get $figures $key] / [dict get $figures power_mw]}]]
    }
    lappend rows $row
}
foreach {name key} {total power_mw internal internal_power_mw switching switching_power_mw leakage leakage_power_mw} {
    set row [list $name]
    foreach label $labels {
        lappend row [format "%.2f" [dict get $reports $label figures $key]]
    }
    lappend rows $row
}
table [concat {{Group, mW}} $labels] $rows

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# Static drop is linear in the load current, so the drop at 1.25 times the
# workload's power is the analysed drop scaled by 1.25.
set scale 1.25
set rows {}
foreach rail {VDD VSS} {
    set row [list $rail]
    foreach label $labels {
        set text ""
        foreach item [dict get $reports $label checks ir items] {
            if {[dict get $item name] eq "drop/$rail"} {
                set text [dict get $item text]
            }
        }
        if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV} $text -> percent limit millivolts]} {
            utl::error FLW 105 "$label: no static drop of $rail"
        }
        lappend row [format "%.2f mV (%.3f%%)" $millivolts $percent] \
            [format "%.2f mV (%.3f%%)" [expr {$scale * $millivolts}] [expr {$scale * $percent}]]
    }
    lappend rows $row
}
set header {Rail}
foreach label $labels {
    lappend header "$label, workload" "$label, x1.25"
}
table $header $rows

# ----------------------------------------------------------------------------
# Current density
# ----------------------------------------------------------------------------
# Worst of VDD and VSS for each metal layer, the pad connections and each
# via layer, from the current density check's log of each run (at 1.25
# times the workload, against half the DC limit).
set items {}
foreach run $runs {
    lassign $run label signoff_dir own_dir
    set log [read_file $own_dir/current/check_current.log]
    if {![regexp -line {^(\d+) passed, (\d+) failed$} $log -> passed failed]} {
        utl::error FLW 106 "$label: current density log has no verdict"
    }
    set found 0
    foreach line [split $log \n] {
        if {[regexp {^(PASS|FAIL)\s+(VDD|VSS) (\S+) straps\s+([0-9.]+) of ([0-9.]+) mA/um \(\d+%\) at (.*)$} \
                $line -> verdict net layer density limit place]} {
            set item "$layer straps"
            set unit mA/um
        } elseif {[regexp {^(PASS|FAIL)\s+(VDD|VSS) pad connections\s+([0-9.]+) of ([0-9.]+) mA/um \(\d+%\) at (.*)$} \
                $line -> verdict net density limit place]} {
            set item "pad connections"
            set unit mA/um
        } elseif {[regexp {^(PASS|FAIL)\s+(VDD|VSS) (\S+) vias\s+([0-9.]+) of ([0-9.]+) mA per cut \(\d+%\) at (\([^)]*\), \d+ cuts)} \
                $line -> verdict net layer density limit place]} {
            set item "$layer vias"
            set unit "mA/cut"
        } else {
            continue
        }
        incr found
        set ratio [expr {$density / $limit}]
        if {![dict exists $items $item $label] || $ratio > [lindex [dict get $items $item $label] 0]} {
            dict set items $item $label [list $ratio $density $limit $unit $net $place $verdict]
        }
    }
    if {$found == 0} {
        utl::error FLW 107 "$label: no strap, pad or via line in the current density log"
    }
    puts $output "$label: current density check $passed passed, $failed failed"
}
puts $output ""

set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc item_key {item} {
    global order
    lassign $item layer kind
    set index [lsearch -exact $order $layer]
    if {$kind eq "vias"} {
        set index [lsearch -exact {Via1 Via2 Via3 Via4 TopVia1 TopVia2} $layer]
        return [list 1 $index]
    }
    if {$kind eq "connections"} {
        return [list 2 0]
    }
    return [list 0 $index]
}
set last [lindex $labels end]
set rows {}
foreach item [lsort -command {apply {{a b} {
    set ka [item_key $a]
    set kb [item_key $b]
    if {[lindex $ka 0] != [lindex $kb 0]} {
        return [expr {[lindex $ka 0] - [lindex $kb 0]}]
    }
    return [expr {[lindex $ka 1] - [lindex $kb 1]}]
}}} [dict keys $items]] {
    set row [list $item]
    set limit ""
    foreach label $labels {
        if {![dict exists $items $item $label]} {
            lappend row "not found"
            continue
        }
        lassign [dict get $items $item $label] ratio density limit unit net place verdict
        set digits [expr {$unit eq "mA/um" ? 3 : 4}]
        lappend row [format "%.*f %s (%.0f%%)" $digits $density $net [expr {100.0 * $ratio}]]
    }
    lassign [dict get $items $item $last] ratio density limit unit net place
    lappend row [format "%.*f %s" [expr {$unit eq "mA/um" ? 3 : 4}] $limit $unit] $place
    lappend rows $row
}
table [concat {Item} $labels [list {Half limit} "Worst place, $last"]] $rows

# ----------------------------------------------------------------------------
# Vector clock trunk
# ----------------------------------------------------------------------------
# The trunk's non-default rule against each layer's minimum, on the routed
# database of the last run, and the trunk check's figures of every run.
lassign [lindex $runs end] label signoff_dir
read_db $signoff_dir/layout/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rows {}
foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            lappend rows [list [$rule getName] [$layer getName] "no rule" "" "" ""]
            continue
        }
        lappend rows [list [$rule getName] [$layer getName] \
            [format %.2f [expr {[$layer getMinWidth] / double($dbu)}]] \
            [format %.2f [expr {[$layer_rule getWidth] / double($dbu)}]] \
            [format %.2f [expr {[$layer getSpacing] / double($dbu)}]] \
            [format %.2f [expr {[$layer_rule getSpacing] / double($dbu)}]]]
    }
}
if {[llength $rows] == 0} {
    utl::error FLW 108 "$label: no non-default rule in the routed database"
}
table {Rule Layer {Minimum width um} {Rule width um} {Minimum spacing um} {Rule spacing um}} $rows

set rows {}
foreach run $runs {
    lassign $run label signoff_dir own_dir
    set log [read_file $own_dir/trunk/check_trunk.log]
    if {![regexp -line {^(PASS|FAIL)\s+trunk from the vclk pad\s+(\d+) trunk nets} $log -> -> nets]
        || ![regexp -line {^(PASS|FAIL)\s+non-default rule on every trunk net\s+(\d+) without} $log -> -> without]
        || ![regexp -line {^(PASS|FAIL)\s+trunk wires at least twice minimum width\s+(\d+) of (\d+) segments narrow} \
                $log -> -> narrow segments]
        || ![regexp -line {^(\d+) pin tapers at default width, up to ([0-9.]+) um} $log -> tapers reach]
        || ![regexp -line {^(\d+) passed, (\d+) failed$} $log -> passed failed]} {
        utl::error FLW 109 "$label: trunk check log incomplete"
    }
    lappend rows [list $label $nets $without "$narrow of $segments" "$tapers, up to $reach um" "$passed passed, $failed failed"]
}
table {Run {Trunk nets} {Without rule} {Narrow segments} {Pin tapers} Verdict} $rows
close $output
