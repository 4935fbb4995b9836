.. ============================================================================
.. 028_base_layers_2.rst  First full flow of release 1.3
.. ============================================================================

=======================================
Run 028: first full flow of release 1.3
=======================================

1. What was run
===============

``make signoff NUM_CORES=14`` in the project's folder at commit eade805,
with the build folder holding the synthesized, placed and clock tree
databases of the same sources from run 027, which the content stamps kept.
It started at 05:44. The flow is the release 1.2 flow with the two changes
of run 027: the trunk rule goes on after global routing, and global routing
holds back 50% of Metal2 and 40% of Metal3. This is not a release run: it
is no clean checkout, and the spare table and the instance and GDS layer
digests that its sign-off compares with were committed from release 1.1.

2. Flow figures
===============

Each stage's report, at the slow corner for setup and the fast corner for
hold, ``func``, is listed below.

====================  ========  ========  ==========================================
Stage                 Setup ns  Hold ns   Note
====================  ========  ========  ==========================================
clock trees           +0.178    +0.041    placement parasitics
global routing        -1.802    -3.963    both corners loaded; 12 extra passes,
                                          1 min 23 s, 565 trunk nets on the rule
                                          after it
after its repair      +0.294    +0.024    global routing parasitics, both corners
detailed routing      -0.832    -0.093    extracted; 0 violations after 6 passes
first ECO round       -0.334    -0.038
second ECO round      +0.155    +0.012
third ECO round       +0.168    +0.030    decap placed before its reroute
final                 +0.168    +0.030    extracted at each corner, as sign-off
====================  ========  ========  ==========================================

On the detailed-routed database (before antenna repair), check-trunk
passed 5 of 5: 565 trunk nets above 299 leaf nets and 75 clock gates, the
rule on every one, 0 of 4,875 segments narrow, and 1,329 pin tapers at the
default width, up to 3.36 um long and 3.46 um from a pin. The case
``trunk_sink_narrow`` made it fail there, 22 of 4,875 segments narrow on
``clknet_6_38_0``. check-bank-write passed 15 of 15 (75 address and data
registers of each bank with no live clear or set).

3. Sign-off and own checks
==========================

The third ECO round ended at 12:06 of the next session (the flow's make was
started again in the same folder, and the content stamps kept every stage
up to the second round), the GDS at 12:36, sign-off at 14:15 and the own
checks at 14:29. Sign-off ended::

    SIGNOFF FAIL zydeco_psq (not signed off): 27 passed; failed: antenna,
    electrical, rebuilt; open: routing; not applicable: frozen, levels, record

- ``slack`` 60 of 60: setup +0.168 ns, hold +0.030 ns, equal to the
  flow's final report.
- ``rebuilt`` 0 of 3: the spare table and the instance and GDS layer
  digests that sign-off compared with were release 1.1's, as said in
  section 1. This run's own ones are committed after it (commit 0f3d5c4).
- ``antenna`` failed: one net, ``clknet_6_12_0_u_core.g_bank[0].u_ram.clk_regs``,
  on Metal2 at the clock pin of ``u_core.u_vector_pipe.p_mask[5]``,
  ratio 229.40 against 200. The flow's own report of the third round
  (``eco3_antennas.rpt``) shows the same net: the route stage's two rounds
  of antenna repair went from 5 nets to 1 and left it. The net drives a
  flip-flop and tree buffers, so under release 1.3's trunk definition it
  carries the wide rule, and its wide Metal2 doubles the antenna area of a
  wire to a single gate. This cause is read from the report and was not
  tested.
- ``electrical`` 25 of 28: in each mode at the slow corner 9 scan-enable
  pins are over the Liberty limit of 2.507 ns, worst
  ``u_core.u_compare.g_counter[1].u_gate.u_cell/SCE`` at 2.55 ns. Their
  net is driven by the fanout buffer ``fanout14351`` (sg13g2_buf_1, 8
  loads). The flow's reports show the miss from detailed routing on
  (2.62 ns), -0.01 ns after the second round and -0.04 ns after the
  third, whose reroute with the decap lengthened the net after the round's
  repair had run on the second round's parasitics.
- ``routing`` open on the bond-pad row alone (the ``tool:`` row); ``drc``
  3 of 3 and ``lvs`` 26 of 26; ``bench`` 17 of 17, ``coverage``,
  ``mutants`` (survivors 13 and 16), ``gatesim`` 24 of 24, ``equiv``,
  ``ir`` and ``power`` (206.13 mW) passed.

Own checks: 11 of 12 passed. check-trunk passed 5 of 5 on the final
database (923 trunk nets above 302 leaf nets and 75 clock gates, 0 of
7,015 segments narrow), check-bank-write 15 of 15, check-floorplan,
sim-scan, check-current, check-io-current and check-own-cases passed.
check-clock failed one item: ``vclk`` insertion delay 3.783 ns at the slow
corner against 3.5 ns, at ``u_core.u_window.g_entry[31].stored_context[5]``,
with the forwarded clock's gate at 3.785 ns (skew 0.413 ns slow and 0.299
ns fast, and the fast corner's insertion of 1.807 ns, passed). Release
1.1's run 022 had 3.272 ns. The tree stage already gave 3.668 ns with
placement parasitics, where release 1.1's sources gave 3.335 ns. On the
tree stage's database the gate's clock pin lies 3.918 ns from the pad,
behind the leaf buffer at 2.084 ns, three branch delays (sg13g2_buf_16)
and eleven single delays (sg13g2_buf_2) of the balance; release 1.1's
sources gave 2.163 ns at the leaf and nine single delays. The balance
brings every branch to the latest sink and the output registers to the
latest of them with the gate, so the gate's branch, balanced first, sets
the insertion of the whole tree. The cause of the later leaf and of the
three branch delays is not yet found.

4. Clean checkout of the same sources
=====================================

``make signoff NUM_CORES=14`` was started at 14:10 on a clean clone of
commit 0f3d5c4 (the sources of this run with its spare table and digests),
with an empty build folder, and stopped at 14:24 in global routing, once
this run's sign-off had failed: the same layout could not pass. Its tree
stage's databases (``6_0_tree.odb``, ``6_1_cts.odb``, ``6_cts.odb``) are
byte for byte those of this run, so the flow repeats at 14 threads.

5. Open
=======

Release 1.3's layout is not signed off. Before its release run the flow
must close the antenna net, the scan-enable slew and the ``vclk`` insertion
delay, each judged at the stage that shows it: the insertion at the tree
stage, the antenna and slew on the routed database of the last ECO round.
