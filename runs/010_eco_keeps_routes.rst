.. ============================================================================
.. 010_eco_keeps_routes.rst  ECO reroute on the routes of the untouched nets
.. ============================================================================

=====================================================================
Runs 009d, 010 and 011: the ECO keeps the routes it does not change
=====================================================================

1. What was run
===============

All runs start from the routed database of run 009 (the flow of commits
cd84ea7 to 0371dfd up to routing, eight threads), whose stages up to
routing the later commits leave unchanged: their scripts changed only in
branches that the ECO takes. Each run re-ran the ECO stage and what follows
it, at eight threads.

=====  =================  ==================================================
Run    Flow               What ran
=====  =================  ==================================================
009d   working tree       the reroute of run 009c's edited database with
                          incremental global routing in a fresh session;
                          stopped by the flow (section 4)
010    commit bc18da4     one ECO round, final stage, GDS; sign-off in full
                          with ``--record``; own checks
010b   commit 5cfdf04     a second ECO round on run 010's ECO result
                          (``build/r010/eco2``), flow reports and check-clock
011    commits 039f6f1    first round with the leaf move but the offset fault
       (see text)         of section 2, second round with both changes of
                          commit 039f6f1, final stage; flow reports,
                          check-clock and sign-off's timing, clock and
                          electrical checks
=====  =================  ==================================================

Run 011's first round ran before the offset fault was found, so it is the
flow of commit 039f6f1 in its second round only. No GDS was written for run
011, and its DRC and LVS were not run.

2. Changes and their causes
===========================

**The reroute keeps the routes of the nets that the ECO leaves alone.**
Runs 009 and 009c routed the ECO's edited database globally from scratch.
In the window, which holds the entries, stage registers and their gated
clock trees in about 60% of the rows beside the checkpoint macro, global
routing then needed 33 extra passes against 12 for the first routing, and
it detoured clock and data nets by up to 4 mm (a window stage clock net of
HPWL 284 um came out 4,205 um long). The ECO now keeps every wire: before
its edits it writes each net's pins (cell, location, orientation), and the
reroute takes the wires off the nets whose pins changed and off the new
nets, routes only those globally around the wires of the others (global
routing skips a net that has wires and counts those wires as blockages),
then takes every wire off and routes all nets in detail within their
global routes. A net left without a global route stops the stage (FLW-52).

**A second ECO round.** The first round's reroute routes again the clock nets
that it touched, so their arrivals move after the balance. The second round
starts from the first round's routed and extracted database.

**Leaf buffers far from their flip-flops.** The worst clock-pin slews of run
010 (302 ps at the typical corner, limit 150 ps) were on the window entries'
gated trees, whose last buffer stood up to 640 um from its six flip-flops
(``clkbuf_3_0_0_u_core.u_window.g_entry[44].entry_clk``: buffer at y =
1,979 um, flip-flops at y = 1,472 to 1,487 um). The tree stage moves only
the buffers named ``clkbuf_leaf_*``. The ECO now moves every buffer whose
loads are all flip-flops or SRAM clock pins and that stands more than 40 um
from their centre.

**Arrival offsets of the O registers.** The balance adds to each sink's
placement estimate the difference that extraction showed before the edits.
The O registers are in the sink list twice (as outputs and as tree sinks),
and the second pass over each read its own new offset back and set it to
zero. The balance therefore saw the O registers 0.30 to 0.39 ns later than
extraction did, and added 3 buffers where 35 were needed. The estimates are
now all taken before any offset is set.

**check-clock parasitics.** check-clock extracted the final database with
nominal rules at both corners; it now reads the flow's extraction of each
corner, which equals sign-off's.

3. Results
==========

Setup and hold are sign-off's where a sign-off ran, and the flow's report
otherwise; each figure is the worst over ``func``, ``shift`` and ``mbist``.

=========================================  ==============  ==============  ==============  ==============
Figure                                     009c            010             010b            011
=========================================  ==============  ==============  ==============  ==============
nets routed again by the ECO               32,740 (all)    1,211           517             1,670 + 308
setup, slow corner                         -0.905 ns       +0.042 ns       +0.126 (flow)   +0.170 ns
hold, fast corner                          -1.848 ns       -0.025 ns       -0.035 (flow)   +0.025 ns
output setup, removal                      -0.213, -0.349  met             --              met
slew and capacitance misses, slow          26 and 5        0 and 0         --              0 and 0
clock-pin slew, typical corner             1,467 ps        302 ps, 82      --              274 ps, 41
port skew (vclk)                           1.750 ns        0.281 ns        --              0.181 ns
vclk skew, slow / fast (check-clock)       --              0.509 / 0.351   0.449 / 0.315   0.329 / 0.280
insertion delay, slow (check-clock)        --              3.066 ns        3.066 ns        3.092 ns
O registers to gate, slow / fast           --              0.399 / 0.169   0.395 / 0.171   0.149 / 0.054
=========================================  ==============  ==============  ==============  ==============

