.. ============================================================================
.. 028_base_layers_2.rst  First full flow of release 1.3
.. ============================================================================

=======================================
Run 028: first full flow of release 1.3
=======================================

1. What was run
===============

``make signoff NUM_CORES=14`` in the project's folder at commit eade805,
with the build folder holding the synthesized, placed and clock tree
databases of the same sources from run 027, which the content stamps kept.
It started at 05:44. The flow is the release 1.2 flow with the two changes
of run 027: the trunk rule goes on after global routing, and global routing
holds back 50% of Metal2 and 40% of Metal3. This is not a release run: it
is no clean checkout, and the spare table and the instance and GDS layer
digests that its sign-off compares with were committed from release 1.1.

2. Flow figures
===============

Each stage's report, at the slow corner for setup and the fast corner for
hold, ``func``, is listed below.

====================  ========  ========  ==========================================
Stage                 Setup ns  Hold ns   Note
====================  ========  ========  ==========================================
clock trees           +0.178    +0.041    placement parasitics
global routing        -1.802    -3.963    both corners loaded; 12 extra passes,
                                          1 min 23 s, 565 trunk nets on the rule
                                          after it
after its repair      +0.294    +0.024    global routing parasitics, both corners
detailed routing      -0.832    -0.093    extracted; 0 violations after 6 passes
first ECO round       -0.334    -0.038
second ECO round      +0.155    +0.012
third ECO round       --        --        detailed routing with the decap under
                                          way at 08:44 (4,305 and 3,894 markers
                                          after its first two passes)
final                 --        --
====================  ========  ========  ==========================================

On the detailed-routed database (before antenna repair), check-trunk
passed 5 of 5: 565 trunk nets above 299 leaf nets and 75 clock gates, the
rule on every one, 0 of 4,875 segments narrow, and 1,329 pin tapers at the
default width, up to 3.36 um long and 3.46 um from a pin. The case
``trunk_sink_narrow`` made it fail there, 22 of 4,875 segments narrow on
``clknet_6_38_0``. check-bank-write passed 15 of 15 (75 address and data
registers of each bank with no live clear or set).

3. Not finished
===============

At the commit that adds this record the run had not reached the third
ECO round's result, so there is no final database, GDS, sign-off verdict
or own check of release 1.3 yet. Each ECO round took about 35 minutes,
against 18 to 29 in run 022, most of it in detailed routing. The release
run of release 1.3 is still to be made, from a clean checkout, once the
spare table and the instance and GDS layer digests of this flow are
committed.
