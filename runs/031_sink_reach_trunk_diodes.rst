.. ============================================================================
.. 031_sink_reach_trunk_diodes.rst  Sink reach, trunk rule after repair, trunk diodes
.. ============================================================================

===================================================================
Run 031: sink reach, trunk rule after the repair, and trunk diodes
===================================================================

1. What was run
===============

``make gds NUM_CORES=14`` in an empty build folder, from synthesis to the
GDS with seal ring and fill, with three ECO rounds, on the sources of
commit 98e2afd. Synthesis ran before the flow changes were written, on the
same RTL and synthesis scripts; the later stages ran on the changed
scripts. The route stage was started five times in the same folder
(section 2); the databases of the stages before it are those of the first
start, which the content stamps kept. Then, on the final database: check-clock, check-trunk, the spare
table and the base and GDS layer digests, the full sign-off
(``signoff run signoff/zydeco_psq.toml -j 12 --out build/signoff/t031``,
without ``--record``) and the own checks. This is not a release run: it
is no clean checkout.

2. Changes of the flow
======================

- ``flow/cts.tcl``: a sink on a vclk branch net moves to a leaf buffer's
  net only within twice the leaf reach (80 um); beyond it, or where no
  leaf net has room, it gets a buffer of its own beside it. The tree stage
  moved 10 sinks and gave 19 their own buffer (run 030: 28 and 1, with no
  reach).
- ``flow/route.tcl``: the trunk rule is assigned after the repair on
  global routing parasitics. With this tree, ``repair_timing``'s
  incremental global routing of the trunk net
  ``clknet_6_12_0_u_core.g_bank[0].u_ram.clk_regs`` stopped the global
  router (GRT-0183, heap underflow) in the first start, with the rule on
  the net. In the second, with the rule taken off only around the
  repair's own incremental ``global_route``, it stopped the same way inside
  ``repair_timing``. Assigned after the repair, the stage went on, in a
  trial on the tree-stage database and in the later starts.
- ``flow/route.tcl``: after each antenna repair, a diode of a trunk net
  in the row above or below another cell of its net, less than 6 um
  across from it, moves along its row to the nearest free site within
  40 um that keeps the gap, and its net is routed again globally (an
  incremental global routing; its wire is removed, so the detailed router
  routes it afresh). The third start was stopped by hand to take a mend
  of the free-site search, which had counted a row that lies partly under
  a hard placement blockage as free. The fourth stopped in the first
  repair round after detailed routing: the repair places its diodes FIRM,
  which odb does not let move (ODB-0359); the move now lifts the status
  and puts it back (commit 98e2afd). The fifth ran to the GDS.

The diode move was tried before the run on the tree-stage database, with
two diodes of a trunk net placed in free sites stacked in adjacent rows:
one moved 6.24 um, and ``check_placement`` passed.

3. Stages
=========

Timing from the flow's reports (extracted parasitics, sign-off derates);
check-clock without derates, on the stage's database and parasitics.

==============================  ==========  ==========  ==========  ==========  ==========
Item                            Route       ECO 1       ECO 2       ECO 3,      Run 030,
                                                                    final       final
==============================  ==========  ==========  ==========  ==========  ==========
setup, slow                     -0.832 ns   +0.032 ns   +0.062 ns   +0.231 ns   +0.088 ns
hold, fast                      -0.148 ns   -0.011 ns   +0.023 ns   +0.026 ns   +0.031 ns
nets over the antenna rule      1           1           0           0           0
diodes on the trunk             48          57          59          59          --
trunk diodes moved              24          3           0           0           --
insertion delay, slow           3.337 ns    --          --          3.401 ns    3.443 ns
skew, slow (at most 0.6 ns)     1.190 ns    --          --          0.405 ns    0.403 ns
O registers to the gate, slow   0.442 ns    --          --          0.153 ns    0.156 ns
==============================  ==========  ==========  ==========  ==========  ==========

The route stage's global routing repair gave +0.027 ns of setup and
-0.212 ns of hold on global routing parasitics. Antenna repair before
detailed routing put 49 diodes on signal nets and none on the trunk;
after detailed routing the first round found 29 nets over the rule and
placed 74 diodes, 45 of them on trunk nets, whose wires the repair before
detailed routing judges at the default width. Of the 24 trunk diodes
moved at the route stage, 16 were on ``net15327``, the net of run 030's
narrow segment, which drives balance buffers in one column at the core's
west edge. The decap of the last round took 136,478 cells.

At the fast corner check-clock on the final database reads 1.712 ns of
insertion delay, 0.370 ns of skew and 0.121 ns from the O registers to
the gate.

check-trunk on the final database passed 5 of 5: 405 trunk nets above 283
leaf nets and 75 clock gates, the rule on every one, 0 of 4,641 segments
narrow, and 1,146 pin tapers at the default width, up to 3.78 um long and
3.46 um from a pin. On the route stage's database it also passed (303
trunk nets, 0 of 4,149 segments narrow).

4. Sign-off and own checks
==========================

``signoff run signoff/zydeco_psq.toml -j 12 --out build/signoff/t031`` on
the final database and GDS, with this run's spare table and digests copied
into the project (``make spare-table-doc base-layers-doc gds-layers-doc``,
committed with this record), from 00:24 to 01:53 (DRC 71 min). It ended::

    SIGNOFF FAIL zydeco_psq (not signed off): 30 passed; failed: record;
    open: routing; not applicable: frozen, levels

- passed: rebuilt 3 of 3, lock, design, size, structure, bench 17 of 17,
  placement, antenna (0 nets), crossings, equiv 6 of 6, parasitics,
  electrical 28 of 28, slack 60 of 60, corners, coverage, grid, gatesim
  24 of 24, constrained, clocks 33 of 33, exceptions, sdc, macros, power,
  mutants, ir, rtl, lvs 26 of 26, drc 3 of 3 (1,256 markers inside the
  kit's pad cells not counted, as in every run), goals, faults.
- figures: setup +0.2315 ns, hold +0.0260 ns, power 201.55 mW, clock-pin
  slew at the typical corner 121.19 ps at most (run 030: 156.69 ps),
  ``vclk`` port skew 0.176 ns, static drop 0.26% (3.16 mV).
- routing: open, 5 of 6, on the bond-pad row alone, the ``tool:`` row of
  signoff/pending, with the same 72 ports.
- record: failed, 14 of 18. The run compared its figures with the last row
  of runs/signoff.csv, release 1.2's, since it ran without ``--record``;
  four moved beyond 2%: the bench's peak window (65,016 to 126,770 ns,
  recorded 42,461 to 104,220 ns; the calibration now waits for 1,023 zero
  results before its marker), excepted endpoints (5,176 against 5,144) and
  wire length (2.686 m against 2.529 m). ``make signoff`` runs with
  ``--record`` and writes the new row.

The own checks on the final database, with the list of ``make signoff``:
check-floorplan, sim-scan, sim-four-state, check-clock (section 3),
check-trunk (section 3), check-bank-write, check-current 31 of 31 (on this
sign-off folder's drop analysis), check-io-current 49 of 49 (on its
report), check-pinout, check-own-cases, check-pinout-case and handoff, all
passed.

5. Open
=======

- The release run: ``make signoff`` from a clean checkout of the release
  commit, which records the new figures in runs/signoff.csv, and the
  README's targets table and the integration notes' figures from it.
- The flow repairs antennas before detailed routing with the trunk at the
  default width, so the rounds after it put 45 diodes on trunk nets at the
  route stage (59 at the end); each costs a detailed routing pass.
