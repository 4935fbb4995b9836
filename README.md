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

The picture shows the routed chip of run 009, drawn from its GDS by
`make image-final`: the seal ring, the pad ring with its bond pads and the
core supply pads' straps in two pieces each, the TopMetal core ring and
mesh, the four banks and the east macros under their Metal5 grids, and the
empty north-east notch of the L-shaped core. The placed chip of run 004 is
in doc/images/placed.png.

## Targets and results

Run records are in runs/. Run 007 is the first full `signoff run` (every
check, modes `func`, `shift` and `mbist`, slow, typical and fast corners,
extracted parasitics), on the flow of commit ecc6d19 without the routed ECO
stage. Run 009 is the flow of commits cd84ea7 to 0371dfd rebuilt from the
floorplan, with sign-off's layout, timing, clock and electrical checks on
its final database, LVS included; its DRC had not finished when this was
written. Run 009c is the flow of commit 2a9ad24, which this repository
holds, from run 009's ECO edits on: its timing, clock and electrical
figures are sign-off's. The design is not signed off: the ECO's reroute
detours nets and clock nets in the window, and signoff/pending lists every
miss with its figure.

| Target | Required | Result | Run |
|--------|----------|--------|-----|
| Vector clock | 90 MHz, slow corner, OCV 5%, uncertainty 0.33 ns | setup -0.905 ns on 13 endpoints (-9.620 ns in run 009, whose reroute still repaired on global routing); -1.002 ns on the routed database before the ECO (flow) | 009c |
| Hold | met at every corner | -2.130 ns slow, -1.848 ns fast, 1,160 endpoints at the window's stage registers behind late clocks | 009c |
| Output hold | met in every mode | +0.046 ns at the fast corner, every mode | 009c |
| Flow against sign-off | flow slack within 50 ps | setup and hold within 1 ps at the slow and fast corners | 009 |
| Issue rate at peak load | at least 90 Mvectors/s | 90.001 Mvectors/s (`test=workload`) | 007 |
| Branch latency, R0 to output registers | at most 8 cycles | 7 cycles in every decision of every run | 005 |
| Window entries | 32 to 48 | 48 | 001 |
| Size | at most 36,000 cells | 17,621 cells by sign-off's count | 007 |
| Die area | at most 10.64 mm2 | 10.50 mm2, 3,240 um square | 007, 009 |
| Core utilization over the L | 52% | 54.7% routed, fill cells left out | 009 |
| `vclk` skew | 0.6 ns, slow and fast | 2.171 ns slow, 1.752 ns fast (0.512 and 0.448 ns in run 008) | 009 |
| `vclk` insertion delay, pad to sink | 3.5 ns | 4.666 ns slow, 2.946 ns fast (2.659 ns slow in run 008) | 009 |
| O registers to forwarded clock gate | within 0.3 ns | 0.486 ns slow, 0.329 ns fast | 009 |
| Clock buffer fanout | at most 8 | 6 at most, every mode and corner (16 in run 008) | 009 |
| Clock-pin slew, typical corner | 150 ps | 1,467 ps on 196 pins in the window (221 ps in run 008) | 009c |
| Static IR drop at peak load | 1.6% per rail | passed (sign-off `ir`) at 123.6 mW | 007, 008 |
| Current density at 1.25 x peak | half the LEF's DC limit | worst 86% of it, a VSS Metal1 rail | 007, 008 |
| `vclk` trunk | twice minimum width and spacing | every trunk net on the rule, no narrow segment | 007, 008 |
| Scan | every chain shifts | all 11 chains pass the shift simulation of the final netlist | 007, 008, 009 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 007 |
| Coverage | 90% of lines and branches | passed | 007 |
| Memory BIST | passes on all eight macros, final netlist | passed (sign-off `gatesim`) | 007, 008 |
| GDS with seal ring and fill | DRC and LVS clean | LVS clean (sign-off `lvs`, 26 of 26 items); the kit's TopVia and TopMetal rule tables and its density check find no marker on run 009's GDS; sign-off's DRC of run 009 not finished | 009 |

## Status

RTL freeze: the RTL of commit 6cc656e is frozen. A later RTL change needs a
reason from a report, a review or a failing test, given in its commit
message. The freeze was declared after run 007, whose bench, equivalence,
gate-level and mutant checks all passed on that RTL.

Closed in this state of the repository: the specification, interface and
review table (doc/), the reference model, the RTL, the self-checking
testbench (eleven runs), constraints for `func`, `shift` and `mbist`, and the
flow from synthesis to a GDS with seal ring and fill: scan chains by clock
domain, clock trees with their balance and fanout within 8, the `vclk` trunk
on its rule, routing with antenna repair, extraction that matches
sign-off's, a routed ECO with hold repaired in every mode, the pad straps
clear of the mesh, fill that passes the kit's density check, the hand-off
views (`make handoff`), the generated pad list doc/pinout.rst with its
check, the integration notes and the power report, and the own checks with
their failing cases.

Open, each with its figure in signoff/pending:

- The ECO's reroute routes nets and clock nets in the window up to 4 mm
  long (runs 009 and 009c). Hold, clock-pin slew, skew, insertion delay,
  port skew, removal, slew and capacitance miss there, and setup by
  0.905 ns. The routed database before the ECO read -1.002 ns of setup.
- The O-register window misses at both corners (run 009).
- Sign-off's DRC has not run to the end on the new grid and fill; LVS of run 009 is clean.
- runs/signoff.csv is not recorded, and `make signoff` has not been run
  end to end from a clean checkout.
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
from the floorplan to the routed database, 75 min for the ECO and 30 min
for the GDS with fill. Sign-off's LVS took 53 min and its DRC over two
hours in run 007.
Make `build/` a link to a folder outside the checkout before long runs.
