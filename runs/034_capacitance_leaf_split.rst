.. ============================================================================
.. 034_capacitance_leaf_split.rst  Flow run with the capacitance and leaf mends
.. ============================================================================

=============================================================
Run 034: the flow with the capacitance and leaf-split mends
=============================================================

1. What was run
===============

``make`` of the final GDS, the spare table and the base and GDS layer
digests (``build/zydeco_psq/final/final.gds``, ``spares.rst``,
``base_layers_digest.txt``, ``gds_layers_digest.txt``) with
``NUM_CORES=14``, in a clone of commit 26822cc with an empty build folder
outside it, from 11:54 to 16:03 (4 h 9 min). Commit 26822cc carries the
mends of commit 5bfdb37 in the ECO rounds: each round resizes a driver that
the timer finds over its capacitance limit on the extracted parasitics, and
the repair round gives a leaf net's sinks over 170 ps at the slow corner a
copy of the leaf buffer at their centre. This is not a release run: it is
no clean checkout, and only part of sign-off ran on it (section 3). From
11:54 to 14:02, sign-off's ``routing`` check ran at one thread beside it on
run 033's layout (section 5).

=============================================  ==========  ==========
Step                                           Ended       Took
=============================================  ==========  ==========
synthesis to the placed database               12:01       7 min
clock trees                                    12:05       4 min
route stage                                    13:07       62 min
ECO round 1                                    14:01       54 min
ECO round 2                                    14:48       47 min
ECO round 3, with the decap                    15:34       46 min
final database, GDS with fill, digests         16:03       29 min
=============================================  ==========  ==========

2. The flow
===========

Every stage report up to the route stage equals run 033's
(``reports/route_*``); the rounds then differ:

- ECO round 1: ``Capacitance: place10802/X over its limit on the
  extracted parasitics, sg13g2_buf_1 to sg13g2_buf_2``, 0 over the limit
  after. Rounds 2 and 3 found none.
- ECO round 3 (the repair round): ``Leaf split: 2 sinks of
  clknet_3_1_0_u_core.u_window.g_stage[5].stage_clk to clock_split_0``,
  on ``clknet_2_0_0_u_core.u_window.g_stage[5].stage_clk``, at (2,472.9,
  1,478.0) um. Rounds 1 and 2 found no leaf sink over 170 ps.
- Flow timing (extracted parasitics, sign-off derates): setup -0.651,
  +0.098, +0.117 and +0.227 ns at the slow corner after routing and the
  three rounds, hold -0.021, -0.054, -0.063 and +0.044 ns at the fast
  corner. Run 033: +0.220 and +0.045 ns at the end.
- SRAM pin diodes of the final database: 2,901 guarded pins, 2,848 with
  their own diode, up to 111.28 um from the pin (767 beyond 40 um), 53
  ``A_BIST_DIN`` pins without, their nets at the fanout of 8.
- Base-layer digest: 240,040 instances (33,332 logic, 810 spares, 340
  ties, 135,354 decap, 66,604 fill, 3,121 antenna diodes, 471 pad cells, 8
  macros). The spare table equals run 033's. The digests and the picture of
  the GDS are committed with this record (``make spare-table-doc
  base-layers-doc gds-layers-doc``; ``flow/gds_image.py`` at 1,600 pixels).

3. Sign-off, part
=================

In the clone, with this run's digests copied in:
``signoff run signoff/zydeco_psq.toml -j 9 --only
placement,antenna,grid,macros,ir,power,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,gatesim,equiv,size,structure,crossings,faults,goals
--out build/signoff/t034``, from 16:04 to 16:13::

    SIGNOFF FAIL zydeco_psq (not signed off): 21 passed; failed: goals;
        not run: lock, design, bench, coverage, mutants, rtl, frozen,
        routing, drc, lvs, levels, record

- passed: rebuilt 3 of 3, size (17,805 cells), structure, crossings,
  placement, antenna, equiv 6 of 6, parasitics, electrical 28 of 28 (no
  pin over its capacitance or slew limit in any mode or corner), slack 60
  of 60, corners, gatesim 24 of 24, grid, constrained, clocks 33 of 33
  (clock-pin slew at the typical corner 111.19 ps at worst, at
  ``u_core.u_window.g_stage[6].held[35]``, 0 of 5,088 over; ``vclk`` port
  skew 0.228 ns slow, 0.154 typical, 0.130 fast), exceptions, sdc, macros,
  power (201.29 mW), ir (0.21% on VDD, 0.26% on VSS), faults.
