# ============================================================================
# check_floorplan.tcl  Layout against floorplan and scan targets
# ============================================================================

source $::env(SETTINGS)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(CHECK_ODB)
read_sdc $::env(SDC_FILE)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc judge {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-34s %s" $item $detail]
    } else {
        incr failed
        puts [format "FAIL  %-34s %s" $item $detail]
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

lassign [core_outline] core_left core_bottom core_right core_top notch_left notch_bottom
set notch [list [expr {round($notch_left * $dbu)}] [expr {round($notch_bottom * $dbu)}] \
                [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]

proc in_notch {x0 y0 x1 y1} {
    global notch
    lassign $notch nx0 ny0 nx1 ny1
    return [expr {$x0 < $nx1 && $nx0 < $x1 && $y0 < $ny1 && $ny0 < $y1}]
}

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------
# The L of the Zydeco-PSQ specification, section 10.2, is a square box near
# 2.5 mm with a notch of a third of each side at the north-east corner.
set width  [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
judge "core box near 2.5 x 2.5 mm" \
    [expr {abs($width - 2500.0) <= 5.0 && abs($height - 2500.0) <= 5.0}] \
    [format "%.2f x %.2f um" $width $height]
judge "notch a third of each side" \
    [expr {$core_right - $notch_left >= $width / 3.0 && $core_top - $notch_bottom >= $height / 3.0
           && $core_right - $notch_left < $width / 3.0 + 5.0 && $core_top - $notch_bottom < $height / 3.0 + 5.0}] \
    [format "%.2f x %.2f um" [expr {$core_right - $notch_left}] [expr {$core_top - $notch_bottom}]]
set core_box [$block getCoreArea]
judge "database core box" \
    [expr {abs([microns [$core_box xMin]] - $core_left) < 0.01 && abs([microns [$core_box xMax]] - $core_right) < 0.01
           && abs([microns [$core_box yMin]] - $core_bottom) < 0.01 && abs([microns [$core_box yMax]] - $core_top) < 0.01}] \
    [format "(%.2f %.2f) (%.2f %.2f)" [microns [$core_box xMin]] [microns [$core_box yMin]] \
        [microns [$core_box xMax]] [microns [$core_box yMax]]]

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------
# Standard cells and macros over the L, against the 52% the L is sized for.
# Fill and decap cells (class CORE SPACER) take the rest of the rows once
# routed and do not count. The floorplan sets utilization, so the band holds
# the placed database. Trees, repair and hold buffers come later and are
# reported beside it.
set l_area [expr {$width * $height - ($core_right - $notch_left) * ($core_top - $notch_bottom)}]

proc counted {master} {
    return [expr {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER")}]
}

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc points {area} {
    global l_area
    return [expr {100.0 * $area / $l_area}]
}

proc inform {item detail} {
    puts [format "INFO  %-34s %s" $item $detail]
}

# Cell area of a block by instance name, spares and their ties apart
proc block_areas {block} {
    set cells [dict create]
    set used 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![counted $master]} {
            continue
        }
        dict set cells [$inst getName] [$master getName]
        set used [expr {$used + [area $master]}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + [area $master]}]
        }
    }
    return [list $used $spare_area $cells]
}

set placed_odb $::env(PLACED_ODB)
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {![file exists $placed_odb]} {
    judge "utilization 52% +/- 2, placed" 0 "no placed database $placed_odb"
} else {
    if {[file normalize $placed_odb] eq [file normalize $::env(CHECK_ODB)]} {
        set placed_db    [ord::get_db]
        set placed_block $block
    } else {
        set placed_db [odb::dbDatabase_create]
        odb::read_db $placed_db $placed_odb
        set placed_block [[$placed_db getChip] getBlock]
    }
    lassign [block_areas $placed_block] placed_used placed_spares placed_cells
    set placed_utilization [points $placed_used]
    judge "utilization 52% +/- 2, placed" [expr {abs($placed_utilization - 52.0) <= 2.0}] \
        [format "%.2f%% of %.0f um2, spares and ties %.2f points, %s" \
            $placed_utilization $l_area [points $placed_spares] [file tail $placed_odb]]
}

# What the routed database adds, by the flow's instance name prefixes, to
# the cells that it shares with the placed one.
set additions {
    {clock trees}    {^(clkbuf|clkinv|clkload|clock_balance|clock_eco)}
    {hold buffers}   {^(hold|output_hold)}
    {repair buffers} {^(fanout|load_slew|max_cap|max_length|wire|rebuffer|split|sram_eco)}
    {antenna diodes} {^ANTENNA}
    {spares}         {^spare_}
    {other}          {}
}
if {$routed && [info exists placed_cells]} {
    lassign [block_areas $block] used spare_area cells
    inform "utilization, routed" [format "%.2f%%, %+.2f points over placed" \
        [points $used] [expr {[points $used] - $placed_utilization}]]
    set added [dict create]
    set resized 0.0
    set resized_count 0
    set other {}
    dict for {name master_name} $cells {
        set master [[ord::get_db] findMaster $master_name]
        if {[dict exists $placed_cells $name]} {
            set was [dict get $placed_cells $name]
            if {$was ne $master_name} {
                set resized [expr {$resized + [area $master] - [area [$placed_db findMaster $was]]}]
                incr resized_count
            }
            continue
        }
        foreach {kind pattern} $additions {
            if {[regexp $pattern $name]} {
                dict lappend added $kind [area $master]
                if {$kind eq "other"} {
                    lappend other $name
                }
                break
            }
        }
    }
    foreach {kind pattern} $additions {
        set areas [expr {[dict exists $added $kind] ? [dict get $added $kind] : {}}]
        set sum [tcl::mathop::+ 0.0 {*}$areas]
        set detail [format "%+.2f points, %d cells, %.0f um2" [points $sum] [llength $areas] $sum]
        if {$kind eq "other" && [llength $other] > 0} {
            append detail " [lrange $other 0 4]"
        }
        inform "  $kind" $detail
    }
    set removed 0.0
    set removed_count 0
    dict for {name master_name} $placed_cells {
        if {![dict exists $cells $name]} {
            set removed [expr {$removed - [area [$placed_db findMaster $master_name]]}]
            incr removed_count
        }
    }
    inform "  resized cells" [format "%+.2f points, %d cells, %+.0f um2" [points $resized] $resized_count $resized]
    inform "  removed cells" [format "%+.2f points, %d cells, %+.0f um2" [points $removed] $removed_count $removed]
    inform "  spares and ties, in both" [format "%.2f points placed, %.2f routed" \
        [points $placed_spares] [points $spare_area]]

    set decap 0.0
    set decap_count 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            set decap [expr {$decap + [area [$inst getMaster]]}]
            incr decap_count
        }
    }
    inform "  decap, counted as fill" [format "0 points, %d cells, %.0f um2 (%.2f%% of the L)" \
        $decap_count $decap [points $decap]]
}

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders [$inst getName]
    }
}
judge "no cell in the notch" [expr {[llength $intruders] == 0}] [lrange $intruders 0 4]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend rows [$row getName]
    }
}
judge "no row in the notch" [expr {[llength $rows] == 0}] [lrange $rows 0 4]

