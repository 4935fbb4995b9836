.. ============================================================================
.. power.rst  Zydeco-PSQ power, drop and current density report
.. ============================================================================

============================
Zydeco-PSQ power report
============================

1. Design
=========

Zydeco-PSQ draws its core power from six ``VDD``/``VSS`` pad pairs through a
TopMetal1/TopMetal2 core ring, a TopMetal mesh over the L-shaped core, Metal5
stripes over the SRAMs and Metal1 rails (Zydeco-PSQ specification, section
11). The pad drivers draw from seven ``IOVDD``/``IOVSS`` pairs. This report
gives the power of the peak-load workload by group, the static drop of each
core rail, the current density of the core grid and of the pad ring at 1.25
times the peak-load power, and the routed width and spacing of the ``vclk``
trunk. Every figure names the run that produced it. Run 022 is ``make
signoff`` from a clean checkout of commit b302958, the release run of
release 1.1, described in its run record. The power, drop and current
density of release 1.3's release run, run 033, are in the targets table of the
project's README.
The power and drop tables come from run 022's sign-off, the current density
and trunk tables from the own checks on its final database. Run 015 is the
release run of release 1.0 (commit b5b4a0d); the figures of it and of the
earlier runs 007 and 008 are in their records.

The figures are estimates. Power is computed at the typical corner alone,
and the SRAMs' share comes from the typical view of their Liberty, whose
internal power is one scalar per pin. The drop and current density rest on
that power.

2. Peak-load workload and power
===============================

The peak load is the bench run ``test=workload``: alternating expect codes
on every channel with timing sets 5 and 10, two match loops of 50 vectors
that branch in turn, a fail logged in every cycle (wrap mode, match-loop
results logged), and one host load of 256 words into bank 1 that runs
through the whole pattern, at a round trip equal to the window size. The
run prints the window in which the pattern issues, from its first vector at
``vec_out`` to the end of its last (``FIGURE peak_start_ns`` and
``peak_end_ns``, 42.46 to 104.22 us of the 134.1 us run). Sign-off's
``power`` check takes the switching activity of that window alone, in mode
``func`` at the typical corner (1.20 V, 25 C), with the extracted parasitics
of the final database. The activity comes from a simulation without cell
delays, so glitch power is left out. Release 1.0 (run 015) took the whole
run of that time, 113.0 us with a load of 160 words that ended before the
pattern, so its power was the average of pattern and idle time, about 0.6
of the peak.

The power of the window was first measured on the routed database of run
018 (the release 1.1 flow, before its ECO rounds), by ``signoff run
--only power,ir`` on that database: 201.75 mW in all, 134.82 mW of it in
the pads, against run 015's 125.38 mW and 76.79 mW over its whole run.

The power of run 022 by group is listed below, in mW and as a share of the
total. The 49 output pads take 134.72 mW of the pads' share (128.29 mW on
``vec_out``), 102.68 mW of it the switching of their output nets, the 5 pF
board loads among them (summed from the power check's table of instances,
``power/instances.tsv``).

=========  ==============
Group, mW  Run 022
=========  ==============
clock      21.21 (10.5%)
registers  11.55 (5.7%)
logic      6.12 (3.0%)
SRAM       27.88 (13.8%)
pads       134.81 (66.9%)
total      201.56
internal   87.43
switching  114.01
leakage    0.12
=========  ==============

3. Static drop
==============

Sign-off's ``ir`` check solves each core rail statically, with ideal
supplies at the six bond pads of the net and the load current of every cell
and SRAM from the power above. The pads' own current is left out, and
``IOVDD``/``IOVSS`` are not analysed. The limit is 1.6% of 1.2 V at the
workload, which is 2% at 1.25 times it. Static drop is linear in the load
current, so the drop at 1.25 times the workload is the analysed drop scaled
by 1.25; no separate run was made at that load. The worst drop of each rail
is listed below.

====  =================  ================
Rail  Run 022, workload  Run 022, x1.25
====  =================  ================
VDD   2.62 mV (0.218%)   3.28 mV (0.273%)
VSS   3.38 mV (0.281%)   4.22 mV (0.352%)
====  =================  ================

