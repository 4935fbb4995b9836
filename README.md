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

The picture shows the routed chip of run 012, drawn from its GDS by
`make image-final`: the seal ring, the pad ring with its bond pads and the
core supply pads' straps in two pieces each, the TopMetal core ring and
mesh, the four banks and the east macros under their Metal5 grids, and the
empty north-east notch of the L-shaped core. The placed chip of run 004 is
in doc/images/placed.png.

## Targets and results

Run records are in runs/. Run 007 is the first full `signoff run`. Run 010
(commit bc18da4, one ECO round) is the first GDS that passed DRC and LVS.
Run 012 is `make signoff` from a clean checkout of commit 91825b8 in one
command, at eight threads: the flow from synthesis to the GDS with seal
ring and fill (two ECO rounds), then `signoff run --record` in full and
every own check. Its sign-off was still in DRC when this landed, with every
other check reported; the own checks' figures come from the same make
targets, run on its final database beside the sign-off. Its figures fill
the table below unless another run is named. It is not signed off:
sign-off fails on one SRAM output's load and on one hold path at the fast
corner (5 ps). Two fixes followed, each shown
only by partial runs that stop before the GDS: buffers at SRAM outputs
(commit a883fc1, run 013t, on run 011's database) and a last, repair-only
ECO round (commit bd509d1, run 014t, on run 012's database). The flow of
this commit has not been run end to end.

| Target | Required | Result | Run, commit |
|--------|----------|--------|-----|
| Vector clock | 90 MHz, slow corner, OCV 5%, uncertainty 0.33 ns | setup +0.113 ns (sign-off, every mode) | 012, 91825b8 |
| Hold | met at every corner | -0.005 ns fast on one path (`u_compare.read_index[6]` to `log_addr[6]`), every mode; +0.086 ns typical, +0.141 ns slow. Run 014t: +0.047 ns fast | 012, 91825b8; 014t, bd509d1 |
| Output hold | met in every mode | met at every corner and mode | 012, 91825b8 |
| Output setup, removal, slew, fanout, port skew | met | met at every corner and mode; port skew 0.189 ns | 012, 91825b8 |
| Capacitance | within every pin's limit | one miss: the checkpoint SRAM's `B_DOUT[31]` at 68.3 fF against 64 fF, every mode, slow corner. Runs 013t and 014t: met | 012, 91825b8; 013t, a883fc1; 014t, bd509d1 |
| Flow against sign-off | flow slack within 50 ps | within 1 ps: setup +0.113 ns, hold -0.005 ns fast in both | 012, 91825b8 |
| Issue rate at peak load | at least 90 Mvectors/s | 90.001 Mvectors/s (`test=workload`) | 007 |
| Branch latency, R0 to output registers | at most 8 cycles | 7 cycles in every decision of every run | 005 |
| Window entries | 32 to 48 | 48 | 001 |
| Size | at most 36,000 cells | passed (sign-off `size`); 17,621 cells by sign-off's count in run 010 | 012, 91825b8; 010, bc18da4 |
| Die area | at most 10.64 mm2 | 10.50 mm2, 3,240 um square (sign-off `goals`); the die is unchanged since | 007 |
| Core utilization over the L | 52% | 53.8% routed, fill cells left out (check-floorplan) | 012, 91825b8 |
| `vclk` skew | 0.6 ns, slow and fast | 0.483 ns slow, 0.294 ns fast (check-clock) | 012, 91825b8 |
| `vclk` insertion delay, pad to sink | 3.5 ns | 3.026 ns slow, 1.425 ns fast (check-clock) | 012, 91825b8 |
| O registers to forwarded clock gate | within 0.3 ns | 0.125 ns slow, 0.073 ns fast (check-clock) | 012, 91825b8 |
| Clock buffer fanout | at most 8 | within 8, every mode and corner | 012, 91825b8 |
| Clock-pin slew, typical corner | 150 ps | 138 ps (274 ps on 41 pins in run 011) | 012, 91825b8 |
| Static IR drop at peak load | 1.6% per rail | 0.17% on VDD, 0.22% on VSS (sign-off `ir`) | 012, 91825b8 |
| Current density at 1.25 x peak | half the LEF's DC limit | worst 59% of it, a VSS Metal1 rail (check-current) | 012, 91825b8 |
| `vclk` trunk | twice minimum width and spacing | every trunk net on the rule (check-trunk) | 012, 91825b8 |
| Scan | every chain shifts | all 11 chains shift in the simulation of the final netlist (sim-scan) | 012, 91825b8 |
| Mutants | 26 of 30, 14 of 20 in control | passed (sign-off `mutants`) | 012, 91825b8 |
| Coverage | 90% of lines and branches | passed | 012, 91825b8 |
| Memory BIST | passes on all eight macros, final netlist | passed (sign-off `gatesim`) | 012, 91825b8 |
| GDS with seal ring and fill | DRC and LVS clean | LVS clean (26 of 26) in run 012; its DRC had not reported when this landed. Run 010's GDS: DRC clean (3 of 3; the 1,256 Pad.fR markers inside the kit's pad cells not counted) and LVS clean | 012, 91825b8; 010, bc18da4 |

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
(`make handoff`, built on run 010), the generated pad list doc/pinout.rst
with its check, the integration notes and the power report, and the own
checks with their failing cases. In run 012, from a clean checkout,
every check of sign-off that had reported when this landed passed but
`slack`, `electrical` and `routing` (the bond-pad row); the clock-pin slew
miss of runs 010 and 011 is gone (138 ps), and LVS is clean. Its DRC was
still running.

Open:

- Run 012 (`make signoff` from a clean checkout of commit 91825b8) FAILS
  sign-off on two items that are not on the pending list, since the flow of
  this commit mends both: hold at the fast corner, -0.005 ns on one path
  in every mode, and the load of the checkpoint SRAM's `B_DOUT[31]`,
  68.3 fF against 64 fF. The fixes, buffers at SRAM outputs (a883fc1) and
  a last, repair-only ECO round (bd509d1), passed sign-off's slack,
  electrical, clock and parasitics checks in the partial runs 013t and
  014t (setup +0.104 ns, hold +0.047 ns fast in 014t), but the flow of this
  commit has not been run end to end: no GDS, DRC, LVS or full sign-off of
  it exists.
- `make signoff` of run 012 had not ended when this landed: its flow took
  3 h 37 min to the GDS, and its sign-off was in DRC, which took 159 min
  in run 010, with every other check reported. Its verdict, total time and
  runs/signoff.csv record are therefore not here; runs/signoff.csv still
  holds run 010's record. The third ECO round took another 69 min in run
  014t (six threads, beside other runs), so the flow of this commit needs
  about 4 h 45 min to the GDS at eight threads, and `make signoff` about
  7 h 30 min.
- The own checks of run 012 were also run by their make targets on its
  final database beside its sign-off: all passed but check-pinout-case,
  whose failing case could not move the FIRM pads (ODB-0359); with the
  case mended (commit b57a630) it fails the swapped pads and the moved
  scan input as it should. `make handoff` was not run on run 012.
- The 72 signal ports are the bond pads, which the kit draws on TopMetal2,
  and sign-off's routing check counts them as nets above Metal5. This is a
  limit of the command for a padded die (tried again with signoff 1.6d:
  the same 72 ports); the floorplan check's own test of every routed signal
  wire (Metal1 to Metal5) stands in. It is the one row in signoff/pending.
- In a checkout outside the project's folder sign-off finds no lock to
  compare and reports `lock` as N/A (run 012); in the project's folder it
  compared and passed (run 010).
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
| `make cts`, `route`, `eco`, `final`, `gds` | clock trees, routing, the three rounds of the routed ECO, the final database and the GDS with seal ring and fill |
| `make image`, `image-final` | the pictures of the placed and the routed chip |
| `make check-floorplan` | the floorplan and scan check (utilization over the L, notch, pad sides, macros, chains, layers) |
| `make sim-scan`, `sim-four-state` | the scan shift simulation of a netlist, the Icarus four-state run after reset |
| `make check-clock`, `check-trunk`, `check-current` | `vclk` skew and insertion delay, the trunk rule on the routed database, current density from sign-off's drop analysis |
| `make check-floorplan-cases`, `check-own-cases` | show each own check failing on its input in tests/cases |
| `make handoff` | the hand-off views of the final database: GDS, abstract LEF, Liberty models at three corners, netlists, SPEF and each mode's SDC |
| `make check-pinout`, `check-pinout-case` | compare doc/pinout.rst with the final database, and show the comparison failing on two swapped pads |

`NUM_CORES` sets the thread count (4 by default); placement differs between
thread counts, so figures are compared at one count. A stage is redone when
the content of one of its inputs changes. `make ci` (through .ci/run, with
an empty `HOME`) took 10 min 36 s on a clean checkout of commit bd509d1. In run 012 (`make signoff NUM_CORES=8`
on a clean checkout of commit 91825b8) the flow took 3 h 37 min to the GDS:
synthesis to the placed database 6 min, the clock trees 4 min, routing
60 min, the two ECO rounds 60 and 54 min (most of each the detailed routing
of every net), the final stage 3 min and the GDS with seal ring and fill
30 min. The third ECO round of commit bd509d1 took 69 min at six threads in
run 014t, beside other runs. Sign-off in full took 159 min in run 010, the DRC reporting last.
Make `build/` a link to a folder outside the checkout before long runs.
