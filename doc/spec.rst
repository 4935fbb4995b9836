.. ============================================================================
.. spec.rst  Zydeco-PSQ specification
.. ============================================================================

==========================
Zydeco-PSQ specification
==========================

1. Design
=========

Zydeco-PSQ is the pattern sequencer of a 12-channel digital tester, built in
IHP SG13G2 at 90 MHz. It fetches one 64-bit vector word per vector clock from
four 2048x64 SRAM banks and drives 40 bits of it (twelve 3-bit channel codes
and a 4-bit timing-set index) to the pin electronics, with a forwarded clock.
The pin electronics return twelve pass/fail bits for each vector a fixed,
board-set number of cycles later, on a return bus with its own clock.

Every vector that has left the chip but whose result has not come back holds
one entry of the in-flight window. In a match loop the sequencer runs ahead of
the results. When a result decides the loop (a match or a timeout), the window
is discarded, the sequencer state of the deciding vector is restored from the
checkpoint memories, and the sequencer branches. A 4-bit host port at 50 MHz
carries configuration packets that load banks, set registers, read the fail
log and start memory BIST.

The chip is one flat level, ``zydeco_psq``, which holds the 98 pad cells and
one instance of the core logic ``zydeco_core``. Ports, registers and the host
packet format are given in the interface document (Zydeco-PSQ interface).

2. Vector word
==============

2.1 Layout
----------

The 64-bit vector word has the fields below. Bits 39:0 leave on ``vec_out``.

=========  ============  ===================================================
Bits       Field         Use
=========  ============  ===================================================
35:0       channel code  3 bits per channel, channel 0 in bits 2:0
39:36      timing set    index into the pin electronics' timing sets
59:40      operand       target address (bits 52:40) or count (bits 55:40)
63:60      opcode        microinstruction, section 3
=========  ============  ===================================================

2.2 Channel codes
-----------------

The channel codes are listed below. A channel is compared when its code is an
expect code (3, 4 or 5). The pin electronics return a 1 on a compared channel
that miscompares, and a 0 on every channel that is not compared.

====  ============  ========  ==============================================
Code  Name          Compared  Pin action
====  ============  ========  ==============================================
0     drive 0       no        drive low
1     drive 1       no        drive high
2     drive off     no        driver to high impedance
3     expect low    yes       strobe, fail unless low
4     expect high   yes       strobe, fail unless high
5     expect off    yes       strobe, fail unless high impedance
6     mask          no        strobe ignored
7     keep          no        no new edge and no compare
====  ============  ========  ==============================================

2.3 Idle vector
---------------

In every cycle in which no vector is issued, the output registers load the
idle vector: keep (7) on all twelve channels and timing set 0, that is
``vec_out = 40'h0_FFFF_FFFFF``. This holds after reset, while halted, after
HALT, during BIST and in every throttled or stalled cycle. The pin
electronics therefore see exactly one vector per issued vector, and a vector
that makes a clock pulse is never applied twice by accident.

2.4 Calibration marker
----------------------

The marker vector has expect high (4) on all twelve channels and timing set
15, that is ``vec_out = 40'hF_924924924``. The board's timing set 15 strobes
every channel outside its data eye, so the board returns all twelve bits set
for the marker. It is sent only by calibration (section 6.3).

3. Microinstructions
====================

3.1 Opcodes
-----------

The opcodes are listed below. ``T`` is operand bits 12:0, ``N`` is operand
bits 15:0, and ``a`` is the vector's own address. Unused operand bits must be
zero and are ignored.

======  =======  ====  =====================================================
Code    Name     Arg   Behaviour
======  =======  ====  =====================================================
4'h0    NEXT     none  continue at a+1
4'h1    REPEAT   N     issue this vector N times in consecutive cycles
                       (N = 0 is taken as 1), then continue at a+1
4'h2    LOOP     N     open a loop of N passes (N = 0 is taken as 1) whose
                       body starts at a+1
4'h3    ENDLOOP  T     while passes remain, branch to T after the delay
                       slot; on the last pass close the loop and continue
4'h4    CALL     T     push a+2 and branch to T after the delay slot
4'h5    RETURN   none  pop and branch to the popped address after the
                       delay slot
4'h6    JUMP     T     branch to T after the delay slot
4'h7    MSTART   T     start a match block; T is the match target
4'h8    MATCH    T     end of the match block; T is the block's first
                       address (the MSTART vector)
4'h9    HALT     none  issue this vector and stop
4'hA-F  illegal  none  error ``ILLEGAL_OPCODE``
======  =======  ====  =====================================================

Addresses are 13 bits. Sequential fetch wraps from 8191 to 0. Address bits
12:11 select the bank and bits 10:0 the word within it.

3.2 Delay slot
--------------

Every taken change of flow (JUMP, CALL, RETURN, a taken ENDLOOP, and the loop
back of MATCH) issues the next sequential vector first. The vector at a+1 is
the delay slot, and it is issued in every case. It must not itself be a
change of flow. In a delay slot JUMP, CALL, RETURN, ENDLOOP and MATCH execute
as NEXT; LOOP, REPEAT, MSTART and HALT act as usual. The word after a not-taken
ENDLOOP is no delay slot.