The worst drop is 0.27% on ``VDD`` and 0.35% on ``VSS`` at 1.25 times the
peak window, within the 2%; the worst points are an antenna diode at
(2447.28, 1304.10) um on ``VDD`` and the buffer ``clkbuf_1_0_1_ret_clk_core``
at (2478.00, 1300.71) um on ``VSS``. Release 1.0 gave 0.21% and 0.27% at
1.25 times its whole-run power (run 015).

4. Current density
==================

The limit is half of the technology LEF's DC current density of each layer
(``DCCURRENTDENSITY AVERAGE``), which covers a 125 C junction over 15 years
of continuous service. It applies to every strap, via and pad connection of
the core grid at 1.25 times the workload. The check (``make
check-current``) takes the current of every resistor of the ``ir`` check's
grid, scales it by 1.25, divides a metal segment's current by the width of
the shapes that carry it, and divides a via's current by its cuts, counting
the vias that the solver merges into one node together. The worst item of
each metal layer, the pad connections and each via layer, over ``VDD`` and
``VSS``, is listed below, in mA per um of width or mA per cut.

================  ===============  =============  ==================================================
Item              Run 022          Half limit     Worst place, Run 022
================  ===============  =============  ==================================================
Metal1 straps     0.345 VSS (69%)  0.500 mA/um    (2580.44 1300.32)-(2580.70 1300.32), 0.44 um wide
Metal3 straps     0.000 VDD (0%)   1.000 mA/um    (2931.00 1620.00)-(2931.00 1648.00), 18.00 um wide
Metal4 straps     0.000 VDD (0%)   1.000 mA/um    (2952.10 1620.00)-(2952.10 1648.00), 15.80 um wide
Metal5 straps     0.110 VDD (11%)  1.000 mA/um    (2900.36 1145.34)-(2902.59 1145.34), 0.62 um wide
TopMetal1 straps  0.762 VSS (10%)  7.500 mA/um    (2931.00 1219.00)-(2938.00 1232.94), 18.00 um wide
TopMetal2 straps  1.038 VDD (13%)  8.000 mA/um    (2951.00 1133.00)-(2951.00 1145.50), 15.00 um wide
Via1 vias         0.0147 VSS (7%)  0.2000 mA/cut  (2507.28 1300.32), 7 cuts
Via2 vias         0.0147 VSS (7%)  0.2000 mA/cut  (2507.28 1300.32), 7 cuts
Via3 vias         0.0147 VSS (7%)  0.2000 mA/cut  (2507.28 1300.32), 7 cuts
Via4 vias         0.0147 VSS (7%)  0.2000 mA/cut  (2507.28 1300.32), 7 cuts
TopVia1 vias      0.0466 VDD (7%)  0.7000 mA/cut  (447.18 1048.92), 9 cuts
TopVia2 vias      0.2591 VSS (5%)  5.0000 mA/cut  (2930.50 1232.94), 42 cuts
pad connections   1.038 VDD (13%)  8.000 mA/um    (2951.00 1133.00)-(2951.00 1145.50), 15.00 um wide
================  ===============  =============  ==================================================

Every item is within its limit (31 of 31 items passed). The worst is a
``VSS`` Metal1 rail in the east region, at 69% of half the limit; the
``VDD`` Metal1 rails reach 48%. Release 1.0 gave 58% at 1.25 times its
whole-run power (run 015), with the TopMetal1 straps twice as far apart.

At 1.25 times the peak window's power, on run 018's routed database with
release 1.0's grid, one item failed: the ``VSS`` Metal1 rail at (2652.44
1300.32), at 0.585 mA/um, 117% of half the limit (30 of 31 items passed;
the ``VDD`` rails reached 75%). Twelve ``sg13g2_buf_16`` of the window's
stage clock trees stand abutted in the two rows on either side of that
rail, from x = 2592 to 2665 um, since the eight stage trees have the same
sinks and put their upper buffers at the same places. The rail takes their
current to its via stack at x = 2656.98, and the current it carries grows
along the row, from 47 uA at x = 2604 to 206 uA at x = 2652 at the window's
power. In the solver's current file that growing current shows only on the
short rail segments at the cell boundaries; the rail's other segments there
show about 1 uA, and the listed segments balance at the boundary nodes only
with links that the file leaves out, which end at the cells' own rail pins.
Along a row of abutted cells the current thus runs through the pins and
passes the boundaries on the listed segments, which carry all of it, so the
check, which reads the largest segment, still finds it.

