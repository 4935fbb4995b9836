.. ============================================================================
.. 018_release_flow_trial.rst  Release 1.1 flow at 14 threads, first pass
.. ============================================================================

======================================================================
Run 018: the release 1.1 flow at 14 threads, spares, decap, peak power
======================================================================

1. What was run
===============

Run 018 is the flow of release 1.1, ``make gds NUM_CORES=14`` in a clean
clone, meant to give the base-layer digest and the spare table that the
release commit carries. It was started at commit f31fda4 and restarted twice
in the same build folder, each time on a fix that it had shown. Stages whose
inputs had not changed were kept, since a stage is redone only when the
content of an input changes. Command, with paths relative to the clone::

    git clone REPOSITORY run018 && cd run018
    ln -s BUILD_FOLDER build
    make gds NUM_CORES=14
    git pull && make gds NUM_CORES=14       # at d2c0f47, then at 4fec6e6

The restarts are listed below.

=======  ==========  ==================================================  ================================
Start    Commit      What stopped it                                     Fix
=======  ==========  ==================================================  ================================
21:01    f31fda4     decap placed at the first routing made the          decap at the last ECO round's
                     detailed router's first iteration take 10.7 min     reroute (d2c0f47)
                     (2 h 14 min of CPU), against 4.9 min in run 015
21:50    d2c0f47     the first ECO round stopped on ODB-0359: 46 of      riders set PLACED before they
                     the route stage's antenna diodes are FIRM, and a    move (4fec6e6)
                     far leaf buffer's diode could not move
22:48    4fec6e6     see section 4                                       --
=======  ==========  ==================================================  ================================

The decap trial's first iteration ran from about 21:26 to 21:37, after the
``make ci`` of that hour had ended, with no other long job on the machine.
Without the decap the same iteration took 5.5 min (1 h 4 min of CPU), so
the decap doubled it. The restart at 21:50 also ran for
13 min beside the route process of the first attempt, which ``pkill -f``
had missed (its command line reads ``openroad.bin``); that process was
stopped at 22:03 and its databases deleted, and the two processes wrote
into the same route log. The restarted route stage gave the same global
routing figures as the first (worst setup -8.020 ns before repair, -0.314 ns
after), as a repeated stage must.

2. Placement, spares and revision field
=======================================

Synthesis of the REVISION RTL gave 19,482 cells (release 1.0: 19,304).
Global placement took 81 spare groups, chosen so that every placeable point
lies within 185 um of a site::

    Spare cells: 81 groups of 10 cells, 7981 points within 185.0 um

The floorplan check on run 018's placed database passed every item, 69 of
69, with the same figures as on a scratch build of the same commit at
eight threads::

    PASS  utilization 52% +/- 2, placed      51.34% of 5549945 um2, spares and ties 0.28 points
    PASS  spare coverage within 200 um       worst 187.1 um at wire14931, 81 groups
    INFO  spare share                        810 spares and 324 ties in 81 groups, 3.00% of 26969 standard cells
    PASS  revision pairs side by side        8 of 8 pairs, widest gap 0.00 um, 0 apart
    PASS  revision ties near their loads     8 of 8 pairs, 0 loads beyond 50 um

The spares are 3.0% of the standard cells at placement and, against run
015's 32,695 cells of the final database, about 2.5%. Most groups sit in the
arm of the L, which holds few cells but must be covered, since repair
buffers of the north pads' nets land there after the spares go in.

3. Peak-window power on the routed database
===========================================

Sign-off's ``power`` and ``ir`` checks ran on the route stage's database
(``signoff run --only power,ir -j 2``, the database copied into a folder of
its own as ``final/final.odb``), with the workload's peak window::

    PASS  power        5 of 5 items passed, 161 s
            note: activity is counted from 42460.7 to 104216 ns of the run's 134060
    PASS  ir           2 of 2 items passed, 416 s
    figures: power_mw=201.75

================  ===========  ===============
Figure            Run 015      Run 018, route
================  ===========  ===============
power             125.38 mW    201.75 mW
pads              76.79 mW     134.82 mW
SRAM              16.99 mW     27.88 mW
clock             18.86 mW     21.06 mW
drop, VDD         0.170%       0.252%
drop, VSS         0.217%       0.310%
================  ===========  ===============

The own current checks on the same folder::

    make check-current:    30 passed, 1 failed
    FAIL  VSS Metal1 straps    0.585 of 0.500 mA/um (117%) at (2652.44 1300.32)-(2652.70 1300.32), 0.44 um wide
    make check-io-current: 49 passed, 0 failed (worst 75%, VDD and VSS ring vdd_west_0 to vdd_south_0)

The failing rail segment joins a node of two ``sg13g2_buf_16`` of the
window's stage clock trees (``clkbuf_3_4_0`` of stages 1 and 5, in the rows
on either side of the rail) to a via stack 0.26 um away. The segment carries
0.206 mA at the window's power, where the rail's other segments carry about
1 uA each: the solver joins each cell's current to the rail at one node, and
the via stack next to it takes nearly all of it. Every rail segment over 80%
of the limit lies on this row boundary (y 1300.32, under ``g_ckpt[1]``),
where the window's stage clock buffers stand together. Run 015's worst,
58% at (2567.48 1300.32), was on the same boundary, at about half the power.
The miss stands in signoff/pending. No fix was tried in this run; the
candidates are to keep two large clock buffers from sharing a rail node, to
cap the size of the stage trees' buffers, or to take each cell's current
over the width of its supply pins.

