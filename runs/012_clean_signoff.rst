.. ============================================================================
.. 012_clean_signoff.rst  Clock-pin slew, SRAM outputs, make signoff
.. ============================================================================

=======================================================================
Runs 012t, 012, 013t and 014t: clock-pin slew, SRAM outputs, a clean run
=======================================================================

1. What was run
===============

=====  =================  ==================================================
Run    Flow               What ran
=====  =================  ==================================================
012t   commit 91825b8     a third ECO round on run 011's second round
                          (``build/r011/eco2``), final stage; sign-off's
                          parasitics, slack, clock and electrical checks
012    commit 91825b8     ``make signoff NUM_CORES=8`` from a clean checkout
                          (``git clone``, empty build folder, ``env -i`` with
                          only ``PATH`` and ``HOME``): synthesis to GDS, then
                          sign-off in full with ``--record`` and every own
                          check; also sign-off's parasitics, slack, clock
                          and electrical checks on its final database while
                          the full run went on
013t   commit a883fc1     as 012t, with the SRAM output buffers
014t   commit bd509d1     a repair-only third round (no leaf move, no clock
                          balance) on run 012's second round, final stage;
                          sign-off's parasitics, slack, clock and
                          electrical checks
=====  =================  ==================================================

Runs 012t, 013t and 014t are partial: no GDS, DRC or LVS. All runs used
eight threads, except 012t and 013t (four) and 014t (six).

2. Clock-pin slew: the dummy loads
==================================

Run 011 left 41 clock pins with up to 274 ps of slew at the typical corner
(limit 150 ps). Their leaf nets, in the window entries' gated trees, are
driven by a ``sg13g2_buf_16`` that the tree builder placed 250 to 350 um
from its flip-flops, beside one of its dummy loads. Sign-off's report named
``u_core.u_window.g_entry[11].stored_context[12]$_DFF_P_/CLK``; its net
``clknet_3_1_0_u_core.u_window.g_entry[11].entry_clk`` is driven from (2249, 1973) um with
the dummy load ``clkload391`` (``sg13g2_inv_1``) at (2225, 1992) um, and its
five flip-flops lie between y = 1621 and 1769 um. The ECO's leaf move of
commit 039f6f1 moved a buffer only when every load was a sink, so it left
these.

Fix (commit 91825b8): a load that drives nothing, a dummy load or an
antenna diode, no longer stops the move; it goes with its buffer and is
legalized beside it.

========================  =============  =============  ==============
Figure                    011            012t           012
========================  =============  =============  ==============
Leaf buffers moved        289, then 89   331 (275       531 (274
                                         loads along)   along), then
                                                        161 (95)
Clock-pin slew, typ       274 ps,        138 ps         138 ps
                          41 pins over
Setup, slow               +0.170 ns      +0.160 ns      +0.113 ns
Hold, fast                +0.025 ns      +0.006 ns      -0.005 ns
Electrical                pass           1 miss         1 miss
========================  =============  =============  ==============

The clock-pin slew item passes in run 012t and in the clean run 012 (all 33
clock items).

3. SRAM outputs: repair_design leaves macro-driven nets
=======================================================

Runs 012t and 012 each failed sign-off's capacitance item on one SRAM
output::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
      u_core.g_ckpt[0].u_ram.u_macro/B_DOUT[31] 70.63 fF (at most 64)   (012t)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
      u_core.g_ckpt[0].u_ram.u_macro/B_DOUT[31] 68.31 fF (at most 64)   (012)

The net runs from the checkpoint macro's pin at (2801, 1074) um to three
gates of the read logic near (2619, 1090) um. Its extracted load was
57.4 fF after run 011's second round (wire 49.2 fF); the reroute of the
next round, which moved cells around those gates, took it to 70.6 fF. At
placement it was already 46 fF, and other checkpoint outputs up to 50 fF.
repair_design, run in a session on either database with the extracted
parasitics and a 20% margin, left the net alone, even at 70.6 fF: it does
not repair nets that a macro drives.

Fix (commit a883fc1): after repair_design the ECO gives each SRAM output
whose extracted load is above the repair margin below the pin's limit (the
slow Liberty's max_capacitance, 64 fF) a ``sg13g2_buf_4`` at the pin. Run
013t buffered four outputs (51.4 to 62.7 fF), and sign-off's four checks
passed in full::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       33 of 33 items passed
    figures: period_ns=11.111 setup_slack_ns=0.16049 hold_slack_ns=0.019428

4. Hold after the second round's reroute
========================================

Run 012 missed hold at the fast corner on one path in every mode::

    fail hold/func/fast_1p32V_m40C: -0.005188 ns (at least 0),
      u_core.u_compare.read_index[6]$_DFFE_PN0P_/Q to
      u_core.u_compare.log_addr[6]$_DFF_PN0_/D; 1 of 11171 endpoints miss