The Metal1 rails rise to the mesh only under the TopMetal1 straps, which
stood 75.6 um apart on each net, so a rail carried the current of up to
75.6 um of cells on both of its rows. The fix halves that span: the
TopMetal1 straps now stand 37.8 um apart on each net at half the width
(specification, section 11), so the stacks block as much of Metal2 to
Metal5 as before. Rebuilt on run 018's final database, with its cells and
wires unchanged, the grid gave 75% of half the limit on that ``VSS`` rail
and 50% on the ``VDD`` rails at 1.25 times the window. Run 022's table
above is that grid with the spares and the decap in the final database.

Metal2 has no item, since the rails reach Metal5 through via stacks, and the
Metal3 and Metal4 items lie in the pad ring outside the core and carry
almost no current in the solution.
The drop analysis solves neither ``IOVDD``/``IOVSS`` nor the pads' own
current, so the pad ring and the I/O supply pads are checked apart, as
section 4.1 describes.

4.1 Pad ring and I/O supply pads
--------------------------------

The signal pads draw from the ``IOVDD``/``IOVSS`` buses of the pad ring,
which the seven I/O supply pad pairs feed, and from its ``VDD``/``VSS``
buses, which the six core supply pads feed. Each bus is a set of bars on
Metal3 to TopMetal1, and on TopMetal2 for the I/O buses, that runs through
every pad, filler and corner cell of the abutted ring. The pad check
(``make check-io-current``) takes each signal pad's power from sign-off's
``power`` check, whose pad rows must add up to the report's pad power, and
scales it by 1.25. It takes the bar and pin widths from the pad cells' LEF
as placed in the database, and the limit of each metal as above.

A pad's current is its power over the supply voltage of the power corner,
the typical corner of the kit's I/O Liberty (1.2 V core, 3.3 V I/O, 25 C).
That Liberty charges a pad's internal power partly to ``iovdd`` and partly
to ``vdd``, and the power report gives only the sum, so each side is charged
with all of it. The I/O pair carries the pad's whole power at 3.3 V. The
core pair carries the whole power at 1.2 V, less the switching of an output
pad's ``pad`` pin, which drives the board load from ``iovdd``.

The currents are bounded as follows.

============================  ==================================================
Item                          Current and width
============================  ==================================================
Ring segment                  The ring is cut at every supply pad of the net.
                              Each segment carries the whole current of the
                              signal pads between its two supply pads, as if it
                              all came from one end, which bounds any split
                              between the ends.
Width of a segment            Checked in every cell along the segment, each
                              layer alone: the whole current over the merged
                              width of that layer's bars through the cell.
I/O supply pad connection     The current of both segments beside the pad, over
                              the overlap of its pin with its bond pad (70 um
                              on each of Metal2 to TopMetal2), each layer alone.
============================  ==================================================

An ``sg13g2_IOPadIOVdd`` cell cuts the two wide TopMetal2 bars of ``IOVSS``,
so only the 5 um bar counts there, and it sets the worst ``IOVSS`` width.
The check leaves out the following:

- the corner cells, whose LEF shows only the ends of their bars
- the cells' own vias, and the metal between a supply pad's pin and its
  bars, which the LEF covers with an obstruction
- the connections of the core supply pads, which also carry the core's
  current
- core current that may run along the ring's ``VDD``/``VSS`` buses between
  core supply pads, since every supply pad is taken as an ideal source at
  one potential
- bond wires and the package
- transients, since the limit is a DC one

The worst item of each bus and of each kind of pad connection is listed
below, at 1.25 times run 022's power over the peak window.

==============  ===================  ===========  ==================================================
Item            Run 022, x1.25       Half limit   Worst place, Run 022
==============  ===================  ===========  ==================================================
IOVDD ring      17.01 mA, 0.334      1.000 mA/um  ``iovdd_south_0`` to ``iovdd_south_1``, Metal3 51.00 um
                (33%)