As an example, the program ``10: JUMP 40``, ``11: NEXT``, ``40: NEXT`` issues
addresses 10, 11, 40 in three consecutive cycles.

3.3 Loops and calls
-------------------

LOOP and ENDLOOP nest two deep. LOOP at address a with count N opens a loop;
the body runs from a+1 to the ENDLOOP's delay slot, so the slot is part of
the body. ENDLOOP decrements the innermost pass count and branches while
passes remain. A LOOP with two loops open raises ``LOOP_OVERFLOW``, and an
ENDLOOP with none open raises ``LOOP_UNDERFLOW``.

CALL and RETURN use a two-entry return stack. A third CALL raises
``CALL_OVERFLOW`` and a RETURN with an empty stack raises ``CALL_UNDERFLOW``.
The pushed address is a+2, since the delay slot at a+1 is issued before the
target.

REPEAT issues its vector N times with no bubble. A REPEAT in a delay slot
still repeats.

3.4 Match loops
---------------

A match block is a run of vectors that starts with MSTART at address S, with
the match target T in its operand, and ends with MATCH at address M, with S
in its operand, followed by the delay-slot vector at M+1, which belongs to
the block. Every vector issued from MSTART onward carries the match-loop flag.
The sequencer repeats the block (S to M+1) without waiting for results.
MATCH's operand must be its block's MSTART address.

A returned result of a flagged vector of the current epoch *matches* when at
least one channel of that vector is compared and every compared channel
passes. A vector that compares no channel (drive codes only, for example)
never matches. One pass of the block ends with the result of its delay-slot
vector; when that result returns and no result of the block has matched, the
count of unmatched passes increments. A pass ends with the last copy of its
delay-slot vector.

The loop is decided by the first of these events, in result order:

- a match: the sequencer restores the checkpoint of the matching vector and
  continues at T;
- a timeout, when the count of unmatched passes reaches or exceeds register
  ``TIMEOUT``: the sequencer restores the checkpoint of that delay-slot vector
  and continues at M+2.

A match on the delay-slot vector of the pass that would time out is a match.
``TIMEOUT`` = 0 disables the timeout. Status bit ``MATCH_TIMEOUT`` records
whether the last decided loop timed out, and register ``MATCH_COUNT`` counts
decisions of each kind.

Vectors that were issued after the deciding vector still leave the chip. Their
results carry the old epoch and are ignored by compare, fail counting and fail
logging. The flag is cleared for the vectors fetched from the branch on. A
REPEAT being issued when the branch takes effect ends with its current copy,
so that a long REPEAT in the block cannot delay the branch beyond the bound of
section 4.5, and the words already fetched behind it are issued once each,
before the target, without executing their opcodes.

Inside a match block only NEXT, REPEAT, MATCH and the block's own MSTART may
stand. LOOP, ENDLOOP, CALL, RETURN, JUMP, HALT and any other MSTART raise
``MATCH_ILLEGAL``. A MATCH with no open match block raises ``MATCH_ILLEGAL``.
Because the block cannot change the loop counters or the return stack, the
restored state equals the state at the MSTART vector, so a match loop may stand
inside a loop or a subroutine.

3.5 HALT, STOP and errors
-------------------------

HALT is issued, and the vector fetched after it is discarded. A write of
``CONTROL.STOP`` halts the sequencer at the next vector boundary: vectors
already past stage C are issued, and the rest are discarded. An error halts
the sequencer at once; the vector that raised it is not issued. After a halt
the results of issued vectors still return and are compared, counted and
logged, and a match loop that they decide is recorded in ``MATCH_COUNT`` and
``MATCH_TIMEOUT``, with no branch. Status bit ``RUNNING`` clears at the halt
and ``WINDOW_BUSY`` when the last result has returned.

The error codes are listed below. The first error is kept in register
``ERROR_CODE`` until the next START or CLEAR, and drives ``stat_err``. One
later error replaces it: a lost ``ret_clk`` underflows the return FIFO a few
cycles after the clock stops, long before the clock-lost detector fires, so
``RETURN_CLOCK`` replaces ``RETURN_FIFO`` when it comes. Both return-path
conditions hold until ``rst_n``, because the round trip is lost with them;
they are raised again at once after a START or CLEAR. A START then answers OK
and halts at once with no vector issued; ``ERROR`` and ``stat_err`` read 0 for
one cycle before the error is raised again.

====  =================  ==================================================
Code  Name               Cause
====  =================  ==================================================
0     NONE               no error
1     ILLEGAL_OPCODE     opcode 4'hA to 4'hF reached stage C
2     LOOP_OVERFLOW      third nested LOOP
3     LOOP_UNDERFLOW     ENDLOOP with no loop open
4     CALL_OVERFLOW      third nested CALL
5     CALL_UNDERFLOW     RETURN with an empty stack
6     MATCH_ILLEGAL      forbidden opcode in a match block, or stray MATCH
7     HOST_BANK          a word of a host-owned bank would be issued
8     RETURN_FIFO        return FIFO overflow or underflow
9     RETURN_CLOCK       no ``ret_clk`` edge for 64 ``vclk`` cycles
10    CALIBRATION        no run of 1,023 zero results within 4,095 cycles
                         of the request, no marker result within 255
                         cycles, or D out of range