# Routed shapes of a net as {layer x0 y0 x1 y1}, decoded from its wire.
# A segment reaches half its width past each end unless the point carries
# its own extension, and a via is listed on its top layer. Virtual wires
# are no metal and are left out.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer    NULL
    set rule     NULL
    set virtual  0
    set previous {}
    while {1} {
        set opcode [$decoder next]
        switch $opcode {
            0 - 1 - 2 - 3 {
                # path, junction, short or virtual wire
                set layer    [$decoder getLayer]
                set rule     NULL
                set virtual  [expr {$opcode == 3}]
                set previous {}
            }
            11 {
                # non-default rule
                set rule [$decoder getRule]
            }
            4 - 5 {
                # point, with or without extension
                if {$opcode == 5} {
                    lassign [$decoder getPoint_ext] x y extension
                } else {
                    lassign [$decoder getPoint] x y
                    set extension -1
                }
                if {$rule ne "NULL" && [$rule getLayer] eq $layer} {
                    set half [expr {[$rule getWidth] / 2}]
                } else {
                    set half [expr {[$layer getWidth] / 2}]
                }
                if {[llength $previous] > 0 && !$virtual && $previous ne [list $x $y]} {
                    lassign $previous px py
                    set start [expr {$previous_extension >= 0 ? $previous_extension : $half}]
                    set end   [expr {$extension >= 0 ? $extension : $half}]
                    if {$px > $x || $py > $y} {
                        lassign [list $x $y $end $px $py $start] x0 y0 reach0 x1 y1 reach1
                    } else {
                        lassign [list $px $py $start $x $y $end] x0 y0 reach0 x1 y1 reach1
                    }
                    if {$y0 == $y1} {
                        lappend shapes [list [$layer getName] \
                            [expr {$x0 - $reach0}] [expr {$y0 - $half}] [expr {$x1 + $reach1}] [expr {$y1 + $half}]]
                    } else {
                        lappend shapes [list [$layer getName] \
                            [expr {$x0 - $half}] [expr {$y0 - $reach0}] [expr {$x1 + $half}] [expr {$y1 + $reach1}]]
                    }
                }
                set previous           [list $x $y]
                set previous_extension $extension
            }
            6 - 7 {
                # block or tech via
                set via                [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer              [$decoder getLayer]
                set previous           [$decoder getPoint]
                set previous_extension -1
                lassign $previous x y
                set box                [$via getBBox]
                lappend shapes [list [[$via getTopLayer] getName] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            8 {
                # A patch's offsets are read from the wire itself, since the
                # decoder's getRect takes references, which Tcl cannot pass.
                lassign [$decoder getPoint] x y
                set index [$decoder getJunctionId]
                lappend shapes [list [$layer getName] \
                    [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                    [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
            }
            12 {
                break
            }
        }
    }
    $decoder -delete
    return $shapes
}

# Straps are the special wires of every net, supply or not.
set straps {}
set wires  {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                if {[$box isVia]} {
                    lappend straps "[$net getName]:via"
                } else {
                    lappend straps "[$net getName]:[[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach shape [wire_shapes $net] {
        if {[in_notch {*}[lrange $shape 1 4]]} {
            lappend wires "[$net getName]:[lindex $shape 0]"
        }
    }
}
judge "no wire or strap in the notch" [expr {[llength $straps] + [llength $wires] == 0}] \
    "[llength $wires] wire and [llength $straps] strap shapes [lrange [lsort -unique [concat $wires $straps]] 0 4]"

set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} {
        set blocked 1
    }
}
judge "placement blockage over the notch" $blocked ""

set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer
            && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers [$layer getName]
    }
}
judge "routing obstruction on every layer" [expr {[llength $open_layers] == 0}] $open_layers

# ----------------------------------------------------------------------------
# Pad sides
# ----------------------------------------------------------------------------
proc pad_side {inst} {
    global core_left core_bottom core_right core_top dbu
    set box [$inst getBBox]
    if {[$box yMax] <= $core_bottom * $dbu} {
        return south
    } elseif {[$box yMin] >= $core_top * $dbu} {
        return north
    } elseif {[$box xMax] <= $core_left * $dbu} {
        return west
    }
    return east
}

# Signal pads by the port on their bond pad (section 10.1)
set port_sides {
    {vec_out\[([0-9]|1[0-9])\]}          south
    {vec_out\[(2[0-9]|3[0-9])\]}         west
    {vec_clk_out|vclk}                   west
    {host_.*|rst_n|test_mode}            north
    {ret_in\[.*\]|ret_clk|stat_.*}       east
}
set misplaced {}
set signal_pads 0
foreach inst [$block getInsts] {
    set pad_pin [$inst findITerm pad]
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || $pad_pin eq "NULL"} {
        continue
    }
    incr signal_pads
    set port [[$pad_pin getNet] getName]
    set expected none
    foreach {pattern side} $port_sides {
        if {[regexp "^($pattern)\$" $port]} {
            set expected $side
            break
        }
    }
    if {[pad_side $inst] ne $expected} {
        lappend misplaced "$port:[pad_side $inst]"
    }
}
judge "signal pads on their sides" [expr {[llength $misplaced] == 0 && $signal_pads == 72}] \
    "$signal_pads pads [lrange $misplaced 0 5]"

