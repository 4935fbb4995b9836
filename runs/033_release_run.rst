.. ============================================================================
.. 033_release_run.rst  Release run of release 1.3
.. ============================================================================

====================================
Run 033: release run of release 1.3
====================================

1. What was run
===============

``make signoff NUM_CORES=14`` on a clean checkout of commit 0f6fbe8 with an
empty build folder, from 04:48 to 11:35 (6 h 46 min); make reported the
recipe's failure (``Error 1``), since sign-off failed. The command, with
paths relative to the clone::

    git clone REPOSITORY zydeco-1.3 && cd zydeco-1.3
    git checkout 0f6fbe8
    ln -s BUILD_FOLDER build
    make signoff NUM_CORES=14

Commit 0f6fbe8 differs from 18c412a, whose flow run 032 ran, only in
documents, run records, and the spare table and base and GDS layer digests
that run 032 wrote. No other run shared the machine until sign-off had
started; from 09:40, probes by hand (one to four threads) read this run's
databases (sections 3 and 4), and from 10:05 ``make ci`` ran beside
sign-off in another clone.

=============================================  ==========  ==========
Step                                           Ended       Took
=============================================  ==========  ==========
synthesis to the placed database               04:53       4 min
clock trees                                    04:56       3 min
route stage                                    05:53       57 min
ECO round 1                                    06:45       52 min
ECO round 2                                    07:32       47 min
ECO round 3, with the decap                    08:53       81 min
final database, GDS with fill, digests         09:25       32 min
sign-off, check-antenna-gds beside it          11:20       1 h 55 min
own checks                                     11:35       15 min
=============================================  ==========  ==========

2. Results
==========

The flow repeated run 032 exactly: every stage report from the route stage
to the final database equals run 032's, and sign-off's ``rebuilt`` passed 3
of 3 (the spare table, the instance digest of 240,040 instances and the GDS
layer digest equal the committed ones). Flow timing (extracted parasitics,
sign-off derates): setup -0.651, +0.166, +0.047 and +0.220 ns at the slow
corner after routing and the three rounds, hold -0.021, -0.120, -0.079 and
+0.045 ns at the fast corner. The SRAM pin diodes of the final database:
2,903 guarded pins, 2,850 with their own diode, up to 111.28 um from the pin
(767 beyond 40 um), 53 ``A_BIST_DIN`` pins without, their nets at the fanout
of 8; 60 diodes on trunk nets.

Sign-off ended::

    SIGNOFF FAIL zydeco_psq (not signed off): 27 passed; failed: clocks,
        electrical; open: routing; not applicable: lock, frozen, levels, record

