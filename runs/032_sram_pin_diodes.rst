.. ============================================================================
.. 032_sram_pin_diodes.rst  Antenna diodes at the SRAM pins
.. ============================================================================

============================================
Run 032: antenna diodes at the SRAM pins
============================================

1. What was run
===============

``make`` of the final GDS, the spare table and the base and GDS layer
digests (``build/zydeco_psq/final/final.gds``, ``spares.rst``,
``base_layers_digest.txt``, ``gds_layers_digest.txt``) with
``NUM_CORES=14``, in a clone of the project with an empty build folder
outside it, started three times in the same folder (section 2). The stages
from floorplan to the GDS are those of the third start, on the sources of
commit 18c412a; synthesis is the first start's, and floorplan to the clock
tree the second's, on the same inputs, which the content stamps kept. Then,
on the GDS: check-antenna-gds (section 4). This is not a release run: it is
no clean checkout, and sign-off was not run on it.

=========================================  ==========  ==========
Step                                       Ended       Took
=========================================  ==========  ==========
synthesis (first start, commit ae982db)    21:35       4 min
floorplan to clock tree (second, c674a47)  22:09       6 min
route stage (third, 18c412a)               23:23       60 min
ECO round 1                                00:19       56 min
ECO round 2                                01:07       48 min
ECO round 3, with the decap                02:30       83 min
final database, GDS with fill, digests     03:06       36 min
=========================================  ==========  ==========

2. Changes of the flow
======================

- ``flow/macro_diodes.tcl``, called from ``flow/route.tcl``: every input
  pin of an SRAM, and every standard cell input on a net that an SRAM
  output drives, gets an ``sg13g2_antennanp`` of its own, placed at the pin
  and legalized by the detailed placer. Each diode carries the name of the
  pin that it guards in the odb property ``macro_pin``.
- First start (commit ae982db): the diodes went in after the global
  routing's repair, inside its incremental global routing. Global routing
  then read -1.82 ns of setup on bank 0's ``A_BIST_DIN`` pins, and 57 of
  the guarded nets were over the Liberty's fanout of 8, since no repair
  had counted the diodes. Stopped in detailed routing.
- Second start (commit c674a47): the diodes go in before global routing,
  so that its repair counts their load and fanout, and after the repair a
  pin that a buffer split from its diode takes it back. Global routing after
  the repair read +0.079 ns of setup, but the moves left 40 guarded nets at
  a fanout of 9 to 12 (four pins, their four diodes and another load).
  Stopped in detailed routing.
- Third start (commit 18c412a): after a repair a pin first takes a diode
  of its net that guards none of its pins, and a diode is moved or added
  only while its net stays within the fanout of 8; the pins left without
  one are listed in the log.

The placement and the two later placements of the diodes were tried before
the first start on the tree-stage database of commit ae982db: 2,942 pins,
a second placement found every pin with its diode, and a diode connected
by hand to another net went back to its pin's net.

3. Stages
=========

Timing from the flow's reports (extracted parasitics, sign-off derates).

==================================  ==========  ==========  ==========  ==========
Item                                Route       ECO 1       ECO 2       ECO 3,
                                                                        final
==================================  ==========  ==========  ==========  ==========
setup, slow                         -0.651 ns   +0.166 ns   +0.047 ns   +0.220 ns 
hold, fast                          -0.021 ns   -0.120 ns   -0.079 ns   +0.045 ns 
guarded pins                        2,930       2,906       2,903       2,903
diodes moved back or new            49          29          2           0
pins left without (fanout 8)        56          53          53          53
router's antenna nets, at the end   1           0           1           0
diodes on the trunk                 47          60          60          60
==================================  ==========  ==========  ==========  ==========

At the route stage the first placement put 2,942 diodes, 486 of them more
than 40 um from their pin (97 um at most), and 57 of their nets were over
the fanout of 8 before the repair. Global routing read -1.771 ns of setup
before the repair and +0.150 ns after it, with -0.035 ns of hold; the
repair left no guarded net over the fanout limit. The 53 pins left
without a diode of their own are ``A_BIST_DIN`` pins of the four banks and
of both checkpoint macros; on the final database each of their nets
holds two (8 pins) or three (45) diodes of other pins and is driven by a
repair buffer 15 to 123 um away. The farthest diode stands
111 um from its pin, and 767 stand beyond 40 um.

4. Checks
=========

On the final database, each with the command of ``make signoff``'s list:

- check-floorplan: 69 passed, 0 failed; utilization 51.39% placed (spares
  and ties 0.28 points), 54.53% routed; every cell within 183.4 um of a
  spare group.
- check-trunk: 5 passed; 385 trunk nets above 283 leaf nets and 75 clock
  gates, 0 of 4,486 segments narrow, 1,091 pin tapers at the default width
  up to 3.78 um long.
- check-clock: 12 passed. Slow corner: insertion 3.294 ns, skew 0.510 ns,
  O registers to the gate 0.123 ns; fast corner: 1.641 ns, 0.367 ns and
  0.088 ns (run 031: 3.401, 0.405 and 0.153 ns slow).

The final database holds 3,122 ``sg13g2_antennanp``, 2,964 of them placed
as SRAM pin diodes; 114 of those guard a pin that a repair took off their
net, or that is gone.

check-antenna-gds (``make check-antenna-gds ANTENNA_THREADS=12``) on the
GDS, from 03:07 to 04:19 (1 h 12 min; the deck ran on one core): passed,
with all 31 rules of the deck in the report and 0 markers on 0 gates. The
53 pins without a diode of their own raised no marker.

The spare table and the base and GDS layer digests of this run are
committed (doc/spares.rst, signoff/base_layers_digest.txt, 240,040
instances, and signoff/gds_layers_digest.txt, 58 layers). Sign-off and
the other own checks were not run on this layout.

5. Open
=======

- Sign-off on this layout, and the release run: ``make signoff`` from a
  clean checkout of the release commit, with check-antenna-gds beside the
  sign-off.
- Fast-corner hold after the second ECO round was -0.079 ns (run 031:
  +0.023 ns), on scan paths between window entries.
