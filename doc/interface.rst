.. ============================================================================
.. interface.rst  Zydeco-PSQ ports, registers and host packets
.. ============================================================================

======================
Zydeco-PSQ interface
======================

1. Ports
========

Every signal port of ``zydeco_psq`` is a pad. Inputs use ``sg13g2_IOPadIn``
and outputs ``sg13g2_IOPadOut16mA``. The ports are listed below, with the
clock that times each and its budget at the pin.

==================  ===  =====  ============  ==========  =====================
Port                Dir  Width  Clock         Budget      Function
==================  ===  =====  ============  ==========  =====================
``vclk``            in   1                                vector clock, 90 MHz
``rst_n``           in   1      async                     vector and return
                                                          domain reset, low
``host_rst_n``      in   1      async                     host domain reset,
                                                          low
``vec_out``         out  40     ``vclk_out``  out 5.0 ns  channel codes and
                                                          timing set, 5 pF
``vec_clk_out``     out  1                                forwarded ``vclk``,
                                                          5 pF
``stat_run``        out  1      ``vclk_out``  out 5.5 ns  pattern running or
                                                          results pending
``stat_fail``       out  1      ``vclk_out``  out 5.5 ns  a fail since START
``stat_err``        out  1      ``vclk_out``  out 5.5 ns  an error is held
``ret_in``          in   12     ``rclk``      in 4.4 ns   returned fail bits,
                                                          1 = fail
``ret_clk``         in   1                                return clock, 90 MHz
``host_clk``        in   1                                host clock, 50 MHz
``host_rx_data``    in   4      ``hclk``      in 10 ns    packet nibble
``host_rx_valid``   in   1      ``hclk``      in 10 ns    packet nibble valid;
                                                          scan enable in test
``host_tx_data``    out  4      ``hclk``      out 10 ns   response nibble,
                                                          10 pF
``host_tx_valid``   out  1      ``hclk``      out 10 ns   response nibble
                                                          valid, 10 pF
``test_mode``       in   1      static                    scan test mode
==================  ===  =====  ============  ==========  =====================

Minimum delays are 0 ns on every budget. All outputs are registered. The
outputs after ``rst_n`` are the idle vector on ``vec_out`` and 0 on
``stat_*``. ``host_tx_valid`` is 0 after ``host_rst_n``.

In test mode the scan chains of the specification (section 9.4) replace the
functional data on ``vec_out[8:0]`` and ``host_tx_data[1:0]``.

2. Host packets
===============

2.1 Commands
------------

A packet starts with a command nibble, followed by the fields below, each
most significant nibble first. Nibbles follow on consecutive ``host_clk``
cycles with ``host_rx_valid`` high.

=======  ==========  ===============================================  =======
Command  Name        Fields after the command nibble                  Nibbles
=======  ==========  ===============================================  =======
4'h1     WRITE_REG   register address (2), data (8)                   11
4'h2     READ_REG    register address (2)                             3
4'h3     LOAD        vector address (4, bits 15:13 zero), word        7 + 16n
                     count minus 1 (2), then n words of 16 nibbles
4'h4     READ_LOG    record index (3, bits 11:9 zero)                 4
4'h5     BIST        none                                             1
=======  ==========  ===============================================  =======

A command nibble that is not listed is answered ERROR at once. If
``host_rx_valid`` falls before a packet is complete, the packet is cut: it is
answered ERROR and nothing of it is executed, except words of a LOAD already
written. A LOAD writes n consecutive addresses from the one given (wrapping
from 8191 to 0), one word each.

2.2 Responses
-------------

Every executed or refused packet gets one response, a status nibble followed
by data for a successful read. The response starts within 100 ``host_clk``
cycles of the packet's last nibble, except for READ_LOG, which may first wait
for the fail log for 64 ``vclk`` cycles.

======  ==========  =========================================================
Status  Name        Meaning
======  ==========  =========================================================
4'h0    OK          executed; READ_REG adds 8 data nibbles, READ_LOG 16
4'h1    ERROR       unknown command, cut packet, or a packet cut by
                    ``rst_n``
4'h2    REFUSED     not allowed now (see 4); nothing was changed, except the
                    words of a LOAD written to host-owned banks
4'h3    BUSY        READ_LOG found no free cycle of the fail log
4'h4    IN_RESET    the vector domain is in reset; nothing was executed
======  ==========  =========================================================

3. Registers
============

Registers are 32 bits wide at 8-bit addresses, read and written by READ_REG
and WRITE_REG. Unused bits read 0 and ignore writes. A read of an unlisted
address returns 0 with status OK, and a write to it or to a read-only
register is ignored with status OK. All registers reset with ``rst_n`` only,
except REVISION, which is fixed (section 3.3). The registers are listed
below. CONTROL reads 0.

=======  ===============  ====  ==========  ================================
Address  Name             Type  Reset       Content
=======  ===============  ====  ==========  ================================
8'h00    ID               RO    5A505351    chip identifier
8'h01    CONTROL          WO    0           actions, below
8'h02    STATUS           RO    0           status bits, below
8'h03    ERROR_CODE       RO    0           bits 3:0, first error since
                                            START or CLEAR