- passed: rebuilt 3 of 3, design 14 of 14, size (17,805 cells), structure,
  bench 17 of 17 (90.001 Mvectors/s), placement, antenna (1 of 1),
  equiv 6 of 6, crossings, parasitics, grid, slack 60 of 60, corners,
  coverage (99.8% of lines, 99.1% of branches), gatesim 24 of 24, macros,
  constrained, exceptions, sdc, power (201.27 mW), mutants (28 of 30, 20
  of 20 in control; survivors 13 and 16), ir (0.21% on VDD, 0.26% on VSS),
  rtl, lvs 26 of 26, drc 3 of 3 (0 markers; the 1,256 Pad.fR markers inside
  the kit's pad cells not counted), goals 2 of 2, faults 1 of 1.
- failed: ``electrical``, 25 of 28: ``capacitance`` at the slow corner in
  each mode, 1 pin over, ``place10802/X`` at 310.1 fF (at most 300).
- failed: ``clocks``, 30 of 33: ``slew`` at the typical corner in each
  mode, 173.58 ps (at most 150) at
  ``u_core.u_window.g_stage[5].held[19]$_DFF_PN0_/CLK``, 2 of 5,088 pins
  over. Skew 0.510 ns, ``vclk`` port skew 0.167 ns.
- open: ``routing``, 5 of 6, the bond-pad row of signoff/pending, tried
  again with signoff 1.6d: the same 72 ports on TopMetal2.
- ``lock`` N/A (no lock beside a clone outside the project's folder);
  ``record`` N/A: the run wrote its 16 figures to runs/signoff.csv, which
  is committed with this record.
- figures: setup +0.2198 ns (slow), hold +0.0453 ns (fast), +0.0971 ns
  (typical), +0.1682 ns (slow); output hold +0.147 ns at worst; wire length
  2.723 m, 0 router markers.

check-antenna-gds on the same GDS, beside sign-off from 09:25 to 10:36:
PASS, all 31 rules of the strict deck in the report, 0 markers on 0 gates.

The own checks on the final database, with the list of ``make signoff``,
all passed: check-floorplan (69 of 69; 51.39% placed, 54.53% routed,
every cell within 183.4 um of a spare group), sim-scan (11 chains, lengths
as run 028's), sim-four-state, check-clock (skew 0.510 ns slow and 0.367 ns
fast, insertion 3.294 and 1.641 ns, O registers to the gate 0.123 and 0.088
ns), check-trunk (385 trunk nets, 0 of 4,486 segments narrow),
check-bank-write, check-current (31 of 31, worst 68% of half the DC limit,
a VSS Metal1 rail), check-io-current (49 of 49, worst 75%, the VDD and VSS
ring segments west to south), check-pinout, check-own-cases,
check-pinout-case, check-antenna-gds-case and the hand-off views.

By hand after the run, on its final database: the decap report (73.6% of
the free sites, 135,288 cells, 4.73 nF, 12.1 to 181.8 pF within 50 um of
each SRAM) and the picture of the GDS, equal byte for byte to run 032's.

3. Causes of the two failures
=============================

``electrical``: ``place10802`` is a sg13g2_buf_1 that the route stage's
repair inserted; its net ``net10801`` runs 390 um to a sg13g2_buf_4
(``wire16957``) besides seven gates beside it, 0.286 pF of wire. The flow's
own reports list it over its limit from the route stage on (0.31 against
0.30 pF, ``reports/*_slow.drv``), and every ECO round's ``repair_design``
reported one capacitance violation and left it: ``repair_design`` judges
its own estimate of the net, not the parasitics read from SPEF. A probe by
hand on the final database, with the slow corner's SPEF loaded, ran the
flow's ``repair_design_rules``: it reported the violation, resized one
other instance and left ``place10802`` a sg13g2_buf_1.

``clocks``: ``clknet_3_1_0_u_core.u_window.g_stage[5].stage_clk`` is a leaf
net of window stage 5's gated tree. The tree builder gave its buffer two
flip-flops (``held[25]``, ``held[26]``) at y = 1,236 um and two (``held[16]``,
``held[19]``) at y = 1,474 to 1,478 um. The first ECO round moved the buffer
toward the centre of the four, to (2,443.7, 1,296.5) um, with the four
router diodes that rode on the net; the second round's antenna repair put
two more diodes beside ``held[19]``. The net has 0.241 pF of wire and 11
loads, and the far flip-flops' clock pins had 173.58 ps of slew at the
typical corner. The repair round's stray-sink move, which moves a sink over
170 ps at the slow corner to a leaf net, judged only nets that also drive
clock buffers, so it did not look at this leaf.

4. Mends
========

Commit 5bfdb37, after this run:

- ``repair_extracted_capacitance`` (``flow/common.tcl``), called in every
  ECO round after ``repair_design``: each non-pad driver that the timer
  finds over its Liberty limit on the extracted parasitics takes the next
  drive strength of its cell, until none is over. On this run's final
  database with the slow SPEF: ``place10802`` to sg13g2_buf_2, none over
  after.
- The repair round also collects the sinks over 170 ps at the slow corner on
  leaf nets, and gives them a copy of the leaf buffer at their centre, on
  the leaf buffer's upper net where it has room within the fanout of 8, else
  behind the leaf buffer. The round's edits step, run by hand on this run's
  second-round database and parasitics (``ECO_CLOCKS=0``), found the two
  sinks of the leaf above and split them onto ``clock_split_0`` on
  ``clknet_2_0_0_u_core.u_window.g_stage[5].stage_clk``, legalized at
  (2,494.6, 1,466.6) um, about 30 um from them, and ran to its end (52 new
  or resized cells, setup +0.268 ns after its repair).

Neither has been through a flow run and sign-off: the ECO rounds take about
three hours, and this session's time did not allow it. The release run has
to be made again on a commit that carries them, after a flow run that
commits the new spare table and digests.

5. Open
=======

- Sign-off's ``electrical`` and ``clocks`` on a layout with the mends.
- The bond-pad routing row, the ``tool:`` row of signoff/pending, tried
  again in this run with signoff 1.6d: the same 72 ports.
- ``lock`` is N/A in a clone outside the project's folder.