11    BIST_FAIL          memory BIST found a faulty macro
====  =================  ==================================================

4. Pipeline and latency
=======================

4.1 Fetch pipeline
------------------

A fetch passes the registers below, one ``vclk`` cycle apart.

=====  =========================================  ==========================
Stage  Register                                   Placed
=====  =========================================  ==========================
A      bank address and enable, latched by SRAM   at each bank's pins
C      capture register of the bank's 64 outputs  within 50 um of the bank
M      bank-mux register                          channel centre
P      pad-group register                         south and west strips
O      output pad register                        beside each output pad
=====  =========================================  ==========================

The next-address decision takes one cycle: from the C register of the bank
read last, through the bank mux of the microinstruction bits, decode and the
PC mux, to the address and enable pins of all four banks. A branch decoded
in C while the slot vector is being read at A gives the one-vector delay
slot.

A vector is *issued* when it moves from M to P. It reaches O one cycle later
and leaves on ``vec_out`` there. The depth from issue to O is fixed at two
cycles. REPEAT holds its vector in M and issues it again in each following
cycle, and meanwhile C and A hold. A stall (REPEAT, throttling) never reads a
bank: the SRAM output holds the word read last until C takes it.

4.2 Banks and ownership
-----------------------

Register ``BANK_OWNER`` gives each bank to the sequencer (0) or the host (1).
The host loads only banks that it owns. The sequencer never enables a
host-owned bank, not even for the sequential fetch after HALT or at a bank's
last word. Such a fetch is marked as missing, and raises ``HOST_BANK`` only
when the missing word would move from C to M; a missing word that is
discarded (after HALT, or in place of a branch target) raises nothing.

4.3 Round trip
--------------

The round trip P is the number of ``vclk`` cycles from a vector's O edge to
the ``ret_clk`` edge that captures its result at the return pins, counting
``ret_clk`` edge k as the one at k times the period plus the phase. The
return path then adds its latency L, from that capture edge to the edge on
which the result leaves the return synchronizer (R0). L is 6 or 7 cycles,
set by the ``ret_clk`` phase at the start of the return FIFO, and stays fixed
until the next reset. The chip measures D = P + L by calibration and keeps it
in register ``ROUND_TRIP``. D must lie in 8 to 239.

4.4 Window and context pipeline
-------------------------------

The window holds ``WINDOW_ENTRIES`` entries (parameter, range 32 to 48). An
entry is written on the O edge of each issued vector and holds its address,
compare mask, match-loop flag, pass-end mark, epoch and checkpoint slot. The
entry leaves the window D - 7 cycles after its O edge and enters the context
pipeline, which is 7 stages deep (the larger value of L). The entry reaches
the compare stage on the edge on which its result leaves the return
synchronizer (R0), whichever L applies.

The sequencer issues a vector in every cycle while D - 7 is at most
``WINDOW_ENTRIES``, so the full rate of 90 Mvectors/s holds for every round
trip P up to ``WINDOW_ENTRIES``, and at P = ``WINDOW_ENTRIES`` + 1 when L is
6. For larger D it issues in ``WINDOW_ENTRIES`` cycles out of every D - 7, so
the rate falls to ``WINDOW_ENTRIES``/(D - 7) of the clock. This throttle
follows from the sequencer's own issue schedule and the fixed depth from
issue to O, with no credit returned from the window. The window never holds
more than ``WINDOW_ENTRIES`` entries.

4.5 Branch latency
------------------

A branch from a match loop takes the cycles below, counted from R0.

=====  =====================================================================
Edge   Step
=====  =====================================================================
R1     masked result, match or timeout registered; checkpoint port B
       address latched from the entry's slot
R2     branch request registered at the sequencer; restored state registered
R3     target address latched by the banks (stage A)
R4-R6  stages C, M, P
R7     stage O: the target vector is in the output pad registers
=====  =====================================================================

R7 is within the required 8 cycles. The bound holds while the sequencer is
not throttled (D - 7 at most ``WINDOW_ENTRIES``).

4.6 Checkpoints
---------------

Port A of the two checkpoint macros writes the 64-bit sequencer state in every
cycle, at slot = cycle count mod 256. The window entry of the vector issued in
that cycle keeps the slot. On a decision, port B reads the deciding vector's
slot. Since D + 4 < 256, a slot is never overwritten before its restore, and
port A and port B never meet on one address. The state word is laid out as
follows.

=======  ================================
Bits     Field
=======  ================================
63:48    pass count of loop 1 (inner)
47:32    pass count of loop 0 (outer)
31:19    return address 1 (top)
18:6     return address 0
5:4      loop depth (0 to 2)
3:2      return depth (0 to 2)
1:0      zero
=======  ================================

5. Compare, fail counters and fail log
======================================

5.1 Compare
-----------

At R0 the returned bits are masked with the entry's compare mask. A result
counts when its entry is valid, its epoch is current, and either its
match-loop flag is clear or ``FAIL_CTRL.LOG_MATCH`` is set. A counted result
with a masked fail bit set is a fail. Results of the old epoch, and flagged
results while ``LOG_MATCH`` is clear, are never counted or logged, but
flagged results still decide the match loop.

