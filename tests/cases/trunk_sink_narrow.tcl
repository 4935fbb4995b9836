# ============================================================================
# trunk_sink_narrow.tcl  Trunk net with a clock sink at default width
# ============================================================================

read_db $::env(CASE_BASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wire ops
# ----------------------------------------------------------------------------
proc wire_ops {wire} {
    set ops     {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0       { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
            1       { lappend ops [list junction [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]] }
            2       { lappend ops [list short [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]] }
            3       { lappend ops [list virtual [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]] }
            4       { lappend ops [list point [$decoder getPoint] [$decoder getJunctionId]] }
            5       { lappend ops [list point [$decoder getPoint_ext] [$decoder getJunctionId]] }
            6       { lappend ops [list via [$decoder getVia] [$decoder getJunctionId]] }
            7       { lappend ops [list tech_via [$decoder getTechVia] [$decoder getJunctionId]] }
            8       { lappend ops [list rect] }
            9       { lappend ops [list iterm [$decoder getITerm]] }
            10      { lappend ops [list bterm [$decoder getBTerm]] }
            11      { lappend ops [list rule [$decoder getRule]] }
            default { error "wire opcode $opcode of [[$wire getNet] getName] is not handled" }
        }
    }
    return $ops
}

# Ops without rules or junction numbers, for comparing two encodings
proc wire_shape {ops} {
    set shape {}
    foreach op $ops {
        switch [lindex $op 0] {
            rule - rect                { }
            point - via - tech_via     { lappend shape [lrange $op 0 1] }
            junction - short - virtual { lappend shape [lrange $op 0 2] }
            default                    { lappend shape $op }
        }
    }
    return $shape
}

# Manhattan length of the wire, from its points
proc wire_length {ops} {
    set length   0
    set previous {}
    foreach op $ops {
        switch [lindex $op 0] {
            path - junction - short - virtual {
                set previous {}
            }
            point {
                lassign [lindex $op 1] x y
                if {[llength $previous] > 0} {
                    lassign $previous x0 y0
                    set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
                }
                set previous [list $x $y]
            }
        }
    }
    return $length
}

# ----------------------------------------------------------------------------
# Trunk net with a sink
# ----------------------------------------------------------------------------
# Of the routed nets below the vclk pad that carry the trunk rule and drive
# both a flip-flop or SRAM clock pin and a buffer with a loaded output, the
# one with the longest wire, so that its segments reach beyond the pin
# tapers.
proc tree_cell {master} {
    return [regexp {^sg13g2_(buf|inv|s?lgcp)_} [$master getName]]
}

set pad_net [[[$block findInst u_pad_vclk] findITerm p2c] getNet]
set chosen  NULL
set longest 0
set pending [list $pad_net]
set seen    [dict create]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    set branches 0
    set sinks    0
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {![$term isInputSignal] || [$master isPad] || [$master getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        if {[tree_cell $master]} {
            set output [[$term getInst] findITerm [expr {[string match *gcp* [$master getName]] ? "GCLK" : "X"}]]
            if {$output eq "NULL"} {
                set output [[$term getInst] findITerm Y]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                incr branches
                lappend pending [$output getNet]
            }
        } elseif {[string match *CLK [[$term getMTerm] getName]]} {
            incr sinks
        }
    }
    if {$branches > 0 && $sinks > 0 && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"
        && [set length [wire_length [wire_ops [$net getWire]]]] > $longest} {
        set chosen  $net
        set longest $length
    }
}
if {$chosen eq "NULL"} {
    error "no ruled, routed trunk net with a clock sink below the vclk pad in $::env(CASE_BASE)"
}

# ----------------------------------------------------------------------------
# Wire without its rule
# ----------------------------------------------------------------------------
# The wire is encoded again, path for path, with every rule reference left
# out, so that each segment takes the layer's default width while the net
# keeps the rule. The encoder writes the first point of a branch itself, so
# that point is not added again. The router's patches are left out too,
# since the decoder's Tcl interface cannot read a patch's box.
set wire     [$chosen getWire]
set original [wire_ops $wire]
set encoder  [odb::dbWireEncoder]
set ids      [dict create]
set branch   ""
$encoder begin $wire
foreach op $original {
    lassign $op kind value
    switch $kind {
        path {
            $encoder newPath $value [lindex $op 2]
        }
        junction {
            set branch [dict get $ids [lindex $op 3]]
            $encoder newPath $branch [lindex $op 2]
        }
        short {
            set branch [dict get $ids [lindex $op 3]]
            $encoder newPathShort $branch $value [lindex $op 2]
        }
        virtual {
            set branch [dict get $ids [lindex $op 3]]
            $encoder newPathVirtualWire $branch $value [lindex $op 2]
        }
        point {
            if {$branch ne ""} {
                dict set ids [lindex $op 2] $branch
                set branch ""
                continue
            }
            dict set ids [lindex $op 2] [$encoder addPoint {*}$value]
        }
        via {
            dict set ids [lindex $op 2] [$encoder addVia $value]
        }
        tech_via {
            dict set ids [lindex $op 2] [$encoder addTechVia $value]
        }
        iterm {
            $encoder addITerm $value
        }
        bterm {
            $encoder addBTerm $value
        }
    }
}
$encoder end

set encoded [wire_ops [$chosen getWire]]
if {[wire_shape $encoded] ne [wire_shape $original]} {
    error "the wire of [$chosen getName] changed shape when encoded again"
}
set left_out [dict create rule 0 rect 0]
foreach op $original {
    if {[lindex $op 0] in {rule rect}} {
        dict incr left_out [lindex $op 0]
    }
}
puts "Routed [$chosen getName] at default width, with [dict get $left_out rule] rule references and\
    [dict get $left_out rect] patches of [llength $original] wire ops left out"

write_db $::env(CASE_ODB)
