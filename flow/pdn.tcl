# ============================================================================
# pdn.tcl  Core ring, TopMetal mesh, rails and SRAM grids
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD)/scan/3_scan.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
# Standard cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM array and periphery supplies
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# The pads' rules come with the floorplan, from the pad ring's abutment.
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core ring and mesh
# ----------------------------------------------------------------------------
# A first sizing by hand for the drop budget of the Zydeco-PSQ specification,
# section 11: 5 mV in the ring, 6 mV in the mesh, 2 mV in the via stacks and
# 4 mV in the rails, at an estimated 125 mA of peak core current. Rails wider
# than 5 um want 5 um to their neighbours on TopMetal2.
#
# The TopMetal1 straps, where the Metal1 rails rise, stand twice as close as
# the TopMetal2 straps, 37.8 um apart on each net, and are half as wide. A
# rail carries the current of the cells between two of its stacks, and at
# 75.6 um per net the rail under a row of abutted clock buffers reached 117%
# of half its DC limit at 1.25 times the peak window. The stacks block as
# much of Metal2 to Metal5 as before. Half of the TopMetal1 straps, a VDD and
# a VSS strap 18.9 um apart in each 75.6 um, run on to the outer ring; the
# others end at the core's edge, which leaves the pad straps their room
# across the ring.
set ring_width     20.0
set ring_spacing    5.0
set ring_offset     3.0
set strap_width     6.0
set strap_pitch    75.6
set strap_offset   18.9
set rail_width      3.0
set rail_offset    20.4
set east_width     12.0
set east_rail_width 6.0

define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $rail_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 4 - $rail_width}] -offset $rail_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $rail_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 4 - $rail_width}] -offset [expr {$rail_offset + $strap_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The macros' supply pins run upright on Metal4, so Metal5 stripes cross them
# and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0} \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0 -spacing 9.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# East region straps
# ----------------------------------------------------------------------------
# The east region has one pad pair of its own, so its straps are widened in
# place, TopMetal1 over its whole width and TopMetal2 east of the bank cluster.
lassign [core_outline] core_left core_bottom core_right core_top notch_left notch_bottom
set east_left  [expr {round(($core_left + 1730.0) * $dbu)}]
set east_top   [expr {round($notch_bottom * $dbu)}]
set extra      [expr {round(($east_width - $strap_width) / 2.0 * $dbu)}]
set rail_extra [expr {round(($east_rail_width - $rail_width) / 2.0 * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal1" && [$box xMin] >= $east_left && [$box yMax] <= $east_top} {
                odb::dbSBox_create $swire [$box getTechLayer] \
                    [expr {[$box xMin] - $rail_extra}] [$box yMin] \
                    [expr {[$box xMax] + $rail_extra}] [$box yMax] STRIPE
            }
            if {$layer eq "TopMetal2" && [$box xMax] > $east_left && [$box yMax] <= $east_top} {
                odb::dbSBox_create $swire [$box getTechLayer] \
                    [expr {max([$box xMin], $east_left)}] [expr {[$box yMin] - $extra}] \
                    [$box xMax] [expr {[$box yMax] + $extra}] STRIPE
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pad connections
# ----------------------------------------------------------------------------
# pdngen would join the ring to the pad ring's supply buses through every pad
# and misses the supply pads, whose pins also reach their bond side. Each core
# supply pad gets a strap of its own instead: VDD on TopMetal2 from the pad's
# TopMetal2 pin, VSS from the TopMetal1 bus, on TopMetal1 across a north or
# south ring and on TopMetal2 across an east or west one.
proc box_of {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

set tech       [ord::get_db_tech]
set top_via    [$tech findVia TopVia2EWNS]
set via_pitch  [expr {round(2.5 * $dbu)}]

proc overlap_box {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
                 [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc box_layers {box} {
    if {![$box isVia]} {
        return [list [[$box getTechLayer] getName]]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    set layers {}
    foreach shape [$via getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
    }
    return $layers
}

# pdngen's own TopVia2 arrays, where a ring rail meets a mesh stripe
set grid_top_vias {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && "TopVia2" in [box_layers $box]} {
                lappend grid_top_vias [box_of $box]
            }
        }
    }
}

# Fill a box with TopVia2 cuts, one enclosure clear of its edges. A cut
# that would come within the cut spacing of one of pdngen's arrays is left
# out, since two arrays over one overlap merge into cuts of the wrong size.
proc add_top_vias {swire box} {
    global top_via via_pitch dbu grid_top_vias
    lassign $box x0 y0 x1 y1
    set margin [expr {round(1.0 * $dbu)}]
    set clear  [expr {round((0.45 + 1.06) * $dbu)}]
    set nearby {}
    foreach via $grid_top_vias {
        lassign $via vx0 vy0 vx1 vy1
        if {$vx0 < $x1 + $clear && $x0 - $clear < $vx1 && $vy0 < $y1 + $clear && $y0 - $clear < $vy1} {
            lappend nearby $via
        }
    }
    for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $via_pitch} {
        for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $via_pitch} {
            set free 1
            foreach via $nearby {
                lassign $via vx0 vy0 vx1 vy1
                if {$x > $vx0 - $clear && $x < $vx1 + $clear && $y > $vy0 - $clear && $y < $vy1 + $clear} {
                    set free 0
                    break
                }
            }
            if {$free} {
                odb::dbSBox_create $swire $top_via $x $y STRIPE
            }
        }
    }
}

# Intervals of [lo hi] less a band
proc cut_interval {intervals lo hi} {
    set kept {}
    foreach interval $intervals {
        lassign $interval a b
        if {$hi <= $a || $lo >= $b} {
            lappend kept $interval
            continue
        }
        if {$lo > $a} {
            lappend kept [list $a $lo]
        }
        if {$hi < $b} {
            lappend kept [list $hi $b]
        }
    }
    return $kept
}

# Mesh stripes of both nets on the TopMetal layers
set mesh_stripes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
                lappend mesh_stripes [list [[$box getTechLayer] getName] [box_of $box]]
            }
        }
    }
}