5.2 Fail counters
-----------------

Twelve 24-bit counters, one per channel, count the fails of their channel.
They saturate at 2^24 - 1, and continue to count while the log is full or
frozen. START and ``CONTROL.CLEAR`` zero them. Status bit ``FAIL_SEEN`` and
pin ``stat_fail`` are set by the first fail after START.

5.3 Fail log
------------

Every fail writes one 64-bit record into the fail log, 512 records in the two
512x32 macros (bits 31:0 in the first, 63:32 in the second). A record has the
fields below.

=======  =================================================================
Bits     Field
=======  =================================================================
63:32    cycle count: ``vclk`` cycles from START to the result's R0 edge
31:19    vector address
18:7     masked fail bits, channel 0 in bit 7
6        match-loop flag
5:0      zero
=======  =================================================================

In stop mode (``FAIL_CTRL.WRAP`` = 0) the log stops after 512 records and sets
``LOG_FULL``; later fails are counted but not logged. In wrap mode the log
writes on at record 0 and sets ``LOG_WRAPPED``. The record written last is at
index (``LOG_COUNT`` - 1) mod 512 while ``LOG_COUNT`` is below 1023; beyond
that, logging goes on and the newest record is the one with the largest cycle
count. ``LOG_COUNT`` holds the number of records written since START, up to
1023 in wrap mode (it saturates there). A change of ``WRAP`` applies from the
next fail: with 512 or more records, wrap mode writes on round the log and
stop mode writes no more records.

A fail write has priority over a host read of the log. A read waits for a
cycle with no write, for at most 64 ``vclk`` cycles, and is answered BUSY if
none comes. ``FAIL_CTRL.FREEZE`` stops logging (fails are still counted), so
that the host can read the log while a pattern runs.

5.4 Halt on first fail
----------------------

``FAIL_CTRL.HALT_ON_FAIL`` (bit 3, from release 1.2) makes the first fail
of a pattern halt the sequencer, so that a failing pattern stops within a
round trip of its first fail instead of running to its end and filling the
log. In release 1.1 the bit reads 0 and ignores writes.

The compare unit uses ``WRAP``, ``LOG_MATCH``, ``FREEZE`` and
``HALT_ON_FAIL`` through copies one cycle behind the register file, so a
FAIL_CTRL write applies to all four bits from the same compare cycle. A
fail at R0 that sets ``FAIL_SEEN`` (``FAIL_SEEN`` is 0 and no START or CLEAR
takes effect in that cycle) halts the sequencer when the copy of
``HALT_ON_FAIL`` is 1 and the sequencer is running in that cycle. The halt
is a request, not a level: with ``FAIL_SEEN`` already 1 no fail halts,
whenever the bit is set, and a fail that returns after the sequencer has
halted requests nothing.

The request sets the STOP register on edge R1, as a write of
``CONTROL.STOP`` whose register is set on that edge would, and the sequencer
halts as section 3.5 gives. The vector held in M after R1 is still issued,
once, and the words in A and C are discarded. With a vector issued in every
cycle that vector moves to P on edge R2 and leaves at O on the edge D + 3
cycles after the failing vector's O edge, so exactly D + 3 vectors follow
the failing one. ``LAST_ADDR`` and ``VECTOR_COUNT`` show the last of them.
With throttled issue (D - 7 above ``WINDOW_ENTRIES``) the vector in M leaves
at the first edge that the throttle allows at or after R2, and no vector
after it.

The results of the vectors issued after the failing one return and are
compared, counted in ``FAIL_COUNT_i`` and logged as after any halt.
``WINDOW_BUSY`` clears when the last of them has returned. With one channel
failing on every vector from the first and a vector issued in every cycle,
``VECTOR_COUNT``, ``FAIL_COUNT_i`` and ``LOG_COUNT`` therefore read D + 4
once the window is empty (below 512 records). With ``HALT_ON_FAIL`` 0 no
fail halts the sequencer.

6. Return path and calibration
==============================

6.1 Return synchronizer
-----------------------

``ret_in`` is captured on every ``ret_clk`` edge and written into an 8-word
asynchronous FIFO with Gray-coded pointers. The read side in ``vclk`` starts
once the FIFO is half full and then reads one word in every cycle. The FIFO
therefore holds a steady occupancy, and the latency L is fixed from start to
reset. An overflow or underflow raises ``RETURN_FIFO``. If the synchronized
write pointer does not move for 64 ``vclk`` cycles after the FIFO has started,
``RETURN_CLOCK`` is raised. Both halt a running pattern.

6.2 Reset of the return path
----------------------------

``rst_n`` resets the return path in both domains. The FIFO starts anew after
each release, so L may differ between resets, and calibration runs again.

6.3 Calibration
---------------

