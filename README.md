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

The picture shows the routed chip of run 015, drawn from its GDS by
`make image-final`: the seal ring, the pad ring with its bond pads and the
core supply pads' straps in two pieces each, the TopMetal core ring and
mesh, the four banks and the east macros under their Metal5 grids, and the
empty north-east notch of the L-shaped core. The placed chip of run 004 is
in doc/images/placed.png.

## Release 1.0

Release 1.0 is the design of commit b5b4a0d. Run 015, `make signoff
NUM_CORES=14` on a clean checkout of that commit in one command, ended
SIGNOFF OPEN: every check of sign-off passed except the routing check's
top-layer item, which is the one row of signoff/pending (a limit of the
command for a padded die, see Open below). `lock` found no lock beside the
clone and was N/A there; `signoff run --only lock` in the project's folder
at the same commit compared the limits and passed. Every own check passed,
and the hand-off views built. The design is not signed off in the
command's sense, since only SIGNOFF PASS is; the release carries that one
open row. The commits after b5b4a0d add the run's record, the
runs/signoff.csv that the run wrote, the picture and documents; no file
that the flow or the own checks read has changed.

Run 015 took 3 h 40 min for the flow to the GDS and 5 h 43 min for `make
signoff` in all (sign-off 1 h 57 min, the own checks 6 min), at 14
threads on 15 cores. The hand-off views were built by `make handoff` in
the same checkout while the sign-off ran, so `make signoff` found them
current.

| Exit criterion | Evidence | Run, commit |
|----------------|----------|-------------|
| Supply EM and IR within limits at 1.25 times peak | static drop 0.21% on VDD and 0.27% on VSS at 1.25 times the workload (sign-off `ir` scaled; limit 2%); worst current 58% of half the DC limit, a VSS Metal1 rail (check-current, 31 of 31 items) | 015, b5b4a0d |
| Trunk widths confirmed on the routed database | 490 `vclk` trunk nets on the rule `clock_trunk` (twice minimum width and spacing), 0 of 5,318 segments narrow (check-trunk) | 015, b5b4a0d |
| Memory BIST passing on all eight macros in simulation of the final netlist | sign-off `gatesim`, 22 of 22 items | 015, b5b4a0d |
| A clean GDS with seal ring and fill | DRC with no marker (the kit's main, extra and density rules; the 1,256 Pad.fR markers inside the kit's pad cells noted and not counted) and LVS clean, 26 of 26 items | 015, b5b4a0d |

## Targets and results

Run records are in runs/. Run 007 is the first full `signoff run`; run 010
the first GDS that passed DRC and LVS. Run 015 is `make signoff` from a
clean checkout of commit b5b4a0d in one command, at 14 threads: the flow
from synthesis to the GDS with seal ring and fill (three ECO rounds), then
`signoff run --record` in full and every own check. Its figures fill the
table below unless another run is named.

| Target | Required | Result | Run, commit |
|--------|----------|--------|-----|
| Vector clock | 90 MHz, slow corner, OCV 5%, uncertainty 0.33 ns | setup +0.115 ns (sign-off, every mode) | 015, b5b4a0d |
| Hold | met at every corner | +0.032 ns fast, +0.108 ns typical, +0.179 ns slow, every mode | 015, b5b4a0d |
| Output hold | met in every mode | met at every corner and mode; `vec_out` +0.170 ns at the fast corner | 015, b5b4a0d |
| Output setup, removal, slew, fanout, port skew | met | met at every corner and mode; `vclk` port skew 0.198 ns | 015, b5b4a0d |
| Capacitance | within every pin's limit | met at every corner and mode (28 of 28 electrical items) | 015, b5b4a0d |
| Flow against sign-off | flow slack within 50 ps | within 1 ps: setup +0.115 ns slow, hold +0.032 ns fast in both | 015, b5b4a0d |
| Issue rate at peak load | at least 90 Mvectors/s | 90.001 Mvectors/s (`test=workload`) | 007 |
| Branch latency, R0 to output registers | at most 8 cycles | 7 cycles in every decision of every run | 005 |
| Window entries | 32 to 48 | 48 | 001 |
| Size | at most 36,000 cells | 17,621 cells by sign-off's count (sign-off `size`) | 015, b5b4a0d |
| Die area | at most 10.64 mm2 | 10.50 mm2, 3,240 um square (sign-off `goals`) | 015, b5b4a0d |
| Core utilization over the L | 52% | 53.7% routed, fill cells left out (check-floorplan) | 015, b5b4a0d |
| `vclk` skew | 0.6 ns, slow and fast | 0.465 ns slow, 0.308 ns fast (check-clock) | 015, b5b4a0d |
| `vclk` insertion delay, pad to sink | 3.5 ns | 3.029 ns slow, 1.427 ns fast (check-clock) | 015, b5b4a0d |
| O registers to forwarded clock gate | within 0.3 ns | 0.150 ns slow, 0.072 ns fast (check-clock) | 015, b5b4a0d |
| Clock buffer fanout | at most 8 | 6 at most, every mode and corner | 015, b5b4a0d |
| Clock-pin slew, typical corner | 150 ps | 139.5 ps | 015, b5b4a0d |
| Static IR drop at peak load | 1.6% per rail | 0.17% on VDD, 0.22% on VSS (sign-off `ir`) | 015, b5b4a0d |
| Current density at 1.25 x peak | half the LEF's DC limit | worst 58% of it, a VSS Metal1 rail (check-current) | 015, b5b4a0d |
| `vclk` trunk | twice minimum width and spacing | every trunk net on the rule (check-trunk) | 015, b5b4a0d |
| Scan | every chain shifts | all 11 chains shift in the simulation of the final netlist (sim-scan) | 015, b5b4a0d |
| Mutants | 26 of 30, 14 of 20 in control | passed (sign-off `mutants`) | 015, b5b4a0d |
| Coverage | 90% of lines and branches | passed | 015, b5b4a0d |
| Memory BIST | passes on all eight macros, final netlist | passed (sign-off `gatesim`) | 015, b5b4a0d |
| GDS with seal ring and fill | DRC and LVS clean | DRC with no marker; LVS clean (26 of 26 items) | 015, b5b4a0d |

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
routed ECO in three rounds that keeps the routes of every net it does not
change (two that move far leaf buffers, with their dummy loads, and balance
the clocks, then one that only repairs), with hold repaired in every mode
and a buffer at each SRAM output near its load limit, the pad straps clear
of the mesh, fill that passes the kit's density check, the hand-off views
(`make handoff`), the generated pad list doc/pinout.rst with its check, the
integration notes and the power report, and the own checks with their
failing cases. In run 015, `make signoff` from a clean
checkout of commit b5b4a0d, every check of sign-off passed but the routing
row that signoff/pending lists, and every own check passed.

