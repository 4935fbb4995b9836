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

The picture shows the routed chip of run 020 (release 1.1's flow at
commit c83b502), drawn from its GDS by `make image-final`: the seal ring,
the pad ring with its bond pads and the core supply pads' straps in one or
two pieces each, the TopMetal core ring and mesh, whose horizontal
TopMetal1 straps alternate between those that run on to the ring and those
that end at the core's edge, the four banks and the east macros under their
Metal5 grids, and the empty north-east notch of the L-shaped core. The placed chip of run 004 is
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

To rebuild release 1.0, check out its commit in a clean clone and run its
own sign-off, which rebuilds everything from that commit's files:

    git clone REPOSITORY zydeco-1.0 && cd zydeco-1.0
    git checkout b5b4a0d
    ln -s BUILD_FOLDER build
    make signoff NUM_CORES=14

`REPOSITORY` is this repository and `BUILD_FOLDER` an empty folder outside
the checkout. The base layers depend on the thread count and the tool
versions, so a rebuild meant to match run 015 uses 14 threads and the tools
that run 015 used (OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, signoff 1.6d).

## Release 1.1, in progress

Release 1.1 adds to the base layers what the chip needs for the changes
that follow a first tapeout, and takes its supply figures at peak power.
Its changes from release 1.0 are listed below; each is described in the
document named.

| Change | Documents | Evidence so far |
|--------|-----------|-----------------|
| Read-only REVISION register at 8'h0F (8'h10: base layers 1, metal 0), each bit a tie cell with an unused tie of the other value beside it | interface 3.3, specification 7.3, integration notes 10 | every bench run reads it after reset (run 016); 8 pairs side by side beside their loads (check-floorplan, run 018) |
| Spare groups (two inverters, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, buffer, resettable flip-flop) within 200 um of every standard cell | specification 10.3, spare table doc/spares.rst | 81 groups (810 spares), every placeable point within 185 um of a site; every cell within 187.1 um of a group, on the placed and the final database (check-floorplan, runs 018 and 019) |
| Decap in the free sites, placed before the detailed routing of the last ECO round, with plain-fill windows for diodes and ECO cells | specification 10.4 | no M1.b marker from decap on release 1.0's routed databases, decap capacitance 35.47 fF (`sg13g2_decap_8`) and 17.92 fF (`sg13g2_decap_4`) at the typical corner (run 017); it goes in at the last round, since at the first routing it doubled the detailed router's time (run 018); run 019: 136,848 cells, 73.7% of the free sites, 4.78 nF, and 21.8 to 186.5 pF within 50 um of each SRAM (decap report) |
| Sign-off power over the window in which the peak load runs (`peak_start_ns` to `peak_end_ns` of the workload run), drop and current density at 1.25 times that power | power report 2 to 4 | window 61.75 us of the 134.1 us run (run 016); 201.58 mW over the window on run 019's final database, against 125.38 mW over run 015's whole run; drop 0.27% on VDD and 0.35% on VSS at 1.25 times; core current density worst 69% of half the limit, a VSS Metal1 rail, 31 of 31 items (check-current, run 019), after the TopMetal1 straps were set twice as dense for run 018's 117% (power report 4) |
| Current density of the I/O supply pad connections and the pad ring's supply buses (`make check-io-current`) | power report 4.1 | worst 46% of half the limit on run 015's whole-run power; 49 of 49 items pass at 1.25 times the peak window, worst 75% (the VDD and VSS ring segments west to south; runs 018 and 019) |
| Utilization held to 52% +/- 2 points on the placed database, the routed figure reported with its additions | specification 10.2 | 51.34% placed, spares and ties 0.28 points of it; 54.12% routed, the trees 1.77, hold buffers 0.65, repair 0.33 and diodes 0.02 points over it (check-floorplan, run 019) |
| Committed spare table and base-layer digest, compared with the final database by sign-off's `rebuilt` in `make signoff`, with a planted fault | specification 10.5 | run 020 rebuilt run 019's digest from a clean checkout of c83b502 at 14 threads (`rebuilt` 2 of 2); run 021's digest is committed in b302958 |
| Mutants on the new RTL and bench | run 016 | 27 of 30 and 20 of 20 in control logic; the three survivors are listed under Status |