# Supply pads by side: VDD VSS IOVDD IOVSS
set supply_plan {
    south {2 2 2 2}
    west  {2 2 2 2}
    north {1 1 1 1}
    east  {1 1 2 2}
}
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set supply_count [dict create]
foreach inst [$block getInsts] {
    set index [lsearch $supply_masters [[$inst getMaster] getName]]
    if {$index >= 0} {
        dict incr supply_count "[pad_side $inst] $index"
    }
}
foreach {side counts} $supply_plan {
    set found {}
    foreach index {0 1 2 3} {
        lappend found [expr {[dict exists $supply_count "$side $index"] ? [dict get $supply_count "$side $index"] : 0}]
    }
    judge "supply pads on the $side side" [expr {$found eq $counts}] "VDD VSS IOVDD IOVSS: $found"
}

# Sites facing the notch hold one I/O supply pair and filler
foreach side {north east} {
    set facing {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match PAD* [$master getType]] || [pad_side $inst] ne $side} {
            continue
        }
        set box [$inst getBBox]
        if {($side eq "north" && [$box xMax] > $notch_left * $dbu)
            || ($side eq "east" && [$box yMax] > $notch_bottom * $dbu)} {
            if {[$master getType] ne "PAD_SPACER"} {
                lappend facing [$master getName]
            }
        }
    }
    judge "$side sites facing the notch" \
        [expr {[lsort $facing] eq {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}}] $facing
}

# A filler between abutting supply pads
set abutting {}
set supply_pads {}
foreach inst [$block getInsts] {
    if {[lsearch $supply_masters [[$inst getMaster] getName]] >= 0} {
        lappend supply_pads $inst
    }
}
foreach first $supply_pads {
    foreach second $supply_pads {
        set a [$first getBBox]
        set b [$second getBBox]
        if {$first ne $second && [pad_side $first] eq [pad_side $second]
            && ([$a xMax] == [$b xMin] || [$a yMax] == [$b yMin])
            && [$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax]
            && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]} {
            lappend abutting "[$first getName]/[$second getName]"
        }
    }
}
judge "filler between supply pads" [expr {[llength $abutting] == 0}] [lrange $abutting 0 3]

