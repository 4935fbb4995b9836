.. ============================================================================
.. 021_stray_clock_sink.rst  Third ECO round with the stray clock sink moved
.. ============================================================================

==============================================================
Run 021: the third ECO round with the stray clock sink moved
==============================================================

1. What was run
===============

Run 020, the release run of commit c83b502, failed sign-off's ``clocks``
check: one flip-flop clock pin, ``u_core.u_window.write_index[1]``, had
290.03 ps of slew at the typical corner (limit 150 ps) in every mode. Run
021 is the flow of the fix, restarted at the third ECO round in run 019's
build folder, whose first two rounds are those of run 020 (the routed
databases of runs 019 and 020 are the same files). Command, with paths
relative to the clone::

    git pull                                                # at 4bb9e12
    make gds NUM_CORES=14 -o build/zydeco_psq/eco/8_eco.odb \
        -o build/zydeco_psq/eco2/8_eco.odb

It ran beside run 020's sign-off (DRC and LVS), from 17:21 to 17:55 for
the third round and the final database.

2. Cause
========

The tree builder hung the flip-flop on a level-6 net of the bank 0 load
tree, ``clknet_6_55_0``, beside three leaf buffers, 570 um from its
``sg13g2_buf_16`` driver at (2337, 1145); the flip-flop stands at (2292,
1716). The first ECO round's balance put a delay buffer, ``clock_eco_21``,
in front of that net's loads, so the flip-flop ended on
``clock_eco_net_21``, 0.24 pF of wire. The flow's move of far leaf buffers
takes only buffers whose loads are all sinks, and this net drives buffers
too. At the slow corner on the second round's extraction the pin had 341 ps
of slew; the next clock pin had 158 ps.

3. Fix
======

The repair round (the third, which leaves the trees alone) now moves every
flip-flop clock pin with more than 0.17 ns of extracted slew at the slow
corner, on a net that also drives clock buffers, to the nearest leaf net
below that net with room within the fanout of 8 and within 80 um (commits
5653b55 and 4bb9e12). The threshold is the 150 ps limit times the 1.18 by
which this pin's slow-corner slew exceeded its typical one. A first rule,
every sink on a net that also drives buffers (5653b55), took 40 sinks,
most of them beside the balance's own delay buffers on leaf nets, and
stopped on a sink with no leaf within reach; it was stopped and replaced
before its round ended. With the slew rule::

    Stray sink: u_core.u_window.write_index\[1\]$_DFFE_PN0P_/CLK from clock_eco_net_21
        to clknet_leaf_73_u_core.g_bank\[0\].u_ram.clk_regs, 35.6 um from its buffer
    Stray sinks: 1 over 170.0 ps at the slow corner, 1 moved to leaf nets

The round's repair took the worst setup to +0.277 ns on its estimates (43
cells), hold repair in ``func`` added 25 cells, and the reroute placed
136,846 decap cells.

4. Result
=========

The final stage's report::

    Worst setup slack                            0.281 ns   (slow)
    Worst hold slack                             0.118 ns   (slow)
    Worst hold slack                             0.047 ns   (fast)

``signoff run --only clocks,slack,electrical -j 4`` on the final database::

    PASS  electrical   28 of 28 items passed, 82 s
    PASS  slack        60 of 60 items passed, 82 s
    PASS  clocks       33 of 33 items passed, 131 s
    figures: period_ns=11.111 setup_slack_ns=0.28082 hold_slack_ns=0.046799

The worst clock-pin slew at the typical corner is 110.82 ps, at
``u_core.u_rclk_reset.stage1``, 0 of 5064 pins over.

The base-layer list and its digest (``make spare-table base-layers``, 14
threads, the same tool versions as run 019)::

    macros 8, pads 471, logic 32985, spares 810, ties 340, decap 136846,
    fill 67339, antenna 158, instances 238957
    sha256 9428463b432b0bbb2fb4d2d97dc7874dab4d9653f3598b8041ecf18f6073be0e

The spare table is unchanged from run 019's. Both were committed as
b302958, the commit for the next release run.

``signoff run --only power,ir -j 4`` into a folder of its own, then ``make
check-current check-io-current`` on it::

    PASS  power        5 of 5 items passed, 61 s
    PASS  ir           2 of 2 items passed, 426 s
    figures: power_mw=201.56
    make check-current:    31 passed, 0 failed (worst VSS Metal1 rail 0.345 mA/um, 69%)
    make check-io-current: 49 passed, 0 failed

The drop is 2.62 mV (0.22%) on ``VDD`` and 3.37 mV (0.28%) on ``VSS``.

5. Not run
==========

DRC, LVS and the rest of sign-off were not run on run 021. The release
run of b302958 has not been made.
