# ============================================================================
# pinout.tcl  Pad list of the final database as reStructuredText
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(PINOUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Test roles
# ----------------------------------------------------------------------------
# Chains, their clock pad and scan pads (Zydeco-PSQ specification, section
# 9.4), and the pads' use in shift and in memory BIST (sections 2.3, 8 and
# 9.2 to 9.4). Any other signal pad has no role in that mode.
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend chains $chain vclk ret_in\[$chain\] vec_out\[$chain\]
}
lappend chains 8  ret_clk  ret_in\[8\]        vec_out\[8\]
lappend chains 9  host_clk host_rx_data\[0\]  host_tx_data\[0\]
lappend chains 10 host_clk host_rx_data\[1\]  host_tx_data\[1\]

set shift_roles {
    vclk           "shift clock, chains 0 to 7"
    ret_clk        "shift clock, chain 8"
    host_clk       "shift clock, chains 9, 10"
    test_mode      "held at 1"
    host_rx_valid  "scan enable, 1 to shift"
    rst_n          "held high"
    host_rst_n     "held high"
    vec_clk_out    "forwarded vclk"
}
foreach {chain clock scan_in scan_out} $chains {
    dict set shift_roles $scan_in  "scan in, chain $chain"
    dict set shift_roles $scan_out "scan out, chain $chain"
}

set bist_roles {
    vclk           "BIST clock, 90 MHz"
    host_clk       "host clock, 50 MHz"
    host_rx_valid  "packet nibble valid"
    host_tx_valid  "response nibble valid"
    stat_err       "high after a BIST failure"
    stat_run       "low, sequencer halted"
    test_mode      "held at 0"
    rst_n          "held high"
    host_rst_n     "held high"
    vec_clk_out    "forwarded vclk"
}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set bist_roles host_rx_data\[$bit\] "BIST and READ_REG packets"
    dict set bist_roles host_tx_data\[$bit\] "responses, BIST_STATUS"
}
# The idle vector, 40'h0_FFFF_FFFFF, stands on vec_out while BIST runs.
for {set bit 0} {$bit < 40} {incr bit} {
    dict set bist_roles vec_out\[$bit\] [expr {$bit < 36 ? "idle vector, 1" : "idle vector, 0"}]
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
# Buffers, delay cells and inverters pass a signal on; clock gates pass a
# clock on.
proc passes {master} {
    return [regexp {^sg13g2_(buf|dlygate|dlyb|inv)} [$master getName]]
}

proc inverts {master} {
    return [regexp {^sg13g2_inv_} [$master getName]]
}

proc driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc signal_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            return $term
        }
    }
    return NULL
}

# Driver of an input pin, behind buffers, and the number of inversions
proc source_of {term} {
    set inversions 0
    set source [driver [$term getNet]]
    while {$source ne "NULL" && [passes [[$source getInst] getMaster]]} {
        incr inversions [inverts [[$source getInst] getMaster]]
        set source [driver [[signal_input [$source getInst]] getNet]]
    }
    return [list $source $inversions]
}

# Pad that a clock pin is fed from, through buffers and clock gates
proc clock_pad {term} {
    set source [driver [$term getNet]]
    while {$source ne "NULL"} {
        set inst   [$source getInst]
        set master [$inst getMaster]
        if {[string match PAD* [$master getType]]} {
            return [string map {\\ {}} [$inst getName]]
        }
        if {[passes $master]} {
            set source [driver [[signal_input $inst] getNet]]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            set source [driver [[$inst findITerm CLK] getNet]]
        } else {
            return ""
        }
    }
    return ""
}