Run 020, `make signoff NUM_CORES=14` from a clean checkout of commit
c83b502 (2 h 58 min), ended SIGNOFF FAIL on one item: a flip-flop clock
pin, `u_core.u_window.write_index[1]`, had 290 ps of slew at the typical
corner (limit 150 ps), since the tree builder had hung it on a level-6
net 570 um from its driver. Every other check passed: DRC with no marker
but the 1,256 Pad.fR markers inside the kit's pad cells, LVS 26 of 26 with
the spares, revision ties and decap, `rebuilt` (the flow repeated run
019's base layers), setup +0.275 ns and hold +0.046 ns in sign-off
(release 1.0: +0.115 and +0.032 ns), power 201.58 mW over the peak window,
every own check, the hand-off views and the unchanged pad list; the open
routing row is the bond-pad row of signoff/pending, tried again with the
same 72 ports. Run 021 adds to the last ECO round a move of such a sink to
a leaf net (commit 4bb9e12): clocks 33 of 33, worst clock-pin slew 110.8
ps, setup +0.281 ns, hold +0.047 ns, and its digest is committed in
b302958.

Release 1.1 is not closed: the release run of commit b302958 has not been
made. Until it is, the targets below are release 1.0's, from run 015,
except where a row names a later run.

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
| Core utilization over the L | 52%, placed database within 2 points | 51.34% on the placed database (spares and ties 0.28 points); 54.40% on the final database, fill and decap left out (check-floorplan) | 018, 4fec6e6 |
| Spare groups | every standard cell within 200 um of a group | 81 groups, 810 spares (2.38% of the final database's standard cells); worst cell 187.1 um from a group (check-floorplan) | 018, 4fec6e6 |
| `vclk` skew | 0.6 ns, slow and fast | 0.465 ns slow, 0.308 ns fast (check-clock) | 015, b5b4a0d |
| `vclk` insertion delay, pad to sink | 3.5 ns | 3.029 ns slow, 1.427 ns fast (check-clock) | 015, b5b4a0d |
| O registers to forwarded clock gate | within 0.3 ns | 0.150 ns slow, 0.072 ns fast (check-clock) | 015, b5b4a0d |
| Clock buffer fanout | at most 8 | 6 at most, every mode and corner | 015, b5b4a0d |
| Clock-pin slew, typical corner | 150 ps | 139.5 ps | 015, b5b4a0d |
| Static IR drop at peak load | 1.6% per rail | 0.17% on VDD, 0.22% on VSS (sign-off `ir`) | 015, b5b4a0d |
| Current density at 1.25 x peak | half the LEF's DC limit | worst 58% of it, a VSS Metal1 rail (check-current), on the whole workload run's power; 69% at 1.25 times the peak window with the denser straps | 015, b5b4a0d; 019, c83b502 |
| I/O supply current density at 1.25 x peak | half the LEF's DC limit | worst 46% on run 015's whole-run power; 75% at 1.25 times the peak window (check-io-current) | 015, 724c937; 019, c83b502 |
| `vclk` trunk | twice minimum width and spacing | every trunk net on the rule (check-trunk) | 015, b5b4a0d |
| Scan | every chain shifts | all 11 chains shift in the simulation of the final netlist (sim-scan) | 015, b5b4a0d |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20 caught (sign-off `mutants`); the three survivors are named under Status | 016, e28f0ed |
| Coverage | 90% of lines and branches | passed | 015, b5b4a0d |
| Memory BIST | passes on all eight macros, final netlist | passed (sign-off `gatesim`) | 015, b5b4a0d |
| GDS with seal ring and fill | DRC and LVS clean | DRC with no marker; LVS clean (26 of 26 items) | 015, b5b4a0d |

## Status

RTL freeze: the RTL of commit 6cc656e is frozen. A later RTL change needs a
reason from a report, a review or a failing test, given in its commit
message. The freeze was declared after run 007, whose bench, equivalence,
gate-level and mutant checks all passed on that RTL. The one change since,
commit e78edf3, adds the REVISION register for the release 1.0 review's
finding that no field told one revision of the chip from another.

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
row that signoff/pending lists, and every own check passed. For release
1.1 the REVISION register, the bench's tests of it, the peak window of the
power check, the spare groups, the decap, the I/O supply current check and
the generators of the spare table and base-layer digest are in place; the
floorplan check passes on run 018's placed database, and `make ci`
(through .ci/run, with an empty `HOME`) passed on a clean checkout of
commit 3d9d191 in 7 min 48 s on the 15-core machine of runs 019 to 021.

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
- Three mutants survive on the release 1.1 RTL (run 016, 27 of 30 and
  20 of 20 caught), and no output within the specification shows them, so
  no test was added: the `ret_clk` reset synchronizer's first stage stuck at
  1 releases the return domain one edge early, but the FIFO still starts
  half full with the same latency; the checkpoint macro's port B BIST
  enable stuck at 1 changes only BIST cycles in which that port neither
  reads nor writes; the fail-log read enable stuck at 1 puts a written
  record on the macro's output, but the log reader always takes the word of
  its own read.
- Release 1.1: the release run of commit b302958, whose last ECO round
  moves the stray clock sink that failed run 020's `clocks` check, has not
  been made; run 021 ran only that round, the final stage and the
  `clocks`, `slack` and `electrical` checks on it.
- Release 1.1: the spares are 3.0% of the standard cells at placement
  (about 2.5% of a final database's), over the 2% aimed at, since the arm
  of the L holds few cells but must be covered.
- The host port's register read logic, with the revision ties, lies in the
  east region and the channel rather than in the arm that the floorplan of
  the specification gives it; the arm holds about 70 cells.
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
| `make check-floorplan` | the floorplan and scan check (utilization over the L, notch, pad sides, macros, chains, spare groups, revision ties, layers) |
| `make sim-scan`, `sim-four-state` | the scan shift simulation of a netlist, the Icarus four-state run after reset |
| `make check-clock`, `check-trunk`, `check-current` | `vclk` skew and insertion delay, the trunk rule on the routed database, current density from sign-off's drop analysis |
| `make check-floorplan-cases`, `check-own-cases` | show each own check failing on its input in tests/cases |
| `make handoff` | the hand-off views of the final database: GDS, abstract LEF, Liberty models at three corners, netlists, SPEF and each mode's SDC |
| `make check-pinout`, `check-pinout-case` | compare doc/pinout.rst with the final database, and show the comparison failing on two swapped pads |
| `make check-io-current` | current density of the pad ring's supply buses and the I/O supply pad connections, from sign-off's power |
| `make spare-table`, `base-layers` | the spare table and the base-layer list with its digest and tool record, from the final database; `spare-table-doc` and `base-layers-doc` copy them to doc/spares.rst and signoff/base_layers_digest.txt |
| `make decap-report` | the decap's share of the free sites and its capacitance near each SRAM and clock-gate bank |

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
