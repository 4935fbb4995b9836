.. ============================================================================
.. 029_clock_balance_slew.rst  Clock balance and scan-enable slew
.. ============================================================================

=================================================
Run 029: clock balance and scan-enable slew
=================================================

1. What was run
===============

Two of run 028's three misses, each judged at the stage that shows it, at
14 threads in a build folder of its own that started from run 028's
synthesized netlist:

- ``make cts`` with commit 33bd787's clock balance (the tree stage), and
  check-clock on its database with placement parasitics, beside the same
  check on run 028's tree database;
- ``repair_design`` with and without test_mode's case analysis, by hand,
  on run 028's final database with its slow-corner parasitics;
- ``make route`` of commit 33bd787, which reran every stage from the
  floorplan, since ``flow/common.tcl`` changed.

2. vclk insertion delay
=======================

On run 028's tree database the forwarded clock's gate lay 3.918 ns from
the pad by the timer's estimate: behind its leaf buffer (2.084 ns) came
three branch delays (sg13g2_buf_16) of the balance and eleven single
delays (sg13g2_buf_2). The gate has no sink below it, so the balance
judged its branch by the flip-flops on it and, delaying the branch, took
the gate along; the output balance then raised every output register to
within 0.15 ns of the gate, and they became the latest sinks of the tree.

Change (``flow/clock_balance.tcl``): a branch delay takes only the loads
with sinks below them, and the output balance's mark is the latest
register, not the gate.

check-clock at the tree stage, placement parasitics:

==========================================  ==============  ==============
Item                                        Run 028         Commit 33bd787
==========================================  ==============  ==============
insertion delay, slow (at most 3.5 ns)      3.668 ns, FAIL  3.421 ns
skew, slow (at most 0.6 ns)                 0.503 ns        0.396 ns
O registers to the gate, slow (0.3 ns)      0.160 ns        0.137 ns
gate's clock pin, slow                      3.732 ns        3.408 ns
insertion delay, fast                       2.040 ns        1.991 ns
skew, fast                                  0.431 ns        0.445 ns
==========================================  ==============  ==============

The tree stage's own report: setup +0.204 ns (run 028: +0.178 ns), hold
+0.040 ns at the fast corner (+0.041 ns). The output balance still raises
its mark within a round, from 3.295 to 3.542 ns in the first pass, by
more than one step of buffer delay; this is not understood yet, and the
second pass ends at 3.421 ns.

3. Scan-enable slew
===================

On run 028's final database, with its slow-corner parasitics, the driver
of the 9 pins, ``fanout14351`` (sg13g2_buf_1), reads a constant 0 under
func's case analysis of test_mode. ``repair_design`` as the flow runs it
found 3 slew violations, left this net and kept the pins at 2.550 ns.
With test_mode's case analysis lifted it found 6, buffered the net, and
the worst pin read 0.073 ns on estimated parasitics. Change
(``flow/common.tcl``, used by ``flow/route.tcl`` and ``flow/eco.tcl``):
the flow's slew, capacitance and fanout repair runs so, and puts test_mode
back to 0.

4. Antenna net
==============

Not changed. In run 028's final database the net
``clknet_6_12_0_u_core.g_bank[0].u_ram.clk_regs`` carries the trunk rule
and four antenna diodes, the nearest 22 um from the flip-flop whose clock
pin breaks the rule on Metal2; the repair's diodes were legalized away
from that pin. The cause of the last miss is open.

5. Route stage
==============

``make route`` of commit 33bd787 (every stage from the floorplan, the same
tree stage as in section 2) ended with 0 detailed-routing violations.
Before the ECO rounds, whose clock balance works on extracted parasitics,
the route stage's figures are, beside run 028's:

==========================================  ==============  ==============
Item, route stage                           Run 028         Commit 33bd787
==========================================  ==============  ==============
setup after global-routing repair           +0.294 ns       +0.078 ns
setup, extracted, slow                      -0.832 ns       -1.006 ns
hold, extracted, fast                       -0.093 ns       -0.056 ns
TNS, extracted, slow                        -2.537 ns       -5.005 ns
nets over the antenna rule                  2               1
non-pad pins over a slew limit, slow        23              10
insertion delay, slow (check-clock)         3.561 ns, FAIL  3.494 ns
skew, slow (check-clock)                    1.287 ns, FAIL  1.263 ns, FAIL
O registers to the gate, slow               0.605 ns, FAIL  0.472 ns, FAIL
==========================================  ==============  ==============

At this stage skew and the output-register spread fail in both, as in
every earlier run: the ECO rounds balance the clocks on extracted
parasitics, and in run 028 they took the insertion delay from 3.561 to
3.783 ns. Whether commit 33bd787 keeps it within 3.5 ns after them is
not known; no ECO round of it was run.

6. Open
=======

- A full flow of commit 33bd787 to a GDS and sign-off, then the release
  run, with new spare table and digests.
- The antenna net (section 4).
- The output balance's rise within a round (section 2).