# Scan data pins that an input pad reaches through buffers
proc scan_loads {net} {
    set found   {}
    set pending [list $net]
    set seen    [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SCD"} {
                lappend found $term
            } elseif {[passes [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
# Side by the nearest die edge; the order runs counter-clockwise from the
# north-west corner.
lassign [core_outline] core_left core_bottom core_right core_top notch_left notch_bottom
set width  [microns [$die xMax]]
set height [microns [$die yMax]]

set pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edges [list [list west $x] [list south $y] [list east [expr {$width - $x}]] [list north [expr {$height - $y}]]]
    set side [lindex [lsort -real -index 1 $edges] 0 0]
    switch $side {
        west  { set key [list 0 [expr {-$y}]] }
        south { set key [list 1 $x] }
        east  { set key [list 2 $y] }
        north { set key [list 3 [expr {-$x}]] }
    }
    set facing ""
    if {($side eq "north" && $x > $notch_left) || ($side eq "east" && $y > $notch_bottom)} {
        set facing ", notch"
    }

    # Bond pad centre
    set bond [$block findInst "IO_BOND_[$inst getName]"]
    if {$bond eq "NULL"} {
        utl::error FLW 90 "no bond pad for [$inst getName]"
    }
    set bond_box [$bond getBBox]
    set bond_x [microns [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]]
    set bond_y [microns [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]]

    # Signal or supply
    set pad_term [$inst findITerm pad]
    if {$pad_term ne "NULL"} {
        set bterms [[$pad_term getNet] getBTerms]
        if {[llength $bterms] != 1} {
            utl::error FLW 91 "[$inst getName] reaches [llength $bterms] ports"
        }
        set bterm     [lindex $bterms 0]
        set name      [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
    } else {
        if {![regexp {IOPad(IO)?(Vdd|Vss)$} [$master getName] -> io kind]} {
            utl::error FLW 92 "[$inst getName]: [$master getName] is no supply pad"
        }
        set pin  [string tolower "$io$kind"]
        set net  [[$inst findITerm $pin] getNet]
        set name [$net getName]
        set direction [expr {$kind eq "Vdd" ? "power" : "ground"}]
    }
    if {$direction in {power ground}} {
        set shift_role supply
        set bist_role  supply
    } else {
        set shift_role [expr {[dict exists $shift_roles $name] ? [dict get $shift_roles $name] : "not used"}]
        set bist_role  [expr {[dict exists $bist_roles $name]  ? [dict get $bist_roles $name]  : "not used"}]
    }
    lappend pads [list $key [string map {\\ {}} [$inst getName]] $name $direction [$master getName] $side$facing \
        [format "%.1f" $bond_x] [format "%.1f" $bond_y] $shift_role $bist_role]
}
if {[llength $pads] != 98} {
    utl::error FLW 93 "[llength $pads] pads, 98 expected"
}
set pads [lsort -command {apply {{a b} {
    set side [expr {[lindex $a 0 0] - [lindex $b 0 0]}]
    if {$side != 0} {
        return $side
    }
    return [expr {[lindex $a 0 1] < [lindex $b 0 1] ? -1 : 1}]
}}} $pads]

# ----------------------------------------------------------------------------
# Scan pads against the netlist
# ----------------------------------------------------------------------------
# Each chain's scan-in pad reaches a scan data pin of a flip-flop on its
# clock pad, and its scan-out pad is driven, with test_mode at 1, from a
# flip-flop on that clock pad.
set pad_of [dict create]
foreach pad $pads {
    dict set pad_of [lindex $pad 2] [lindex $pad 1]
}
set faults 0
foreach {chain clock scan_in scan_out} $chains {
    set clock_pad [dict get $pad_of $clock]

    set in_pad  [$block findInst [db_name [dict get $pad_of $scan_in]]]
    set clocks  {}
    foreach term [scan_loads [[$in_pad findITerm p2c] getNet]] {
        lappend clocks [clock_pad [[$term getInst] findITerm CLK]]
    }
    if {[lsearch -exact $clocks $clock_pad] < 0} {
        puts "Chain $chain: $scan_in reaches no scan data pin on $clock ([lsort -unique $clocks])"
        incr faults
    }

    set out_pad [$block findInst [db_name [dict get $pad_of $scan_out]]]
    lassign [source_of [$out_pad findITerm c2p]] mux inversions
    set found ""
    if {$mux ne "NULL" && [[$mux getInst] findITerm S] ne "NULL"} {
        set mux_inst [$mux getInst]
        lassign [source_of [$mux_inst findITerm S]] select select_inversions
        set test_input [expr {$select_inversions % 2 ? "A0" : "A1"}]
        if {$select ne "NULL" && [[$select getInst] getName] eq [db_name [dict get $pad_of test_mode]]} {
            lassign [source_of [$mux_inst findITerm $test_input]] flop
            if {$flop ne "NULL" && [[$flop getInst] findITerm CLK] ne "NULL"} {
                set found [clock_pad [[$flop getInst] findITerm CLK]]
            }
        }
    }
    if {$found ne $clock_pad} {
        puts "Chain $chain: $scan_out is not driven in test mode from a flip-flop on $clock"
        incr faults
    }
}
if {$faults > 0} {
    utl::error FLW 94 "$faults scan pads disagree with the netlist"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set header {No. {Pad instance} Signal Direction {Pad cell} Side {X um} {Y um} Shift {Memory BIST}}
set rows {}
set number 0
foreach pad $pads {
    lappend rows [list [incr number] {*}[lrange $pad 1 end]]
}

set widths {}
foreach column $header {
    lappend widths [string length $column]
}
foreach row $rows {
    set index 0
    foreach cell $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
    }
}
proc table_line {cells widths} {
    set parts {}
    foreach cell $cells width $widths {
        lappend parts [format "%-*s" $width $cell]
    }
    return [string trimright [join $parts "  "]]
}
set rule [table_line [lmap column_width $widths {string repeat = $column_width}] $widths]

set counts [dict create]
foreach pad $pads {
    dict incr counts [lindex [split [lindex $pad 5] ,] 0]
}

proc wrap {text} {
    set lines {}
    set line  ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines "\n"]
}

set numbering [format "This list is generated from the final layout database by\
    scripts/pinout.tcl and must not be edited by hand. The die is %.0f x %.0f um\
    and holds %d pads, %d on the west side, %d on the south, %d on the east and %d\
    on the north. Pads are numbered counter-clockwise as seen from above, from the\
    north-west corner: pad 1 is the northernmost pad of the west side, and the\
    count runs down the west side, east along the south side, up the east side\
    and west along the north side. Coordinates are the centres of the 70 um bond\
    pads, from the lower-left corner of the die. The sites marked notch face the\
    empty north-east corner of the core and carry I/O supply only." \
    $width $height [llength $pads] [dict get $counts west] [dict get $counts south] \
    [dict get $counts east] [dict get $counts north]]
set roles "The test roles follow the Zydeco-PSQ specification, sections 8 and 9.\
    Each chain's scan pads are traced in this database to flip-flops on the\
    chain's clock. A pad marked not used has no role in that mode, although an\
    output may still toggle."

set channel [open $::env(PINOUT_FILE) w]
puts $channel ".. [string repeat = 76]"
puts $channel ".. pinout.rst  Zydeco-PSQ pad list, generated"
puts $channel ".. [string repeat = 76]"
puts $channel ""
puts $channel "[string repeat = 21]\nZydeco-PSQ pad list\n[string repeat = 21]\n"
puts $channel "[wrap [regsub -all {\s+} $numbering " "]]\n"
puts $channel "[wrap [regsub -all {\s+} $roles " "]]\n"
puts $channel "The pads are listed below.\n"
puts $channel $rule
puts $channel [table_line $header $widths]
puts $channel $rule
foreach row $rows {
    puts $channel [table_line $row $widths]
}
puts $channel $rule
close $channel
puts "Wrote [llength $rows] pads to $::env(PINOUT_FILE)"
