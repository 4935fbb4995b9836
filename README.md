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

The picture shows the routed chip of run 008b, drawn from its GDS by
`make image-final`: the seal ring, the pad ring with its bond pads, the
TopMetal core ring and mesh, the four banks and the east macros under their
Metal5 grids, and the empty north-east notch of the L-shaped core. The placed
chip of run 004 is in doc/images/placed.png.

## Targets and results

Run records are in runs/. Run 007 is the first full `signoff run` (every
check, modes `func`, `shift` and `mbist`, slow, typical and fast corners,
extracted parasitics) on the flow of commit ecc6d19 without the routed ECO
stage. Run 008 adds that stage (commit 8902855) and ran every sign-off check
but the RTL-only ones and DRC and LVS, which run 007 covers. Run 008b
checked routing, grid, placement and macros again after the pad strap fix.
The design is not signed off: run 007 ended in SIGNOFF FAIL (23 checks
passed; routing, DRC, LVS, slack, clocks, electrical and record failed), and
signoff/pending lists every miss with its figure.

| Target | Required | Result | Run |
|--------|----------|--------|-----|
| Vector clock | 90 MHz, slow corner, OCV 5%, uncertainty 0.33 ns | setup -1.065 ns on 12 endpoints (sign-off, maximum RC); -0.284 ns in the flow's nominal-RC report | 008 |
| Hold | met at every corner | -0.082 ns on 2 endpoints at the fast corner; output hold -0.033 ns | 008 |
| Issue rate at peak load | at least 90 Mvectors/s | 90.001 Mvectors/s (`test=workload`) | 007 |
| Branch latency, R0 to output registers | at most 8 cycles | 7 cycles in every decision of every run | 005 |
| Window entries | 32 to 48 | 48 | 001 |
| Size | about 31,000 standard cells | 17,621 cells by sign-off's count, about 13,400 below the plan | 007 |
| Core utilization over the L | 52% | 52.6% routed, fill cells left out | 007 |
| `vclk` skew | 0.6 ns, slow and fast | 0.512 ns slow, 0.448 ns fast | 008 |
| `vclk` insertion delay, pad to sink | 3.5 ns | 2.659 ns slow, 1.482 ns fast | 008 |
| O registers to forwarded clock gate | within 0.3 ns | 0.304 ns slow, 0.248 ns fast | 008 |
| Static IR drop at peak load | 1.6% per rail | passed (sign-off `ir`) at 123.6 mW | 007, 008 |
| Current density at 1.25 x peak | half the LEF's DC limit | worst 86% of it, a VSS Metal1 rail (61% in run 007) | 008 |
| `vclk` trunk | twice minimum width and spacing | every trunk net on the rule, no narrow segment | 007, 008 |
| Scan | every chain shifts | all 11 chains pass the shift simulation of the final netlist | 007, 008 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 007 |
| Coverage | 90% of lines and branches | passed | 007 |
| Memory BIST | passes on all eight macros, final netlist | passed (sign-off `gatesim`) | 007, 008 |
| GDS with seal ring and fill | DRC and LVS clean | LVS: one VDD-VSS short, the pad strap short (cut back since, not rerun); DRC: 463 TopVia2 markers at the pad straps, 12 slot and 1 spacing markers on the top metals, fill density low in 15 windows and Activ density globally | 007 |

## Status

RTL freeze: the RTL of commit 6cc656e is frozen. A later RTL change needs a
reason from a report, a review or a failing test, given in its commit
message. The freeze was declared after run 007, whose bench, equivalence,
gate-level and mutant checks all passed on that RTL.

Closed in this state of the repository: the specification, interface and
review table (doc/), the reference model, the RTL, the self-checking
testbench (eleven runs), constraints for `func`, `shift` and `mbist`, and the
flow from synthesis to a GDS with seal ring and fill: scan chains by clock
domain, clock trees with their balance, the `vclk` trunk on its rule, routing
with antenna repair, a routed ECO on extracted parasitics, and the own
checks with their failing cases.

Open, each with its figure in signoff/pending:

- Setup at the slow corner misses on a few long nets of weak gates, and a
  few hold paths miss by up to 0.08 ns (run 008). The ECO repairs on
  nominal RC, and sign-off times the slow corner at 1.12 times that.
- The O-register window misses by 4 ps at the slow corner, and output hold
  by 0.03 ns at the fast corner, since output hold is not repaired again
  after the ECO (run 008).
- Slew, capacitance and clock-pin slew misses, and fanout 16 on eight clock
  buffers under the compare unit's gates (run 008).
- DRC (run 007): TopVia2 spacing and size markers where the pad straps'
  via arrays meet the ring's own, slot rules on straps and rails over 30 um
  wide, metal fill density under the deck's minimum in 15 windows of
  800 um, and global Activ density under 35%.
- LVS found the supply short where pad straps cross the other net's mesh
  stripes (run 007). The final stage now cuts those stripes back, and the
  routing check of run 008b finds no short; LVS has not run again.
- The ECO left macros and pads unfixed in run 008 (floorplan check); the ECO
  now restores each cell's status.
- The 72 signal ports are the bond pads, which the kit draws on TopMetal2,
  and sign-off's routing check counts them as nets above Metal5. This is a
  limit of the command for a padded die; the floorplan check's own test of
  every routed signal wire (Metal1 to Metal5, passed) stands in.
- The design is about 13,400 cells below the planned 31,000; the window,
  the main size setting, is at its upper bound (run 001).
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
| `make signoff` | rebuilds everything to the GDS, runs `signoff run` in full and every own check, and lists each verdict |
| `make synth` | synthesis with OpenROAD-flow-scripts into `build/zydeco_psq/synth/1_synth.v` |
| `make place` | floorplan, scan, power grid, global and detailed placement, one database per stage |
| `make cts`, `route`, `eco`, `final`, `gds` | clock trees, routing, the routed ECO, the final database and the GDS with seal ring and fill |
| `make image`, `image-final` | the pictures of the placed and the routed chip |
| `make check-floorplan` | the floorplan and scan check (utilization over the L, notch, pad sides, macros, chains, layers) |
| `make sim-scan`, `sim-four-state` | the scan shift simulation of a netlist, the Icarus four-state run after reset |
| `make check-clock`, `check-trunk`, `check-current` | `vclk` skew and insertion delay, the trunk rule on the routed database, current density from sign-off's drop analysis |
| `make check-floorplan-cases`, `check-own-cases` | show each own check failing on its input in tests/cases |

`NUM_CORES` sets the thread count (4 by default); placement differs between
thread counts, so figures are compared at one count. A stage is redone when
the content of one of its inputs changes. `make ci` took 11 min 30 s on a
clean checkout of commit 8902855. The layout runs used seven threads and took
about two hours from synthesis to GDS; sign-off takes over an hour more.
Make `build/` a link to a folder outside the checkout before long runs.
