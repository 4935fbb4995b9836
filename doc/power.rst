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
core rail, the current density of the core grid at 1.25 times the workload,
and the routed width and spacing of the ``vclk`` trunk. Every figure names
the run that produced it. Run 015 is ``make signoff`` from a clean checkout
of commit b5b4a0d, the release run, whose final database the hand-off views
come from; it is described in its run record. The figures of the earlier
runs 007 and 008 are in their records. The power and drop tables come from
run 015's sign-off, the current density and trunk tables from the own
checks on its final database. The tables were first written from a run of
sign-off's ``power`` and ``ir`` checks alone on the same database
(``run015p``), before the full sign-off ended; written again from the full
sign-off, they are the same.

The figures are estimates. Power is computed at the typical corner alone,
and the SRAMs' share comes from the typical view of their Liberty, whose
internal power is one scalar per pin. The drop and current density rest on
that power.

2. Peak-load workload and power
===============================

The peak load is the bench run ``test=workload``: alternating expect codes
on every channel with timing sets 5 and 10, two match loops of 50 vectors
that branch in turn, a fail logged in every cycle (wrap mode, match-loop
results logged), and a host load of 160 words into bank 1 while the pattern
runs, at a round trip equal to the window size. Sign-off's ``power`` check
takes the switching activity of the whole run (113.0 us) in mode ``func`` at
the typical corner (1.20 V, 25 C), with the extracted parasitics of the
final database. The activity comes from a simulation
without cell delays, so glitch power is left out. The pattern runs for about
55% of that time (``stat_run`` high in run 008, the same bench run), and
the power is the average over the whole run.

The power by group is listed below, in mW and as a share of the total. In
run 015, as in run 008, the 49 output pads take 76.72 mW of the pads' share (70.15 mW on
``vec_out``), 58.49 mW of it the switching of their board loads.

=========  =============
Group, mW  Run 015
=========  =============
clock      18.86 (15.0%)
registers  9.22 (7.4%)
logic      3.52 (2.8%)
SRAM       16.99 (13.6%)
pads       76.79 (61.2%)
total      125.38
internal   58.19
switching  67.16
leakage    0.02
=========  =============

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
Rail  Run 015, workload  Run 015, x1.25
====  =================  ================
VDD   2.04 mV (0.170%)   2.55 mV (0.213%)
VSS   2.60 mV (0.217%)   3.25 mV (0.271%)
====  =================  ================

The worst drop is 0.21% on ``VDD`` and 0.27% on ``VSS`` at 1.25 times the
workload, within the 2%.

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
Item              Run 015          Half limit     Worst place, Run 015
================  ===============  =============  ==================================================
Metal1 straps     0.291 VSS (58%)  0.500 mA/um    (2567.48 1300.32)-(2567.74 1300.32), 0.44 um wide
Metal3 straps     0.000 VDD (0%)   1.000 mA/um    (2931.00 1620.00)-(2931.00 1648.00), 18.00 um wide
Metal4 straps     0.000 VDD (0%)   1.000 mA/um    (2952.10 1620.00)-(2952.10 1648.00), 15.80 um wide
Metal5 straps     0.085 VDD (8%)   1.000 mA/um    (2770.80 1335.62)-(2775.36 1334.42), 3.00 um wide
TopMetal1 straps  0.592 VSS (8%)   7.500 mA/um    (2028.44 318.00)-(2028.44 342.72), 12.12 um wide
TopMetal2 straps  0.772 VDD (10%)  8.000 mA/um    (2951.00 1133.00)-(2951.00 1145.50), 15.00 um wide
Via1 vias         0.0100 VSS (5%)  0.2000 mA/cut  (2430.18 1300.32), 14 cuts
Via2 vias         0.0100 VSS (5%)  0.2000 mA/cut  (2430.18 1300.32), 14 cuts
Via3 vias         0.0100 VSS (5%)  0.2000 mA/cut  (2430.18 1300.32), 14 cuts
Via4 vias         0.0100 VSS (5%)  0.2000 mA/cut  (2430.18 1300.32), 14 cuts
TopVia1 vias      0.0256 VDD (4%)  0.7000 mA/cut  (2770.38 1335.62), 18 cuts
TopVia2 vias      0.1956 VSS (4%)  5.0000 mA/cut  (2930.50 1232.94), 42 cuts
pad connections   0.772 VDD (10%)  8.000 mA/um    (2951.00 1133.00)-(2951.00 1145.50), 15.00 um wide
================  ===============  =============  ==================================================

Every item is within its limit (31 of 31 items passed). The worst is a
``VSS`` Metal1 rail in the east region, at 58% of half the limit (86% in
runs 007 and 008).
Metal2 has no item, since the rails reach Metal5 through via stacks, and the
Metal3 and Metal4 items lie in the pad ring outside the core and carry
almost no current in the solution.
The ``IOVDD``/``IOVSS`` straps and pad connections are not checked, since
the drop analysis does not solve them.

5. Vector clock trunk
=====================

The ``vclk`` trunk, from the pad to the last branch above the leaf buffers
and clock gates, routes with the non-default rule ``clock_trunk``. Its width
and spacing on each layer of the routed database of run 015 are listed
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
Run 015  490         0             0 of 5318        1310, up to 3.460 um  5 passed, 0 failed
=======  ==========  ============  ===============  ====================  ==================

6. Figures of a new run
=======================

The tables of sections 2 to 5 are written by ``scripts/power_figures.tcl``
from a sign-off run's folder and the folder of the own checks on its
database (``check-current`` and ``check-trunk``), each folder named
``runNNN`` (a link to the folder serves). The command below wrote them for
run 015 into ``build/own_early/power_figures.rst``; with several runs given, each run
gets a column, and the trunk rule table is taken from the last run given.

::

    make power-figures OWN=build/own_early \
        POWER_RUNS="build/signoff/run015:build/own/run015" \
        POWER_FILE=build/own_early/power_figures.rst

The script stops on a missing or unreadable input, on power groups that do
not add up to the total, and on a log without its verdict line.