Calibration runs automatically after every release of ``rst_n``, once the
return FIFO has started, and again on ``CONTROL.CALIBRATE`` while halted.
Either request clears ``CAL_DONE`` at once. The chip then waits, sending
idle vectors, until 1,023 consecutive results have been all zero and no BIST
runs. A result that is not zero starts the count again. Then one marker
vector (section 2.4) leaves, with idle vectors after it, and the chip counts
the cycles from the marker's O edge to the first R0 edge whose twelve bits
are all set. That count is D. ``CALIBRATION`` is raised and ``CAL_DONE``
stays clear if no run of 1,023 zero results comes within 4,095 cycles of the
request, if no marker result comes within 255 cycles of the marker, or if D
lies outside 8 to 239. START is refused from the request until ``CAL_DONE``
is set.

The wait makes sure that no result of a vector or marker sent before the
request can be taken for the marker's, for round trips up to 1,023 cycles.
A round trip of 256 to 1,023 cycles therefore raises ``CALIBRATION`` at
every attempt. Longer round trips are outside this specification.

With a quiet return path and no BIST, the marker is on ``vec_out`` 1,026
cycles after the request, and ``CAL_DONE`` is set about D cycles later. For
``CONTROL.CALIBRATE`` the request is the cycle after the write, and after
``rst_n`` it is the start of the return FIFO. Every calibration ends, with
``CAL_DONE`` or ``CALIBRATION``, within 4,360 cycles (48.5 us) of its request,
or within 260 cycles of the end of a BIST run that held its marker. A host
polls STATUS for that long.

7. Host port
============

7.1 Nibble interface
--------------------

The host port is system-synchronous to ``host_clk`` at 50 MHz. A packet is a
run of nibbles on consecutive cycles with ``host_rx_valid`` high, most
significant nibble first. Its length follows from its command nibble. A
response is a run of nibbles on consecutive cycles with ``host_tx_valid``
high. The host sends the next packet only after the response to the previous
one has ended; a packet that starts earlier is ignored. Packet formats and
status codes are given in the interface document.

7.2 Clock crossing
------------------

The parser in ``hclk`` pushes complete commands, and each word of a bank load,
into an asynchronous command FIFO. The vector-domain side executes them and
pushes responses into a response FIFO back to ``hclk``. The first word of
every packet carries a mark in both FIFOs. After either reset, each side
discards words up to the next mark.

7.3 Revision field
------------------

