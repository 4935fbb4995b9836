.. ============================================================================
.. integration.rst  Zydeco-PSQ integration notes
.. ============================================================================

===============================
Zydeco-PSQ integration notes
===============================

1. Design
=========

Zydeco-PSQ is the pattern sequencer chip of a 12-channel digital tester, in
IHP SG13G2 at 90 MHz. It drives 40 bits of vector data with a forwarded clock
to the pin electronics, takes 12 pass/fail bits back on a return bus with its
own clock, and is configured through a 4-bit host port at 50 MHz. The die is
3.24 x 3.24 mm with 98 pads: 72 signal pads, six ``VDD``/``VSS`` pairs and
seven ``IOVDD``/``IOVSS`` pairs. Function, registers and host packets are
defined in the Zydeco-PSQ specification and the Zydeco-PSQ interface; pads,
their numbers and bond-pad centres are listed in the Zydeco-PSQ pad list.
Power, static drop and current density are reported in the Zydeco-PSQ power
report.

The design is not signed off. Section 13 lists what is open.

2. Hand-off views
=================

``make handoff`` builds every view from the committed scripts and the final
layout database into the hand-off folder of the build (``handoff/``), with a
SHA-256 list of the files. The views are listed below.

=================================  ==========================================
File                               Content
=================================  ==========================================
``zydeco_psq.gds``                 final layout with seal ring and fill, a
                                   copy of the flow's GDS
``zydeco_psq.lef``                 abstract: die outline, the 70 um bond
                                   pads on TopMetal2 as pins (76 ports; each
                                   supply net has one port per pad), and
                                   every layer's shapes as obstructions
``lib/zydeco_psq_<corner>.lib``    timing models of mode ``func`` at
                                   ``slow`` (1.08 V, 125 C), ``typ``
                                   (1.20 V, 25 C) and ``fast`` (1.32 V,
                                   -40 C, SRAM views at -55 C)
``zydeco_psq.v``                   netlist without supply pins, fillers,
                                   decaps, corners, supply pads and bond
                                   pads
``zydeco_psq.pg.v``                netlist with supply pins and every
                                   instance
``spef/zydeco_psq_<corner>.spef``  parasitics at the three corners
``sdc/zydeco_psq_<mode>.sdc``      constraints of ``func``, ``shift`` and
                                   ``mbist`` as read on the final database,
                                   with propagated clocks
``pinout.rst``                     the pad list, generated from the same
                                   database
=================================  ==========================================

Each timing model is written in a session of its own, from the routed
database with that corner's parasitics. The model times every port against
the clock pad of its interface: ``vec_out``, ``stat_*`` and ``vec_clk_out``
as clock-to-output arcs from ``vclk``, ``ret_in`` against ``ret_clk`` and the
host port against ``host_clk``. The skew between ``vec_out`` and the
forwarded clock at the pins is the difference of their arcs. The model
leaves out the forwarded clock's generated clock and the scan data pins'
checks, which would otherwise time ``vec_clk_out`` against itself and the
scan-in pads against ``vclk``. Its supply pins appear as plain inputs.

The parasitics come from one nominal extraction with the kit's reference
rules and the technology LEF's cut resistances. The capacitance is scaled by
1.12 for ``slow`` and 0.88 for ``fast``, as in sign-off.

3. Supplies and pads
====================

The chip has two supply domains. The voltages below are those of the kit's
libraries at the timing corners.

=========  ===========  =======  ============  ======================  ==========================
Net        Use          Nominal  Timed at      Pad cell                Pads
=========  ===========  =======  ============  ======================  ==========================
``VDD``    core         1.20 V   1.08, 1.32 V  ``sg13g2_IOPadVdd``     12, 21, 40, 48, 68, 90
``VSS``    core ground  0 V                    ``sg13g2_IOPadVss``     11, 20, 41, 49, 69, 89
``IOVDD``  pad drivers  3.3 V    3.0, 3.6 V    ``sg13g2_IOPadIOVdd``   6, 26, 34, 54, 62, 79, 82
``IOVSS``  pad ground   0 V                    ``sg13g2_IOPadIOVss``   5, 25, 35, 55, 63, 80, 81
=========  ===========  =======  ============  ======================  ==========================

