.. ============================================================================
.. 027_trunk_rule_routing.rst  Trunk rule against global routing
.. ============================================================================

=============================================
Run 027: trunk rule against global routing
=============================================

1. What was run
===============

Three partial flows of release 1.3's sources at 14 threads, each stopped
in the route stage, and sessions of global routing alone on the clock tree
database of the second. Every figure is at the slow corner in ``func``.

=====  =======  ===========================================================
Trial  Commit   Change
=====  =======  ===========================================================
027a   4cac44b  every net that drives a combinational cell or clock gate is
                trunk
027b   a58fb21  a tree buffer is one whose output has loads, so the tree
                builder's dummy loads make no net trunk
027c   22cc675  027b with the BIST refusal during calibration, synthesized
                and placed again
=====  =======  ===========================================================

2. Trunk count
==============

On 027a's clock tree database the first definition put the rule on 544
nets. 146 of them were leaf nets that drive a dummy load of the tree
builder (a buffer or inverter with no load of its own) beside their
flip-flops. The second definition counts 398 nets on the same tree: 375
that drive no flip-flop and 23 that drive flip-flops beside a leaf buffer
or a balance buffer. ``route.tcl`` and ``check_trunk.tcl`` gave 398 each.

3. Global routing
=================

The results are listed below.

=========================  =========  ================  ==========  ==========
Session                    Rule nets  Extra iterations  Setup ns    Hold ns
=========================  =========  ================  ==========  ==========
027a route stage           544        50, then GRT-0273 --          --
027b route stage           398        about 45, no      -10.776     -4.334
                                      overflow
027b tree, no rule         0          12, 1 min 21 s    -0.395      -0.257
027b tree, release 1.1's   375        50, then GRT-0273 --          --
definition
027b tree, 398 nets, gaps  398        over 24, stopped  --          --
at 0.15 adjustment
027c route stage           398        37, stopped       --          --
=========================  =========  ================  ==========  ==========

GRT-0273 took the rule off ``clknet_6_38_0_u_core.g_bank[0].u_ram.clk_regs``
in 027a and off ``clknet_6_54_0_u_core.g_bank[0].u_ram.clk_regs`` with
release 1.1's definition, for example::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
    clknet_6_38_0_u_core.g_bank\[0\].u_ram.clk_regs

Both nets are driven from the channel between the two checkpoint macros
(y 1,074 to 1,317 um) and load leaf buffers north of checkpoint 1 (y above
1,454 um), which is 703 um wide. On 027c's tree 36 trunk nets span a macro,
most of them checkpoint 1, so they pass through the 41 um gap between bank 3
and checkpoint 1 or the 66 um gap east of it. The placement blockages of
the west gap hold no cells, so its capacity is lost only to the global
adjustment (65% of Metal2, 50% of Metal3). A region adjustment of 0.15 on
those gaps did not bring the iterations down within 24 passes.

4. Decision
===========

The new definition was not the cause: release 1.1's definition failed on
the same tree. Detailed routing has the tracks that global routing's model
holds back, so ``route.tcl`` now puts the rule back on every trunk net that
global routing took it off, before detailed routing, and lists them.
Detailed routing draws those nets at the rule's width within their guides,
and check-trunk judges the routed widths on the final database. Run 028
is the flow with that change.

Not tried: a clock tree whose clusters stop at the macros' edges, and a
wider gap between the banks and the east macros, which the floorplan would
have to give.