Register REVISION (8'h0F) returns the revision of the masks, with the
base-layer revision in bits 7:4 and the metal revision in bits 3:0. Its
value and access are given in the interface document (Zydeco-PSQ interface,
section 3.3).

The eight bits come from module ``psq_revision`` inside the host port and
feed the register read multiplexer directly, with no flip-flop. Each bit is
driven by one kit tie cell (``sg13g2_tiehi`` for a 1, ``sg13g2_tielo`` for a
0), and a tie cell of the other value stands beside it with its output
unconnected. A bit is changed by moving its net from the output of the one
cell to the output of the other, which takes metal and vias only. Both cells
of every bit must be kept through synthesis and every layout step, and they
are placed near the host port. Parameters ``BASE_REVISION`` and
``METAL_REVISION`` set the value that a new base-layer build starts from.

Release 1.1 reads 8'h10 (base layers 1, metal 0), and release 1.2, its
metal revision 1, reads 8'h11. Release 1.3 is a new base-layer build and
reads 8'h20 (base layers 2, metal 0).

8. Memory BIST
==============

A BIST packet starts March C- (solid background, ten operations per word) on
all eight macros at once through their BIST ports, at speed. It is accepted
only while the sequencer is halted, the window is empty, no bank load is
active, no calibration runs and no BIST runs; otherwise the packet is answered
REFUSED and nothing changes. The run takes about 20,500 cycles. Register
``BIST_STATUS`` then holds a fail bit per macro (banks 0 to 3 in bits 3:0,
fail log 0 and 1 in bits 5:4, checkpoint 0 and 1 in bits 7:6) and
``BIST_DONE``. A failure raises ``BIST_FAIL``. BIST overwrites every macro, so
the banks must be loaded again afterwards.

Every SRAM's ``*_BIST_CLK`` pin is on the net of its ``*_CLK`` pin, since
``*_BIST_EN`` selects the macro's clock. ``*_BIST_EN`` is driven by the BIST
controller's mode register, which changes only while both memory enables of
every port are low: functional accesses (including checkpoint writes) stop
one cycle before it rises and resume one cycle after it falls.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

The chip has three clock pads and one generated clock.

==============  =========================  =========  =======================
Clock (SDC)     Source                     Period     Domain
==============  =========================  =========  =======================
``vclk``        pad ``vclk``               11.111 ns  sequencer, pipeline,
                                                      window, compare,
                                                      checkpoint, register
                                                      file, BIST, SRAMs
``vclk_out``    port ``vec_clk_out``       11.111 ns  forwarded clock of
                                                      ``vec_out``, ``stat_*``
``rclk``        pad ``ret_clk``            11.111 ns  return capture, FIFO
                                                      write side
``hclk``        pad ``host_clk``           20 ns      nibble interface,
                                                      parser
==============  =========================  =========  =======================

``rclk`` and ``hclk`` are asynchronous to ``vclk``. The board derives
``ret_clk`` from ``vec_clk_out``, so its frequency equals the vector clock's
and only its phase is unknown. ``vec_clk_out`` is driven by a clock gate on
the ``vclk`` tree that is always enabled outside test mode, placed with the O
registers.

9.2 Resets
----------

Each reset below is asserted asynchronously and released through a two-stage
reset synchronizer in each domain that it resets. Test mode bypasses every
reset synchronizer. Each reset must stay low for at least 100 ns (five
``host_clk`` cycles), so that the other domain sees it before it ends.

==============  ==================================================================
Reset           Resets
==============  ==================================================================
``rst_n``       the vector domain (sequencer, pipeline, window, compare,
                checkpoint, register file, BIST) and the return domain
``host_rst_n``  the host domain (receiver, parser, transmitter); synchronized
                into ``vclk``, also the bank loader and the fail-log reader
==============  ==================================================================

``host_rst_n`` does not reset the register file, so a host reset leaves a
running pattern running. The two sides of each host FIFO are not reset
asynchronously by the other domain's reset. Each domain synchronizes the other
reset first, stops executing commands with it, and only then clears its own
FIFO side synchronously. A register write can therefore never be half applied
by a reset in the other domain.

Each reset acts alone as follows.

- ``rst_n`` low: the pattern stops, the pins show the idle vector, and every
  vector-domain register returns to its reset value. The host port keeps
  running. A packet in progress is answered ERROR, and every packet that
  starts while the vector domain is in reset is answered IN_RESET. The first
  packet that starts on or after the fifth ``host_clk`` rising edge after
  ``rst_n`` rises is executed. The banks are not reset. A LOAD cut by
  ``rst_n`` leaves every word that it wrote before the cut as written. The
  word whose write is under way when ``rst_n`` falls may be written, left as
  it was, or written in part, at its own address only, and no other word of
  any bank changes. The bank write address has no reset, so the reset can only
  cancel the write in flight.
- ``host_rst_n`` low: the receiver, parser and transmitter clear, a packet in
  progress is dropped with no response, and a response in progress is cut.
  The bank loader and fail-log reader stop. The pattern, registers and banks
  are untouched. The first packet that starts on or after the third
  ``host_clk`` rising edge after ``host_rst_n`` rises is executed.

9.3 Modes
---------

Three timing modes are signed off.

========  ========================  ========================================
Mode      Clocks                    Case analysis
========  ========================  ========================================
func      as in 9.1                 ``test_mode`` = 0, BIST mode register 0
shift     all three at 50 ns        ``test_mode`` = 1, scan enable 1
mbist     as in func                ``test_mode`` = 0, BIST mode register 1
========  ========================  ========================================

9.4 Scan
--------

Scan uses mux-D flip-flops, stitched by clock domain with no lockup latches,
on shared pads. In test mode ``host_rx_valid`` is the scan enable, and the
pads below carry the chains. Clock gates take the scan enable on their test
pin.

=======  ======  ======================  ========================
Chain    Clock   Scan in                 Scan out
=======  ======  ======================  ========================
0 to 7   vclk    ``ret_in[7:0]``         ``vec_out[7:0]``
8        rclk    ``ret_in[8]``           ``vec_out[8]``
9, 10    hclk    ``host_rx_data[1:0]``   ``host_tx_data[1:0]``
=======  ======  ======================  ========================

10. Pads and floorplan
======================

10.1 Pad plan
-------------

The 72 signal pads use ``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut16mA``. They
are joined by six ``VDD``/``VSS`` pairs (two south, two west, one north, one
east) and seven ``IOVDD``/``IOVSS`` pairs (two south, two west, one east, one
in the north sites facing the notch and one in the east sites facing the
notch), 98 pads in all. The pads by side are listed below.

=====  ======================================================  ==============
Side   Signal pads                                             Supply pairs
=====  ======================================================  ==============
south  ``vec_out[19:0]``                                       2 core, 2 I/O
west   ``vec_out[39:20]``, ``vec_clk_out``, ``vclk``           2 core, 2 I/O
north  ``host_*`` (11), ``rst_n``, ``host_rst_n``,             1 core, 1 I/O
       ``test_mode``
east   ``ret_in[11:0]``, ``ret_clk``, ``stat_*`` (3)           1 core, 2 I/O
=====  ======================================================  ==============

The sites facing the notch (the east end of the north side and the north end
of the east side) hold only the I/O supply pair of their side and I/O
filler.

10.2 Floorplan
--------------

The die is square, with the kit's pad ring of 80 x 180 um pads and 70 um
seal-ring offset. The core is an L: its bounding box is W x H, and the notch,
W/3 x H/3 at the north-east corner, holds no cell, wire or strap. The L is
sized for 52% utilization, counting standard cells and macros. With about
0.5 mm2 of standard cells and 2.32 mm2 of SRAM (4 x 0.492, 2 x 0.080 and
2 x 0.096 mm2), the L needs 5.42 mm2, so W = H = sqrt(5.42 x 9/8) = 2.47 mm.
W = H = 2.5 mm is used; the die is 2.5 + 2 x 0.37 = 3.24 mm.

The floorplan sets utilization, so the placed database must lie within
52% +/- 2 points. The clock trees and the repair and hold buffers are added
later, so the routed figure is reported beside the placed one with what each
of them adds. Spare cells and their ties count in both figures. Decap counts
as fill and adds nothing, and its area is reported apart. Run 015's
databases held 51.0% placed and 53.7% routed, the trees adding 1.8 points,
hold buffers 0.6 and repair 0.3.

The macros are placed as below, in core coordinates.

===============  =========================================================
Region           Content
===============  =========================================================
Bank cluster     x 0.06 to 1.69 mm, y 0.06 to 1.57 mm: banks 0 and 1
                 below (MX and R180, pins up), banks 2 and 3 above (R0 and
                 MY, pins down), a 260 um channel between the rows and a
                 60 um gap between the columns
Channel          sequencer, C and M registers, bank write and BIST muxes
South and west   60 um strips of P and O registers beside their pads
East region      x > 1.73 mm, y < 1.67 mm: return synchronizer by the east
                 pads, window, compare, both fail-log and both checkpoint
                 macros with pins facing the logic
Arm              y > 1.67 mm, x < 1.67 mm: host port by the north pads,
                 register file, BIST controller
===============  =========================================================

The branch request and the checkpoint data cross from the east region to the
channel centre (about 1 mm, one register stage). Window write data crosses
the other way. Output data leaves the channel westward to the west strip and
through the column gap to the south strip.

10.3 Spare cells
----------------

Spare cells allow a logic change in metal and vias alone. They stand in
groups, each of the ten cells below and four tie cells.

=========  ===================  =====
Cell       Kit cell             Count
=========  ===================  =====
inverter   ``sg13g2_inv_2``     2
NAND2      ``sg13g2_nand2_2``   1
NOR2       ``sg13g2_nor2_2``    1
AOI21      ``sg13g2_a21oi_2``   1
OAI21      ``sg13g2_o21ai_1``   1
MUX2       ``sg13g2_mux2_2``    1
XOR2       ``sg13g2_xor2_1``    1
buffer     ``sg13g2_buf_4``     1
flip-flop  ``sg13g2_dfrbp_1``   1
=========  ===================  =====

Every input of a group is tied low through three ``sg13g2_tielo`` cells of
at most eight loads each, and the flip-flop's ``RESET_B`` is tied high
through one ``sg13g2_tiehi``, so the flip-flop holds its reset value with
its clock and data low. No output is connected. The groups are added after
the scan chains are stitched, and no clock reaches them, so no spare joins
a chain or a clock tree. The gates and ties are dont_touch. The flip-flops
are not, because the clock tree builder stops at a dont_touch flip-flop, and
no timing path passes through them.

The groups are placed after global placement. Their sites are chosen so
that every placeable point of the core, outside the macros and the channels
kept free of cells, lies within 185 um of a group's site, on sample points
20 um apart. Every standard cell then lies within 200 um of a group,
measured from the cell's centre to the box around the group's ten cells,
wherever the logic grows later. The spare table (Zydeco-PSQ spare cells) lists every
spare with its function, group and place, generated from the final
database.

10.4 Decap and fill
-------------------

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed in the
reroute of the last ECO round, once its cells are placed and before its
detailed routing, which routes every net of the chip again. That routing
and the antenna rounds after it see the decap's Metal1 and keep their wires
and vias clear of it, where decap swapped into a routed database meets wires
drawn without it. The earlier routings carry plain fill alone, since the
detailed router takes about twice as long with the decap in place. The decap
takes every gap of four sites or more, and ``sg13g2_fill_2`` and
``sg13g2_fill_1`` close the narrower gaps.

Along each row, a window of 12 um in every 48 um, shifted by 12 um from one
row to the next, keeps plain fill only. These windows are the free sites of
the antenna repair after detailed routing and of any later ECO, which
removes plain fill before it places cells and puts it back after. The
window takes the widest buffer that an ECO places (``sg13g2_buf_16``).
Decap counts as fill in the utilization of section 10.2.

The decap's Metal1 adds capacitance to the nets routed beside it, so the
round whose reroute places it repairs setup to a margin of 0.25 ns, where
the other rounds keep 0.10 ns for the nets routed differently the second
time; the decap slowed a 21-stage host-port path by 0.150 ns (run 019).

10.5 Base layers
----------------

A metal-only revision is judged against a rebuild of the release whose base
layers it keeps. The flow's placement, tree and repair results depend on the
thread count and the tool versions, so each release records both, and a
digest of every instance's master, place and orientation (spares, decap and
fill included) is committed with the release. Sign-off compares the
committed digest with the one built from the final database in
``make signoff``.