The second round repaired hold to +0.050 ns on its estimates, then moved
161 leaf buffers again: the first round had moved 531 to the centres of
their flip-flops, and after that round 161 stood 40 to 149 um (median
57 um) from them. The flip-flops are locked in the ECO, so the distance is
legalization's: it found no free site at the centre. Their rerouted nets
moved the arrivals after the repair. Those buffers are not the slew misses of
section 2, which stood 250 to 640 um away.

Fix (commit bd509d1, run 014t): a third, repair-only round
(``ECO_CLOCKS = 0``: no leaf move, no clock balance), so the last edit
before the final stage moves no clock net. It repairs slew, capacitance,
the SRAM outputs, setup and hold in every mode on the second round's
extraction, and reroutes only what it changed.

In run 014t the repair step changed 14 cells, three of them buffers at
SRAM outputs (51.5, 63.9 and 68.3 fF, the last the miss of run 012); hold
repair in ``func`` at both corners added or resized 26 more, the other
modes none; the reroute routed 143 nets again. The flow's
fast-corner hold was +0.050 ns before the reroute and +0.047 ns after it.
Sign-off's four checks passed in full::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       33 of 33 items passed
    figures: period_ns=11.111 setup_slack_ns=0.10449 hold_slack_ns=0.047344

========================  =============  =============
Figure, sign-off          012            014t
========================  =============  =============
Setup, slow               +0.113 ns      +0.104 ns
Hold, fast                -0.005 ns      +0.047 ns
Hold, typical             +0.086 ns      +0.115 ns
Hold, slow                +0.141 ns      +0.170 ns
Clock-pin slew, typ       138 ps         139 ps
Clock skew (sign-off)     0.483 ns       0.478 ns
Port skew                 0.189 ns       0.187 ns
SRAM output, worst        68.3 fF        within 64 fF
========================  =============  =============

The round took 69 min at six threads, beside other runs: like the other
rounds, its reroute routes every net again in detail within its global
route.

5. Run 012: make signoff from a clean checkout
==============================================

Command, at commit 91825b8::

    git clone REPOSITORY clean012 && cd clean012
    ln -s BUILD_FOLDER build
    env -i PATH=$PATH HOME=$HOME make signoff NUM_CORES=8

The flow's stages, from the logs' times:

============================================  ========
Stage                                         Time
============================================  ========
synthesis to the placed database              6 min
clock trees and their hold repair             4 min
routing with antenna repair, extraction       61 min
ECO round 1 (531 leaves moved)                60 min
ECO round 2 (161 leaves moved)                54 min
final stage and extraction                    3 min
GDS, seal ring, front fill, kit fill          30 min
flow in all, to the GDS                       3 h 37 min
============================================  ========

The routed database matches run 009's in every figure that the ECO prints
on reading it (setup -1.002 ns, clock spreads 1.002, 0.179 and 0.336 ns),
so the stages up to routing repeat at eight threads.

Sign-off (``signoff run --record``, started at 09:09), as far as it had
reported when this record was written at 10:20, with its DRC still
running (run 010's DRC reported 159 min into its sign-off)::

    N/A   lock         (no lock found beside the clone, nothing compared)
    PASS  design, size, structure, bench, equiv, antenna, placement,
          crossings, coverage, grid, gatesim, parasitics, corners, macros,
          power, exceptions, constrained, clocks (33 of 33), sdc, ir,
          mutants, rtl
    FAIL  electrical   25 of 28 items passed
    FAIL  slack        57 of 60 items passed
    OPEN  routing      5 of 6 items passed (top_layer: the 72 bond pads)
    PASS  lvs          26 of 26 items passed, 3416 s

``lock`` is N/A because the clone lies outside the project's folder, where
sign-off finds no lock; run 010, in the project's folder, compared it and
passed. Static drop: 0.17% on VDD, 0.22% on VSS. Flow against sign-off:
setup +0.113 ns and hold -0.005 ns in both.

The own checks ran on run 012's final database by their make targets,
beside the sign-off, from the same checkout::

    PASS  check-floorplan   60 items; utilization 53.8% over the L
    PASS  sim-scan          11 chains shift
    PASS  sim-four-state
    PASS  check-clock       skew 0.483 / 0.294 ns, insertion 3.026 / 1.425 ns,
                            O registers to gate 0.125 / 0.073 ns (slow / fast)
    PASS  check-trunk       502 trunk nets on the rule
    PASS  check-current     worst 59% of the limit, a VSS Metal1 rail
    PASS  check-pinout
    PASS  check-own-cases
    FAIL  check-pinout-case

check-pinout-case stopped before its check ran::

    [ERROR ODB-0359] Attempt to change the origin of FIRM instance g_vec_out\[3\].u_pad

The pads are FIRM in every routed database (runs 010 and 012 alike), and
OpenROAD does not move a FIRM instance. The case now makes the two pads
and their bond pads PLACED for the swap and restores their status (commit
b57a630); on run 012's database check-pinout then fails on the swapped pads
and on the moved scan input, as the case expects. ``make handoff`` was not
run in this pass.

Not recorded: the verdict and total time of ``make signoff``, its DRC, and
its runs/signoff.csv record, which it writes at the end.