# Corners and bond pads
set corners 0
set bond_pads 0
set pads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_Corner"} {
        incr corners
    }
    if {[$master getName] eq "bondpad_70x70"} {
        incr bond_pads
    }
    if {[string match sg13g2_IOPad* [$master getName]]} {
        incr pads
    }
}
judge "corner cells" [expr {$corners == 4}] $corners
judge "bond pad on every pad" [expr {$bond_pads == $pads && $pads == 98}] "$bond_pads bond pads, $pads pads"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Region bounds in core coordinates, rounded to 10 um as in the Zydeco-PSQ
# specification, section 10.2.
# The banks face the channel, and the fail-log and checkpoint macros sit in
# the east region.
set macro_targets {
    g_bank[0]  MX    60  60 1690 1570
    g_bank[1]  R180  60  60 1690 1570
    g_bank[2]  R0    60  60 1690 1570
    g_bank[3]  MY    60  60 1690 1570
    g_fail[0]  MX  1730   0 2500 1667
    g_fail[1]  R0  1730   0 2500 1667
    g_ckpt[0]  MX  1730   0 2500 1667
    g_ckpt[1]  R0  1730   0 2500 1667
}
foreach {group orientation x0 y0 x1 y1} $macro_targets {
    set macro NULL
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "[db_name $group]." [$inst getName]] >= 0} {
            set macro $inst
        }
    }
    if {$macro eq "NULL"} {
        judge "macro $group" 0 "not found"
        continue
    }
    set box [$macro getBBox]
    set mx0 [expr {[microns [$box xMin]] - $core_left}]
    set my0 [expr {[microns [$box yMin]] - $core_bottom}]
    set mx1 [expr {[microns [$box xMax]] - $core_left}]
    set my1 [expr {[microns [$box yMax]] - $core_bottom}]
    judge "macro $group" \
        [expr {[$macro getOrient] eq $orientation && $mx0 >= $x0 - 5.0 && $my0 >= $y0 - 5.0
               && $mx1 <= $x1 + 5.0 && $my1 <= $y1 + 5.0}] \
        [format "%s at (%.1f %.1f) (%.1f %.1f)" [$macro getOrient] $mx0 $my0 $mx1 $my1]
}
judge "macros legal" [expr {[check_macro_placement] == 0}] ""

# Channel between the bank rows and gap between the bank columns
proc bank_box {index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "[db_name g_bank\[$index\]]." [$inst getName]] >= 0} {
            return [$inst getBBox]
        }
    }
}
set channel [microns [expr {[[bank_box 2] yMin] - [[bank_box 0] yMax]}]]
set gap     [microns [expr {[[bank_box 1] xMin] - [[bank_box 0] xMax]}]]
judge "bank channel at least 260 um" [expr {$channel >= 260.0}] [format "%.2f um" $channel]
judge "bank column gap at least 60 um" [expr {$gap >= 60.0}] [format "%.2f um" $gap]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced from each scan-in pad through the scan data pins to the
# scan-out pad of the Zydeco-PSQ specification, section 9.4.
set chain_pads {
    vclk  g_ret_in[0].u_pad        g_vec_out[0].u_pad
    vclk  g_ret_in[1].u_pad        g_vec_out[1].u_pad
    vclk  g_ret_in[2].u_pad        g_vec_out[2].u_pad
    vclk  g_ret_in[3].u_pad        g_vec_out[3].u_pad
    vclk  g_ret_in[4].u_pad        g_vec_out[4].u_pad
    vclk  g_ret_in[5].u_pad        g_vec_out[5].u_pad
    vclk  g_ret_in[6].u_pad        g_vec_out[6].u_pad
    vclk  g_ret_in[7].u_pad        g_vec_out[7].u_pad
    rclk  g_ret_in[8].u_pad        g_vec_out[8].u_pad
    hclk  g_host_rx_data[0].u_pad  g_host_tx_data[0].u_pad
    hclk  g_host_rx_data[1].u_pad  g_host_tx_data[1].u_pad
}
set planned [dict create]
foreach {clock count} $scan_chains {
    dict set planned $clock $count
}
judge "chains planned per clock" [expr {$planned eq [dict create vclk 8 rclk 1 hclk 2]}] $planned

# Loads of a net, seen through the buffers and delay cells that repair inserts
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf* [[$inst getMaster] getName]]
                || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

set scan_enable [$block findNet u_core.scan_en]
set on_chain [dict create]
set stitched 0
set number 0
foreach {clock scan_in_pad scan_out_pad} $chain_pads {
    set net  [[[$block findInst [db_name $scan_in_pad]] findITerm p2c] getNet]
    set flops {}
    set foreign {}
    while {[llength $flops] <= 10000} {
        set next {}
        foreach iterm [loads_through_buffers $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set flop [lindex $next 0]
        lappend flops $flop
        set clocks {}
        foreach flop_clock [get_property [get_pins [$flop getName]/CLK] clocks] {
            lappend clocks [get_name $flop_clock]
        }
        if {$clocks ne $clock} {
            lappend foreign [$flop getName]
        }
        set net [[$flop findITerm Q] getNet]
    }
    incr stitched [llength $flops]
    foreach flop $flops {
        dict set on_chain [$flop getName] $number
    }

    # The last Q reaches the pad directly or through the test-mode mux, which
    # repair may have resized.
    set pad_input [[$block findInst [db_name $scan_out_pad]] findITerm c2p]
    set reaches 0
    foreach iterm [loads_through_buffers $net] {
        if {$iterm eq $pad_input} {
            set reaches 1
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"
            && $pad_input in [loads_through_buffers [[$inst findITerm X] getNet]]} {
            set reaches 1
        }
    }
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
    judge "chain $number on $clock" \
        [expr {[llength $flops] > 0 && [llength $foreign] == 0 && $reaches}] \
        "[llength $flops] flip-flops, [llength $foreign] on another clock, ends at $last"
    judge "chain $number end not a first stage" [expr {![string match *.stage1* $last]}] $last
    incr number
}

# Every scan flip-flop is enabled from the scan enable, as are the clock
# gates' test pins, which are not counted here.
set enabled {}
foreach iterm [loads_through_buffers $scan_enable] {
    if {[[$iterm getMTerm] getName] eq "SCE" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend enabled [$iterm getInst]
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
judge "every scan flip-flop stitched" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops"
judge "every scan flip-flop enabled" [expr {[llength $enabled] == $scan_flops}] "[llength $enabled] of $scan_flops"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups spare_NN of the Zydeco-PSQ specification, section 10.3: ten cells,
# each input on a tie of its own group with at most eight loads, only the
# flip-flop's reset high, and no output connected. Every other standard cell
# lies within 200 um of a group, measured from the cell's centre to the box
# around the group's ten cells. A metal revision lists the spares that it
# uses in the file named by USED_SPARES, and those are judged by their
# connections instead.
set spare_plan {
    inv_a  sg13g2_inv_2
    inv_b  sg13g2_inv_2
    nand2  sg13g2_nand2_2
    nor2   sg13g2_nor2_2
    aoi21  sg13g2_a21oi_2
    oai21  sg13g2_o21ai_1
    mux2   sg13g2_mux2_2
    xor2   sg13g2_xor2_1
    buf    sg13g2_buf_4
    dff    sg13g2_dfrbp_1
}
set spare_reach      200.0
set spare_tie_fanout 8

set spare_groups [dict create]
set spare_ties   [dict create]
set logic_cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> group kind]} {
        if {[regexp {^tie(lo_[0-9]+|hi)$} $kind]} {
            dict lappend spare_ties $group $inst
        } else {
            dict set spare_groups $group $kind $inst
        }
    } else {
        lappend logic_cells $inst
    }
}
set group_names [lsort -dictionary [dict keys [dict merge $spare_groups $spare_ties]]]
set group_count [llength $group_names]
set spare_cells {}
dict for {group cells} $spare_groups {
    lappend spare_cells {*}[dict values $cells]
}
set tie_cells [concat {*}[dict values $spare_ties]]