# A strap is two pieces of at most 27.5 um, since metal wider than 30 um
# would need slits (Slt.c), and each piece keeps 5 um, the wide-metal
# spacing, from any mesh stripe that runs beside or through it. Stripes of
# the other net then pass between the pieces to the outer rail.
set piece_width [expr {round(27.5 * $dbu)}]
set strap_gap   [expr {round(5.0 * $dbu)}]
set min_piece   [expr {round(8.0 * $dbu)}]

lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set pad_swires {}
set pieces     0
foreach {net_name pad_master pin_start} {VDD sg13g2_IOPadVdd 141.5 VSS sg13g2_IOPadVss 160.0} {
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    lappend pad_swires $swire
    set rails {}
    foreach ring_swire [$net getSWires] {
        foreach box [$ring_swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
                lappend rails [box_of $box] [[$box getTechLayer] getName]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_master} {
            continue
        }
        lassign [box_of [$inst getBBox]] px0 py0 px1 py1
        set start  [expr {round($pin_start * $dbu)}]
        set bus    [expr {round(18.0 * $dbu)}]
        set margin [expr {round(10.0 * $dbu)}]
        if {$py1 <= $core_y0} {
            set side south
        } elseif {$py0 >= $core_y1} {
            set side north
        } elseif {$px1 <= $core_x0} {
            set side west
        } else {
            set side east
        }
        foreach {rail rail_layer} $rails {
            lassign $rail rx0 ry0 rx1 ry1
            set horizontal [expr {$rx1 - $rx0 > $ry1 - $ry0}]
            if {($side eq "south" && $horizontal && $ry1 <= $core_y0) ||
                ($side eq "north" && $horizontal && $ry0 >= $core_y1) ||
                ($side eq "west" && !$horizontal && $rx1 <= $core_x0) ||
                ($side eq "east" && !$horizontal && $rx0 >= $core_x1)} {
                break
            }
        }
        switch $side {
            south {
                set strap [list [expr {$px0 + $margin}] [expr {$py0 + $start}] [expr {$px1 - $margin}] $ry1]
                set pin   [list $px0 [expr {$py0 + $start}] $px1 [expr {$py0 + $start + $bus}]]
            }
            north {
                set strap [list [expr {$px0 + $margin}] $ry0 [expr {$px1 - $margin}] [expr {$py1 - $start}]]
                set pin   [list $px0 [expr {$py1 - $start - $bus}] $px1 [expr {$py1 - $start}]]
            }
            west {
                set strap [list [expr {$px0 + $start}] [expr {$py0 + $margin}] $rx1 [expr {$py1 - $margin}]]
                set pin   [list [expr {$px0 + $start}] $py0 [expr {$px0 + $start + $bus}] $py1]
            }
            east {
                set strap [list $rx0 [expr {$py0 + $margin}] [expr {$px1 - $start}] [expr {$py1 - $margin}]]
                set pin   [list [expr {$px1 - $start - $bus}] $py0 [expr {$px1 - $start}] $py1]
            }
        }
        if {$net_name eq "VSS" && $side in {south north}} {
            set strap_layer TopMetal1
        } else {
            set strap_layer TopMetal2
        }

        # Pieces across the strap: x for an upright strap, y for a level one
        lassign $strap sx0 sy0 sx1 sy1
        set upright [expr {$side in {south north}}]
        if {$upright} {
            set across [list $sx0 $sx1]
        } else {
            set across [list $sy0 $sy1]
        }
        lassign $across a0 a1
        set intervals [list [list $a0 [expr {$a0 + $piece_width}]] [list [expr {$a1 - $piece_width}] $a1]]
        foreach stripe $mesh_stripes {
            lassign $stripe layer box
            lassign $box bx0 by0 bx1 by1
            if {$layer ne $strap_layer || ($by1 - $by0 > $bx1 - $bx0) != $upright} {
                continue
            }
            if {$upright && $by0 < $sy1 && $sy0 < $by1} {
                set intervals [cut_interval $intervals [expr {$bx0 - $strap_gap}] [expr {$bx1 + $strap_gap}]]
            } elseif {!$upright && $bx0 < $sx1 && $sx0 < $bx1} {
                set intervals [cut_interval $intervals [expr {$by0 - $strap_gap}] [expr {$by1 + $strap_gap}]]
            }
        }
        set made 0
        foreach interval $intervals {
            lassign $interval lo hi
            if {$hi - $lo < $min_piece} {
                continue
            }
            if {$upright} {
                set piece [list $lo $sy0 $hi $sy1]
            } else {
                set piece [list $sx0 $lo $sx1 $hi]
            }
            odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}$piece STRIPE
            if {$strap_layer ne $rail_layer} {
                add_top_vias $swire [overlap_box $piece $rail]
            }
            if {$net_name eq "VSS" && $strap_layer eq "TopMetal2"} {
                add_top_vias $swire [overlap_box $piece $pin]
            }
            incr made
        }
        if {$made == 0} {
            utl::error FLW 61 "[$inst getName]: mesh stripes leave no room for its strap"
        }
        incr pieces $made
    }
}
puts "Pad straps: $pieces pieces"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The two nets must not meet on a TopMetal layer
set top_shapes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                lappend top_shapes [list $net_name [[$box getTechLayer] getName] {*}[box_of $box]]
            }
        }
    }
}
set shorts 0
foreach a $top_shapes {
    lassign $a net_a layer_a ax0 ay0 ax1 ay1
    if {$net_a ne "VDD"} {
        continue
    }
    foreach b $top_shapes {
        lassign $b net_b layer_b bx0 by0 bx1 by1
        if {$net_b eq "VSS" && $layer_a eq $layer_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            puts "Short on $layer_a at ([expr {max($ax0, $bx0) / double($dbu)}], [expr {max($ay0, $by0) / double($dbu)}])"
            incr shorts
        }
    }
}
if {$shorts > 0} {
    utl::error FLW 62 "$shorts VDD-VSS overlaps in the grid"
}
check_supply_pins
check_power_grid -net VDD -dont_require_terminals -floorplanning
check_power_grid -net VSS -dont_require_terminals -floorplanning

write_db $::env(BUILD)/pdn/4_pdn.odb
