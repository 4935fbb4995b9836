.. ============================================================================
.. 025_release_run.rst  Second release run of release 1.2
.. ============================================================================

============================================
Run 025: second release run of release 1.2
============================================

1. What was run
===============

``make signoff NUM_CORES=14`` on a clean checkout of commit 0dcb09c (the
ECO's routing fix included) with an empty build folder, on a newly booted
machine with no other run on it, from 06:50:01. The command, with paths
relative to the clone::

    git clone REPOSITORY zydeco-1.2 && cd zydeco-1.2
    git checkout 0dcb09c
    ln -s BUILD_FOLDER build
    make signoff NUM_CORES=14

The flow rebuilt release 1.1 to its GDS in 1 h 45 min (08:34:58). Release
1.1's sign-off then ran at 7 threads from 08:35 to 09:29:41 (55 min), and
the ECO was built beside it: the ECO's final database at 08:39:52, its GDS
at 08:51:23. The ECO's sign-off started at 7 threads when its GDS was
written, beside release 1.1's.

2. The ECO's sign-off ended for want of memory
==============================================

At about 09:11, with both sign-off runs in their DRC and LVS, the kernel
ended the ECO's sign-off process::

    Out of memory: Killed process 20390 (python3) total-vm:18232672kB,
        anon-rss:13397212kB

Each sign-off run holds 12.7 to 13.4 GB in its own process, and its DRC
and LVS jobs 1.2 to 5.3 GB each; two runs side by side do not fit in the
machine's 47 GB, with nothing else on it. This is the cause of run 024's
loss too, where the release 1.1 sign-off was the one ended. The killed
run's DRC, LVS extraction and density jobs were left running and were
stopped by hand, and release 1.1's sign-off went on to its verdict. ``make
signoff`` went on to the own checks and ended with exit status 2:
``check-io-current`` on the ECO's database failed, since it reads the
killed run's sign-off folder.

The ECO's sign-off was then run alone in the same clone and build folder,
from 09:44:12 to 10:40:31 (56 min), with the command that the fixed
``make signoff`` gives it (below)::

    signoff run signoff/zydeco_psq_eco1.toml -j 14 --record \
        --out build/signoff/zydeco_psq_eco1

and after it the ECO level's eleven own checks, with the Makefile's own
list (``make own-checks CHECKS=... LEVEL=zydeco_psq_eco1``), 11:28:46 to
11:33:41.

Commit 69ee68c changes ``make signoff`` so that the ECO's sign-off starts
only after release 1.1's has ended, at the full thread count; the ECO is
still built beside release 1.1's sign-off. That commit has had no release
run yet: a clean ``make signoff`` of it is the next run (about 4 h 10 min
on this machine: 1 h 45 min of flow, 55 min and 56 min of sign-off, the
own checks 20 min).

3. Results
==========

Release 1.1 was rebuilt exactly: sign-off's ``rebuilt`` passed 3 of 3 (the
spare table, the instance digest and the GDS layer digest equal the
committed ones), and check-gds-layers found all 58 GDS layers equal to
signoff/gds_layers_digest.txt before the ECO ran.

=========================  ==========================================  ==========================================
Check                      ``zydeco_psq`` (release 1.1)                ``zydeco_psq_eco1`` (metal revision 1),
                           in ``make signoff``                         run alone after the kill
=========================  ==========================================  ==========================================
logic                      equiv, structure, crossings, rtl passed     equiv, structure, crossings, rtl passed;
                                                                       frozen 13 of 13
function                   bench 16 of 16, coverage, mutants,          bench 17 of 17, coverage, mutants,
                           gatesim 22 of 22                            gatesim 24 of 24
timing                     slack 60 of 60, clocks 33 of 33,            slack 60 of 60, clocks 33 of 33,
                           electrical 28 of 28                         electrical 28 of 28
layout                     placement, grid, antenna, power, ir         placement, grid, antenna, power, ir
                           passed; routing open on the bond-pad row    passed; routing open on the bond-pad row
decks                      lvs 26 of 26, drc 3 of 3                    lvs 26 of 26, drc 3 of 3
rebuilt, goals             rebuilt 3 of 3, goals 2 of 2                rebuilt 2 of 2; goals 6 of 7, open on the
                                                                       pending cells_added row
verdict                    SIGNOFF OPEN: 29 passed; open: routing      SIGNOFF OPEN: 28 passed; open: routing,
                                                                       goals
=========================  ==========================================  ==========================================

The verdict lines::

    SIGNOFF OPEN zydeco_psq (not signed off): 29 passed; open: routing;
        not applicable: lock, frozen, levels, record
    SIGNOFF OPEN zydeco_psq_eco1 (not signed off): 28 passed; open: routing,
        goals; not applicable: lock, levels, faults, record

Both ``routing`` rows are the 72 bond-pad ports on TopMetal2, each level's
pending row. The ECO level's ``goals`` is open on ``cells_added: 1 (at most
0)``, the tiehi of REVISION bit 0 that release 1.1 holds unconnected; its
``frozen`` finds the base layers with 0 changes. The done condition of
release 1.2 admits only the bond-pad row, so the ECO level does not meet it
while that row stands (signoff/pending gives its reason, a ``tool:`` one).
``lock`` is N/A in a clone outside the project's folder, as in runs 015,
020 and 022.

Own checks: on release 1.1's database all 13 passed in ``make signoff``
(check-gds-layers before the ECO, check-floorplan, sim-scan, four-state,
check-clock, check-trunk, check-current, check-io-current, check-pinout,
check-own-cases, check-pinout-case, the hand-off views and
check-gds-layers-case). On the ECO's database all 11 passed in the run
after the sign-off (check-floorplan with the 11 used spares and REVISION
8'h11, sim-scan with the 11 chains unchanged, the patched four-state
simulation, check-clock, check-trunk, check-current, check-io-current,
check-pinout, the two ECO cases, the masks comparison and the hand-off
views); in ``make signoff`` itself check-io-current had failed on the
killed run's folder, as section 2 says.

The ECO built as in run 023f: 34 changed nets, 11 spares used (groups 20
and 80), 32 nets routed again with 4,175 um of wire and no marker of the
router's checker on them. The changed masks are those of
doc/masks_metal1.rst (Metal1, Via1, Metal2, Via2, Metal3 and the three
metals' fill; the 21 base layers and every other layer equal); the
generated table of this run equals it line for line but its title.

Timing at the flow's extraction, func mode (the flow's final reports of
both levels): the ECO's reports differ from release 1.1's only in the
vclk sink count, 4,476 to 4,478 (the two new flip-flops). Setup slack
+0.281 ns at the slow corner and hold slack +0.047 ns at the fast corner
in both; sign-off's ``slack`` (every mode and corner) gave +0.281 ns and
+0.0468 ns at release 1.1 and +0.281 ns and +0.0469 ns at the ECO.

4. Open
=======

- The clean release run of commit 69ee68c (or a later commit that changes
  only text), which no longer runs the two sign-offs side by side.
- The ECO level's ``goals`` row for ``cells_added``, a ``tool:`` row.
