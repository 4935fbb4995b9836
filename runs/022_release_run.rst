.. ============================================================================
.. 022_release_run.rst  Release 1.1: make signoff from a clean checkout
.. ============================================================================

==========================================================
Run 022: release 1.1, make signoff from a clean checkout
==========================================================

1. What was run
===============

Run 022 is the release run of release 1.1: ``make signoff NUM_CORES=14``
from a clean checkout of commit b302958, with ``build/`` a link to an empty
folder, in one command::

    git clone REPOSITORY rel11b && cd rel11b
    git checkout b302958
    ln -s BUILD_FOLDER build
    make signoff NUM_CORES=14

``REPOSITORY`` is the project's repository and ``BUILD_FOLDER`` an empty
folder outside the checkout; every other path is relative to the checkout.
It was started on 2026-12-22 at 20:24:35 on a machine of 15 cores and
47 GB, not the one of runs 019 to 021, with
OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8 and signoff 1.6d
(``base_layers_tools.txt``), alone until its GDS was written. Beside its
sign-off ran:

- in the same checkout, ``make handoff NUM_CORES=2`` and ``make
  image-final NUM_CORES=2``, which ``make signoff`` then found current,
  and ``make decap-report``;
- ``signoff run --only lock`` in the project's folder at the same limits
  (``lock022``), since a clone outside it finds no lock to compare.

2. The flow
===========

The stages, from the times of their databases:

============================================  ========
Stage                                         Time
============================================  ========
synthesis to the placed database              3 min
clock trees and their hold repair             2 min
routing with antenna repair, extraction       27 min
ECO round 1 (529 leaves moved)                19 min
ECO round 2 (141 leaves moved)                18 min
ECO round 3 (repair, stray sink, decap)       29 min
final stage and extraction                    3 min
GDS, seal ring, front fill, kit fill          13 min
flow in all, to the GDS                       1 h 53 min
============================================  ========

The base-layer list that ``make signoff`` built from the final database
has the committed digest (``sha256 9428463b...be0e``, 238,957 instances),
and the spare table is the committed one, so the flow repeated run 021's
base layers at 14 threads on another machine. The ECO rounds, one corner a
session:

==============  ===============  ===============  =================================
Stage           Setup, slow      Hold, fast       ECO
==============  ===============  ===============  =================================
route           -0.456 ns        -0.290 ns        --
first round     -0.196 ns        -0.109 ns        529 leaf buffers, 268 dummy loads
                                                  and diodes, 8 SRAM outputs
                                                  buffered, 1069 cells
second round    +0.131 ns        +0.022 ns        141 leaf buffers, 73 dummy loads
                                                  and diodes, 2 SRAM outputs,
                                                  311 cells
third round     +0.281 ns        +0.047 ns        one stray clock sink moved to a
                                                  leaf net, repair 43 cells, hold
                                                  25 cells; decap 136,846 cells
==============  ===============  ===============  =================================

The third round's log::

    Stray sink: u_core.u_window.write_index\[1\]$_DFFE_PN0P_/CLK from clock_eco_net_21
        to clknet_leaf_73_u_core.g_bank\[0\].u_ram.clk_regs, 35.6 um from its buffer
    Decap: 136846 cells placed, 45595 left out of the reserve windows

The final stage's report (``reports/final_slow.rpt``, ``final_fast.rpt``)::

    Worst setup slack                            0.281 ns   (slow)
    Worst hold slack                             0.118 ns   (slow)
    Worst hold slack                             0.047 ns   (fast)
    O registers and gate, spread                 0.073 ns   (fast)
    vclk sinks, spread                           0.348 ns   (fast, 4476 sinks)

3. Sign-off
===========

``signoff run --record`` ran from 22:17 to 23:13 (56 min) and ended
SIGNOFF OPEN::

    N/A   frozen, levels, record   (nothing to judge; figures written)
    N/A   lock         (no lock found beside the clone, nothing compared)
    PASS  rebuilt      2 of 2 items passed (spare table and base-layer digest)
    PASS  design, size, structure, bench, placement, equiv, crossings,
          antenna, parasitics, electrical (28 of 28), slack (60 of 60),
          corners, coverage, gatesim (22 of 22), grid, constrained, sdc,
          exceptions, macros, power, mutants, ir, rtl, goals, faults
    PASS  clocks       33 of 33 items passed, 140 s
    OPEN  routing      5 of 6 items passed, 1195 s
    PASS  lvs          26 of 26 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 3339 s
            note: not counted: 1256 markers inside black boxes, where a
            bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    SIGNOFF OPEN zydeco_psq (not signed off): 29 passed; open: routing;
      not applicable: lock, frozen, levels, record

The open routing item is the row of signoff/pending on the 72 bond-pad
ports, tried again here with signoff 1.6d: the same 72 ports
(``fail top_layer: 72 nets above Metal5: host_clk on TopMetal2 at 1446.000
3135.000 um, ...``); the routing check's other items found 0 opens, 0
shorts and 0 rule violations in 33,414 signal nets, and the floorplan
check's test of every routed signal wire (Metal1 to Metal5) passed.
``rebuilt`` passed: the digest and spare table built from this run's final
database are the committed ones. ``lock`` is N/A in the clone; ``signoff
run --only lock`` in the project's folder on the same limits passed
(``PASS  lock  2 of 2 items passed``).