8'h04    START_ADDR       RW    0           bits 12:0, first vector of START
8'h05    BANK_OWNER       RW    F           bit i: bank i owned by the host
8'h06    TIMEOUT          RW    0           bits 15:0, unmatched passes;
                                            0 = no timeout
8'h07    FAIL_CTRL        RW    0           bit 0 WRAP, bit 1 LOG_MATCH,
                                            bit 2 FREEZE, bit 3
                                            HALT_ON_FAIL (from release 1.2)
8'h08    ROUND_TRIP       RO    0           bits 7:0, D in cycles
8'h09    LOG_COUNT        RO    0           bits 9:0, records since START
8'h0A    LAST_ADDR        RO    0           bits 12:0, last issued address
8'h0B    VECTOR_COUNT     RO    0           vectors issued since START
8'h0C    MATCH_COUNT      RO    0           bits 15:0 matches, 31:16
                                            timeouts, since START; each
                                            field saturates at 65535
8'h0D    BIST_STATUS      RO    0           bits 7:0 fail per macro, bit 8
                                            DONE, bit 9 BUSY
8'h0E    CONFIG           RO    (build)     bits 7:0 WINDOW_ENTRIES, bits
                                            15:8 the larger return latency
                                            L (7)
8'h0F    REVISION         RO    20          bits 7:4 base-layer revision,
                                            bits 3:0 metal revision
                                            (section 3.3)
8'h10+i  FAIL_COUNT_i     RO    0           bits 23:0, fails of channel i,
                                            i = 0 to 11
=======  ===============  ====  ==========  ================================

The BIST fail bits are banks 0 to 3 (bits 3:0), fail log 0 and 1 (bits 5:4)
and checkpoint 0 and 1 (bits 7:6).

``HALT_ON_FAIL`` exists from release 1.2 on. In release 1.1 FAIL_CTRL bit 3
reads 0 and ignores writes. While it is 1, the fail that sets ``FAIL_SEEN``
halts the sequencer as a STOP written on the next edge would (Zydeco-PSQ
specification, section 5.4).

3.1 CONTROL
-----------

A write of CONTROL performs the actions of its set bits in the order below.
The response is REFUSED, and nothing is done, if any action set is not
allowed.

===  ==========  ============================================================
Bit  Action      Allowed and effect
===  ==========  ============================================================
2    CLEAR       always; zeroes the fail counters, LOG_COUNT, MATCH_COUNT,
                 ERROR_CODE and ``stat_fail``, ``stat_err``, and the log's
                 full and wrapped flags; a return-path error is raised
                 again at once until ``rst_n``
3    CALIBRATE   while halted with an empty window, no calibration running
                 and no BIST; clears ``CAL_DONE`` at once and runs
                 calibration again
0    START       while halted with an empty window, ``CAL_DONE`` set and no
                 BIST, and never in a write that also sets CALIBRATE;
                 clears as CLEAR, zeroes VECTOR_COUNT, MATCH_TIMEOUT and
                 the cycle count, and starts the sequencer at START_ADDR
1    STOP        always; halts the sequencer at the next vector boundary
===  ==========  ============================================================

3.2 STATUS
----------

The status bits are listed below.

===  ==============  ========================================================
Bit  Name            Set while
===  ==============  ========================================================
0    RUNNING         the sequencer is running
1    WINDOW_BUSY     results of issued vectors are pending
2    ERROR           ERROR_CODE is not 0 (also ``stat_err``)
3    CAL_DONE        the last calibration succeeded
4    BIST_BUSY       BIST runs
5    BIST_DONE       a BIST run has ended since reset
6    BIST_FAIL       the last BIST run found a faulty macro
7    LOG_FULL        the log stopped at 512 records (stop mode)
8    LOG_WRAPPED     the log passed record 511 (wrap mode)
9    FAIL_SEEN       a fail since START or CLEAR (also ``stat_fail``)
10   MATCH_TIMEOUT   the last decided match loop timed out
===  ==============  ========================================================

``stat_run`` is RUNNING or WINDOW_BUSY. ``stat_run``, ``stat_fail`` and
``stat_err`` follow their STATUS bits one ``vclk`` cycle later.

3.3 REVISION
------------

REVISION identifies the masks from which the chip was made. Its fields are
listed below.

=====  ===============  ===================================================
Bits   Field            Content
=====  ===============  ===================================================
31:8   zero             reads 0
7:4    BASE_REVISION    revision of the base layers, 1 in releases 1.1
                        and 1.2, 2 in release 1.3
3:0    METAL_REVISION   revision of the metal and via layers, 0 in
                        releases 1.1 and 1.3, 1 in release 1.2
=====  ===============  ===================================================