IOVSS ring      17.01 mA, 3.402      8.000 mA/um  ``iovss_south_0`` to ``iovss_south_1``, TopMetal2 5.00 um
                (43%)                             in ``iovdd_south_1``
VDD ring        11.92 mA, 0.755      1.000 mA/um  ``vdd_west_0`` to ``vdd_south_0``, Metal4 15.80 um
                (75%)
VSS ring        11.92 mA, 0.755      1.000 mA/um  ``vss_west_0`` to ``vss_south_0``, Metal4 15.80 um
                (75%)
IOVDD pads      26.74 mA, 0.382      1.000 mA/um  ``iovdd_south_0``, Metal2 70.00 um
                (38%)
IOVSS pads      26.74 mA, 0.382      1.000 mA/um  ``iovss_south_0``, Metal2 70.00 um
                (38%)
==============  ===================  ===========  ==================================================

Every item is within its limit (49 of 49 items passed, 26 segments and 14
pad connections among them). The worst is the ``VDD``/``VSS`` segment
around the south-west corner, at 75% of half the limit, which holds
``vec_clk_out`` and 13 ``vec_out`` pads with their whole internal power
charged to the core side. The pads are named by their instance without the
``u_pad_`` prefix. The table is taken from the check's log
(``io_current/check_io_current.log`` in the own checks' folder), since
``scripts/power_figures.tcl`` does not write it. On release 1.0's
whole-run power (run 015) the same segment gave 46%.

5. Vector clock trunk
=====================

The ``vclk`` trunk, from the pad to the last branch above the leaf buffers
and clock gates, routes with the non-default rule ``clock_trunk``. Its width
and spacing on each layer of the final database of run 022 are listed
below, against the layer's minimum.

===========  =========  ================  =============  ==================  ===============
Rule         Layer      Minimum width um  Rule width um  Minimum spacing um  Rule spacing um
===========  =========  ================  =============  ==================  ===============
clock_trunk  Metal1     0.16              0.32           0.18                0.36
clock_trunk  Metal2     0.20              0.40           0.21                0.42
clock_trunk  Metal3     0.20              0.40           0.21                0.42
clock_trunk  Metal4     0.20              0.40           0.21                0.42
clock_trunk  Metal5     0.20              0.40           0.21                0.42
clock_trunk  TopMetal1  1.64              3.28           1.64                3.28
clock_trunk  TopMetal2  2.00              4.00           2.00                4.00
===========  =========  ================  =============  ==================  ===============

The trunk check (``make check-trunk``) follows the tree from the pad on the
routed database, and checks that every trunk net carries the rule and that
every routed segment is at least twice the minimum width. Segments at
default width within 5 um of a pin of their own net are the router's pin
tapers and are counted apart. Its results are listed below.

=======  ==========  ============  ===============  ====================  ==================
Run      Trunk nets  Without rule  Narrow segments  Pin tapers            Verdict
=======  ==========  ============  ===============  ====================  ==================
Run 022  451         0             0 of 4831        1178, up to 3.460 um  5 passed, 0 failed
=======  ==========  ============  ===============  ====================  ==================

Release 1.0 had 490 trunk nets and 0 of 5318 segments narrow (run 015).

6. Figures of a new run
=======================

The tables of sections 2 to 5 are written by ``scripts/power_figures.tcl``
from a sign-off run's folder and the folder of the own checks on its
database (``check-current`` and ``check-trunk``), each folder named
``runNNN`` (a link to the folder serves). The command below wrote them for
run 022, in its checkout after ``make signoff``, with ``build/pf/run022``
a link to ``build/signoff/zydeco_psq`` and ``build/pfo/run022`` a link to
``build/own``; with several runs given, each run gets a column, and the
trunk rule table is taken from the last run given.

::

    make power-figures OWN=build/pfout \
        POWER_RUNS="build/pf/run022:build/pfo/run022" \
        POWER_FILE=build/pfout/power_figures.rst

The script stops on a missing or unreadable input, on power groups that do
not add up to the total, and on a log without its verdict line.
