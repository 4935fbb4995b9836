.. ============================================================================
.. 007_first_full_pass.rst  First GDS and the first full sign-off run
.. ============================================================================

===========================================
Run 007: first GDS and full sign-off
===========================================

1. What was run
===============

The flow of commit ecc6d19 from synthesis to GDS, seven threads, with one
difference: the routed ECO stage did not exist yet, so the final stage read
the routed database directly. The clock tree stage was the one of run 006
(gate buffers moved, balance on placement parasitics). Then ``signoff run
signoff/zydeco_psq.toml -j 7`` on that database and GDS, every check and
every mode, and the own checks ``check-floorplan``, ``check-clock``,
``check-trunk``, ``check-current`` and ``sim-scan`` on the final database.

2. Flow figures
===============

Global routing ended with no overflow (9.8% of the Metal2 to Metal5
capacity). After repair on global routing parasitics the slow corner showed
+0.290 ns of setup slack. Detailed routing reached no violation in the
fourth pass, and the antenna rounds left none. The extracted database then
read quite differently:

::

    Detailed routing, extracted: worst setup slack -0.740 ns, TNS -1.309 ns,
    worst hold slack -0.066 ns

3. Sign-off verdict
===================

The run ended in ``SIGNOFF FAIL`` after 2 h 16 min: 23 checks passed, and
routing, DRC, LVS, slack, clocks, electrical and record failed. The table
lists the failing items. Among the passed checks are bench and gatesim on
both netlists (memory BIST on all eight macros included), equivalence, rtl,
crossings, coverage, mutants (27 of 30, 20 of 20), the power grid,
placement, antennas, power on the peak-load workload (121.91 mW) and static
drop.

===========  ===============================================================
Check        Failing items
===========  ===============================================================
slack        setup -1.564 ns at the slow corner in every mode, 27 endpoints
             (``c_addr[11]`` to ``c_addr[12]`` in the sequencer); hold
             -0.069 ns at the fast corner, 8 endpoints
electrical   94 slew and 59 capacitance misses at the slow corner, worst a
             gate driving 500 fF; fanout 16 on 8 clock buffers under the
             compare unit's clock gates
clocks       clock-pin slew at the typical corner 260 ps against 150 ps,
             57 of 5,064 pins, on long leaf nets of ``sg13g2_buf_16``
routing      VDD to VSS short on TopMetal1 at (1333.98, 2894.52) um;
             72 signal ports above Metal5, which are the bond pads
lvs          the same supply short
drc          TV2.b 359 and TV2.a 104 at the pad straps' TopVia2 arrays;
             Slt.c 9 on TopMetal2 and 3 on TopMetal1; TM2.b 1; metal fill
             density under 25% in 15 windows of 800 um; Activ density
             under 35% over the die
record       runs/signoff.csv has no row yet
===========  ===============================================================

4. Diagnosis
============

The setup misses sit on a few nets that weak gates drive across the east
region. Extraction gave one 500 fF (``_16203_``), where global routing had
estimated about a third of that, and the gate's output slew reached 4.6 ns.
Repair at global routing cannot see this, so the repair has to run on the
extracted database. The hold misses are 0.03 to 0.07 ns, the same kind of
error in the other direction.

The short is the pad connection of the north VSS pad. Its TopMetal1 strap
crosses the gap between the two ring rails where a VDD mesh stripe runs on
to the outer rail. The south VSS pad has the same overlap, which the check
reported as one short.

The bond pads are the chip's ports, and the kit draws them on TopMetal2
alone. No routed signal wire lies above Metal5; the floorplan check reads
every wire and finds none.

5. Own checks
=============

The table gives the own checks on the final database of this run.

=======================================  =================  =================
Check                                    slow corner        fast corner
=======================================  =================  =================
``vclk`` skew, target 0.6 ns             0.887 ns (fail)    0.440 ns
insertion delay, target 3.5 ns           2.554 ns           1.296 ns
O registers to forwarded gate, 0.3 ns    0.486 ns (fail)    0.277 ns
=======================================  =================  =================

The trunk check passed (326 trunk nets, all on the rule, 0 of 4,130
segments narrow), as did current density at 1.25 times the workload
(worst 61% of half the DC limit, a VDD Metal1 rail), the floorplan check
(60 of 60, utilization 52.6%) and the scan shift simulation of all eleven
chains.

The earliest sink was the SRAM of bank 0, clocked at 1.67 ns: placement
parasitics had put its long trunk branch 0.5 ns late, and the balance took
that at its word. Run 008 balances on extracted arrivals.
