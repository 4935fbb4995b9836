.. ============================================================================
.. README.rst  Runs of the Zydeco-PSQ flow
.. ============================================================================

======
Runs
======

Each run that decided something has a record in this folder. The table below
lists every such run with the stage it reached. Timing is at the slow corner
(1.08 V, 125 C) in ``func`` with 5% OCV and 0.33 ns setup uncertainty, with
ideal clocks and placement parasitics until the clock tree exists. Runs
023 to 026 give the ECO level, metal revision 1, whose DRC counts the
router's checker on its spliced wires. Area is
the standard-cell area; utilization is over the L-shaped core, SRAMs
included. From run 006 on, timing is on extracted parasitics with propagated
clocks, and hold is the worst of the three corners; DRC counts the detailed
router's markers. A dash marks a figure that the stage does not produce yet.

====  =======  ===================  ======  ======  =======  ========  ===  =================  ======
Run   Commit   Stage reached        WNS ns  TNS ns  Hold ns  Overflow  DRC  Cell area um2      Record
====  =======  ===================  ======  ======  =======  ========  ===  =================  ======
001   0a3c22f  synthesis, 3 sizes   --      --      --       --        --   --                 001
002   5e60a46  detailed placement   +0.346  0.000   --       --        --   495,037 (50.7% L)  002
003   scratch  global placement     -1.3    --      --       --        --   --                 003
004   0292ae0  detailed placement   +0.020  0.000   --       --        --   495,182 (50.7% L)  004
004   9df64a2  detailed placement   +0.296  0.000   --       --        --   495,738 (50.7% L)  004
005   9df64a2  bench, mutants       --      --      --       --        --   --                 005
006   6cc656e  clock tree, routed   -0.59   --      --       0         0    --                 006
007   ecc6d19  GDS, full sign-off   -1.564  -11.61  -0.069   0         0    601,415 (52.6% L)  007
008   8902855  routed ECO, GDS      -1.065  -5.025  -0.137   0         0    618,070 (52.9% L)  008
009   fda2f97  ECO, GDS, part       -9.620  -146.6  -1.180   1-3       0    -- (54.7% L)       009
009c  2a9ad24  ECO reroute          -0.905  -5.836  -2.130   --        0    --                 009
009d  scratch  ECO reroute, failed  --      --      --       --        --   --                 010
010   bc18da4  ECO, GDS, sign-off   +0.042  0.000   -0.025   0         0    -- (53.8% L)       010
010b  5cfdf04  second ECO round     +0.126  0.000   -0.035   0         0    --                 010
011   039f6f1  two ECO rounds       +0.170  0.000   +0.025   0         0    --                 010
012t  91825b8  third ECO round      +0.160  0.000   +0.006   0         0    --                 012
012   91825b8  make signoff, clean  +0.113  0.000   -0.005   0         0    --                 012
013t  a883fc1  third ECO round      +0.160  0.000   +0.019   0         0    --                 012
014t  bd509d1  repair-only round    +0.104  0.000   +0.047   0         0    --                 012
015   b5b4a0d  make signoff, clean  +0.115  0.000   +0.032   0         0    -- (53.7% L)       015
016   e78edf3  bench, mutants       --      --      --       --        --   --                 016
017   b5b4a0d  decap study, DRC     --      --      --       --        --   --                 017
018   4fec6e6  final database       +0.240  0.000   +0.038   --        0    -- (54.4% L)       018
019a  10bc616  final database       -0.019  -0.019  +0.041   0         0    -- (54.1% L)       019
019b  6304fc0  final database, GDS  +0.275  0.000   +0.046   0         0    -- (54.1% L)       019
020   c83b502  make signoff, clean  +0.275  0.000   +0.046   0         0    -- (54.1% L)       020
021   4bb9e12  third ECO round      +0.281  0.000   +0.047   0         0    -- (54.1% L)       021
022   b302958  make signoff, clean  +0.281  0.000   +0.047   0         0    -- (54.1% L)       022
023e  710f7c1  ECO, GDS, sign-off   +0.281  0.000   +0.047   0         12   -- (54.1% L)       023
023f  0846314  ECO, GDS, part       +0.281  0.000   +0.047   0         0    -- (54.1% L)       023
024   2b36786  make signoff, clean  +0.281  0.000   +0.047   0         12   -- (54.1% L)       024
025   0dcb09c  make signoff, clean  +0.281  0.000   +0.047   0         0    -- (54.1% L)       025
026   bda3d85  make signoff, clean  +0.281  0.000   +0.047   0         0    -- (54.1% L)       026
027a  4cac44b  global routing       --      --      --       --        --   --                 027
027b  a58fb21  global routing       -10.78  -128.1  -4.334   0         --   --                 027
027c  a360abf  global routing       -13.52  -910.7  -4.142   0         --   --                 027
027d  18a67b2  route stage, failed  -7.374  -169.1  -3.976   0         --   --                 027
028   eade805  GDS, sign-off FAIL   +0.168  0.000   +0.030   0         0    704,334 (54.5% L)  028
028c  0f3d5c4  clean, stopped       --      --      --       --        --   --                 028
029   33bd787  route stage          -1.006  -5.005  -0.059   0         0    --                 029
030   64c8fb8  GDS, part sign-off   +0.088  0.000   +0.031   0         0    --                 030
031   98e2afd  GDS, sign-off        +0.231  0.000   +0.026   0         0    --                 031
032   18c412a  GDS, own checks      +0.220  0.000   +0.045   0         0    --                 032
033   0f6fbe8  make signoff, clean  +0.220  0.000   +0.045   0         0    --                 033
034   26822cc  GDS, part sign-off   +0.227  0.000   +0.044   0         0    --                 034
====  =======  ===================  ======  ======  =======  ========  ===  =================  ======