Open:

- The 72 signal ports are the bond pads, which the kit draws on TopMetal2,
  and sign-off's routing check counts them as nets above Metal5. This is a
  limit of the command for a padded die (tried again with signoff 1.6d on
  runs 010 and 015: the same 72 ports); the floorplan check's own test of
  every routed signal wire (Metal1 to Metal5) stands in. It is the one row
  in signoff/pending.
- In a checkout outside the project's folder sign-off finds no lock to
  compare and reports `lock` as N/A (runs 012 and 015); in the project's
  folder it compared the limits and passed (run 015, `signoff run --only lock` at commit b5b4a0d).
- Three mutants survive that no stimulus within the specification shows
  (the ret_clk reset synchronizer's first stage, an idle SRAM port enable,
  write-through on a fail-log write).
- Each ECO round routes every net again in detail inside its global route,
  so a round that changes 19 cells still takes 41 min (run 015).
- The fast-corner hold margin after the last reroute is small: +0.052 ns
  on the repair's estimates, +0.032 ns after the reroute (run 015).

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
| `make cts`, `route`, `eco`, `final`, `gds` | clock trees, routing, the three rounds of the routed ECO, the final database and the GDS with seal ring and fill |
| `make image`, `image-final` | the pictures of the placed and the routed chip |
| `make check-floorplan` | the floorplan and scan check (utilization over the L, notch, pad sides, macros, chains, layers) |
| `make sim-scan`, `sim-four-state` | the scan shift simulation of a netlist, the Icarus four-state run after reset |
| `make check-clock`, `check-trunk`, `check-current` | `vclk` skew and insertion delay, the trunk rule on the routed database, current density from sign-off's drop analysis |
| `make check-floorplan-cases`, `check-own-cases` | show each own check failing on its input in tests/cases |
| `make handoff` | the hand-off views of the final database: GDS, abstract LEF, Liberty models at three corners, netlists, SPEF and each mode's SDC |
| `make check-pinout`, `check-pinout-case` | compare doc/pinout.rst with the final database, and show the comparison failing on two swapped pads |

`NUM_CORES` sets the thread count (4 by default); compare figures at one
thread count. A stage is redone when the content of one of its inputs
changes. `make ci` (through .ci/run, with an empty `HOME`) took 13 min 2 s
on a clean checkout of commit b5b4a0d, beside a sign-off run (10 min 36 s
alone on commit bd509d1). In run 015 (`make signoff NUM_CORES=14` on a
clean checkout of commit b5b4a0d) the flow took 3 h 40 min to the GDS:
synthesis to the placed database 4 min, the clock trees 3 min, routing
42 min, the three ECO rounds 54, 42 and 41 min (most of each the detailed
routing of every net), the final stage 3 min and the GDS with seal ring and
fill 31 min. Its sign-off took 1 h 57 min, the DRC's extra rules
reporting last.
Make `build/` a link to a folder outside the checkout before long runs.
