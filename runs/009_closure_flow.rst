.. ============================================================================
.. 009_closure_flow.rst  Grid, tree, parasitics, ECO and fill changes
.. ============================================================================

===========================================================
Run 009: closure changes and a rebuild from the floorplan
===========================================================

1. What was run
===============

The flow of commits cd84ea7 to 37c73aa, eight threads, on the synthesis
netlist of run 007 (the RTL is unchanged since the freeze), with ``make
final BUILD=build/r009`` from the floorplan to the routed database. The ECO
stage was stopped twice (section 4) and then run with the commands of
commit fda2f97 from the ECO's edited database, followed by the final stage
and the GDS of commit 0371dfd. Sign-off ran on that database in two parts:
``--only parasitics,slack,clocks,electrical`` and ``--only
routing,grid,placement,macros,antenna,lvs,drc``. The own checks
``check-floorplan``, ``check-clock``, ``check-pinout`` and ``sim-scan`` ran
on the final database. A second ECO with a hold margin of 0.05 ns (run
009b) ran from the same edited database.

2. Changes and their causes
===========================

**Pad straps.** Run 007's DRC found 463 TopVia2 markers where a pad strap's
via array overlapped pdngen's array at a ring crossing, 12 slot markers on
the 60 um pad straps and one TopMetal2 spacing marker (0.06 um between a
strap and a parallel stripe of the same net). Each strap is now two pieces
of at most 27.5 um, each kept 5 um from any parallel TopMetal stripe, and a
strap cut within the cut spacing of a pdngen array is left out. The stripes
of the other net pass between the pieces, so the final stage no longer cuts
them, and the grid stage stops on any VDD-VSS overlap on a TopMetal layer
(on the old grid it reports the five overlaps that the final stage used to
cut).

**Clock tree fanout and leaf slew.** The compare unit's gated trees had a
first buffer driving 16 others, since the tree builder inserts no buffer at
branch points closer than its buffer distance. It now buffers every branch
point more than 50 um from its parent. Leaf buffers that it had put up to
250 um from their flip-flops (``clkbuf_leaf_138``, 221 ps of clock-pin slew
in run 008) move to the centre of their sinks before the balance; 58 moved.

**Weak repeaters on long wires.** The worst slews of run 008 were
``sg13g2_buf_1`` repeaters from placement repair driving up to 2 mm
(``place11117``: 365 fF, 2.3 ns on the reset tree), under the Liberty's
2.5 ns limit. Repair now limits wires to 400 um and keeps 20% slew and
capacitance margins. Placement repair inserted 2,214 buffers instead of
980, and setup after placement went from +0.475 to +0.615 ns.

**Parasitics.** The flow extracted with the platform's nominal rules, while
sign-off extracts with the kit's reference rules and scales capacitance by
1.12 for the slow corner and 0.88 for the fast one. The flow now extracts
the same way after routing, the ECO and the final stage, and every stage
report reads its corner's own file.

**Hold in every mode.** Run 008 repaired hold once, in ``func`` on global
routing estimates, and did not repair output hold after the ECO. The ECO now
repairs hold in ``func``, ``shift`` and ``mbist``, each mode in a session of
its own with both corners' extractions loaded, and the outputs of ``func``
and ``shift`` at the fast corner alone, before its reroute.

**Fill.** The kit's metal fill sits on a fixed grid and left no Metal1 fill
between the rails of the north arm's empty rows (11.7% in four windows) and
under 1% Metal2 fill in the east region. A finer pass of our own follows it,
and the Activ and GatPoly tiles are now the kit's own pattern at 56% Activ.
On the GDS of run 008b the kit's density check went from 15 markers to none
(global Activ 32.7% to 37.4%, GatPoly 16.9% to 17.9%).

3. Results
==========

The table compares the flow's own reports with sign-off's on the final
database. Each figure is the worst over ``func``, ``shift`` and ``mbist``.

=====================================  ===============  ===============
Figure                                 flow report      sign-off
=====================================  ===============  ===============
setup, slow corner, maximum RC         -9.620 ns        -9.6195 ns
hold, slow corner                      -1.158 ns        -1.1579 ns
hold, fast corner, minimum RC          -1.116 ns        -1.1159 ns
=====================================  ===============  ===============

The flow now agrees with sign-off to within 1 ps at both corners. The
table below compares run 009 with run 008.

=====================================  ===============  ===============
Figure (sign-off unless noted)         run 008          run 009
=====================================  ===============  ===============
setup after placement (flow)           +0.475 ns        +0.615 ns
setup after routing, extracted (flow)  -0.740 ns        -1.002 ns
setup, slow corner                     -1.065 ns        -9.620 ns
hold, worst corner                     -0.082 ns        -1.180 ns
output hold, every mode and corner     -0.137 ns        +0.055 ns
largest fanout of a clock buffer       16               6
clock-pin slew, typical corner         221 ps           1,336 ps
``vclk`` skew, slow (check-clock)      0.512 ns         2.171 ns
insertion delay, slow (check-clock)    2.659 ns         4.666 ns
O registers to forwarded gate, slow    0.304 ns         0.486 ns
utilization over the L                 52.9%            54.7%
=====================================  ===============  ===============