# Used spares, one instance name a line
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set stream [open $::env(USED_SPARES)]
    foreach line [split [read $stream] \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match #* $name]} {
            lappend used_spares $name
        }
    }
    close $stream
}
set used_spares [lsort -unique $used_spares]

# Groups numbered from 00 without a gap, each with the planned cells
set incomplete {}
if {$group_count > 0} {
    for {set index 0} {$index < [scan [lindex $group_names end] %d]} {incr index} {
        if {[format %02d $index] ni $group_names} {
            lappend incomplete "spare_[format %02d $index] missing"
        }
    }
}
foreach group $group_names {
    set faults {}
    set cells [expr {[dict exists $spare_groups $group] ? [dict get $spare_groups $group] : {}}]
    foreach {kind master_name} $spare_plan {
        if {![dict exists $cells $kind]} {
            lappend faults "no $kind"
        } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master_name} {
            lappend faults "$kind is [[[dict get $cells $kind] getMaster] getName]"
        }
    }
    foreach kind [dict keys $cells] {
        if {![dict exists $spare_plan $kind]} {
            lappend faults "unplanned $kind"
        }
    }
    if {[llength $faults] > 0} {
        lappend incomplete "spare_$group [join $faults {, }]"
    }
}
judge "spare groups complete" [expr {$group_count > 0 && [llength $incomplete] == 0}] \
    [expr {$group_count ? "$group_count groups [lrange $incomplete 0 2]" : "no spare group"}]

# Driving tie of an input and its value, or no tie and the fault found
proc tie_of {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        return {{} open}
    }
    if {[llength [$net getBTerms]] > 0} {
        return {{} "on a port"}
    }
    set drivers {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
        }
    }
    if {[llength $drivers] != 1} {
        return [list {} "[llength $drivers] drivers"]
    }
    set tie [lindex $drivers 0]
    switch [[$tie getMaster] getName] {
        sg13g2_tielo { return [list $tie 0] }
        sg13g2_tiehi { return [list $tie 1] }
    }
    return [list {} "driven by [[$tie getMaster] getName]"]
}

set tie_faults {}
set flop_faults {}
set tied_inputs 0
set largest_fanout 0
dict for {group cells} $spare_groups {
    dict for {kind inst} $cells {
        if {[$inst getName] in $used_spares} {
            continue
        }
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set pin [[$term getMTerm] getName]
            set expected [expr {$pin eq "RESET_B" ? 1 : 0}]
            lassign [tie_of $term] tie_inst value
            if {$tie_inst eq ""} {
                lappend tie_faults "[$inst getName]/$pin $value"
                continue
            }
            if {![string match spare_${group}_tie* [$tie_inst getName]]} {
                lappend tie_faults "[$inst getName]/$pin on [$tie_inst getName]"
            }
            if {$value != $expected} {
                lappend tie_faults "[$inst getName]/$pin at $value"
                if {$kind eq "dff"} {
                    lappend flop_faults "[$inst getName]/$pin at $value"
                }
            }
            incr tied_inputs
        }
        if {$kind eq "dff"} {
            foreach pin {CLK D RESET_B} {
                set term [$inst findITerm $pin]
                if {$term eq "NULL" || [lindex [tie_of $term] 0] eq ""} {
                    lappend flop_faults "[$inst getName]/$pin untied"
                }
            }
        }
    }
}
foreach tie $tie_cells {
    set loads 0
    foreach term [$tie getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        regexp {^spare_([0-9]+)_} [$tie getName] -> group
        foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal]} {
                incr loads
                if {![string match spare_${group}_* [[$load getInst] getName]]} {
                    lappend tie_faults "[$tie getName] drives [[$load getInst] getName]"
                }
            }
        }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
    if {$loads > $spare_tie_fanout} {
        lappend tie_faults "[$tie getName] fanout $loads"
    }
}
judge "spare inputs tied, fanout 8" [expr {$group_count > 0 && [llength $tie_faults] == 0}] \
    [expr {$group_count ? "$tied_inputs inputs on [llength $tie_cells] ties, fanout $largest_fanout at most\
           [lrange $tie_faults 0 3]" : "no spare group"}]

