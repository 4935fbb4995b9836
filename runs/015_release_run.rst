.. ============================================================================
.. 015_release_run.rst  make signoff from a clean checkout of commit b5b4a0d
.. ============================================================================

=====================================================================
Run 015: make signoff from a clean checkout, three ECO rounds
=====================================================================

1. What was run
===============

Run 015 is ``make signoff`` in one command, from a clean checkout of
commit b5b4a0d: the flow from synthesis to the GDS with seal ring and fill
(three ECO rounds: two that move far leaf buffers and balance the clocks,
then one that only repairs), then ``signoff run --record`` in full, every
own check, the pad list check and the hand-off build. It is the first run
of the three-round flow from end to end. Command::

    git clone REPOSITORY clean015 && cd clean015
    git checkout b5b4a0d
    ln -s BUILD_FOLDER build
    make signoff NUM_CORES=14

``REPOSITORY`` is the project's repository and ``BUILD_FOLDER`` an empty
folder outside the checkout; every other path is relative to the checkout.

It was started at 10:35 on an otherwise idle machine of 15 cores. Beside
it, on the same final database and checkout, two further runs were made
while the sign-off went on:

- ``early015``: ``signoff run --only parasitics,slack,clocks,electrical``
  at four threads, into its own folder, started when the final database
  was written;
- the own checks by their make targets at two threads, into
  ``build/own_early``, in the order that ``make signoff`` runs them, and
  ``make power-figures`` on the sign-off folder once its ``ir`` check had
  reported.

2. The flow
===========

The stages, from the times of their logs:

============================================  ========
Stage                                         Time
============================================  ========
synthesis to the placed database              4 min
clock trees and their hold repair             3 min
routing with antenna repair, extraction       42 min
ECO round 1 (531 leaves moved)                54 min
ECO round 2 (161 leaves moved)                42 min
ECO round 3 (repair only)                     41 min
final stage and extraction                    3 min
GDS, seal ring, front fill, kit fill          31 min
flow in all, to the GDS                       3 h 40 min
============================================  ========

Detailed routing of the first route took 9 min at 14 threads. Each ECO
round still routes every net again in detail inside its global route
(37 min of the third round, which changed 19 cells).

The first two rounds moved the same leaf buffers as run 012 at eight
threads (531 with 274 dummy loads and diodes, then 161 with 95). The first
round buffered six SRAM outputs (worst load 96% of the pin's limit before
it); the second and third buffered none (worst 77% and 74% of the limit).
The third round's repair step changed 9 cells, and hold repair in ``func``
added 10 hold buffers (worst hold +0.052 ns on its estimates, no miss in
``shift`` or ``mbist``); its reroute left the fast-corner hold at
+0.032 ns.

The final stage's report (``reports/final_slow.rpt``, ``final_fast.rpt``)::

    Worst setup slack                            0.115 ns   (slow)
    Worst hold slack                             0.179 ns   (slow)
    Worst hold slack                             0.032 ns   (fast)
    O registers and gate, spread                 0.158 ns   (slow)
    vclk sinks, spread                           0.488 ns  (4476 sinks)

3. Sign-off
===========

``signoff run --record`` ran from 14:15 to 16:13 (1 h 57 min) and ended
SIGNOFF OPEN::

    N/A   frozen, rebuilt, levels, faults   (nothing listed to judge)
    N/A   lock         (no lock found beside the clone, nothing compared)
    PASS  design, size, structure, bench, equiv, placement, antenna,
          coverage, parasitics, electrical (28 of 28), crossings, grid,
          exceptions, slack (60 of 60), constrained, clocks (33 of 33),
          sdc, corners, gatesim, macros, mutants, power, ir, rtl, goals
    OPEN  routing      5 of 6 items passed, 1135 s
    PASS  lvs          26 of 26 items passed, 3568 s
    PASS  drc          3 of 3 items passed, 7032 s
            note: not counted: 1256 markers inside black boxes, where a
            bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN zydeco_psq (not signed off): 27 passed; open: routing;
      not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is the row of signoff/pending on the 72 bond-pad ports,
which the kit draws on TopMetal2 (``fail top_layer: 72 nets above Metal5:
host_clk on TopMetal2 at 1446.000 3135.000 um, ...``), the same 72 ports
as in run 010; the floorplan check's test of every routed signal wire
(Metal1 to Metal5) passed. ``lock`` is N/A because the clone lies outside
the project's folder; ``signoff run --only lock`` in the project's folder
at commit b5b4a0d (``lock015``) compared the limits: ``PASS  lock  2 of 2
items passed``.

The DRC's rule sets reported no marker besides the Pad.fR markers inside
the kit's pad cells (main front-end and back-end tables, wells, density
and the six extra sets); the check reported 117 min into the sign-off,
the last of its rule sets to end being the first extra set, which ran on
one thread from 14:57 to about 16:12. The
figures that the run wrote to runs/signoff.csv::

    setup_slack_ns 0.115431   hold_slack_ns 0.032191   power_mw 125.376
    cell_area_um2 664513      wire_length_um 2.49539e+06
    die_area_um2 1.04976e+07  synth_cells 19304