Each core supply pad sits beside its ground pad: two pairs on the south
side, two on the west, one on the north and one on the east. The I/O pairs
are two on the south, two on the west, one on the east, and one on each of
the north and east sites facing the notch (section 9). The core pads feed a
TopMetal1/TopMetal2 core ring and a mesh over the core (Zydeco-PSQ
specification, section 11). Every supply pad must be bonded, since the grid
was analysed with all six core pairs feeding it.

4. Power-up and reset
=====================

4.1 Sequence
------------

The specification sets no order between the core and I/O supplies. Both
resets are asserted asynchronously and released through a two-stage
synchronizer in each domain that they reset, so each domain needs its clock
running for the release to take effect. Each reset must be held low for at
least 100 ns. The sequence below brings the chip up.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Supplies up with ``rst_n`` and ``host_rst_n`` low and ``test_mode`` low.
2     ``vclk`` at 90 MHz and ``host_clk`` at 50 MHz. ``vec_clk_out`` runs
      with ``vclk`` during reset, so the board's ``ret_clk`` can start from
      it.
3     ``rst_n`` high. Once the return FIFO has started, the chip calibrates
      the round trip by itself (one marker vector, about 1,030 cycles
      after the FIFO starts) and sets ``CAL_DONE``.
4     ``host_rst_n`` high. The first packet that starts on or after the third
      ``host_clk`` rising edge after the release is executed.
5     The host reads STATUS until ``CAL_DONE`` is set, loads banks and
      writes START.
====  ==========================================================================