set loaded {}
set outputs 0
foreach inst $spare_cells {
    if {[$inst getName] in $used_spares} {
        continue
    }
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$term getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            lappend loaded "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
judge "spare outputs unconnected" [expr {$group_count > 0 && [llength $loaded] == 0}] \
    [expr {$group_count ? "$outputs outputs [lrange $loaded 0 3]" : "no spare group"}]

set flop_count 0
set used_flop_count 0
dict for {group cells} $spare_groups {
    if {[dict exists $cells dff]} {
        incr flop_count
        if {[[dict get $cells dff] getName] in $used_spares} {
            incr used_flop_count
        }
    }
}
set unused_note [expr {$used_flop_count ? "[expr {$flop_count - $used_flop_count}] unused with " : ""}]
judge "spare flip-flops held in reset" \
    [expr {$flop_count > 0 && $flop_count == $group_count && [llength $flop_faults] == 0}] \
    [expr {$group_count ? "$flop_count flip-flops, ${unused_note}CLK and D low, RESET_B high [lrange $flop_faults 0 3]"
                        : "no spare group"}]

# Chains come from the trace above, clocks from the timer.
set joined {}
foreach inst [concat $spare_cells $tie_cells] {
    if {[dict exists $on_chain [$inst getName]]} {
        lappend joined "[$inst getName] on chain [dict get $on_chain [$inst getName]]"
    }
    if {[$inst getName] in $used_spares} {
        continue
    }
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set clocks [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] clocks]
        if {[llength $clocks] > 0} {
            lappend joined "[$inst getName]/[[$term getMTerm] getName] on [get_name [lindex $clocks 0]]"
        }
    }
}
judge "spares off scan chains and clocks" [expr {$group_count > 0 && [llength $joined] == 0}] \
    [expr {$group_count ? "[llength $spare_cells] spares [lrange $joined 0 3]" : "no spare group"}]

# Used spares, judged by their connections. A used input is on a driven net
# other than a tie's and some output drives a load. A used flip-flop takes
# its clock from a buffer of the vclk tree and its reset from the net that
# resets the compare unit, followed up through buffers.
proc net_sources {net} {
    set cells {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend cells [$term getInst]
        }
    }
    set ports 0
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            incr ports
        }
    }
    return [list $cells $ports]
}

proc net_load_count {net} {
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

proc reset_root {net} {
    while {$net ne "NULL"} {
        lassign [net_sources $net] cells ports
        if {[llength $cells] != 1 || $ports > 0
            || ![regexp {^sg13g2_(buf|dlygate)} [[[lindex $cells 0] getMaster] getName]]} {
            break
        }
        set input [[lindex $cells 0] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $net
}

if {[llength $used_spares] > 0} {
    set used_faults {}
    set used_flops  {}
    foreach name $used_spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_([0-9]+)_(.+)$} $name -> group kind]
            || ![dict exists $spare_groups $group $kind]} {
            lappend used_faults "$name not a spare"
            continue
        }
        if {$kind eq "dff"} {
            lappend used_flops $inst
        }
        set faults {}
        set inputs 0
        set tied 0
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            incr inputs
            set pin "$name/[[$term getMTerm] getName]"
            set net [$term getNet]
            if {$net eq "NULL"} {
                lappend faults "$pin open"
                continue
            }
            lassign [net_sources $net] cells ports
            set ties {}
            foreach cell $cells {
                if {[[$cell getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                    lappend ties [$cell getName]
                }
            }
            if {[llength $ties] > 0} {
                incr tied
                lappend faults "$pin on tie [lindex $ties 0]"
            } elseif {[llength $cells] + $ports != 1} {
                lappend faults "$pin [expr {[llength $cells] + $ports}] drivers"
            }
        }
        set loaded 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            lassign [net_sources [$term getNet]] cells ports
            if {[llength $cells] + $ports > 1} {
                lappend faults "$name/[[$term getMTerm] getName] shares its net with another driver"
            }
            if {[net_load_count [$term getNet]] > 0} {
                set loaded 1
            }
        }
        if {$tied == $inputs && !$loaded} {
            set faults [list "$name looks unused"]
        } elseif {!$loaded} {
            lappend faults "$name drives no load"
        }
        lappend used_faults {*}$faults
    }
    judge "used spares connected" [expr {[llength $used_faults] == 0}] \
        "[llength $used_spares] used [lrange $used_faults 0 3]"

    set compare_resets {}
    foreach inst $logic_cells {
        set term [$inst findITerm RESET_B]
        if {[string match u_core.u_compare.* [$inst getName]] && $term ne "NULL" && [$term getNet] ne "NULL"
            && [lindex [tie_of $term] 0] eq ""} {
            lappend compare_resets [reset_root [$term getNet]]
        }
    }
    set compare_resets [lsort -unique $compare_resets]
    set clock_tree_pattern [dict get $additions {clock trees}]
    set used_flop_faults {}
    if {[llength $used_flops] > 0 && [llength $compare_resets] != 1} {
        lappend used_flop_faults "[llength $compare_resets] reset roots in u_core.u_compare"
    }
    foreach inst $used_flops {
        set name [$inst getName]
        set clock_net [[$inst findITerm CLK] getNet]
        set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
        if {$clock_net eq "NULL"} {
            lappend used_flop_faults "$name/CLK open"
        } else {
            lassign [net_sources $clock_net] cells ports
            if {[llength $cells] != 1 || $ports > 0 || ![regexp $clock_tree_pattern [[lindex $cells 0] getName]]} {
                lappend used_flop_faults "$name/CLK on [$clock_net getName], not a clock tree net"
            }
            if {$clocks ne "vclk"} {
                lappend used_flop_faults "$name/CLK clocked by {$clocks}"
            }
        }
        set reset_net [[$inst findITerm RESET_B] getNet]
        if {$reset_net eq "NULL" || [llength $compare_resets] != 1
            || [reset_root $reset_net] ne [lindex $compare_resets 0]} {
            lappend used_flop_faults "$name/RESET_B off the vector reset"
        }
    }
    judge "used spare flip-flops on vclk" [expr {[llength $used_flop_faults] == 0}] \
        "[llength $used_flops] on vclk leaves and the vector reset [lrange $used_flop_faults 0 3]"
}

