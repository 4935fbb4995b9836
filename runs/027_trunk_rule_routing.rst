.. ============================================================================
.. 027_trunk_rule_routing.rst  Trunk rule against global routing
.. ============================================================================

=============================================
Run 027: trunk rule against global routing
=============================================

1. What was run
===============

Partial flows of release 1.3's sources at 14 threads, each stopped in or
ending at the route stage, and sessions of global routing alone on their
clock tree databases. Every figure is at the slow corner in ``func``, after
global routing and before any repair.

=====  =======  ===========================================================
Trial  Commit   Change
=====  =======  ===========================================================
027a   4cac44b  every net that drives a combinational cell or clock gate is
                trunk
027b   a58fb21  a tree buffer is one whose output has loads, so the tree
                builder's dummy loads make no net trunk
027c   a360abf  027b's rule on the RTL with the BIST refusal (22cc675),
                synthesized and placed again; a rule that global routing
                takes off is put back
027d   18a67b2  the rule goes on after global routing
=====  =======  ===========================================================

2. Trunk count
==============

On 027a's clock tree database the first definition put the rule on 544
nets. 146 of them were leaf nets that drive a dummy load of the tree
builder (a buffer or inverter with no load of its own) beside their
flip-flops. The second definition counts 398 nets on the same tree: 375
that drive no flip-flop and 23 that drive flip-flops beside a leaf buffer
or a balance buffer. ``route.tcl`` and ``check_trunk.tcl`` gave 398 each.
The tree of 027c and 027d, from an RTL that differs in one term, has 565
trunk nets, most of the extra ones in balance buffer chains.

3. Global routing
=================

The results are listed below. A dash marks a session stopped before its
figure.

==============================  =====  ================  ========  ========
Session                         Rule   Extra passes      Setup ns  Hold ns
==============================  =====  ================  ========  ========
027a route stage                544    50, then GRT-0273 --        --
027b route stage                398    about 45          -10.776   -4.334
027b tree, no rule              0      12                -0.395    -0.257
027b tree, release 1.1's rule   375    50, then GRT-0273 --        --
027b tree, gaps at 0.15         398    over 24           --        --
027c route stage                565    47, none put back -13.515   -4.142
027d route stage, rule after    565    23                -7.374    -3.976
027d tree, no rule              0      22                -4.625    -1.306
027d tree, gaps at 0.0          0      over 28           --        --
027d tree, Metal2 0.5, Metal3   0      12                -1.942    -0.194
0.4
release 1.1 (e7ef620), 4        331    50                --        --
threads
==============================  =====  ================  ========  ========

GRT-0273 took the rule off ``clknet_6_38_0_u_core.g_bank[0].u_ram.clk_regs``
in 027a and off ``clknet_6_54_0_u_core.g_bank[0].u_ram.clk_regs`` with
release 1.1's rule, for example::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
    clknet_6_38_0_u_core.g_bank\[0\].u_ram.clk_regs

Both nets are driven from the channel between the two checkpoint macros
(y 1,074 to 1,317 um) and load leaf buffers north of checkpoint 1, which is
703 um wide. On 027c's tree 36 trunk nets span a macro, most of them
checkpoint 1, and pass through the 41 um gap between the bank column and
the east macros or the 66 um gap east of checkpoint 1. In 027d without the
rule, 331 nets came out over 2.5 times their span, most of them
compare-unit nets between the channel of the fail-log macros and that of
the checkpoint macros, which also cross through the 41 um gap::

    net13964                  span 400 um   x 2094 to 2264, y 1241 to 1472
    u_core.fail_count[241]    span 462 um   x 2098 to 2144, y  674 to 1090

027d's route stage repaired on those routes and stopped when detailed
placement could not place two of the repair's buffers (DPL-0036). The
region adjustments on the gap's placement blockages made the passes
longer, not shorter. Release 1.1's own flow and RTL at four threads also
reached 50 extra passes, so the fault was in the flow before this release.

4. Decision
===========

Neither definition of the trunk was the cause. Two changes followed, both
in run 028: the rule goes on after global routing, so global routing finds
the trunk's paths at the default width and detailed routing draws them at
the rule's width, with check-trunk judging the routed widths; and global
routing holds back 50% of Metal2 and 40% of Metal3 instead of 65% and 50%.

Not tried: a clock tree whose clusters stop at the macros' edges, and a
wider gap between the banks and the east macros, which the floorplan would
have to give.
