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
# Fill cells take the rest of the rows once routed and do not count.
set l_area [expr {$width * $height - ($core_right - $notch_left) * ($core_top - $notch_bottom)}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER")} {
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $used / $l_area}]
judge "utilization 52% +/- 5 points" [expr {abs($utilization - 52.0) <= 5.0}] \
    [format "%.1f%% of %.0f um2" $utilization $l_area]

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

    # The last Q reaches the pad directly or through the test-mode mux.
    set pad_input [[$block findInst [db_name $scan_out_pad]] findITerm c2p]
    set reaches 0
    foreach iterm [loads_through_buffers $net] {
        if {$iterm eq $pad_input} {
            set reaches 1
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_mux2_1" && [[$iterm getMTerm] getName] eq "A1"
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
