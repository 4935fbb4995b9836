.. ============================================================================
.. 026_release_run.rst  Release run of release 1.2
.. ============================================================================

====================================
Run 026: release run of release 1.2
====================================

1. What was run
===============

``make signoff NUM_CORES=14`` on a clean checkout of commit bda3d85 with an
empty build folder, with no other run on the machine, from 12:01:28 to
15:33:19 (3 h 32 min), exit status 0. Commit bda3d85 differs from 69ee68c,
which makes the ECO's sign-off start after release 1.1's has ended, only
in documents and run records. The command, with paths relative to the
clone::

    git clone REPOSITORY zydeco-1.2 && cd zydeco-1.2
    git checkout bda3d85
    ln -s BUILD_FOLDER build
    make signoff NUM_CORES=14

=============================================  ===================  ==========
Step                                           Ended                Took
=============================================  ===================  ==========
flow of release 1.1, to the GDS with fill      13:33:55             1 h 32 min
check-gds-layers on release 1.1's GDS          13:34:49             1 min
ECO: final database, then its GDS              13:38:35, 13:50:18   4 + 12 min
release 1.1's sign-off (7 threads)             14:28:03             53 min
the ECO's sign-off (14 threads, after it)      15:19:45             52 min
own checks, 13 on release 1.1, 11 on the ECO   15:33:19             14 min
=============================================  ===================  ==========

The ECO was built beside release 1.1's sign-off; the two sign-offs ran one
after the other, and no process was ended for want of memory.

2. Results
==========

Release 1.1 was rebuilt exactly: sign-off's ``rebuilt`` passed 3 of 3 (the
spare table, the instance digest and the GDS layer digest equal the
committed ones), and check-gds-layers found all 58 GDS layers equal to
signoff/gds_layers_digest.txt before the ECO ran.

=========================  ==========================================  ==========================================
Check                      ``zydeco_psq`` (release 1.1)                ``zydeco_psq_eco1`` (metal revision 1)
=========================  ==========================================  ==========================================
logic                      equiv 6 of 6, structure, crossings, rtl     equiv 6 of 6, structure, crossings, rtl
                           passed                                      passed; frozen 13 of 13
function                   bench 16 of 16, coverage, mutants,          bench 17 of 17, coverage, mutants,
                           gatesim 22 of 22                            gatesim 24 of 24
timing                     slack 60 of 60, clocks 33 of 33,            slack 60 of 60, clocks 33 of 33,
                           electrical 28 of 28                         electrical 28 of 28
layout                     placement, grid, antenna, power, ir         placement, grid, antenna, power, ir
                           passed; routing open on the bond-pad row    passed; routing open on the bond-pad row
decks                      lvs 26 of 26, drc 3 of 3                    lvs 26 of 26, drc 3 of 3
rebuilt, goals, faults     rebuilt 3 of 3, goals 2 of 2, faults 1      rebuilt 2 of 2; goals 6 of 7, open on the
                           of 1                                        pending cells_added row
verdict                    SIGNOFF OPEN: 29 passed; open: routing      SIGNOFF OPEN: 28 passed; open: routing,
                                                                       goals
=========================  ==========================================  ==========================================

The verdict lines, as ``make signoff`` printed them last::

    zydeco_psq:      SIGNOFF OPEN zydeco_psq (not signed off): 29 passed;
        open: routing; not applicable: lock, frozen, levels, record
    zydeco_psq_eco1: SIGNOFF OPEN zydeco_psq_eco1 (not signed off): 28
        passed; open: routing, goals; not applicable: lock, levels,
        faults, record

Both ``routing`` rows are the 72 bond-pad ports on TopMetal2, each level's
pending row, tried again in this run with signoff 1.6d: the same 72 ports.
The ECO level's ``goals`` is open on ``cells_added: 1 (at most 0)``, its
pending ``tool:`` row, tried again in this run with the same count, while
``frozen`` passed 13 of 13 with ``base_layers`` kept and ``cells_removed``,
``cells_moved`` and ``cells_resized`` are 0. ``lock`` is N/A in a clone
outside the project's folder, as in runs 015, 020, 022 and 025.

A probe by hand after the run: scripts/base_layers.tcl, which writes
release 1.1's instance digest, run on the ECO's final database of this
run::

    BASE_ODB=build/zydeco_psq_eco1/final/final.odb BASE_LIST=list.txt \
        BASE_DIGEST=digest.txt openroad -no_init -exit scripts/base_layers.tcl

wrote 238,957 instances, digest 9428463b...6073be0e, and its digest file
equals signoff/base_layers_digest.txt line for line: every instance of the
ECO's database has release 1.1's name, cell, place and orientation, and
there is no other. This probe is not part of ``make signoff``.

Own checks: on release 1.1's database all 13 passed (check-gds-layers
before the ECO, check-floorplan, sim-scan, four-state, check-clock,
check-trunk, check-current, check-io-current, check-pinout,
check-own-cases, check-pinout-case, the hand-off views and
check-gds-layers-case). On the ECO's database all 11 passed: check-floorplan
with the 11 used spares and REVISION 8'h11, sim-scan with the 11 chains
unchanged, the patched four-state simulation, check-clock, check-trunk,
check-current, check-io-current, check-pinout, check-own-cases-eco (a used
spare left on its tie and both ties of bit 0 loaded each fail
check-floorplan), check-gds-layers-eco1 and the hand-off views.

The ECO built as in runs 023f and 025: 34 changed nets, 11 spares used
(groups 20 and 80), 4,175 um of new wire and no marker of the router's
checker on the changed nets. Its spare table equals doc/spares_metal1.rst
and its masks table doc/masks_metal1.rst (sign-off ``rebuilt`` 2 of 2):
Metal1, Via1, Metal2, Via2, Metal3 and the three metals' fill differ from
release 1.1's GDS; the 21 base layers and every other layer are equal
(check-gds-layers-eco1, 58 layers in both GDS).

Timing at the flow's extraction, func mode (the flow's final reports of
both levels): the ECO's reports differ from release 1.1's only in the
vclk sink count, 4,476 to 4,478 (the two new flip-flops). Setup slack
+0.281 ns at the slow corner and hold slack +0.047 ns at the fast corner in
both. Sign-off's ``slack`` (every mode and corner) gave +0.281 ns and
+0.0468 ns at release 1.1 and +0.281 ns and +0.0469 ns at the ECO; IR drop
0.28% (3.4 mV) at both, power 201.56 and 201.58 mW, coverage 99.8% of
lines and 99.1% of branches at both.

3. Open
=======

- The ECO level's ``goals`` row for ``cells_added`` (1), a ``tool:`` row:
  the release's done condition admits only the bond-pad row, so the ECO
  level meets it but for this row.
- The bond-pad row of both levels, a ``tool:`` row.