- failed: ``goals``, 1 of 2, since ``bench`` did not run in this part and
  its figure (``bench_mvectors_per_s``) is missing; the die-area goal
  passed.
- figures: setup +0.2268 ns, hold +0.0444 ns (fast), +0.1066 ns
  (typical), +0.1795 ns (slow).

Not run on this layout: ``drc``, ``lvs``, ``routing``, ``rtl``, ``bench``,
``coverage``, ``mutants``, ``design``, and check-antenna-gds.

4. Own checks
=============

``make own-checks`` with the list of ``make signoff`` at 4 threads on the
final database, beside sign-off: check-floorplan (51.39% placed, 54.51%
routed, 2.22% spares of 36,469 standard cells, every cell within 183.4 um
of a spare group), sim-scan (11 chains), sim-four-state, check-clock
(skew 0.486 ns slow and 0.351 ns fast, insertion 3.253 and 1.625 ns, O
registers to the gate 0.138 and 0.113 ns), check-bank-write, check-pinout,
check-own-cases, check-pinout-case, check-antenna-gds-case and the hand-off
views passed.

check-current and check-io-current failed in that list, since they read
the power and grid of ``build/signoff/zydeco_psq``, which this clone does
not have (``test -f`` stopped them). Run again after sign-off with
``CURRENT_DIR=build/signoff/t034 IO_CURRENT_DIR=build/signoff/t034``: both
passed, check-current 31 of 31 (worst 68% of half the DC limit, a VSS
Metal1 rail), check-io-current 49 of 49 (worst 75%, the VDD and VSS ring
segments west to south).

check-trunk **failed**, 4 of 5::

    PASS  trunk from the vclk pad      395 trunk nets above 283 leaf nets and 75 clock gates
    FAIL  trunk wires at least twice minimum width
          1 of 4534 segments narrow {clknet_6_21_0_u_core.g_bank\[0\].u_ram.clk_regs:Metal2:0.200 at (2683.680 1171.170)}
    1129 pin tapers at default width, up to 3.780 um long and 3.450 um from a pin

The net is a trunk net of bank 0's register tree. Its driver,
``clkbuf_6_21_0_u_core.g_bank[0].u_ram.clk_regs`` (sg13g2_buf_16), has its
output pin ``X`` from y = 1,172.41 to 1,174.96 um; the net's wire runs on
Metal2 at x = 2,683.68 um from the dummy load ``clkload16`` below to the
four leaf buffers above, straight over the pin. The router drew it at the
default width of 0.20 um from y = 1,171.17 to 1,176.42 um: 5.25 um, over
the whole pin and 1.2 to 1.5 um beyond it, where the check takes a pin
taper to be at most 5 um long. In the databases of rounds 1 and 2 the same
net's default-width piece began at y = 1,173.60 and 1,173.90 um (at most
2.82 um long); the third round's detailed routing drew it anew. The fault
is the router's taper at a pin that a trunk wire runs straight across; the
flow has no step that finds such a run, nor one that keeps the wire off
the pin. It is not mended yet.

5. Bond-pad routing row, again
==============================

``signoff run signoff/zydeco_psq.toml --only routing -j 1`` on run 033's
layout, in that run's clone with signoff 1.6d, 2 h 7 min: ``routing`` open,
``top_layer`` on the same 72 ports, the bond pads on TopMetal2 (the
``tool:`` row of signoff/pending); wire length 2.7229 m.

6. Open
=======

- check-trunk on this layout: one trunk segment at default width over its
  driver's pin, 5.25 um long (section 4). The flow needs a mend that finds
  such runs on every trunk net and routes them at the rule's width, then a
  flow run and the release run.
- ``drc``, ``lvs``, ``routing``, ``rtl``, ``bench``, ``coverage``,
  ``mutants`` and check-antenna-gds on a layout with the mends: the release
  run.