The instance digest does not cover wires, vias, metal fill or the Activ and
GatPoly fill drawn outside cells. A digest of every GDS layer, each layer
seen flat from the top cell, is therefore committed as well
(signoff/gds_layers_digest.txt, written by scripts/gds_layers.py), and
sign-off compares the rebuilt GDS with it. A metal-only revision is
compared with the same digest, and the layers that differ are the masks
that it changes.

10.6 Releases
-------------

The releases and their masks are listed below.

=======  ============================================  ========
Release  Masks                                         REVISION
=======  ============================================  ========
1.1      base layers 1                                 8'h10
1.2      metal revision 1 of release 1.1, which adds   8'h11
         ``HALT_ON_FAIL`` on spare cells
1.3      base layers 2, with ``HALT_ON_FAIL`` in the   8'h20
         RTL
=======  ============================================  ========

Release 1.2 was built as an ECO on release 1.1's final database by the
scripts and patches in eco/, which run at commit e7ef620. Release 1.3 is
laid out from its RTL by the flow alone.

10.7 Antenna protection
-----------------------

Every input pin of an SRAM, and every standard cell input that an SRAM
output drives, has an antenna diode (``sg13g2_antennanp``) of its own,
placed at the pin before global routing and legalized beside it. The
router's antenna check leaves out the metal inside an SRAM, which takes up
to 82 of the limit of 200 on an address pin of the two-port macro, and the
gates that an SRAM output drives have no driver but the one inside the
macro. The global routing's repair counts the diodes' load and fanout.
After that repair, and in the reroute of each ECO round, a pin that a
repair buffer put on another net than its diode takes that diode back onto
its own net, or a new one. The router's antenna repair covers every other
gate.

