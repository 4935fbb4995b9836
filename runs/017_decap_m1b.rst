.. ============================================================================
.. 017_decap_m1b.rst  Decap cells on routed databases, Metal1 spacing
.. ============================================================================

====================================================================
Run 017: decap cells beside routed wires, M1.b and capacitance
====================================================================

1. What was run
===============

The route stage places plain fill only, with the comment that decap cells
break M1.b beside some cells. No earlier run shows such a marker. This run
looks for them where the flow would meet them, with ``sg13g2_decap_8`` and
``sg13g2_decap_4`` placed among the fill on a routed database, as the
antenna rounds and the ECO rounds do with ``remove_fillers`` and
``filler_placement``. It also measures the capacitance of both cells. All
work was done on copies of run 015's databases (commit b5b4a0d) in a
scratch folder outside the checkout, at four threads or fewer. No
repository file was changed.

The cases are listed below.

=====  ============================================  ===========================
Case   Database and change                           Check
=====  ============================================  ===========================
1      ``final.odb``, plain fill removed in two      kit DRC, Metal1 table, on
       windows of 400 x 400 um and replaced          the GDS clipped to each
       with decap and fill                           window
2      ``final.odb``, every plain fill cell          kit DRC, Metal1 table, on
       replaced                                      the whole GDS, and a
                                                     Metal1 overlap count
3      ``7_route.odb``, every plain fill cell        kit DRC, Metal1 table, on
       replaced                                      the whole GDS
4      every kit cell abutting each decap cell,      kit DRC, Metal1 table and
       all orientations, and seven control cases     the whole main deck
5      CDL netlists of both decap cells              ngspice, AC and ramp
=====  ============================================  ===========================

Window A (x 2470 to 2870 um, y 1000 to 1400 um) holds the east region's
logic between the two checkpoint macros, with the top edge of
``g_ckpt[0]`` and the bottom edge of ``g_ckpt[1]``. Window B (x 1050 to
1450 um, y 990 to 1390 um) holds the middle of the channel between the
bank rows, with the column gap and the edges of all four banks.

Each swap is a short OpenROAD session on the copy::

    read_db final.odb
    # sg13g2_fill_* instances inside the window (case 1) or everywhere
    # (cases 2, 3) are removed with odb::dbInst_destroy
    filler_placement -prefix DECAPFILL_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    write_def decap_chip.def

The DEF was streamed by ``flow/gds.py`` with the LEF and GDS lists and the
command of the ``gds`` rule in the Makefile. Windows were clipped with
KLayout's ``Layout.clip`` 5 um outside the window. The kit's deck ran as::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=decap_chip.gds --topcell=zydeco_psq --table=metal1 \
        --mp=1 --density_thr=3 --run_dir=drc_m1_chip

``--table=metal1`` runs M1.a, M1.b, M1.e, M1.f, M1.g and M1.i only.
``--density_thr`` sets KLayout's thread count, which is otherwise every
core of the machine.

2. Markers
==========

The swaps placed the cells below, and the kit's Metal1 rules found the
markers listed with them.

=====  ============  ==========  ==========  ======  ======  ======  ==========
Case   Plain fill    decap_8     decap_4     fill_2  fill_1  M1.b    Other
       removed                                                       Metal1
=====  ============  ==========  ==========  ======  ======  ======  ==========
1      8,060         4,485       942         1,407   1,475   0       98 M1.a
2      178,640       178,729     5,222       7,777   7,899   0       0
3      178,889       179,657     5,081       7,623   7,679   0       0
=====  ============  ==========  ==========  ======  ======  ======  ==========

The 98 M1.a markers of case 1 (56 in window A, 42 in window B) all lie
on the clip's edges, in the top cell or in the clipped subcells of the
SRAMs, where the clip cuts wires and macro shapes short. Case 2 has none
on the same database. The whole chip took 12 min 33 s in case 2 and
13 min 54 s in case 3, and both logs end in the same verdict::

    --- KLayout DRC Check Passed: No DRC violations detected in the layout. ---

Routed Metal1 in this flow is nothing but the Metal1 pads of signal vias
(``Via1_XY`` and ``Via1_YY``), since signals route on Metal2 to Metal5. On
the GDS of case 2, none of the 100,565 pads overlaps, touches or comes
within 0.18 um of the 367,902 Metal1 polygons of the decap cells. The
closest are 15 pads at 0.185 um from a decap's rail edge, which plain fill
has in the same place, and one more at 0.27 um. Three of them are listed
below.

==========================  =========================  ===============================
Via1_YY pad, um             Net and pin                Decap beside it
==========================  =========================  ===============================
(1878.72, 1179.91)          ``_13646_``, A2 of         ``sg13g2_decap_8`` MX at
                            ``_16372_`` (a21o_1, R0)   (1876.80, 1175.58), row below
(1418.40, 1195.03)          A2 of ``_15748_``          ``sg13g2_decap_8`` MX at
                            (a21o_1, R0)               (1415.52, 1190.70), row below
(1997.28, 1178.81)          A2 of ``_16094_``          decap of the row above
                            (a21o_1, MX)