The two resets are independent and may be released in either order. A
packet that starts while the vector domain is still in reset is answered
IN_RESET. Calibration needs the board to return all twelve bits set for the
marker vector (``vec_out = 40'hF_924924924``, timing set 15), so the board's
timing set 15 must strobe every channel outside its data eye. The marker
leaves only after 1,023 consecutive results have been zero, so the board must
return zero for the idle vector, and it is held while BIST runs. The measured
round trip D must lie in 8 to 239 cycles, or error ``CALIBRATION`` is raised
and START is refused. A calibration ends with ``CAL_DONE`` or ``CALIBRATION``
within 4,360 cycles of its start (Zydeco-PSQ specification, section 6.3).

4.2 Each reset alone
--------------------

The pins respond to each reset alone as listed below.

=================  ==================================  ==================================
Pins               ``rst_n`` low                       ``host_rst_n`` low
=================  ==================================  ==================================
``vec_out``        idle vector ``40'h0_FFFF_FFFFF``    unchanged, a running pattern
                   at once                             keeps running
``vec_clk_out``    keeps running                       keeps running
``stat_*``         0                                   unchanged
``host_tx_*``      the host port keeps running: a      ``host_tx_valid`` 0, a response
                   packet in progress is answered      in progress is cut, a packet in
                   ERROR, later ones IN_RESET until    progress gets no response
                   the release is seen in ``hclk``
other effect       every vector-domain register        bank loader and fail-log reader
                   returns to its reset value; the     stop; registers and banks are
                   round trip is calibrated again      untouched
                   after the release
=================  ==================================  ==================================

In test mode both resets bypass their synchronizers and act directly on
every flip-flop they reset.

5. Clocks
=========

The clock pads are listed below. The constraints give every clock a 50% duty
cycle, and timing was run with that duty cycle only.

============  ======  ===========  ======================================
Pad           Clock   Frequency    Relation
============  ======  ===========  ======================================
``vclk``      vclk    90 MHz       reference of the chip
``ret_clk``   rclk    90 MHz       derived by the board from
                                   ``vec_clk_out``; any phase, timed as
                                   asynchronous to ``vclk``
``host_clk``  hclk    50 MHz       asynchronous to ``vclk``
============  ======  ===========  ======================================

Every clock carries 0.33 ns of setup and 0.05 ns of hold uncertainty in
every mode, and timing is derated by 0.95 (early) and 1.05 (late). The board
clocks' jitter must fit within the setup uncertainty. Every input, clocks
included, was timed with 0.5 ns edges at its pad. The ``vclk`` tree's
insertion delay, pad to sink, is 3.294 ns at the slow and 1.641 ns at the
fast corner (check-clock, run 033). In shift mode every clock pad runs at 20
MHz.

6. Interfaces at the board
==========================

The budgets below are the constraints at the pins, against the rising edge
of the clock named. Every minimum delay is 0 ns.

==========================  ===============  ======  =========  =====  ===================================
Ports                       Clock at pin     Max     Direction  Load   Meaning at the board
==========================  ===============  ======  =========  =====  ===================================
``vec_out[39:0]``           ``vec_clk_out``  5.0 ns  output     5 pF   capture on the rising forwarded
                                                                       clock; setup plus board skew up to
                                                                       5.0 ns, hold up to 0 ns
``stat_run``,               ``vec_clk_out``  5.5 ns  output     5 pF   as ``vec_out``, setup up to 5.5 ns
``stat_fail``,
``stat_err``
``vec_clk_out``                                      output     5 pF   forwarded ``vclk``
``ret_in[11:0]``            ``ret_clk``      4.4 ns  input             launched from the rising
                                                                       ``ret_clk``, valid at the pins
                                                                       0 to 4.4 ns after it
``host_rx_data[3:0]``,      ``host_clk``     10 ns   input             launched from the rising
``host_rx_valid``                                                      ``host_clk``, valid 0 to 10 ns
                                                                       after it
``host_tx_data[3:0]``,      ``host_clk``     10 ns   output     10 pF  capture on the next rising
``host_tx_valid``                                                      ``host_clk``; setup up to 10 ns,
                                                                       hold up to 0 ns
``rst_n``, ``host_rst_n``   asynchronous             input             low for at least 100 ns
``test_mode``               static                   input             held for a whole test
==========================  ===============  ======  =========  =====  ===================================

The output bus leaves on the south (``vec_out[19:0]``) and west
(``vec_out[39:20]``, ``vec_clk_out``) sides, the return bus and status pins
on the east, and the host port, resets and ``test_mode`` on the north. The
host sends a packet only after the response to the previous one has ended.
Results must return a fixed number of ``vclk`` cycles after their vector
left, since the round trip is measured once after each ``rst_n``. The chip
issues a vector in every cycle while the round trip stays within the 48
entries of the in-flight window (register ``CONFIG``).

7. Test mode and scan
=====================

Scan uses mux-D flip-flops in eleven chains, stitched by clock domain with
no lockup latches, on functional pads. ``test_mode`` is held at 1 for the
whole test, and ``host_rx_valid`` is the scan enable: 1 shifts, 0 captures.
Both resets are held high while shifting. Clock gates take the scan enable
on their test pin, so they are open during shift. The chains and their pads
are listed below, with the lengths of the final netlist of run 033.

=====  ============  ===========  ==========================  ==========================
Chain  Clock pad     Flip-flops   Scan in, pad                Scan out, pad
=====  ============  ===========  ==========================  ==========================
0      ``vclk``      562          ``ret_in[0]``, 64           ``vec_out[0]``, 31
1      ``vclk``      562          ``ret_in[1]``, 65           ``vec_out[1]``, 32
2      ``vclk``      562          ``ret_in[2]``, 66           ``vec_out[2]``, 33
3      ``vclk``      562          ``ret_in[3]``, 67           ``vec_out[3]``, 36
4      ``vclk``      562          ``ret_in[4]``, 70           ``vec_out[4]``, 37
5      ``vclk``      562          ``ret_in[5]``, 71           ``vec_out[5]``, 38
6      ``vclk``      562          ``ret_in[6]``, 73           ``vec_out[6]``, 39
7      ``vclk``      556          ``ret_in[7]``, 74           ``vec_out[7]``, 42
8      ``ret_clk``   128          ``ret_in[8]``, 75           ``vec_out[8]``, 43
9      ``host_clk``  235          ``host_rx_data[0]``, 95     ``host_tx_data[0]``, 87
10     ``host_clk``  235          ``host_rx_data[1]``, 94     ``host_tx_data[1]``, 86
=====  ============  ===========  ==========================  ==========================

Shift runs at 20 MHz on all three clock pads, with their rising edges
together, as the ``shift`` constraints time it, so a full load of the
longest chain takes 562 cycles (28.1 us). A scan-in bit is taken on the
rising edge of its chain's clock, and the scan outputs change after it.
Every chain shifted correctly in the simulation of the final netlist (runs
007, 008, 015, 022 and 033). Shift is the only test-mode timing mode in
sign-off. Capture with ``test_mode`` at 1 has no constraints of its own, and
the project delivers no test patterns.

8. Memory BIST
==============

BIST runs March C- on all eight SRAMs at once through their BIST ports, on
``vclk`` at 90 MHz, and is driven through the host port. The run takes about
20,500 ``vclk`` cycles (about 228 us). It overwrites every macro, so the
banks must be loaded again afterwards. The steps are listed below, with the
packets as nibbles in the order sent.

====  ================================  ===========================================
Step  Packet                            Response and action
====  ================================  ===========================================
1     ``2 02`` (READ_REG STATUS)        ``RUNNING`` and ``WINDOW_BUSY`` must read
                                        0, no LOAD be active and the last
                                        calibration have ended (``CAL_DONE``
                                        or ``ERROR``), or BIST is refused
2     ``5`` (BIST)                      ``0`` (OK) starts the run, ``2``
                                        (REFUSED) changes nothing
3     ``2 0D`` (READ_REG BIST_STATUS)   repeated while bit 9 (BUSY) is set
4                                       bit 8 (DONE) set; bits 7:0 hold a fail bit
                                        per macro
====  ================================  ===========================================

The fail bits are banks 0 to 3 (bits 3:0), fail log 0 and 1 (bits 5:4) and
checkpoint 0 and 1 (bits 7:6). A passing run reads ``0 00000100``. A failing
run also raises error ``BIST_FAIL`` (code 11), which sets ``stat_err`` until
CONTROL.CLEAR or the next START. While BIST runs, the pins show the idle
vector, ``stat_run`` stays low, and START, CALIBRATE, LOAD and READ_LOG are
refused. A calibration that is waiting, such as the one after ``rst_n``
when ``ret_clk`` starts during BIST, sends its marker after BIST ends. BIST passed on all eight macros in the gate-level simulation of the
final netlist (runs 007, 008, 015 and 022). Timing mode ``mbist`` covers the macros'
BIST ports at 90 MHz.

9. North-east notch
===================

The core is an L. Its north-east notch, 833.28 x 835.38 um at x 2036.64 to
2869.92 um and y 2033.64 to 2869.02 um from the die's lower-left corner, is
kept empty for the next revision's time-interval measurement circuit. It
holds no cell, wire or strap, and the row below it is left empty too. The
layout database carries a routing obstruction over it on every routing
layer, and the floorplan check confirmed no cell, wire or strap inside it
(runs 007, 015, 022 and 033). The pad sites facing it (pads 79 to 82) carry only an
``IOVDD``/``IOVSS`` pair on each of the east and north sides. In the
abstract the notch lies under the die's obstructions like the rest of the
chip.

10. Metal revision
==================

Register REVISION (8'h0F) reads the base-layer revision in bits 7:4 and the
metal revision in bits 3:0 (Zydeco-PSQ interface, section 3.3). Release 1.3
reads 8'h20. Each bit i (0 to 7) is set by two kit tie cells near the host
port and one net, named as below in the synthesized netlist.

===============  ==============================================================
Object           Name
===============  ==============================================================
driving cell     ``u_core.u_host_port.u_revision.g_bit[i].g_cell.u_value``
alternate cell   ``u_core.u_host_port.u_revision.g_bit[i].g_cell.u_alternate``
bit net          ``u_core.u_host_port.revision[i]``
===============  ==============================================================

In release 1.3 the driving cell of bit 5 is ``sg13g2_tiehi`` (pin ``L_HI``)
and its alternate ``sg13g2_tielo`` (pin ``L_LO``). Every other bit has them
the other way round. The alternate cell's output is unconnected. To invert
bit i, the bit net is cut from the output pin of ``u_value`` and joined to
the output pin of ``u_alternate``, in metal and vias alone, and ``u_value``
is left unloaded. A metal revision 1 (8'h21), for example, would move the net
of bit 0 from the ``sg13g2_tielo`` to the ``sg13g2_tiehi`` of ``g_bit[0]``. Both
cells of every bit must carry dont_touch through every layout step, so that
none removes or resizes them. A new base-layer build sets the parameters
``BASE_REVISION`` and ``METAL_REVISION`` of ``psq_revision`` instead.

11. Spare cells and decap
=========================

The base layers hold groups of spare cells for logic changes in metal
alone (Zydeco-PSQ specification, section 10.3). Each group has two
inverters, a NAND2, a NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a buffer
and a resettable flip-flop, named ``spare_NN_KIND`` (``NN`` the group,
``KIND`` as in the spare table), with every input on a tie cell of its own
group (``spare_NN_tielo_0`` to ``_2``, ``spare_NN_tiehi``). A spare is used
by cutting its inputs from the tie net and joining them, and its output, to
the nets of the change. The spare table (Zydeco-PSQ spare cells) lists every
spare with its group and place. Every standard cell lies within 200 um of a
group. The spare flip-flops have no clock, so a change that uses one must
also join its ``CLK`` to a leaf of the clock tree and check hold.

Decap cells fill the free sites of the rows, except for a window of 12 um
in every 48 um of each row that holds plain fill (specification, section
10.4). The windows take the antenna diodes and ECO cells of a later
base-layer change. In release 1.3 (run 033) the decap takes 73.6% of the
free sites, 135,288 cells of 4.73 nF in all, with 12.1 to 181.8 pF within
50 um of each SRAM (decap report, ``make decap-report``).

12. Release 1.2
===============

Release 1.2 is metal revision 1 of release 1.1, which adds ``HALT_ON_FAIL``
(Zydeco-PSQ specification, section 5.4) on spare cells and changes the metal
and via masks alone. It was built as an ECO on release 1.1's final database
by the scripts and patches in eco/, with ``make eco1``, which runs at commit
e7ef620. Release 1.3 carries the same function in its RTL and is laid out by
the flow alone.

13. Open items at hand-off
==========================

The design is not signed off in the sense of the sign-off command, whose
only signed-off verdict is SIGNOFF PASS. Release 1.3's release run, run 033
(``make signoff`` from a clean checkout of commit 0f6fbe8), ended SIGNOFF
FAIL on the first two items below, besides the one item on its list of open
items (signoff/pending). The flow mends both in its ECO rounds from commit
5bfdb37, which no flow run has carried yet. The figures of these notes that
name run 033 are of that layout, and the hand-off views of section 2 are
built from its final database by ``make handoff``. Every other check of
sign-off passed on it, and the kit's antenna deck, made strict, finds no
marker on its GDS with the macros' layouts (check-antenna-gds). The
last layout that finished sign-off is release 1.2's (commit bda3d85, run
026, below); releases 1.0 (commit b5b4a0d, run 015) and 1.1 (commit
b302958, run 022) ended with the routing item alone.

=====================  ===================================================================  ============
Item                   Figure and cause                                                     Runs
=====================  ===================================================================  ============
electrical,            one driver, ``place10802/X`` (sg13g2_buf_1), at 310.1 fF against     033
capacitance            300 fF at the slow corner in every mode, on a 390 um net; the
                       flow's repair judged its own estimate of the net and left it
clocks, clock-pin      2 of 5,088 flip-flop clock pins over 150 ps at the typical corner,   033
slew                   worst ``u_core.u_window.g_stage[5].held[19]`` at 173.58 ps, on a
                       leaf net of window stage 5 whose four flip-flops stand 240 um apart
routing, top layer     the 72 bond-pad ports lie on TopMetal2, which the check counts as    015, 022,
                       signal routing above Metal5; no signal wire lies above Metal5        033
                       (floorplan check)
=====================  ===================================================================  ============

Fifty-three SRAM inputs ``A_BIST_DIN`` have no antenna diode of their own,
since one more would put their nets over the Liberty's fanout of 8; each of
their nets holds two or three diodes of other pins (run 033).

The core current density at 1.25 times the peak window's power is 68% of
half the DC limit at worst, and the I/O supply current 75% (check-current
and check-io-current, run 033). The fast-corner hold margin is +0.045 ns
(sign-off, run 033).

Metal revision 1 (release 1.2, level ``zydeco_psq_eco1``) ended its
release run, ``make signoff`` from a clean checkout of commit bda3d85 (run
026), SIGNOFF OPEN on the two rows below; it is not signed off.

=====================  ===================================================================  =============
Item                   Figure and cause                                                     Runs
=====================  ===================================================================  =============
routing, top layer     the same 72 bond-pad ports as release 1.1; the ECO's wires lie on    023, 025, 026
                       Metal1 to Metal3
goals, cells added     1, the tiehi of REVISION bit 0, which release 1.1's layout holds     023, 025, 026
                       with its output unconnected; sign-off's ``frozen`` finds every
                       cell of release 1.1 in its place and no other, and the instance
                       digest of the ECO's final database equals release 1.1's (by hand
                       on run 026's database)
=====================  ===================================================================  =============