Correction, made after this record: the cause given above is wrong. The
rail's listed segments balance at the cell boundaries only with links to
the cells' own rail pins, which the solver's current file leaves out, so
the 0.206 mA is not one cell pair's current but the current that the rail
carries along the row. Twelve ``sg13g2_buf_16`` of the stage trees stand
abutted in the rows on either side of the rail, from x = 2592 to 2665 um,
and the rail takes their current to its via stack at x = 2656.98, from
47 uA at x = 2604 to 206 uA at x = 2652. The rails rose to the mesh only
under the TopMetal1 straps, 75.6 um apart on each net. The fix, commit
4ac205c, sets those straps 37.8 um apart on each net; the power report,
section 4, gives its figures.

4. ECO rounds and final database
================================

The first round moved 528 leaf buffers with 272 dummy loads and diodes, and
its repair took setup from -1.652 ns to +0.102 ns (run 015: 531, 274 and
+0.120 ns)::

    Routed, extracted: worst setup slack -1.546 ns
    Before repair: worst setup slack -1.652 ns, TNS -35.456 ns
    After repair: worst setup slack 0.102 ns, TNS 0.000 ns
    ECO: 1132 new or resized cells

The second round moved 152 leaf buffers with 91 dummy loads and diodes
(run 015: 161 and 95) and repaired setup from -0.057 ns to +0.158 ns. The
reports of the first two rounds, one corner a session, against run 015's,
are listed below.

==============  ===============  ===============  ==============  ==============
Round           Setup, run 015   Setup, run 018   Hold fast, 015  Hold fast, 018
==============  ===============  ===============  ==============  ==============
first           -0.031 ns        -0.019 ns        -0.019 ns       -0.118 ns
second          +0.101 ns        +0.205 ns        +0.022 ns       +0.034 ns
==============  ===============  ===============  ==============  ==============

The third round, which places the decap, changed 22 cells and added 25 hold
buffers in ``func`` (setup +0.112 ns after its repair). Its reroute placed
135,816 decap cells and left 45,290 out of the reserve windows::

    Decap: 135816 cells placed, 45290 left out of the reserve windows
    Plain fill: 55522 cells placed

Its first detailed routing took 26.3 min with the decap in place, and the
round 52 min in all (run 015's third round: 41 min). The final database
(final stage at 01:19), one corner a session, against run 015's:

================================  ===============  ===============
Figure                            Run 015          Run 018
================================  ===============  ===============
worst setup slack, slow           +0.115 ns        +0.240 ns
worst hold slack, slow            +0.179 ns        +0.120 ns
worst hold slack, fast            +0.032 ns        +0.038 ns
================================  ===============  ===============

The floorplan check on the final database, with the placed one for the
utilization band, passed 69 of 69 items::

    PASS  utilization 52% +/- 2, placed      51.34% of 5549945 um2, spares and ties 0.28 points
    INFO  utilization, routed                54.40%, +3.06 points over placed
    INFO    clock trees                      +1.79 points, 2647 cells, 99469 um2
    INFO    hold buffers                     +0.84 points, 2856 cells, 46636 um2
    INFO    repair buffers                   +0.41 points, 1435 cells, 22847 um2
    INFO    antenna diodes                   +0.01 points, 136 cells, 740 um2
    INFO    decap, counted as fill           0 points, 135816 cells, 1704554 um2 (30.71% of the L)
    PASS  spare coverage within 200 um       worst 187.1 um at wire14931, 81 groups
    INFO  spare share                        810 spares and 324 ties in 81 groups, 2.38% of 34032 standard cells

Before the chain fix of commit ecfbea3 the check failed chain 9 on the
second round's database, whose test-mode mux the repair had resized; the
chain was whole.

The decap report (``scripts/decap_report.tcl`` on the final database), with
35.47 fF a ``sg13g2_decap_8`` and 17.92 fF a ``sg13g2_decap_4`` (run 017)::

    sites of cells                           386194
    sites of decap                           939459
    sites of plain fill                      336035
    decap share of the free sites             73.7%
    decap cells, capacitance                 135816    4751.6 pF

=================================  ================================
Within 50 um of                    Decap, pF
=================================  ================================
bank 0, 1, 2, 3                    186.25, 123.83, 169.69, 112.48
checkpoint 0, 1                    46.02, 53.05
fail log 0, 1                      69.91, 21.33
32 clock gates at (2348 1820)      8.01
16 clock gates at (2410 1726)      8.12
4 clock gates at (2523 1521)       2.45
3 clock gates at (2581 1268)       2.52
22 clock gates in ones and twos    60.49
=================================  ================================

The clock-gate banks of the window sit among dense flip-flops and get
little decap within 50 um.

The base-layer list of the final database, at 14 threads with OpenROAD 26Q2
(``scripts/base_layers.tcl``)::

    macros 8, pads 471, logic 33880, spares 810, ties 340, decap 135816,
    fill 66833, antenna 136, instances 238294
    sha256 ced41a74a4c4084857664f98a05e2865f2ee9e037cfeb8d3b0a99afe753b24c2

The digest and the spare table were not committed: the current-density miss
of section 3 needs a change that will move the base layers, so they are
written from the flow run of the release commit.

5. Not run
==========

The GDS was still being written when this record was made; DRC, LVS and
every other sign-off check of the final database, the hand-off views, the
pad list check, the scan simulation and the clock checks were not run on
run 018. The current checks ran on the route stage's database only.
