.. ============================================================================
.. 030_branch_sinks_output_mark.rst  Sinks off the vclk branch nets, fixed output mark
.. ============================================================================

=====================================================================
Run 030: sinks off the vclk branch nets and the output balance's mark
=====================================================================

1. What was run
===============

``make gds NUM_CORES=14`` of commit 64c8fb8 in a build folder of its own,
which took run 029's synthesized netlist, floorplan and placement (the
same sources: only the tree stage's scripts changed) and ran every stage
from the clock tree to the GDS, with three ECO rounds. Then, on the final
database: check-clock, the spare table and the base and GDS layer digests,
sign-off with ``--only`` on its layout, timing and project groups, and the
own checks (section 6). DRC, LVS and the function and logic groups of
sign-off were not run on this layout; the release run runs them.

2. Cause of the antenna net
===========================

In runs 028 and 029 the one net over the antenna rule was
``clknet_6_12_0_u_core.g_bank[0].u_ram.clk_regs``, a net between two levels
of the tree builder that drives four leaf buffers and, beside them, the
clock pin of flip-flop ``u_core.u_vector_pipe.p_mask[5]``. Every net that
drives a tree buffer is trunk and is drawn at twice the minimum width, so
the Metal2 run to that small clock pin has twice the area that the repair
before detailed routing, which works on the trunk at default width, had
judged: ratio 279.29 against 200 at the route stage of run 029. The repair
rounds after detailed routing placed diodes only in free sites, the
nearest 22 um away, and they did not help on Metal2.

The tree stage of commit 33bd787 left 23 such sinks on branch nets (level
nets and leaf nets that drive a balance buffer). Change
(``flow/cts.tcl``): right after the tree is built, each sink on a vclk net
that also drives tree buffers moves to the output net of the nearest of
those buffers that drives fewer than 8 loads, or, where none has room,
gets a buffer of its own beside it. In run 030 this moved 28 sinks and
gave 1 its own buffer. On the tree stage's final database no level net of
the tree builder drives a sink; the nets that still drive both sinks and
a buffer are 6 leaf nets that also drive a delay buffer of the balance
(21 sinks).

3. Output balance
=================

Run 029 found the output balance raising its mark within a round. The
cause: the mark was taken afresh each round from the O registers, whose
own delay buffers (0.11 to 0.25 ns each at the slow corner, measured by
swapping the buffer of three registers on this run's tree database) put a
register delayed from just under the window past the latest one. With the
sink move alone, the tree stage's undelayed registers lay by 3.286 ns and
the balance ended at 3.479 ns, an O register being the latest sink of the
tree. Change (``flow/clock_balance.tcl``): the latest register at the
start of a balance is the mark for all its rounds. The tree stage then
ended at 3.421 ns (timer, placement parasitics, no derates).

4. Stages
=========

Timing from the flow's reports (extracted parasitics, sign-off derates);
check-clock without derates, from the stage's extracted parasitics.

==============================  ==========  ==========  ==========  ==========  ==========
Item                            Route       ECO 1       ECO 2       ECO 3,      Run 028,
                                                                    final       final
==============================  ==========  ==========  ==========  ==========  ==========
setup, slow                     -1.040 ns   +0.137 ns   -0.067 ns   +0.088 ns   +0.168 ns
hold, fast                      -0.137 ns   -0.053 ns   +0.037 ns   +0.031 ns   +0.030 ns
nets over the antenna rule      1           0           1           0           1
non-pad pins over a slew limit  10          2           0           0           9
insertion delay, slow           3.379 ns    3.411 ns    --          3.443 ns    3.783 ns
skew, slow (at most 0.6 ns)     1.211 ns    0.718 ns    --          0.403 ns    0.413 ns
O registers to the gate, slow   0.383 ns    0.154 ns    --          0.156 ns    0.244 ns
==============================  ==========  ==========  ==========  ==========  ==========

The route stage's one antenna net was a signal net (``net14014``, to
``vec_out[39]``'s D pin), and the second round's one was another
(``net18529``); each was repaired by the next round. The last round
ended with 0. At the fast corner check-clock on the final database reads
1.726 ns of insertion delay and 0.378 ns of skew. The flow's fanout
report still lists clock buffers over 8 loads, as in run 028, whose
sign-off fanout item passed with at most 5 on the same nets; the flow's
report counts the diodes and dummy loads on them.

5. Sign-off, part, and own checks
=================================

``signoff run signoff/zydeco_psq.toml -j 14 --only layout,timing,rebuilt``
on the final database and GDS, with this run's spare table and digests
copied into the project (``make spare-table-doc base-layers-doc
gds-layers-doc``, committed with this record):

- passed: rebuilt 3 of 3, placement, antenna (0 nets), parasitics,
  electrical 28 of 28 (the 9 scan-enable pins of run 028 are gone), slack
  60 of 60, corners, power, constrained, exceptions, sdc, grid, macros, ir;
- failed: clocks, 30 of 33: clock slew at the typical corner 156.69 ps
  against 150 ps at ``vec_out[4]``'s clock pin, 2 of 5,088 pins, in each
  mode;
- routing: open, 5 of 6, on the bond-pad row alone, as in every earlier
  run (the ``tool:`` row of signoff/pending);
- verdict SIGNOFF FAIL (14 passed; failed: clocks; open: routing; the
  rest not run). The figures: setup +0.0877 ns, hold +0.0313 ns, power
  201.51 mW (run 028: 206.13 mW).

The own checks on the final database, ``make own-checks`` with the list of
``make signoff`` at 4 threads: check-floorplan, sim-scan, sim-four-state,
check-clock (section 4), check-bank-write, check-pinout, check-own-cases,
check-pinout-case and handoff passed; check-current, on this sign-off
folder's drop analysis, passed 31 of 31; check-io-current, run again once
the sign-off had written its report (the first try, before it, failed on
the two items that read the report), passed 49 of 49;
check-trunk failed: 375 trunk nets on the rule, 1 of 4,388 segments
narrow, a default-width Metal2 run of 5.04 um on ``net15327`` at
(376.32, 2855.16) between the pins of two antenna diodes in adjacent
rows, longer than the 5 um that the check takes as a pin taper.

Causes:

- Clock slew: ``vec_out[4]`` and ``vec_out[5]``, by the south pads, were
  two of the sinks that the new move took off a level net; the nearest
  leaf buffer with room was ``clkbuf_leaf_38``, about 700 um north of them. The
  move has no reach limit. The ECO rounds' own move of stray sinks takes a
  leaf net only within twice the leaf reach (80 um), and gives up beyond.
- check-trunk: ``net15327``, driven by the repeater ``wire15328``
  (sg13g2_buf_16), runs 1.1 mm north to five balance buffers in one column
  at x = 375.84 um, and the antenna repair put 16 diodes beside them in
  the same column. The router joined two of the diode pins with a
  default-width wire.

6. Open
=======

- The sink move needs a reach: beyond twice the leaf reach a sink should
  get a buffer of its own beside it, as the move already does when no
  leaf net has room.
- The trunk's diode column: a default-width wire between diode pins of a
  trunk net.
- Then a full flow of the changed commit, its spare table and digests,
  and the release run: ``make signoff`` from a clean checkout, with DRC,
  LVS and the function and logic groups, which run 030 did not run.
