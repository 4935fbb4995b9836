.. ============================================================================
.. 008_routed_eco.rst  Clock balance and repair on the extracted database
.. ============================================================================

=================================================
Run 008: clock balance and repair after routing
=================================================

1. What was run
===============

The routed ECO stage of commit 8902855 on the routed database of run 007,
seven and eight threads: extraction, then ``flow/eco.tcl`` at the slow
corner, then the routing stage again on the edited database with a hold
margin of 0.10 ns, then the final stage (which now also removes the pad strap
short) and the GDS. Sign-off ran on that database with every check but
``rtl``, ``mutants``, ``bench``, ``coverage``, ``drc`` and ``lvs``, which
either depend on the RTL alone and passed in run 007, or take over an hour
on this die. The own checks ran on the final database.

2. Diagnosis carried over
=========================

Run 007 showed that placement and global routing parasitics err in both
directions after extraction: long trunk branches driven by
``sg13g2_buf_16`` came up to 0.5 ns earlier than estimated, and some nets
of weak gates carried three times the estimated capacitance. Both were
measured, not modelled, in this run: each clock sink's arrival on the
extracted database, less its placement estimate, became an offset that the
balance added to every estimate while it placed new buffers, and repair ran
with the extracted parasitics of every untouched net.

An incremental detailed route of the edits was tried first (on the routed
database of the first tree). It left 10,736 spacing faults and shorts after
the first pass and over 9,000 part way through the second, so it was stopped,
and the ECO now drops every signal wire and routes again from global routing.

3. Result
=========

The ECO inserted 145 clock buffers and 19 more ahead of O registers, and
repair resized 11 cells and inserted 13 buffers; estimated setup went from
-0.766 to +0.225 ns. Routing again added 662 hold buffers and 107 antenna
diodes and ended with no violation and no antenna fault.

========================================  ===============  ===============
Figure, slow corner unless noted          run 007          run 008
========================================  ===============  ===============
setup, extracted (flow report)            -0.740 ns        -0.284 ns
setup TNS                                 -1.309 ns        -0.469 ns
hold, fast corner (flow report)           -0.077 ns        -0.095 ns
``vclk`` skew                             0.887 ns         0.512 ns
``vclk`` skew, fast corner                0.440 ns         0.448 ns
insertion delay                           2.554 ns         2.659 ns
O registers to forwarded gate             0.486 ns         0.304 ns
========================================  ===============  ===============

The skew now meets its target at both corners. The O-register window misses
by 4 ps at the slow corner, and the output hold repair of the clock tree
stage is not repeated after the ECO, so ``vec_out`` hold reads -0.058 ns at
the fast corner.

4. Sign-off and own checks
==========================

Sign-off on the ECO database passed size, structure, equivalence,
crossings, placement, antennas, macros, the grid, parasitics, corners,
gatesim on both netlists, power, the SDC, constraints and exceptions. It
failed these, each now a row of signoff/pending:

===========  ===============================================================
Check        Failing items
===========  ===============================================================
slack        setup -1.065 ns at the slow corner with maximum RC, 12
             endpoints; hold -0.082 ns at the fast corner, 2 endpoints, and
             -0.050 ns at the slow corner, 5 endpoints; output hold
             -0.033 ns (``func``) and -0.137 ns (``shift``, scan out)
electrical   54 slew and 32 capacitance misses at the slow corner, fanout
             16 on the same 8 clock buffers
clocks       clock-pin slew 221 ps at the typical corner, 65 pins
routing      a VDD to VSS short on TopMetal2 at (344.58, 1257.87) um, and
             the 72 bond-pad ports above Metal5
===========  ===============================================================

The setup figure is worse than the flow's -0.284 ns because sign-off takes
the slow corner at 1.12 times the nominal RC that the flow extracts with.

The new short is another pad strap: a west VSS pad's TopVia2 array over a
VDD TopMetal2 stripe that runs on to the outer ring. The routing check
reports one short per run, so a search of every VDD and VSS shape outside
the core on both top metals followed: five stripes overlapped the other
net's straps or vias (two on TopMetal1, three on TopMetal2). The final stage
now cuts every such stripe back, and on the database of run 007 that left no
overlap on either layer, with both nets in one piece.

The floorplan check on the ECO database failed one item, ``macros legal``:
the ECO had locked the unchanged cells around legalization and then set
every locked cell to placed, macros and pads included (381 cells). The ECO
now restores each cell's own status; a rerun of its edit step left none
unfixed. The trunk check and the scan shift simulation passed, and current
density at 1.25 times the workload reached 86% of half the DC limit on a
VSS Metal1 rail (power 123.63 mW, static drop passed).

Run 008b repeated the routing, grid, placement and macro checks on the final
database made with the extended cut (commit db32d7f): no short is left, the
grid passes, and only the bond-pad ports remain above Metal5.
