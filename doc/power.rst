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
the run that produced it. Runs 007 and 008 are described in the run records;
run 008 is the routed ECO database, which the hand-off views come from.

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
55% of that time (``stat_run`` high in run 008), and the power is the
average over the whole run.

The power by group is listed below, in mW and as a share of the total. In
run 008 the 49 output pads take 76.72 mW of the pads' share (70.15 mW on
``vec_out``), 58.49 mW of it the switching of their board loads.

=========  =============  =============
Group, mW  Run 007        Run 008
=========  =============  =============
clock      16.04 (13.2%)  17.68 (14.3%)
registers  9.38 (7.7%)    9.37 (7.6%)
logic      2.71 (2.2%)    2.78 (2.3%)
SRAM       16.99 (13.9%)  16.99 (13.7%)
pads       76.80 (63.0%)  76.80 (62.1%)
total      121.91         123.63
internal   55.10          56.47
switching  66.79          67.14
leakage    0.02           0.02
=========  =============  =============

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

====  =================  ================  =================  ================
Rail  Run 007, workload  Run 007, x1.25    Run 008, workload  Run 008, x1.25
====  =================  ================  =================  ================
VDD   2.32 mV (0.194%)   2.90 mV (0.242%)  2.37 mV (0.198%)   2.96 mV (0.247%)
VSS   2.70 mV (0.225%)   3.38 mV (0.281%)  2.71 mV (0.226%)   3.39 mV (0.283%)
====  =================  ================  =================  ================

The worst points of run 008 are two leaf clock buffers in the east region
(``clkbuf_leaf_139`` on ``VDD`` and ``clkbuf_leaf_138`` on ``VSS``), near
(2350, 1298) um.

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

================  ===============  ===============  =============  ==================================================
Item              Run 007          Run 008          Half limit     Worst place, Run 008
================  ===============  ===============  =============  ==================================================
Metal1 straps     0.430 VSS (86%)  0.431 VSS (86%)  0.500 mA/um    (2642.84 1300.32)-(2643.10 1300.32), 0.44 um wide
Metal3 straps     0.000 VDD (0%)   0.000 VDD (0%)   1.000 mA/um    (2931.00 1620.00)-(2931.00 1648.00), 18.00 um wide
Metal4 straps     0.000 VDD (0%)   0.000 VDD (0%)   1.000 mA/um    (2952.10 1620.00)-(2952.10 1648.00), 15.80 um wide
Metal5 straps     0.128 VDD (13%)  0.133 VDD (13%)  1.000 mA/um    (2900.36 1115.10)-(2902.59 1115.10), 0.62 um wide
TopMetal1 straps  0.340 VSS (5%)   0.351 VSS (5%)   7.500 mA/um    (2052.18 367.44)-(2052.18 389.34), 6.00 um wide
TopMetal2 straps  0.288 VSS (4%)   0.296 VSS (4%)   8.000 mA/um    (2805.08 1220.94)-(2815.08 1220.94), 12.00 um wide
Via1 vias         0.0182 VSS (9%)  0.0178 VSS (9%)  0.2000 mA/cut  (2354.58 1300.32), 14 cuts
Via2 vias         0.0182 VSS (9%)  0.0178 VSS (9%)  0.2000 mA/cut  (2354.58 1300.32), 14 cuts
Via3 vias         0.0182 VSS (9%)  0.0178 VSS (9%)  0.2000 mA/cut  (2354.58 1300.32), 14 cuts
Via4 vias         0.0182 VSS (9%)  0.0178 VSS (9%)  0.2000 mA/cut  (2354.58 1300.32), 14 cuts
TopVia1 vias      0.0503 VDD (7%)  0.0515 VDD (7%)  0.7000 mA/cut  (2770.38 1335.62), 6 cuts
TopVia2 vias      0.0955 VSS (2%)  0.0982 VSS (2%)  5.0000 mA/cut  (2808.18 1220.94), 9 cuts
pad connections   0.253 VSS (3%)   0.261 VSS (3%)   7.500 mA/um    (2930.50 1240.00)-(2930.50 1247.50), 18.00 um wide
================  ===============  ===============  =============  ==================================================

Every item is within its limit in both runs (31 of 31 items passed). The
worst is a ``VSS`` Metal1 rail in the east region, at 86% of half the limit.
Metal2 has no item, since the rails reach Metal5 through via stacks, and the
Metal3 and Metal4 items lie in the pad ring outside the core and carry
almost no current in the solution.
The ``IOVDD``/``IOVSS`` straps and pad connections are not checked, since
the drop analysis does not solve them.

5. Vector clock trunk
=====================

The ``vclk`` trunk, from the pad to the last branch above the leaf buffers
and clock gates, routes with the non-default rule ``clock_trunk``. Its width
and spacing on each layer of the routed database of run 008 are listed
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
Run 007  326         0             0 of 4130        1029, up to 3.450 um  5 passed, 0 failed
Run 008  488         0             0 of 5383        1409, up to 3.450 um  5 passed, 0 failed
=======  ==========  ============  ===============  ====================  ==================

6. Figures of a new run
=======================

The tables of sections 2 to 5 are written by ``scripts/power_figures.tcl``
from a sign-off run's folder and the folder of the own checks on its
database (``check-current`` and ``check-trunk``). The command below writes
them for runs 007 and 008 into ``build/own/power_figures.rst``; the trunk
rule table is taken from the last run given.

::

    make power-figures \
        POWER_RUNS="build/signoff/run007:build/own/run007 build/signoff/run008:build/own/run008"

The script stops on a missing or unreadable input, on power groups that do
not add up to the total, and on a log without its verdict line.