==========================  =========================  ===============================

The detailed router's own checker (``drt::check_drc``) on both windows of
case 2 reported 8 and 47 items, all Metal2 spacing on clock nets with
the trunk rule, and exactly the same items on run 015's ``final.odb``
without decap. It reported nothing on Metal1.

3. Abutment
===========

Case 4 placed each of the 84 cells of the kit's GDS that have a
boundary, decap and fill cells included, beside ``sg13g2_decap_4`` and
``sg13g2_decap_8``. Each pair stands alone, with the decap on the left and
on the right, in an R0 row (cell and decap each R0 or MY) and in an MX row
(each MX or R180), 2,688 pairs in all. The Metal1 table found no marker,
and the main deck's tables (590 rules, density off) found none either.

The decap cells' own Metal1 keeps clear of their edges, and so does every
other cell's. The closest Metal1 to the left and right edge, rails left
out, is given below.

=================  ==========  ==========
Cell               Left edge   Right edge
=================  ==========  ==========
sg13g2_decap_4     0.130 um    0.130 um
sg13g2_decap_8     0.175 um    0.155 um
closest other      0.105 um    0.125 um
                   (and2_1)    (and2_1)
=================  ==========  ==========

Abutting Metal1 is therefore at least 0.235 um apart, against 0.18 um for
M1.b. A marker needs a shape that is not in any cell, such as a via pad,
ending less than 0.05 um outside a decap_4 or touching a decap_8. Seven
control cases confirm that the deck sees this. A ``Via1_XY`` pad beside a
lone decap gave the markers below.

===============  =====================  ==========
Cell             Pad outside the edge   M1.b
===============  =====================  ==========
sg13g2_decap_4   0.00 um                0.130 um
sg13g2_decap_4   0.02 um                0.150 um
sg13g2_decap_4   0.05, 0.06 um          none
sg13g2_decap_8   0.00 um                0.175 um
sg13g2_decap_8   0.02, 0.06 um          none
===============  =====================  ==========

4. Cause and fix
================

On this design decap placed after routing gives no M1.b marker, on either
routed database. The decap cells' Metal1 against any kit cell at abutment,
in any orientation, is clean, so no master needs placement padding. The
only way to a marker is a routed Metal1 shape drawn where a plain fill
cell stood, within 0.05 um of its edge, and the router placed none. The
comment in the route stage is therefore not borne out by this design.

Decap placed before detailed routing is in the router's view, since the
LEF gives its Metal1 fingers as ``VDD`` and ``VSS`` port shapes, so later
rounds keep their pads 0.18 um from them. It needs no padding rule. The
router's pin access was run on run 015's ``7_1_global_route.odb`` with
every plain fill cell replaced as in case 2 (179,676 ``sg13g2_decap_8`` and
5,077 ``sg13g2_decap_4``), and it found the same access points as in run
015's own routing::

    #stdCellGenAp          = 3493
    #stdCellValidViaAp     = 2671
    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 98628
    #macroNoAp             = 0

5. Capacitance
==============

The decap cells' capacitance between ``VDD`` and ``VSS`` was taken from
the kit's CDL with the kit's ngspice models (``cornerMOSlv.lib``). The
CDL's ``M`` lines name the models' subcircuits, so they were given an
``X`` prefix. The cell's supply source carried the supply voltage with an
AC amplitude of 1 V, and C = -Im(I) / (2 pi f), which was the same from
100 kHz to 100 MHz. The typical value was checked with a ramp of 0.02 V in
10 ns around 1.2 V (I = C dV/dt), which gave 17.91 and 35.46 fF. The
leakage is the DC supply current.

===========================  ==========  ==========  ===========  ===========
Corner                       decap_4     decap_8     decap_4      decap_8
                             fF          fF          leakage nA   leakage nA
===========================  ==========  ==========  ===========  ===========
typical, 1.20 V, 25 C        17.92       35.47       0.33         0.67
slow, 1.08 V, 125 C          17.07       33.77       0.09         0.19
fast, 1.32 V, -40 C          18.62       36.87       1.11         2.26
===========================  ==========  ==========  ===========  ===========

That is 2.47 fF/um2 for decap_4 (7.26 um2) and 2.79 fF/um2 for decap_8
(12.70 um2). The decap of case 2 adds 6.43 nF at the typical corner.

6. Not checked
==============

- Decap before detailed routing was not routed in detail. The first
  detailed route of run 015 took about 4 h of CPU time (pin access and
  seven passes), over an hour at four threads, and a start at three
  threads was stopped in pin access for lack of time. Only pin access was
  then run. Section 4 rests on the LEF, the abutment test, the router's
  checker and that pin access.
- The whole main deck did not run on either whole chip, nor on window B.
  It ran on the abutment test and, flat with the extra and density rules
  off, on window A's clip, where each of its 1,511 markers lies on a cut
  edge of the clip, outside the window, and none inside.
- No LVS was run with decap in place, and the ECO rounds were not run
  with decap.
- The route stage's comment does not name its source, and the layout
  that showed the markers is not known, so it could not be reproduced as
  it was seen.