# Distance from each standard cell's centre to the nearest group's box
proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}
set group_boxes {}
dict for {group cells} $spare_groups {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach inst [dict values $cells] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    lappend group_boxes [list $x0 $y0 $x1 $y1]
}
set worst 0.0
set farthest none
if {[llength $group_boxes] > 0} {
    foreach inst $logic_cells {
        lassign [centre $inst] x y
        set nearest inf
        foreach box $group_boxes {
            lassign $box x0 y0 x1 y1
            set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set farthest [$inst getName]
        }
    }
}
judge "spare coverage within 200 um" [expr {$group_count > 0 && $worst <= $spare_reach}] \
    [expr {$group_count ? [format "worst %.1f um at %s, %d groups" $worst $farthest $group_count] \
                        : "no spare group"}]
inform "spare share" [format "%d spares and %d ties in %d groups, %.2f%% of %d standard cells%s" \
    [llength $spare_cells] [llength $tie_cells] $group_count \
    [expr {[llength $logic_cells] ? 100.0 * [llength $spare_cells] / [llength $logic_cells] : 0.0}] \
    [llength $logic_cells] " (core cells less fill, decap, spares and their ties)"]

# ----------------------------------------------------------------------------
# Revision field
# ----------------------------------------------------------------------------
# Each REVISION bit has the tie that drives it (u_value) and a tie of the
# other value (u_alternate) beside it in the same row, so a metal revision
# moves the bit's net to the other cell. The pairs stand beside the host
# port's register read logic that they feed.
set revision [dict create]
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp {u_revision\..*g_bit\[([0-9]+)\]\.(.*\.)?(u_value|u_alternate)$} $plain -> bit scope role]} {
        dict lappend revision "$bit $role" $inst
    }
}

