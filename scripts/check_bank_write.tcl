# ============================================================================
# check_bank_write.tcl  Bank write registers under the vector domain reset
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(BANK_ODB)
read_sdc $::env(BANK_SDC)

set passed 0
set failed 0

proc judge {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-46s %s" $item $detail]
    } else {
        incr failed
        puts [format "FAIL  %-46s %s" $item $detail]
    }
}

# ----------------------------------------------------------------------------
# Asynchronous clear and set
# ----------------------------------------------------------------------------
# A clear or set pin is the from pin of a Set/Clr arc in the cell's Liberty.
# It is tied off when constant propagation holds it at its inactive level.
# Returns, for each live clear or set of a register, the value that it forces
# on each output.
proc live_actions {register} {
    set actions [dict create]
    foreach arc_set [[get_lib_cells -of_objects [get_cells $register]] timing_arc_sets] {
        if {[$arc_set role] ne "Reg Set/Clr"} {
            continue
        }
        set arc      [lindex [$arc_set timing_arcs] 0]
        set inactive [expr {[$arc from_edge_name] eq "fall" ? 1 : 0}]
        set pin      $register/[[$arc_set from] name]
        if {[sta::pin_sim_logic_value [get_pins $pin]] ne $inactive} {
            dict set actions $pin $register/[[$arc_set to] name] [expr {[$arc to_edge_name] eq "rise" ? 1 : 0}]
        }
    }
    return $actions
}

proc force_outputs {outputs} {
    dict for {output value} $outputs {
        set_case_analysis $value [get_pins $output]
    }
}

proc release_outputs {outputs} {
    dict for {output value} $outputs {
        unset_case_analysis [get_pins $output]
    }
}

# Registers that start a path to the given pins. A path starts at a
# register's clock pin. The bank itself, which a constant pin reports, is
# left out, and top-level ports are counted apart.
proc start_registers {bank pins} {
    global ports
    set registers {}
    foreach start [get_fanin -to $pins -startpoints_only] {
        if {[get_property $start is_port]} {
            lappend ports [get_full_name $start]
        } elseif {[set register [get_full_name [get_cells -of_objects $start]]] ne $bank} {
            lappend registers $register
        }
    }
    return [lsort -unique $registers]
}

proc bank_pins {bank pattern} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $bank]] {
        if {[regexp $pattern [get_property $pin lib_pin_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Host ownership
# ----------------------------------------------------------------------------
# BANK_OWNER resets to all host-owned, so each owner register's outputs are
# held at the values that its reset forces. Synthesis stores the owner bits
# inverted behind a clear, which makes Q 0 for a host-owned bank. A_REN held
# low on every bank shows that the case values make it host-owned.
set owners  {}
set unknown {}
foreach cell [get_cells *u_host_port.reg_bank_owner*] {
    set owner   [get_full_name $cell]
    set actions [live_actions $owner]
    lappend owners $owner
    if {[dict size $actions] != 1} {
        lappend unknown $owner
        continue
    }
    force_outputs [lindex [dict values $actions] 0]
}
judge "bank owner registers with one reset each" [expr {[llength $owners] == 4 && [llength $unknown] == 0}] \
    "registers [llength $owners], without one reset [llength $unknown] [lrange $unknown 0 1]"

set banks {}
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *] {
    lappend banks [get_full_name $cell]
}
set banks [lsort $banks]
judge "four bank macros" [expr {[llength $banks] == 4}] "[llength $banks] RM_IHPSG13_1P_2048x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Registers of a host-owned bank
# ----------------------------------------------------------------------------
# Address and data registers have no live clear or set, so that a reset can
# move neither before the edge at which the bank latches them. A reset of a
# write strobe register, any one alone, must hold A_MEN and A_WEN low, so that
# it can only cancel the write.
set ports {}
foreach bank $banks {
    set label $bank
    regexp {g_bank\\?\[([0-9]+)\\?\]} $bank -> label
    set label "bank $label"

    set read_enable [get_pins $bank/A_REN]
    judge "$label host-owned by the case values" [expr {[sta::pin_sim_logic_value $read_enable] eq "0"}] \
        "A_REN [sta::pin_sim_logic_value $read_enable]"

    set registers [start_registers $bank [bank_pins $bank {^A_(ADDR|DIN)\[}]]
    set live {}
    foreach register $registers {
        lappend live {*}[dict keys [live_actions $register]]
    }
    judge "$label address and data registers no reset" [expr {[llength $registers] > 0 && [llength $live] == 0}] \
        "registers [llength $registers], live clear or set [llength $live] [lrange $live 0 1]"

    set strobes   [bank_pins $bank {^A_(MEN|WEN)$}]
    set registers [start_registers $bank $strobes]
    set resets    0
    set writes    {}
    foreach register $registers {
        dict for {pin outputs} [live_actions $register] {
            incr resets
            force_outputs $outputs
            foreach strobe $strobes {
                if {[sta::pin_sim_logic_value $strobe] ne "0"} {
                    lappend writes "$pin:[get_property $strobe lib_pin_name]"
                }
            }
            release_outputs $outputs
        }
    }
    judge "$label strobe reset only cancels the write" [expr {[llength $registers] > 0 && [llength $writes] == 0}] \
        "registers [llength $registers], resets $resets, leaving a strobe high [llength $writes] [lrange $writes 0 1]"
}
set ports [lsort -unique $ports]
judge "no port drives a host-owned bank directly" [expr {[llength $ports] == 0}] \
    "ports [llength $ports] [lrange $ports 0 3]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
