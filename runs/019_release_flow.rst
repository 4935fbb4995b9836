.. ============================================================================
.. 019_release_flow.rst  Release 1.1 flow with the denser TopMetal1 straps
.. ============================================================================

=====================================================================
Run 019: the release 1.1 flow with the new grid and the decap margin
=====================================================================

1. What was run
===============

Run 019 is the flow of release 1.1 at 14 threads in a clean clone, after
the grid change of commit 4ac205c (TopMetal1 straps 37.8 um apart on each
net, specification section 11), meant to give the spare table and the
base-layer digest that the release commit carries. It ran in two parts in
the same build folder; the second restarted at the third ECO round on the
fix that the first had shown. Command, with paths relative to the clone::

    git clone REPOSITORY run019 && cd run019
    ln -s BUILD_FOLDER build
    make gds NUM_CORES=14                                   # 019a, at 10bc616
    git pull
    make gds NUM_CORES=14 -o build/zydeco_psq/eco/8_eco.odb \
        -o build/zydeco_psq/eco2/8_eco.odb                  # 019b, at 6304fc0

Commit 10bc616 holds the flow of 4ac205c with documents added. The ``-o``
options keep the first two ECO rounds of 019a: commit 6304fc0 changes
``flow/eco.tcl`` only where the round that places the decap reads its
margin, so the first two rounds, which a changed script would otherwise
redo, are the same. The release run (run 020) redoes every stage from an
empty folder.

On the new machine of 15 cores the flow of 019a took 1 h 26 min from
synthesis to the GDS (12:37 to 14:03), against 3 h 40 min in run 015 on
the machine it replaced: placed database 12:39, clock trees 12:41, routing
13:02, ECO rounds 13:16, 13:31 and 13:49, final database 13:52. A start of
the same commit on the replaced machine reached the same routed figures
(setup -0.456 ns, hold -0.346 ns at the slow corner) before that machine was shut down; its
folder was lost with it.

2. First part, 019a
===================

The route stage ended with no overflow and no detailed-routing violation.
Its report and the three ECO rounds, one corner a session:

==============  ===============  ===============  =================================
Stage           Setup, slow      Hold, fast       ECO
==============  ===============  ===============  =================================
route           -0.456 ns        -0.290 ns        --
first round     -0.196 ns        -0.109 ns        529 leaf buffers moved, 268 dummy
                                                  loads and diodes, 8 SRAM outputs
                                                  buffered, 1069 cells
second round    +0.131 ns        +0.022 ns        141 leaf buffers, 73 riders,
                                                  2 SRAM outputs, 311 cells
third round     -0.019 ns        +0.041 ns        repair only, 41 cells; decap
                                                  136,850 cells
==============  ===============  ===============  =================================

The third round started at +0.131 ns, above its 0.10 ns margin, so its
setup repair changed nothing. Its reroute placed the decap, and the final
database failed setup at the slow corner by 0.019 ns on one path, from the
host port's command FIFO read pointer ``rd_binary[0]`` to ``load_data[33]``
through 21 stages. The same path in the second round's report had +0.131
ns: every stage of it was 1 to 3% slower after the third reroute (the
drivers' loads 2 to 5% higher; the long net of ``_15964_``, a
``sg13g2_nand3b_1`` 388 um from its load, 81.8 fF extracted before and
83.7 fF after), 0.150 ns in all. The decap's Metal1 beside the routes adds
capacitance to every net routed past it, which the margin of a round that
places no decap does not cover.

The fix (commit 6304fc0): the round whose reroute places the decap repairs
setup to 0.25 ns (``ECO_DECAP_SETUP_MARGIN``), the 0.10 ns of the other
rounds and the 0.150 ns that the decap took from this path.

3. Second part, 019b
====================

