.. ============================================================================
.. 016_mutants.rst  Mutants on the REVISION RTL, peak window of the workload
.. ============================================================================

==========================================================
Run 016: mutants on the REVISION RTL, peak-load window
==========================================================

1. What was run
===============

Sign-off's function checks ran at three threads on the RTL of commit
e78edf3, which adds the REVISION register, and for comparison on the RTL and
bench of release 1.0 as they stand at commit e4844bd, exported to a folder of
their own. The runs are listed below. The bench of 016c to 016e is the one
committed with this record.

=====  ==========================  ==========================================
Run    RTL and bench               Command
=====  ==========================  ==========================================
016a   e78edf3, bench of e4844bd   ``signoff run signoff/zydeco_psq.toml
                                   --only mutants -j 3``
016b   e4844bd, bench of e4844bd   the same
016c   e78edf3, this bench         the same
016d   e78edf3, this bench         ``--only design,bench -j 3``
016e   e78edf3, this bench         ``--only coverage -j 3``
016f   e4844bd, this bench         ``--only bench -j 3``
=====  ==========================  ==========================================

Not run: gatesim, power and ir, which need a synthesized and a routed
database of the REVISION RTL. No such database was built, so the peak-load
window of section 5 has been read by the bench check alone and has not yet
been applied by the power check.

2. The release 1.0 bench on the REVISION RTL
============================================

Run 016a stopped before the first mutant::

    ERROR mutants      0 of 1 items passed, 36 s
        error run: with no mutant on, run test=banks of zydeco_tb does not
        pass on the RTL as Yosys reads it: BENCH FAIL

The banks run read 8'h0F as an unlisted address, which must return 0::

    CHECK FAIL unlisted register: register 0f = 00000010, expected 00000000 (mask ffffffff)

The bench now takes 8'h8F as the unlisted address and checks REVISION as
follows:

- every run reads 32'h00000010 from REVISION at power-on, beside ID and
  CONFIG, against the reference model's value
- the resets run reads it among the reset values after ``rst_n`` during a
  pattern, and again after ``host_rst_n`` during a LOAD
- the banks run writes the inverse of the value to 8'h0F, expects status OK,
  and reads the value back unchanged

On the release 1.0 RTL (run 016f) every run of this bench fails at
power-on, and the banks run also after the write::

    CHECK FAIL power-on: REVISION = 00000000, expected 00000010 (mask ffffffff)
    CHECK FAIL REVISION after a write of its inverse: REVISION = 00000000, expected 00000010 (mask ffffffff)

3. Mutant results
=================

Runs 016b and 016c drew the same 30 and 20 mutants. The host port's lines
moved by one with the REVISION case item, and nothing else changed in the
draw. The results are below, against the specification's bars.

================  ===============  ===============  ===========
Draw              016b, e4844bd    016c, e78edf3    Bar
================  ===============  ===============  ===========
all modules       27 of 30 (90%)   27 of 30 (90%)   26 of 30
control logic     20 of 20 (100%)  20 of 20 (100%)  14 of 20
survivors         13, 15, 16       13, 15, 16
check time        216 s            218 s
================  ===============  ===============  ===========

One more control mutant (91, ``nibbles_left[4]`` stuck at 0) was proved
equivalent and replaced in both. Mutants 9, 10, 25 and 27 (the host reset
pad, the command FIFO and the LOAD word counter) hung the banks run in 016b
and failed the checks of the workload run in 016c. Both count as caught.

4. Survivors
============

For each survivor the RTL was traced from the mutated point to every output
that it reaches, under stimulus that the specification allows. None reaches
an output, so no test was added for them. Sign-off's own analysis did not
set them aside either. The reasons are below.

===  ===================================  =====================================
No.  Mutant                               Why no output shows it
===  ===================================  =====================================
13   ``psq_reset_sync.sv`` line 16,       It releases the ``ret_clk`` domain
     ``u_rclk_reset.stage1`` stuck at 1   one edge early. With ``ret_clk``
                                          running, FIFO writes wait for the
                                          read side's ready flag, which
                                          crosses later, so nothing changes.
                                          With ``ret_clk`` stopped through the
                                          release, writes begin one edge
                                          earlier once it restarts, but the
                                          FIFO still starts half full with
                                          the same L. The specification sets
                                          no cycle for that start.
15   ``psq_ckpt_ram.sv`` line 27,         The BIST controller raises a read
     ``bist_b_men`` of checkpoint half    enable only with its memory enable,
     0 stuck at 1                         so the mutant differs only in BIST
                                          cycles in which port B neither reads
                                          nor writes, and the macro then does
                                          nothing. Outside BIST the BIST pins
                                          are not selected.
16   ``psq_fail_ram.sv`` line 24, read    A fail write also puts the record
     enable ``~wen`` of fail-log half 1   on the macro's output. The log
     stuck at 1                           reader captures the output on the
                                          edge on which the earliest write
                                          after its read is performed, so it
                                          always takes the read's word. BIST
                                          reads through the BIST pins.
===  ===================================  =====================================

5. Peak-load window of the workload
===================================

Sign-off's ``power`` check averaged the whole workload run, in which the
pattern runs a little over half the time. The workload run now prints the
window in which the peak load runs, and ``[power]`` in
signoff/zydeco_psq.toml takes its activity from that window alone::

    FIGURE peak_start_ns 42460.687
    FIGURE peak_end_ns 104215.625

The window opens on the edge on which the first vector of the pattern
reaches ``vec_out`` and closes at the end of the last vector's cycle. The
run checks that it holds one vector per cycle (5,558 vectors in 5,558
cycles). The bank load of 160 words ended at about 94.1 us, 10 us before the
pattern, so it is now one LOAD of 256 words, which runs from 42.5 to
124.8 us. The run checks that the load starts within 1 us of the window and
ends after it. Run 016d parsed both figures (``bench_peak_start_ns``,
``bench_peak_end_ns`` in report.json).

The window's share of the run is below, for a first run of 016d with the
160-word load and for 016d itself. The pattern part is the same in both.
Release 1.0's workload run took 113.0 us (run 015), so its pattern also ran
about 55% of it.

================  ============  =================
Bank load         Workload run  Window
================  ============  =================
160 words         113.4 us      61.75 us (54.5%)
256 words (016d)  134.1 us      61.75 us (46.1%)
================  ============  =================

With the window, sign-off's ``workload_ns`` becomes the window's length, and
``power_mw``, the drop and the current density are expected to rise. Their
figures in runs/signoff.csv, and the new ``bench_peak_*`` figures, must be
recorded again from the next full run.

6. Bench time
=============

Run 016d passed design (14 of 14 items, 2 s) and bench (16 of 16 items,
30 s including the Verilator build). Run 016e passed coverage with 99.8% of
lines and 99.1% of branches. The simulation times of the runs are below.

=========  ===========  =========
Run        Simulated    Wall time
=========  ===========  =========
flow       182.1 us     0.27 s
match      137.6 us     0.22 s
window     139.1 us     0.22 s
faillog    130.7 us     0.17 s
banks      112.2 us     0.15 s
bist       451.3 us     0.51 s
resets     130.2 us     0.21 s
phase      227.4 us     0.36 s
random     293.8 us     0.43 s
random 66  307.8 us     0.63 s
workload   134.1 us     0.20 s
total      2,246.3 us   3.36 s
=========  ===========  =========