Run 010, sign-off's timing checks (``--only parasitics,slack,clocks,electrical``,
4.5 min, and the same figures in the full run): setup, output setup,
removal, slew, capacitance, fanout and port skew pass in every
mode and corner. Hold misses at the fast corner by 0.025 ns on 50 window
entry registers (``g_entry[28].stored_due[5]`` to ``g_entry[24].stored_due[5]``):
their capture clock arrives 0.25 ns after the launch clock, and the reroute
moved it by about 0.075 ns after hold was repaired with a 0.05 ns margin.
Clock-pin slew misses on 82 of 5,064 pins at the typical corner, all on the
window entries' and stages' leaf nets.

Run 010's own checks on its final database: check-floorplan 60 of 60 (macros
and pads fixed, utilization 53.8% over the L), sim-scan (11 chains shift),
check-trunk, check-pinout and check-current pass (worst VSS Metal1 rail at
52% of half the DC limit); check-clock passes skew and insertion and fails
the O-register window at the slow corner (0.399 ns).

Run 011, sign-off's ``--only parasitics,slack,clocks,electrical`` (3.8 min):
every slack item passes in every mode and corner (setup +0.170 ns slow,
hold +0.025 ns fast, +0.118 ns slow), every electrical item passes, and
the clocks check fails only clock-pin slew at the typical corner, 274 ps on
41 of 5,064 pins, the worst on ``g_entry[11].stored_context[12]``, whose
leaf buffer stands 250 to 350 um from its flip-flops beside a dummy load of
the tree builder. The flow's final report gives the same setup and hold
within 1 ps. check-clock on its final database passes every item at both
corners: the second round's output balance, with its offsets now set,
placed 35 buffers on early O registers, and the flow's report of the O
registers and gate went from 0.432 ns after the first round to 0.157 ns at
the slow corner (check-clock: 0.149 ns). The first round moved 289 leaf
buffers and the second 89 more.

Run 010's full sign-off (``--record``, eight cores, 159 min) ended SIGNOFF
OPEN: 26 checks passed, and ``slack`` (the hold miss above), ``clocks``
(clock-pin slew) and ``routing`` (the bond-pad row) stand open. DRC passed
(3 of 3 items; it reported 2 h 39 min into the run): the TopVia2, slot, TopMetal2 spacing and
density markers of run 007 are gone, and the 1,256 Pad.fR markers inside
the kit's pad cells are not counted, as in run 007. LVS passed (26 of 26),
as did ``ir``, ``power``, ``mutants``, ``gatesim``, ``coverage``,
``bench``, ``equiv`` and ``goals``. runs/signoff.csv holds its figures.
``make handoff`` built every view from run 010's final database.

The ECO of run 010 took 64 min (edits and hold sessions 4 min, reroute
59 min with two antenna rounds), the GDS with fill 36 min.

4. Stopped and rejected attempts
================================

**Run 009d, incremental global routing in a fresh session.** The reroute
first cleared the changed nets' global routes and marked them dirty between
``global_route -start_incremental`` and ``-end_incremental`` in a session
that had not routed. The router saved no route for them, and detailed
routing left 1,147 nets unrouted; the stage stopped on FLW-50 after 66 min.
A test on run 009's routed database then showed the mechanism used now:
with the wires of 1,070 nets taken off, ``global_route`` routed those 1,070
in 13 s and left the routes of every other net in place.

**Placement blockages in the bank slits.** The 41 um slit between the bank
column and the east macros held 1,026 cells at 61% of its row area. With
hard placement blockages over it and over the 60 um gap between the bank
columns, global placement and global routing at placement (four threads)
needed 12 extra passes against 13 and 0.9% more wire than run 009's placed
database. Not adopted.

**Second round without the offset change (run 010b).** It left hold and the
O-register window where run 010 had them, which led to finding the offset
fault above.

5. Not run or not finished
==========================

Run 011 has no GDS, DRC or LVS, nor the own checks other than check-clock.
runs/signoff.csv is run 010's record; run 011 has none.
``make signoff`` has not been run from a clean checkout: a full rebuild
takes about 2.5 h at eight threads and sign-off's DRC over two hours more.
The leaf move does not reach leaf nets that also carry a dummy load of the
tree builder (``clkload*`` cells), which includes the worst window entries.
