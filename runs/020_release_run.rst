.. ============================================================================
.. 020_release_run.rst  Release 1.1: make signoff from a clean checkout
.. ============================================================================

==========================================================
Run 020: release 1.1, make signoff from a clean checkout
==========================================================

1. What was run
===============

Run 020 is the release run of release 1.1: ``make signoff NUM_CORES=14``
from a clean checkout of commit c83b502, with ``build/`` a link to an empty
folder, in one command::

    git clone REPOSITORY rel11 && cd rel11
    git checkout c83b502
    ln -s BUILD_FOLDER build
    make signoff NUM_CORES=14

``REPOSITORY`` is the project's repository and ``BUILD_FOLDER`` an empty
folder outside the checkout; every other path is relative to the checkout.
It was started at 15:09:56 on a machine of 15 cores with OpenROAD 26Q2,
Yosys 0.69, KLayout 0.30.8 and signoff 1.6d (``base_layers_tools.txt``),
alone until its GDS was written. Beside its sign-off ran run 021 (the
third ECO round of the fix, 14 threads, in another folder, 17:19 to 18:00),
timing probes of the failing clock pin, and:

- in the same checkout, ``make handoff NUM_CORES=2`` and ``make
  image-final NUM_CORES=2``, which
  ``make signoff`` then found current;
- ``signoff run --only lock`` in the project's folder at the same limits
  (``lock020``), since a clone outside it finds no lock to compare.

2. The flow
===========

The stages, from the times of their databases:

============================================  ========
Stage                                         Time
============================================  ========
synthesis to the placed database              2 min
clock trees and their hold repair             1 min
routing with antenna repair, extraction       27 min
ECO round 1 (529 leaves moved)                19 min
ECO round 2 (141 leaves moved)                19 min
ECO round 3 (repair, decap)                   22 min
final stage and extraction                    4 min
GDS, seal ring, front fill, kit fill          14 min
flow in all, to the GDS                       1 h 48 min
============================================  ========

Every stage gave the figures of run 019 (commit 6304fc0, the same flow):
the routed database and the final database are the same files, byte for
byte, as run 019's, and the base-layer digest that ``make signoff`` built
is the committed one. The ECO rounds, one corner a session:

==============  ===============  ===============  =================================
Stage           Setup, slow      Hold, fast       ECO
==============  ===============  ===============  =================================
route           -0.456 ns        -0.290 ns        --
first round     -0.196 ns        -0.109 ns        529 leaf buffers, 268 dummy loads
                                                  and diodes, 8 SRAM outputs
                                                  buffered, 1069 cells
second round    +0.131 ns        +0.022 ns        141 leaf buffers, 73 riders,
                                                  2 SRAM outputs, 311 cells
third round     +0.275 ns        +0.046 ns        repair to 0.25 ns, 43 cells;
                                                  decap 136,848 cells
==============  ===============  ===============  =================================

The final stage's report (``reports/final_slow.rpt``, ``final_fast.rpt``)::

    Worst setup slack                            0.275 ns   (slow)
    Worst hold slack                             0.113 ns   (slow)
    Worst hold slack                             0.046 ns   (fast)
    O registers and gate, spread                 0.108 ns   (slow)
    vclk sinks, spread                           0.397 ns   (4476 sinks)

3. Sign-off
===========

``signoff run --record`` ran from 16:59 to 18:07 (1 h 8 min) and ended
SIGNOFF FAIL::

    N/A   frozen, levels, record   (nothing to judge; figures written)
    N/A   lock         (no lock found beside the clone, nothing compared)
    PASS  rebuilt      2 of 2 items passed (spare table and base-layer digest)
    PASS  design, size, structure, bench, placement, equiv, crossings,
          antenna, parasitics, electrical (28 of 28), slack (60 of 60),
          corners, coverage, grid, gatesim, constrained, sdc, exceptions,
          macros, power, mutants, ir, rtl, goals, faults
    FAIL  clocks       30 of 33 items passed, 170 s
            fail slew/func/typ_1p20V_25C: 290.03 ps (at most 150),
              u_core.u_window.write_index[1]$_DFFE_PN0P_/CLK; 1 of 5064 pins over
            (the same pin in shift and mbist)
    OPEN  routing      5 of 6 items passed, 1237 s
    PASS  lvs          26 of 26 items passed, 2006 s
    PASS  drc          3 of 3 items passed, 3820 s
            note: not counted: 1256 markers inside black boxes, where a
            bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    SIGNOFF FAIL zydeco_psq (not signed off): 28 passed; failed: clocks;
      open: routing; not applicable: lock, frozen, levels, record

The open routing item is the row of signoff/pending on the 72 bond-pad
ports, tried again here with signoff 1.6d: the same 72 ports
(``fail top_layer: 72 nets above Metal5: host_clk on TopMetal2 at 1446.000
3135.000 um, ...``). The failed item is one flip-flop clock pin on an upper
tree net; its cause and fix are in run 021's record. ``rebuilt`` passed:
the digest and spare table built from this run's final database are the
committed ones, so the flow repeated run 019 at 14 threads. ``lock`` is N/A
in the clone; ``signoff run --only lock`` in the project's folder on the
same limits passed (``PASS  lock  2 of 2 items passed``).

The DRC's rule sets, counted from their marker databases: no marker in
the front-end, back-end, wells, density or any of the six extra sets,
besides the 1,256 Pad.fR markers of the back-end set inside the kit's pad
cells, the same as run 015. LVS matched all 26 items with the spares, the
revision ties and the decap in the netlist. The figures that the run
wrote to runs/signoff.csv::

    setup_slack_ns 0.274648   hold_slack_ns 0.046339   power_mw 201.58
    cell_area_um2 684854      wire_length_um 2.52903e+06
    bench_peak_start_ns 42460.7   bench_peak_end_ns 104216
    die_area_um2 1.04976e+07  synth_cells 19482

Flow against sign-off: setup +0.275 ns in both at the slow corner, hold
+0.046 ns in both at the fast corner. The power is that of the workload's
peak window, 201.58 mW (run 015: 125.38 mW over the whole run), with the
decap and spares in the final database.

4. Own checks
=============

``make signoff`` then ran every own check on the final database and
ended with exit status 2 after 2 h 58 min in all (15:09:56 to 18:07:35),
from sign-off's verdict alone::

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

The own checks' figures: ``vclk`` skew 0.378 ns slow and 0.335 ns fast,
insertion delay 3.279 ns slow, O registers to the forwarded clock gate
0.103 ns (check-clock); 0 of 4779 trunk segments narrow (check-trunk);
core current density 31 of 31 items, worst 69% of half the limit on a
``VSS`` Metal1 rail (check-current); I/O supply current 49 of 49 items
(check-io-current); the pad list unchanged from release 1.0 (check-pinout).
The hand-off views were built by ``make handoff`` at two threads beside the
sign-off, so ``make signoff`` found them current.

5. Verdict
==========

Run 020 does not release 1.1: sign-off failed one clock-pin slew item.
Every other check of sign-off and every own check passed, DRC and LVS
among them, on the final database with the denser grid, the spares, the
revision ties and the decap. The fix is in the flow from commit 4bb9e12
(run 021), and the release run of commit b302958, which carries run 021's
digest, has not been made.
