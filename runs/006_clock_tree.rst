.. ============================================================================
.. 006_clock_tree.rst  Vector clock tree, skew and insertion delay
.. ============================================================================

=====================================
Run 006: vector clock tree and skew
=====================================

1. What was run
===============

The first clock tree was built on the placement of commit 6cc656e with the
tree builder's defaults for this kit (buffers every 100 um, clusters of
eight within 60 um), routed, and measured with ``make check-clock`` at the
slow and fast corners, first on placement parasitics and then on extracted
ones. The causes found there were fixed in flow/cts.tcl and the flow was run
again from the same placement. All runs used seven threads.

2. Diagnosis
============

The first tree missed both targets, and routing made it worse:

===================================  ===============  ===============
Figure, slow corner                  placement        routed
===================================  ===============  ===============
``vclk`` skew                        1.160 ns         1.994 ns
insertion delay, pad to sink         3.836 ns         3.961 ns
O registers to forwarded gate        0.317 ns         0.447 ns
===================================  ===============  ===============

Three causes showed in the clock paths. The ungated trunk ran through 17
levels of ``sg13g2_buf_16``, most with a fanout of one, because the builder
put a buffer every 100 um along its branches; each level costs about
0.12 ns. The 77 clock gates hang at leaf level of a second tree, and each
adds its own delay and a subtree of up to three levels, so gated flip-flops
came 0.4 to 1.0 ns after ungated ones. The old balance step brought the
gates only to the median and clocked the SRAMs early on purpose, which the
skew target, taken over registers and macro clock pins, does not allow.

The gate stage was the largest error of the placement estimate. In the
routed database one window entry's gate drove a net of 245 fF, about 700 um
of Metal2 and Metal3 beside three other long nets:

::

    *D_NET *17654 0.244806                 (g_entry[19].entry_clk)
    *I *48348:GCLK O *D sg13g2_slgcp_1
    11 *17654:14 *17930:14 0.0445223
    17 *17654:22 *17746:20 0.0366656
    18 *17654:22 *17976:26 0.0437

The gate took 1.31 ns on it where the placement estimate gave 0.35 ns.

3. Fix
======

Buffers now go every 300 um, which took the latest sink from 3.84 to
3.02 ns before any balancing. The first buffer below each clock gate moves
next to its gate, so that the weak gate drives a short net and a
``sg13g2_buf_16`` drives the long one. A balance step then walks each tree
from its pad and, wherever every sink below a net arrives more than 0.40 ns
before the latest sink and stays within it when delayed, inserts a buffer
of the driver's size at that net. SRAMs are treated like any other sink.
Legalization moves the new buffers, so balance and legalization alternate
until the spread holds. The O registers and the forwarded clock's gate are
then brought within 0.15 ns of each other by one buffer per clock pin.

4. Result
=========

The figures after the fix are in the table of run 007, which measured them
on the routed and extracted database.
