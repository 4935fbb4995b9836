# Zydeco-PSQ

Zydeco-PSQ is the pattern sequencer chip of a 12-channel digital tester, in
IHP SG13G2 at 90 MHz. It fetches one 64-bit vector per clock from four
2048x64 SRAM banks, drives twelve channel codes and a timing set to the pin
electronics with a forwarded clock, pairs the returned pass/fail bits of
every vector with its entry in the in-flight window, runs match loops ahead
of their results with checkpoint restore, logs fails into two 512x32 macros
and takes configuration packets on a 4-bit host port. The chip is one flat
level, `zydeco_psq`, with 98 pads and eight SRAMs.

![Routed chip](doc/images/routed.png)

The picture shows the routed chip of run 010, drawn from its GDS by
`make image-final`: the seal ring, the pad ring with its bond pads and the
core supply pads' straps in two pieces each, the TopMetal core ring and
mesh, the four banks and the east macros under their Metal5 grids, and the
empty north-east notch of the L-shaped core. The placed chip of run 004 is
in doc/images/placed.png.

## Targets and results

Run records are in runs/. Run 007 is the first full `signoff run`, on the
flow of commit ecc6d19 without the routed ECO. Run 009 rebuilt the flow of
commits cd84ea7 to 0371dfd from the floorplan; its routed database is the
starting point of every later run. Run 010 is that routed database with one
round of the ECO of commit bc18da4, whose reroute keeps the routes of every
net the ECO leaves alone, then the final stage and the GDS: sign-off ran on
it in full with `--record` (SIGNOFF OPEN, runs/signoff.csv, 159 min at
eight cores), and the own checks ran on its final database. Run 011 is the two-round ECO with the leaf move and the
offset fix of commit 039f6f1 (its first round still with the offset
fault), without GDS: sign-off's timing, clock and electrical checks and
check-clock ran on its final database. The design is not signed off;
signoff/pending lists every miss with its figure.