The GDS is judged with the macros' layouts by the kit's antenna deck, made
strict so that a driver or diode protects a gate only from the metal layer
that joins them, and no gate may reach the deck's limits, 200 for the
cumulative metal ratio (check-antenna-gds).

11. Power grid
==============

The grid uses Metal5, TopMetal1 and TopMetal2 only: a TopMetal1/TopMetal2 core
ring fed by the six ``VDD``/``VSS`` pad pairs, a TopMetal2/TopMetal1 mesh over
the L, Metal1 followpins joined by via stacks, and Metal5 stripes across each
SRAM's upright Metal4 supply pins. The notch holds no strap.

The static drop is held to 1.6% of 1.2 V (19.2 mV) per rail at the peak-load
workload, which is 2% at 1.25 times that load. The budget is split as below,
and the grid is sized for it first. Current density is then checked on the
result at 1.25 times the workload's power, against half of the technology
LEF's DC limit.

=======================  ========
Part                     Budget
=======================  ========
pad connection           2 mV
core ring                5 mV
TopMetal mesh            6 mV
via stacks to Metal1     2 mV
Metal1 rails             4 mV
total                    19 mV
=======================  ========

The ring is about 20 um per rail, and the gap between pad ring and core is
sized to hold both rails. The east side has one pad pair, so the TopMetal1
straps over the east region, which end at the notch, and the TopMetal2 straps
there are widened.

The mesh's TopMetal2 straps are 6 um wide and stand 75.6 um apart on each
net. The Metal1 rails rise to the mesh only under the TopMetal1 straps, so
each rail carries the current of the cells between two of its stacks; those
straps are 3 um wide (6 um over the east region) and stand 37.8 um apart on
each net. Half of them, a ``VDD`` and a ``VSS`` strap 18.9 um apart in each
75.6 um, run on to the outer ring; the others end at the core's edge, which
leaves the core supply pads' straps their room across the ring. Release 1.0
had 6 um TopMetal1 straps 75.6 um apart on each net, which the rails under a
row of abutted clock buffers outgrew at the peak window's power.

12. Budgets
===========

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, setup
uncertainty 0.33 ns and hold uncertainty 0.05 ns, and for hold at the fast
corner too. The main budgets are listed below.

=====================  ====================================================
Path                   Budget
=====================  ====================================================
bank read to C         clock-to-output 9.0 to 9.2 ns slow, 9.5 ns derated;
                       1.1 ns for setup, skew and wire
next-address decision  C register to 44 bank address and enable pins in one
                       cycle, about 5 ns of logic and 1 mm of wire
``vec_out``, status    11.111 - 5.0 = 6.1 ns (5.6 ns for status) for clock
                       skew, clock-to-output, pad and derate, against the
                       forwarded clock at its pin; O registers and the
                       ``vec_clk_out`` gate within 0.3 ns
output hold            about 0.5 ns of delay cells on each output, since a
                       falling data bit leaves its pad up to 0.45 ns before
                       a rising clock at the fast corner
``ret_in``             11.111 - 4.4 - 0.33 = 6.38 ns; hold at 0 ns needs
                       about 0.5 ns of delay cells at the fast corner
host port              20 - 10 - 0.33 = 9.7 ns each way
=====================  ====================================================

The ``vclk`` tree is held to 0.6 ns of skew and 3.5 ns of insertion delay,
pad to sink, over registers and macro clock pins, at the slow and fast
corners. Its trunk, from the pad to the last branch above the leaf buffers,
routes at twice minimum width and spacing. Every net that drives a tree
buffer or clock gate is trunk, whatever else it drives.

13. Size
========

The design is planned at about 31,000 standard cells. ``WINDOW_ENTRIES`` is
the main size setting. An entry costs about 137 logic cells as synthesized
(44 flip-flops, a clock gate and its share of the read mux), against the
plan's estimate of about 70. ``WINDOW_ENTRIES`` is therefore set to 48, the
upper bound, which comes nearest the planned size; the design then holds
about 17,800 logic cells, about 13,200 below the plan. The counts are kept in
the run records (runs 001 and 004).