The DRC's rule sets, counted from their marker databases: no marker in the
front-end, back-end, wells, density or any of the six extra sets, besides
the 1,256 Pad.fR markers of the back-end set inside the kit's pad cells,
the same as runs 015 and 020. LVS compared 238,957 instances, 34,763 nets
and 76 ports with the spares, the revision ties and the decap in the
netlist, and matched all 26 items.

Sign-off's figures (``report.json``)::

    setup, slow, every mode      +0.281 ns  u_core.g_bank[2].u_ram.u_macro/A_DOUT[16]
                                            to u_core.u_mbist.bank_capture[2][16]
    hold, fast / typ / slow      +0.047 / +0.084 / +0.118 ns
    output hold, fast            +0.154 ns  stat_err
    clock-pin slew, typ          110.82 ps  u_core.u_rclk_reset.stage1, 0 of 5064 over
    vclk port skew, slow         0.176 ns   (at most 0.5)
    fanout, worst clock buffer   6          (at most 8)
    power over the peak window   201.56 mW  (42.46 to 104.22 us of the run)
    static drop                  0.218% VDD (2.62 mV), 0.281% VSS (3.38 mV)
    mutants                      28 of 30 (at least 85%), 20 of 20 in control
                                 (at least 70%); survivors 13 and 16, and 15 set
                                 aside by sign-off's rule and redrawn

The figures that the run wrote to runs/signoff.csv::

    setup_slack_ns 0.280816   hold_slack_ns 0.046799   power_mw 201.562
    cell_area_um2 684860      wire_length_um 2.52922e+06
    bench_peak_start_ns 42460.7   bench_peak_end_ns 104216
    die_area_um2 1.04976e+07  synth_cells 19482

Flow against sign-off: setup +0.281 ns in both at the slow corner, hold
+0.047 ns in both at the fast corner.

In run 016 sign-off counted mutant 15 (``bist_b_men`` of checkpoint half 0
stuck at 1) as a survivor; here it set it aside by its rule for mutants
that change only a RAM's idle pins, and drew another, which was caught.
The bench and the RTL are those of run 016's draw.

4. Own checks
=============

``make signoff`` then ran every own check on the final database and
ended with exit status 0 after 2 h 54 min in all (20:24:35 to 23:18:14;
the own checks 5 min)::

    PASS  check-floorplan CHECK_ODB=build/zydeco_psq/final/final.odb
    PASS  sim-scan SCAN_ODB=build/zydeco_psq/final/final.odb
    PASS  sim-four-state
    PASS  check-clock CLOCK_ODB=build/zydeco_psq/final/final.odb CLOCK_SPEF_DIR=build/zydeco_psq/final
    PASS  check-trunk
    PASS  check-current
    PASS  check-io-current
    PASS  check-pinout
    PASS  check-own-cases
    PASS  check-pinout-case
    PASS  handoff
    SIGNOFF OPEN zydeco_psq (not signed off): 29 passed; open: routing; ...

The hand-off views were built by ``make handoff`` at two threads beside the
sign-off, so ``make signoff`` found them current. The own checks' figures
(``build/own``)::

    check-floorplan   69 passed; utilization 51.34% placed (spares and
                      ties 0.28 points), 54.12% routed: clock trees +1.77,
                      hold buffers +0.65, repair +0.33, diodes +0.02 points;
                      81 spare groups, 810 spares and 324 ties, 2.44% of
                      33,159 standard cells, every cell within 187.1 um of
                      a group; 8 of 8 revision pairs side by side
    sim-scan          11 chains shift: seven of 559 flip-flops and one
                      of 553 on vclk, 128 on rclk, two of 235 on hclk
    check-clock       vclk skew 0.374 / 0.331 ns, insertion 3.272 / 1.565
                      ns, O registers to gate 0.103 / 0.070 ns (slow / fast)
    check-trunk       451 trunk nets on the rule, 0 of 4831 segments narrow
    check-current     31 passed; worst 69% of half the DC limit, the VSS
                      Metal1 rail at (2580.44 1300.32) um
    check-io-current  49 passed; worst 75%, the VDD and VSS ring segments
                      from the west to the south core supply pads
    check-pinout      doc/pinout.rst matches the final database

``make decap-report`` on the same final database, in the same checkout
beside the sign-off (67 s)::

    decap share of the free sites             73.7%
    decap cells, capacitance                 136846    4783.9 pF
    within 50 um of the SRAMs                21.79 to 186.46 pF each
    within 50 um of the clock-gate banks     2.51 to 7.53 pF each (32, 16,
                                             4 and 3 gates), 61.18 pF near
                                             the 22 gates in ones and twos

The tables of the power report come from this run: ``make power-figures``
on its sign-off folder and own checks, after the run, in the same
checkout.

5. Verdict
==========

Run 022 releases 1.1: ``make signoff`` from a clean checkout of commit
b302958 ended SIGNOFF OPEN with only the bond-pad row of signoff/pending
open, every own check passing, the committed spare table and base-layer
digest rebuilt, DRC and LVS clean with the spares, the revision ties and
the decap. The design is not signed off in the command's sense, since only
SIGNOFF PASS is.