| Target | Required | Result | Run, commit |
|--------|----------|--------|-----|
| Vector clock | 90 MHz, slow corner, OCV 5%, uncertainty 0.33 ns | setup +0.170 ns (sign-off, every mode); +0.042 ns in run 010 | 011, 039f6f1 |
| Hold | met at every corner | +0.025 ns fast, +0.082 ns typical, +0.118 ns slow (sign-off, every mode); -0.025 ns fast on 50 window entry registers in run 010 | 011, 039f6f1 |
| Output hold | met in every mode | met at every corner and mode | 010, bc18da4; 011, 039f6f1 |
| Output setup, removal, slew, capacitance, port skew | met | met at every corner and mode; port skew 0.181 ns | 010, bc18da4; 011, 039f6f1 |
| Flow against sign-off | flow slack within 50 ps | within 1 ps at the slow and fast corners (setup +0.170, hold +0.025 ns in both) | 010, bc18da4; 011, 039f6f1 |
| Issue rate at peak load | at least 90 Mvectors/s | 90.001 Mvectors/s (`test=workload`) | 007 |
| Branch latency, R0 to output registers | at most 8 cycles | 7 cycles in every decision of every run | 005 |
| Window entries | 32 to 48 | 48 | 001 |
| Size | at most 36,000 cells | 17,621 cells by sign-off's count | 010, bc18da4 |
| Die area | at most 10.64 mm2 | 10.50 mm2, 3,240 um square (sign-off `goals`); the die is unchanged since | 007 |
| Core utilization over the L | 52% | 53.8% routed, fill cells left out (check-floorplan) | 010, bc18da4 |
| `vclk` skew | 0.6 ns, slow and fast | 0.329 ns slow, 0.280 ns fast (check-clock); 0.509 and 0.351 ns in run 010 | 011, 039f6f1 |
| `vclk` insertion delay, pad to sink | 3.5 ns | 3.092 ns slow, 1.494 ns fast (check-clock) | 011, 039f6f1 |
| O registers to forwarded clock gate | within 0.3 ns | 0.149 ns slow, 0.054 ns fast (check-clock); 0.399 ns slow in run 010 | 011, 039f6f1 |
| Clock buffer fanout | at most 8 | within 8, every mode and corner | 010, bc18da4 |
| Clock-pin slew, typical corner | 150 ps | 274 ps on 41 of 5,064 pins, window entry leaf nets (302 ps on 82 pins in run 010) | 011, 039f6f1 |
| Static IR drop at peak load | 1.6% per rail | passed (sign-off `ir`) | 010, bc18da4 |
| Current density at 1.25 x peak | half the LEF's DC limit | worst 52% of it, a VSS Metal1 rail (check-current) | 010, bc18da4 |
| `vclk` trunk | twice minimum width and spacing | every trunk net on the rule (check-trunk) | 010, bc18da4 |
| Scan | every chain shifts | all 11 chains shift in the simulation of the final netlist (sim-scan) | 010, bc18da4 |
| Mutants | 26 of 30, 14 of 20 in control | passed (sign-off `mutants`) | 010, bc18da4 |
| Coverage | 90% of lines and branches | passed | 010, bc18da4 |
| Memory BIST | passes on all eight macros, final netlist | passed (sign-off `gatesim`) | 010, bc18da4 |
| GDS with seal ring and fill | DRC and LVS clean | DRC clean (sign-off `drc`, 3 of 3; the 1,256 Pad.fR markers inside the kit's pad cells not counted) and LVS clean (26 of 26) | 010, bc18da4 |

## Status

RTL freeze: the RTL of commit 6cc656e is frozen. A later RTL change needs a
reason from a report, a review or a failing test, given in its commit
message. The freeze was declared after run 007, whose bench, equivalence,
gate-level and mutant checks all passed on that RTL.

Closed in this state of the repository: the specification, interface and
review table (doc/), the reference model, the RTL, the self-checking
testbench, constraints for `func`, `shift` and `mbist`, and the flow from
synthesis to a GDS with seal ring and fill: scan chains by clock domain,
clock trees with their balance and fanout within 8, the `vclk` trunk on its
rule, routing with antenna repair, extraction that matches sign-off's, a
routed ECO in two rounds that keeps the routes of every net it does not
change, with hold repaired in every mode, the pad straps clear of the mesh,
fill that passes the kit's density check, the hand-off views (`make
handoff`, built on run 010), the generated pad list doc/pinout.rst with its
check, the integration notes and the power report, and the own checks with
their failing cases. Setup, output setup, removal, slew, capacitance,
fanout, port skew, `vclk` skew and insertion delay, DRC, LVS and the
floorplan check pass on run 010, whose full sign-off is OPEN on hold, the
clock-pin slew and the bond-pad row.

Open (the misses stand with their figures in signoff/pending):

- The hold miss of run 010 (-0.025 ns at the fast corner) and its
  O-register window (0.399 ns) are met in run 011 (+0.025 ns, 0.149 ns),
  which has no GDS yet: the flow of this commit has not been taken through
  DRC and LVS.
- Clock-pin slew at the typical corner: 274 ps on 41 pins of the window
  entries' leaf nets (run 011). The ECO's leaf move does not reach leaf
  nets that also carry a dummy load of the tree builder; those hold the
  worst pins.
- runs/signoff.csv is run 010's record, made before run 011's fixes, and
  `make signoff` has not been run end to end from a clean checkout.
- The 72 signal ports are the bond pads, which the kit draws on TopMetal2,
  and sign-off's routing check counts them as nets above Metal5. This is a
  limit of the command for a padded die; the floorplan check's own test of
  every routed signal wire (Metal1 to Metal5, passed) stands in.
- Three mutants survive that no stimulus within the specification shows
  (the ret_clk reset synchronizer's first stage, an idle SRAM port enable,
  write-through on a fail-log write).

## Build and test

The tools are the installed OpenROAD, OpenROAD-flow-scripts (synthesis
only), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and the installed `signoff` command, which is the project's
sign-off and is needed to run the tests.

| Command | What it does |
|---------|--------------|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the flow through detailed placement with the floorplan check and its failing cases, the scan shift and four-state simulations, and the early sign-off of the placed database |
| `make signoff` | rebuilds everything to the GDS, runs `signoff run` in full, every own check, the pad list check and the hand-off build, and lists each verdict |
| `make synth` | synthesis with OpenROAD-flow-scripts into `build/zydeco_psq/synth/1_synth.v` |
| `make place` | floorplan, scan, power grid, global and detailed placement, one database per stage |
| `make cts`, `route`, `eco`, `final`, `gds` | clock trees, routing, the routed ECO, the final database and the GDS with seal ring and fill |
| `make image`, `image-final` | the pictures of the placed and the routed chip |
| `make check-floorplan` | the floorplan and scan check (utilization over the L, notch, pad sides, macros, chains, layers) |
| `make sim-scan`, `sim-four-state` | the scan shift simulation of a netlist, the Icarus four-state run after reset |
| `make check-clock`, `check-trunk`, `check-current` | `vclk` skew and insertion delay, the trunk rule on the routed database, current density from sign-off's drop analysis |
| `make check-floorplan-cases`, `check-own-cases` | show each own check failing on its input in tests/cases |
| `make handoff` | the hand-off views of the final database: GDS, abstract LEF, Liberty models at three corners, netlists, SPEF and each mode's SDC |
| `make check-pinout`, `check-pinout-case` | compare doc/pinout.rst with the final database, and show the comparison failing on two swapped pads |

`NUM_CORES` sets the thread count (4 by default); placement differs between
thread counts, so figures are compared at one count. A stage is redone when
the content of one of its inputs changes. `make ci` took 11 min 41 s on a
clean checkout of commit da30ea7. Run 009 used eight threads: about 70 min
from the floorplan to the routed database. One ECO round took 64 min in run
010 and about 70 min in run 011's second round under the load of other
runs (most of it the detailed routing of every net), and the GDS with fill 36 min. Sign-off in full took 159 min in run 010,
the DRC reporting last.
Make `build/` a link to a folder outside the checkout before long runs.