Closed by this run: output hold passes in every mode and corner, every
clock buffer drives at most 8 loads (sign-off's electrical fanout items pass
in every mode and corner), the flow's extracted timing equals sign-off's,
the floorplan check passes 60 of 60 items on the final database (macros
legal and fixed after the ECO), the pad list matches the database, and all
11 scan chains shift in the simulation of the final netlist. The
kit's TopVia1, TopVia2, TopMetal1 and TopMetal2 rule tables on the GDS of
this run (``run_drc.py --table ... --disable_extra_rules``, 5 min) and the
kit's density check (``run_drc.py --density_only``, 21 min) report no
marker. Sign-off's grid, placement, macros and antenna checks pass, and its
routing check finds no short; only the bond-pad ports above Metal5 remain
there, under their pending row. Sign-off's LVS of the GDS, with seal ring
and fill, passes (53 min); the supply short of run 007 is gone.

4. The ECO's reroute
====================

The ECO stage was the run's failure. Its setup repair on the slow corner's
extraction took setup from -1.123 to +0.137 ns, and its hold sessions
inserted 877 delay cells (func; none were needed in ``shift`` and
``mbist``) and 14 at the outputs. After its reroute, nets in the window,
clock nets among them, came out up to 4 mm long:

::

     5    0.631    0.078    0.140    1.631 ^ clkbuf_2_1_1_u_core.g_bank[0].u_ram.clk/X
     4    0.034    0.088    1.121    2.752 ^ clkbuf_leaf_13_u_core.g_bank[0].u_ram.clk/X
     2    0.788    0.084    0.202    3.204 ^ clkbuf_0_u_core.u_window.g_stage[2].stage_clk/X
     1    0.024    0.101    1.463    4.667 ^ clkbuf_1_0_0_u_core.u_window.g_stage[2].stage_clk/X

Global routing of the ECO's database left overflow of one to three tracks
in the window (x 2,380 to 2,620 um, y 1,880 to 2,040 um; the congestion
report lists the window's data and entry clock nets there), and its repair
on those routes read -7.5 ns. The
window's stage clocks then arrive up to 2 ns late, which gives the hold
misses, the clock-pin slew and the skew above.

Two approaches were stopped before this one. A routed patch after the
reroute (incremental global routing and a detailed route of the touched
nets) restarts detailed routing in its first pass: on the ECO database of
run 008, 16 hold buffers gave 1,620 violations that two more passes did not
reduce, and a plain detailed route of the same database without any edit
also started over. The first hold sessions loaded the fast corner alone,
so they could not see setup; they were replaced by sessions with both
corners loaded before the reroute was judged.

Run 009b repeated the hold sessions and the reroute with a margin of
0.05 ns: 270 delay cells instead of 877, no overflow at first global
routing, but -5.8 ns of setup in the window after global routing's repair,
which found 3,206 hold endpoints on global routing parasitics at both
corners.

Run 009c then routed the hold sessions' database of run 009b again with
the reroute's own repair left out (commit 2a9ad24, the flow as it now
stands). Global routing still needed 33 extra passes, against 12 for the
first routing, and the window's clocks still came out late, so the detour
is in the routing of the ECO's database itself and not only in the
repair's extra cells. Sign-off (``--only parasitics,slack,clocks,electrical``):

=====================================  ===============  ===============
Figure (sign-off)                      run 009          run 009c
=====================================  ===============  ===============
setup, slow corner                     -9.620 ns        -0.905 ns
hold, slow corner                      -1.158 ns        -2.130 ns
hold, fast corner                      -1.116 ns        -1.848 ns
output hold, fast corner               +0.055 ns        +0.046 ns
output setup, slow corner              met              -0.213 ns
latest vclk sink, slow (flow report)   5.165 ns         6.139 ns
clock-pin slew, typical corner         1,336 ps         1,467 ps
slew / capacitance misses, slow        33 / 7           26 / 5
largest clock buffer fanout            6                6
=====================================  ===============  ===============

5. Not run or not finished
==========================

Sign-off's ``drc`` of this run had not finished when the record was
written, and ``rtl``, ``mutants``, ``bench``, ``coverage``, ``gatesim``
and ``equiv`` were not run on it (the RTL is unchanged since run 007, and
``make ci`` runs the first four). ``check-current`` and ``check-trunk`` were
not run, nor the own checks on run 009c. The next step is to find why the
window's clock nets detour after the ECO (the balance buffers it places
among the window's rows, or the legalization that moves them) and to give
the window room at placement, before the ECO is run again.
