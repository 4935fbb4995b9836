# ============================================================================
# cts.tcl  Clock trees and their balance at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD)/place/5_place.odb
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each macro's BIST_EN selects between its two clock pins, so both must see
# the same edge. The tree builder would put them on different leaves, so the
# BIST clock pins leave the net while it runs and join their CLK pin's leaf
# net after it. Macro leaves of four keep those nets within the fanout limit.
set bist_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach port {A B} {
        set clock [$inst findITerm ${port}_CLK]
        set bist  [$inst findITerm ${port}_BIST_CLK]
        if {$clock eq "NULL"} {
            continue
        }
        if {[$clock getNet] ne [$bist getNet]} {
            utl::error FLW 40 "[$inst getName]: ${port}_BIST_CLK is not on the net of ${port}_CLK"
        }
        lappend bist_clocks $bist $clock
        $bist disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The trunk gets its rule with the routing, since repair stops on clock nets
# that carry one (ODB-0445).
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size          $cts_cluster_size \
    -sink_clustering_max_diameter  $cts_cluster_diameter \
    -macro_clustering_size         $cts_macro_cluster_size \
    -distance_between_buffers      $cts_buffer_distance \
    -branching_point_buffers_distance $cts_branch_distance \
    -repair_clock_nets \
    -apply_ndr none

source $::env(FLOW_DIR)/clock_balance.tcl
set balance_prefix clock_balance

# ----------------------------------------------------------------------------
# Sinks on vclk branch nets
# ----------------------------------------------------------------------------
# The tree builder hangs a few flip-flops on the nets between its levels,
# beside the buffers of the level below. Those nets are trunk and carry its
# rule, and on their twice-wide Metal2 one such clock pin came out at an
# antenna ratio of 279 against 200, with no free site for a diode near it
# (runs 028 and 029). Each such sink moves to the output net of the nearest
# buffer on its net that drives fewer than the fanout limit, if that buffer
# stands within twice the leaf reach, as the ECO's stray sinks do; else it
# gets a buffer of its own beside it. The trunk's branch nets then drive
# buffers and clock gates alone, and every sink hangs on a net of the default
# rule. A sink moved farther would hang at the end of a long leaf wire, with
# a clock slew over the limit.
set moved 0
set own 0
set sink_reach [expr {2 * $cts_leaf_reach * [$block getDbUnitsPerMicron]}]
set pending [list [[[$block findInst u_pad_vclk] findITerm p2c] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set sinks {}
    set buffers {}
    foreach term [clock_loads $net] {
        if {[is_sink $term]} {
            lappend sinks $term
            continue
        }
        set below [output_net [$term getInst]]
        if {$below eq "NULL" || [llength [clock_loads $below]] == 0} {
            continue
        }
        lappend pending $below
        if {![string match *gcp* [[[$term getInst] getMaster] getName]]} {
            lappend buffers [$term getInst]
        }
    }
    if {[llength $buffers] == 0} {
        continue
    }
    foreach term $sinks {
        lassign [[$term getInst] getLocation] x y
        set nearest "NULL"
        set reach 1e12
        foreach buffer $buffers {
            if {[llength [clock_loads [output_net $buffer]]] >= $cts_cluster_size} {
                continue
            }
            lassign [$buffer getLocation] bx by
            if {abs($bx - $x) + abs($by - $y) < $reach} {
                set reach [expr {abs($bx - $x) + abs($by - $y)}]
                set nearest $buffer
            }
        }
        if {$nearest eq "NULL" || $reach > $sink_reach} {
            delay_terms $net [list $term] $balance_buffer [[$term getInst] getLocation]
            incr own
        } else {
            $term disconnect
            $term connect [output_net $nearest]
            incr moved
        }
    }
}
puts "vclk branch nets: $moved sinks moved to a leaf net, $own given a buffer of their own"

foreach {bist clock} $bist_clocks {
    $bist connect [$clock getNet]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------
# The tree builder left some leaf buffers up to 250 um from their flip-flops,
# which gave those clock pins over 200 ps of slew at the typical corner. Such
# a buffer moves to the centre of its sinks, and legalization follows with
# the balance below.
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set net [output_net $inst]
    set xs {}
    set ys {}
    foreach term [clock_loads $net] {
        set box [[$term getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
        continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set box [$inst getBBox]
    set reach [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$reach > $cts_leaf_reach * [$block getDbUnitsPerMicron]} {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        incr moved
    }
}
puts "Leaf buffers: $moved moved to their sinks"

# ----------------------------------------------------------------------------
# Clock gate outputs
# ----------------------------------------------------------------------------
# A clock gate is a weak cell, and the tree builder puts the first buffer of
# its subtree among the gated flip-flops, up to 300 um away. After routing
# that wire cost a gate 1.3 ns where placement parasitics gave 0.35 ns, so the
# buffer moves next to its gate, and a gate that drives flip-flops directly
# gets a buffer there of its own.
set forward_gate [sta::sta_to_db_inst [get_cells -filter "ref_name == sg13g2_slgcp_1" u_core.u_vector_pipe.u_clock_out.*]]
set moved 0
set added 0
foreach inst [$block getInsts] {
    if {![string match *gcp* [[$inst getMaster] getName]] || $inst eq $forward_gate} {
        continue
    }
    set net   [[$inst findITerm GCLK] getNet]
    set loads [clock_loads $net]
    if {[llength $loads] == 0} {
        continue
    }
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
        $first setLocation {*}[$inst getLocation]
        incr moved
    } else {
        delay_terms $net $loads $balance_macro_buffer [$inst getLocation]
        incr added
    }
}
puts "Clock gate outputs: $moved first buffers moved to their gate, $added buffers added"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The tree builder puts the clock gates and SRAMs on a tree of their own, and
# a gate adds its own delay and subtree, so branches end up to 1.5 ns apart.
# Each tree is walked from its pad, and wherever every sink below a net
# arrives before the window under the latest sink, and stays inside it when
# delayed, a buffer of the driver's size goes in at that net. Each round
# delays whole subtrees, the highest first. Legalizing the new buffers moves
# arrivals by up to 0.13 ns, so balance and legalization alternate until the
# spread holds.
unset_timing_derate
set clock_pads {u_pad_vclk u_pad_ret_clk u_pad_host_clk}
for {set pass 1} {$pass <= 3} {incr pass} {
    foreach pad $clock_pads {
        balance_clock $pad
    }
    balance_outputs
    detailed_placement
    estimate_parasitics -placement
    set widest 0.0
    foreach pad $clock_pads {
        set widest [expr {max($widest, [clock_spread $pad])}]
    }
    if {$widest <= $balance_window + 0.05} {
        break
    }
}

global_connect
check_placement -verbose
write_db $::env(BUILD)/cts/6_0_tree.odb
