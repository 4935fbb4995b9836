.. ============================================================================
.. 002_trial_placement.rst  Trial netlist placed at 90 MHz
.. ============================================================================

=================================
Run 002: trial netlist placement
=================================

1. What was run
===============

``make place image NUM_CORES=8`` at commit 5e60a46: synthesis
(``flow/config.mk``), floorplan, scan replacement, power grid, timing-driven
global placement with scan stitching, repair and detailed placement, all in
the project's own stages, with ``constraints/func.sdc`` at the slow corner.
The run took 4 min 55 s. Not run here: clock tree, routing, hold at the fast
corner, sign-off timing with extracted parasitics.

2. Result
=========

Synthesis gave 19,401 cells: 98 pads, 8 SRAMs, 1,630 ABC buffers, 2 ties and
17,663 logic cells at ``WINDOW_ENTRIES`` = 48. The placed figures, from
``reports/place.rpt``, are below.

============================  ============
Figure                        Value
============================  ============
L-shaped core area            5,549,945 um2
standard-cell area            495,037 um2
SRAM area                     2,318,508 um2
utilization over the L        50.7%
worst setup slack             +0.346 ns
total negative slack          0.000 ns
cells (all)                   25,637
flip-flops, all scan          5,063
clock gates                   77
buffers                       3,551
tie cells                     4,412
============================  ============

The worst path is an output register to its pad, against the forwarded
clock, with ideal clocks:

::

    u_core.u_vector_pipe.vec_out[22]$_DFF_PN1_/Q (sg13g2_sdfrbpq_1)   0.848   0.848 v
    _22602_/Y (sg13g2_inv_1)                                           0.704   1.552 ^
    g_vec_out[22].u_pad/pad (sg13g2_IOPadOut16mA)                     3.883   5.435 ^
    clock uncertainty -0.330, output external delay -5.000          required 5.781
    slack (MET)                                                               0.346

The placed setup slack meets the trial placement's bar of no worse than -0.56 ns
(5% of the period). The next-address decision, which the plan named as the
hardest path, had about 7 ns to spare after synthesis (about 2.3 ns of logic
from the C register to the bank address pins).

3. Notes and what is open
=========================

- The O register of ``vec_out[22]`` drives 0.154 pF, so it is not beside its
  pad as the floorplan plan asks; the output registers need placement
  guidance before the clock tree, when the forwarded-clock skew counts.
- Every scan flip-flop without a reset ties its reset pin to its own tie
  cell: 4,412 ties, 17% of the cells. Sharing them would save area.
- The output pads' Liberty slew limit (1.2 ns) lies below the board loads
  (5 and 10 pF), which sign-off holds by its pad-pin rule instead.
- Before repair, global placement read -3.09 ns on unbuffered nets; repair
  recovered all of it.
- The picture is ``doc/images/placed.png``, drawn by ``make image``.