# Input pins on the net of a tie's output
proc tie_loads {inst} {
    set loads {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            foreach load [[$term getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
        }
    }
    return $loads
}

# The tie on each bit net sets the bit (tiehi 1, tielo 0), and
# EXPECTED_REVISION gives the value as two hex digits, 20 unless set. The
# other tie of the bit stays unloaded.
set expected_revision 20
if {[info exists ::env(EXPECTED_REVISION)] && $::env(EXPECTED_REVISION) ne ""} {
    set expected_revision $::env(EXPECTED_REVISION)
}
if {![regexp {^[0-9A-Fa-f]{2}$} $expected_revision]} {
    utl::error FLW 131 "EXPECTED_REVISION $expected_revision is not two hex digits"
}
set expected_value [scan $expected_revision %x]
set read_revision 0
set read_bits     0
set pairs {}
set pair_faults {}
foreach key [dict keys $revision] {
    if {[lindex $key 0] > 7} {
        lappend pair_faults "bit [lindex $key 0] unplanned"
    }
}
for {set bit 0} {$bit < 8} {incr bit} {
    set faults {}
    foreach role {u_value u_alternate} {
        set found [expr {[dict exists $revision "$bit $role"] ? [dict get $revision "$bit $role"] : {}}]
        if {[llength $found] != 1} {
            lappend faults "[expr {[llength $found] ? [llength $found] : {no}}] $role"
        }
    }
    if {[llength $faults] == 0} {
        set value     [lindex [dict get $revision "$bit u_value"] 0]
        set alternate [lindex [dict get $revision "$bit u_alternate"] 0]
        set masters [lsort [list [[$value getMaster] getName] [[$alternate getMaster] getName]]]
        if {$masters ne {sg13g2_tiehi sg13g2_tielo}} {
            lappend faults "cells $masters"
        }

        set bit_net [$block findNet [db_name "u_core.u_host_port.revision\[$bit\]"]]
        lassign {{} 0} drivers ports
        if {$bit_net ne "NULL"} {
            lassign [net_sources $bit_net] drivers ports
        }
        if {$bit_net eq "NULL"} {
            lappend faults "no bit net"
        } elseif {[llength $drivers] + $ports == 0} {
            lappend faults "bit net undriven"
        } elseif {$value in $drivers && $alternate in $drivers} {
            lappend faults "u_value and u_alternate both drive the bit net"
        } elseif {[llength $drivers] + $ports != 1 || [lindex $drivers 0] ni [list $value $alternate]} {
            lappend faults "bit net driven by [lmap cell $drivers {$cell getName}] and $ports ports"
        } else {
            if {[lindex $drivers 0] eq $value} {
                lassign [list u_value $value u_alternate $alternate] role driver other_role other
            } else {
                lassign [list u_alternate $alternate u_value $value] role driver other_role other
            }
            set bit_value [expr {[[$driver getMaster] getName] eq "sg13g2_tiehi"}]
            set expected  [expr {($expected_value >> $bit) & 1}]
            set read_revision [expr {$read_revision | ($bit_value << $bit)}]
            incr read_bits
            if {$bit_value != $expected} {
                lappend faults "$role reads $bit_value, expected $expected"
            }
            if {[llength [tie_loads $driver]] == 0} {
                lappend faults "$role unloaded"
            }
            if {[llength [tie_loads $other]] > 0} {
                lappend faults "$other_role loaded"
            }
        }
    }
    if {[llength $faults] > 0} {
        lappend pair_faults "bit $bit [join $faults {, }]"
    } else {
        lappend pairs $bit $driver $other
    }
}
set reading ""
if {[info exists ::env(EXPECTED_REVISION)] && $read_bits == 8} {
    set reading [format ", 8'h%02X read, 8'h%02X expected" $read_revision $expected_value]
}
judge "revision pairs present" [expr {[llength $pairs] == 24 && [llength $pair_faults] == 0}] \
    "[expr {[llength $pairs] / 3}] of 8 pairs$reading [lrange $pair_faults 0 3]"

# Same row, and no more than 5 um between the two cells
set apart {}
set widest 0.0
set far_loads {}
foreach {bit driver other} $pairs {
    set a [$driver getBBox]
    set b [$other getBBox]
    set gap [microns [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
    set widest [expr {max($widest, $gap)}]
    if {[$a yMin] != [$b yMin] || $gap > 5.0 || $gap < 0.0} {
        lappend apart [format "bit %d (%.1f %.1f) (%.1f %.1f)" $bit \
            {*}[centre $driver] {*}[centre $other]]
    }

    lassign [centre $driver] x y
    foreach load [tie_loads $driver] {
        lassign [centre [$load getInst]] load_x load_y
        if {hypot($load_x - $x, $load_y - $y) > 50.0} {
            lappend far_loads [format "bit %d %.0f um" $bit [expr {hypot($load_x - $x, $load_y - $y)}]]
        }
    }
}
set pair_count [expr {[llength $pairs] / 3}]
judge "revision pairs side by side" [expr {$pair_count == 8 && [llength $apart] == 0}] \
    [format "%d of 8 pairs, widest gap %.2f um, %d apart %s" \
        $pair_count $widest [llength $apart] [lrange $apart 0 2]]
judge "revision ties near their loads" [expr {$pair_count == 8 && [llength $far_loads] == 0}] \
    "$pair_count of 8 pairs, [llength $far_loads] loads beyond 50 um [lrange $far_loads 0 3]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set metal_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc layer_index {name} {
    global metal_order
    return [lsearch $metal_order $name]
}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    lassign $layers lowest highest
    judge "$kind layers within Metal1-Metal5" \
        [expr {[layer_index $lowest] >= 0 && [layer_index $highest] >= [layer_index $lowest]
               && [layer_index $highest] <= [layer_index Metal5]}] $layers
}
judge "grid layers Metal5 and both top metals" \
    [expr {[lsort $grid_layers] eq {Metal5 TopMetal1 TopMetal2} && $rail_layer eq "Metal1"}] \
    "$grid_layers, rails on $rail_layer"

set stray_supply {}
set stray_signal {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {!($layer in $grid_layers || ($layer eq $rail_layer && [$box getWireShapeType] eq "FOLLOWPIN"))} {
                lappend stray_supply "[$net getName]:$layer:[$box getWireShapeType]"
            }
        }
    }
    foreach shape [wire_shapes $net] {
        if {[layer_index [lindex $shape 0]] > [layer_index Metal5]} {
            lappend stray_signal "[$net getName]:[lindex $shape 0]"
        }
    }
}
judge "supply shapes on grid layers" [expr {[llength $stray_supply] == 0}] \
    [lrange [lsort -unique $stray_supply] 0 4]
judge "signal wires on Metal1-Metal5" [expr {[llength $stray_signal] == 0}] \
    [lrange [lsort -unique $stray_signal] 0 4]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