In release 1.3 a READ_REG of 8'h0F therefore reads 32'h00000020 and is
answered ``0 00000020``. Release 1.1 reads 32'h00000010 and release 1.2
32'h00000011. Each bit is set by a tie cell in the layout and is
held in no flip-flop, so the value is the same before, during and after
either reset. A WRITE_REG to 8'h0F is ignored and answered OK, as for every
read-only register, and the value read afterwards is unchanged. The value
changes only with a new mask set. A metal revision changes METAL_REVISION
with the metal and via masks alone, and BASE_REVISION changes only with new
base layers.

4. Requests that meet
=====================

Wherever two requests can meet on one address or resource, the outcome is
given below.

=====================================  ======================================
Requests                               Outcome
=====================================  ======================================
LOAD against fetch                     The two never share a bank. A LOAD
                                       word for a bank that the sequencer
                                       owns at the time of its write is not
                                       written, and the packet is answered
                                       REFUSED after its last word.
BANK_OWNER write against fetch         Takes effect from the next stage A.
                                       A bank taken from the sequencer while
                                       it runs there raises HOST_BANK when
                                       its first missing word would be
                                       issued.
READ_LOG against fail logging          A fail write wins. The read takes the
                                       first cycle with no write, or is
                                       answered BUSY after 64 cycles. With
                                       FREEZE set the read is never delayed.
READ_LOG of an unwritten record        Returns the macro's content; the host
                                       uses LOG_COUNT to know which are
                                       valid.
BIST against a pattern                 Refused while RUNNING, WINDOW_BUSY, a
                                       LOAD is active or a calibration runs;
                                       START, CALIBRATE, LOAD, READ_LOG and
                                       BIST are refused while BIST_BUSY.
WRITE_REG against a running pattern    START_ADDR applies at the next START;
                                       TIMEOUT and FAIL_CTRL from the next
                                       cycle; BANK_OWNER as above. A write
                                       applies to all its bits in one cycle.
Checkpoint write against restore       Never on one slot: D + 4 < 256.
rst_n against a packet                 Cut packet answered ERROR; packets
                                       during reset answered IN_RESET; a
                                       packet whose response is in flight
                                       may be answered ERROR. A cut LOAD
                                       leaves the words that it wrote; only
                                       the word under way may change, at its
                                       own address.
host_rst_n against a packet            Packet dropped with no response; a
                                       LOAD stops on a word boundary: a
                                       prefix of its words is written,
                                       possibly fewer than were received;
                                       no register write is half applied.
host_rst_n against a pattern           No effect on the pattern.
Two packets                            One at a time; a packet that starts
                                       before the previous response ends is
                                       ignored.
=====================================  ======================================

The fail that halts the sequencer with ``HALT_ON_FAIL`` can
meet the requests below in its compare cycle (R0 to R1) or in the cycle in
which its STOP reaches the sequencer (R1 to R2). The outcome of each is
given below.

=====================================  ======================================
Requests                               Outcome
=====================================  ======================================
Halting fail against STOP              A STOP whose register is set on the
                                       same edge R1 gives one halt, the same
                                       as either alone.
Halting fail against START             They never meet. START is refused
                                       while results are pending, and a fail
                                       while the sequencer is not running
                                       requests no halt.
Halting fail against CLEAR             A CLEAR in the fail's compare cycle
                                       wins. The fail is not counted, does
                                       not set ``FAIL_SEEN`` and halts
                                       nothing, and the next fail halts.
Halting fail against a HALT word       A HALT word in C when the halt's STOP
                                       arrives is discarded like any word in
                                       C at a STOP, the vector in M is
                                       issued, and the sequencer halts once.
Halting fail against an error halt     A word error of the word in C is not
                                       raised, since the STOP discards that
                                       word. An input error (``RETURN_FIFO``,
                                       ``RETURN_CLOCK``, ``CALIBRATION``,
                                       ``BIST_FAIL``) is raised and halts at
                                       once.
Halting fail against a match-loop      A failing flagged result that decides
decision                               its loop (a timeout, with
                                       ``LOG_MATCH`` set) sends its branch
                                       request in the cycle of the halt's
                                       STOP. The halt wins: the branch is not
                                       taken and no target vector is issued.
                                       ``MATCH_COUNT`` and ``MATCH_TIMEOUT``
                                       record the decision.
Halting fail against a FAIL_CTRL       The compare cycle uses the copies of
write                                  all four bits, so it sees the whole
                                       write or none of it. A flagged result
                                       under a write that sets ``LOG_MATCH``
                                       and ``HALT_ON_FAIL`` together is
                                       counted and halts, or neither.
Halting fail against ``rst_n``         ``rst_n`` clears ``HALT_ON_FAIL`` and
                                       the STOP register, and no halt request
                                       survives it.
=====================================  ======================================

5. Example
==========

Loading two words at address 0 into bank 0 (owned by the host after reset),
giving bank 0 to the sequencer and starting a pattern takes these packets.

=======================================================  ====================
Packet nibbles                                           Response
=======================================================  ====================
``3 0000 01`` followed by two 16-nibble words            ``0``
``1 05 0000000E``                                        ``0``
``1 01 00000001``                                        ``0``
``2 02``                                                 ``0 0000000B`` while
                                                         running, window busy,
                                                         calibrated
=======================================================  ====================