The early sign-off ``early015`` on the same database gave the same slack,
clock and electrical figures to the digit (``figures: period_ns=11.111
setup_slack_ns=0.11543 hold_slack_ns=0.032191``).

Flow against sign-off: setup +0.115 ns in the flow and +0.115 ns
(0.11543) in sign-off at the slow corner; hold +0.032 ns in both at the
fast corner. The worst paths::

    setup/func/slow_1p08V_125C: 0.11543 ns,
      u_core.g_bank[1].u_ram.u_macro/A_DOUT[5] to
      u_core.u_mbist.bank_capture[1][5]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C: 0.032191 ns,
      u_core.u_window.g_entry[41].stored_due[1]$_DFF_P_/Q to
      u_core.u_window.g_entry[39].stored_due[4]$_DFF_P_/SCD

Clock items: clock-pin slew 139.5 ps at the typical corner (limit 150 ps),
0 of 5064 pins over; `vclk` port skew 0.198 ns (limit 0.5 ns); the worst
clock-buffer fanout 6 (``clock_eco_12``). Static drop: 0.17% (2.04 mV) on VDD,
0.22% (2.60 mV) on VSS.

4. Own checks
=============

``make signoff`` then ran every own check on the final database, from
16:13 to 16:19, and ended with exit status 0 after 5 h 43 min in all
(20,590 s)::

    PASS  check-floorplan CHECK_ODB=build/zydeco_psq/final/final.odb
    PASS  sim-scan SCAN_ODB=build/zydeco_psq/final/final.odb
    PASS  sim-four-state
    PASS  check-clock CLOCK_ODB=build/zydeco_psq/final/final.odb CLOCK_SPEF_DIR=build/zydeco_psq/final
    PASS  check-trunk
    PASS  check-current
    PASS  check-pinout
    PASS  check-own-cases
    PASS  check-pinout-case
    PASS  handoff
    SIGNOFF OPEN zydeco_psq (not signed off): 27 passed; open: routing; ...

The hand-off views had been built at 14:35 by ``make handoff`` in the same
checkout (the early pass of section 1, 131 s at two threads), so the
``handoff`` step of ``make signoff`` found every view current and rebuilt
none. The early pass gave every own check the same verdict.

Figures of the own checks (``build/own_early``, the same make targets on
the same database)::

    check-floorplan   60 passed; utilization 53.7% of 5,549,945 um2 over
                      the L; macros at their planned places, pads on their
                      sides, notch empty, 11 chains
    sim-scan          11 chains shift: seven of 559 flip-flops and one
                      of 553 on vclk, 128 on rclk, two of 235 on hclk
    check-clock       skew 0.465 / 0.308 ns, insertion 3.029 / 1.427 ns,
                      O registers to gate 0.150 / 0.072 ns (slow / fast)
    check-trunk       490 trunk nets on the rule, 0 of 5318 segments narrow
    check-current     31 passed; worst 58% of half the DC limit, a VSS
                      Metal1 rail at (2567.5, 1300.3) um
    check-pinout      doc/pinout.rst matches the final database

5. Against the README and run 012
=================================

=============================  ==============  ==============
Figure                         012 (91825b8)   015 (b5b4a0d)
=============================  ==============  ==============
Verdict                        not ended       SIGNOFF OPEN
Setup, slow                    +0.113 ns       +0.115 ns
Hold, fast                     -0.005 ns       +0.032 ns
Hold, typical                  +0.086 ns       +0.108 ns
Hold, slow                     +0.141 ns       +0.179 ns
Electrical                     1 miss          28 of 28
SRAM output, worst             68.3 fF         within 64 fF
Clock-pin slew, typ            138 ps          139.5 ps
Port skew, vclk                0.189 ns        0.198 ns
check-clock skew, slow / fast  0.483 / 0.294   0.465 / 0.308
Insertion, slow / fast         3.026 / 1.425   3.029 / 1.427
O registers to gate            0.125 / 0.073   0.150 / 0.072
Utilization over the L         53.8%           53.7%
Current, worst of half limit   59%             58%
Static drop, VDD / VSS         0.17 / 0.22%    0.17 / 0.22%
LVS                            26 of 26        26 of 26
DRC                            not reported    no marker
=============================  ==============  ==============

Run 014t, the third round on run 012's second round at six threads, had
given setup +0.104 ns and hold +0.047 ns fast; run 015's third round, on
its own second round at 14 threads, gives +0.115 ns and +0.032 ns. The
README's targets table now takes run 015's figures.

6. Open after this run
======================

- The routing check's top-layer item, a limit of the command for the bond
  pads (signoff/pending).
- Each ECO round routes every net again in detail inside its global route:
  the third round changed 19 cells and took 41 min.
- The fast-corner hold margin is small: +0.052 ns on the third round's
  estimates before its reroute, +0.032 ns after it.
- The three surviving mutants that the sign-off's ``mutants`` check notes
  (it passes with them).