The third round again: its repair took the worst setup from +0.131 ns to
+0.277 ns on its estimates (43 new or resized cells), hold repair in
``func`` added 24 hold buffers, and its reroute placed 136,848 decap cells
and left 45,595 out of the reserve windows. The final database, one corner
a session (``reports/final_slow.rpt``, ``final_fast.rpt``)::

    Worst setup slack                            0.275 ns   (slow)
    Worst hold slack                             0.113 ns   (slow)
    Worst hold slack                             0.046 ns   (fast)
    O registers and gate, spread                 0.108 ns   (slow)
    vclk sinks, spread                           0.397 ns   (4476 sinks, slow)

The GDS with seal ring and fill was written at 15:04.

4. Checks on the final database
===============================

On 019b's final database, in the clone (``make spare-table base-layers
decap-report check-floorplan``, then ``signoff run --only power,ir -j 14``
into a folder of its own and ``make check-current check-io-current`` on
that folder)::

    PASS  power        5 of 5 items passed, 58 s
            note: activity is counted from 42460.7 to 104216 ns of the run's 134060
    PASS  ir           2 of 2 items passed, 401 s
    figures: power_mw=201.58
    make check-current:    31 passed, 0 failed
    make check-io-current: 49 passed, 0 failed (worst 75%)
    make check-floorplan:  69 passed, 0 failed

At the window's power the drop is 0.22% on ``VDD`` and 0.28% on ``VSS``
(2.62 and 3.37 mV; 0.27% and 0.35% at 1.25 times). At 1.25 times the window's power the worst
core grid items are the Metal1 rails::

    PASS  VSS Metal1 straps  0.343 of 0.500 mA/um (69%) at (2580.44 1300.32)-(2580.70 1300.32), 0.44 um wide
    PASS  VDD Metal1 straps  0.238 of 0.500 mA/um (48%) at (2628.44 1296.54)-(2628.70 1296.54), 0.44 um wide

against 117% and 75% on run 018's routed database with the old grid. The
same checks on 019a's final database gave 0.344 and 0.238 mA/um and the
same power, 201.58 mW.

The floorplan check's utilization items::

    PASS  utilization 52% +/- 2, placed      51.34% of 5549945 um2, spares and ties 0.28 points
    INFO  utilization, routed                54.12%, +2.77 points over placed
    INFO    clock trees                      +1.77 points, 2640 cells, 98157 um2
    INFO    hold buffers                     +0.65 points, 2224 cells, 36315 um2
    INFO    repair buffers                   +0.33 points, 1167 cells, 18496 um2
    INFO    antenna diodes                   +0.02 points, 160 cells, 871 um2
    INFO    decap, counted as fill           0 points, 136848 cells, 1716366 um2 (30.93% of the L)
    PASS  spare coverage within 200 um       worst 187.1 um at wire14931, 81 groups
    INFO  spare share                        810 spares and 324 ties in 81 groups, 2.44% of 33160 standard cells

The decap report: 945,969 decap sites of the free sites' 1,284,233, 73.7%,
and 136,848 cells of 4784.0 pF; within 50 um of the banks 186.46, 125.30,
177.83 and 119.26 pF, of the checkpoint macros 46.71 and 52.74 pF, of the
fail logs 68.90 and 21.79 pF, and of the clock-gate banks of the window
(32, 16, 4 and 3 gates) 7.18, 7.53, 2.51 and 2.57 pF.

The base-layer list and its digest, at 14 threads with OpenROAD 26Q2,
Yosys 0.69, KLayout 0.30.8 and signoff 1.6d::

    macros 8, pads 471, logic 32984, spares 810, ties 340, decap 136848,
    fill 67320, antenna 160, instances 238941
    sha256 bfa712f6792b3c0e452db63081f61a64cff189fc2190967f9684de1ce0966df6

The spare table and the digest were copied to doc/spares.rst and
signoff/base_layers_digest.txt (``make spare-table-doc base-layers-doc``)
and committed as c83b502, the commit of the release run.

5. Not run
==========

DRC, LVS and the rest of sign-off, the hand-off views, the pad list check,
the scan simulation and the clock checks were not run on run 019; the
release run makes them on the same flow.
