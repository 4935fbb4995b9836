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

The picture shows the routed chip of run 034 (release 1.3's flow with the
mends of its ECO rounds, commit 26822cc), drawn from its GDS by `make image-final` (flow/gds_image.py at 1,600 pixels):
the seal ring, the pad ring with its bond pads and the core supply pads'
straps in one or two pieces each, the TopMetal core ring and mesh, whose
horizontal TopMetal1 straps alternate between those that run on to the ring
and those that end at the core's edge, the four banks and the east macros
under their Metal5 grids, and the empty north-east notch of the L-shaped
core. The placed chip of run 004 is in doc/images/placed.png.

## Release 1.3, base layers 2

Release 1.3 is a new base-layer build of release 1.2's function, laid out
from its RTL by the flow alone. REVISION reads 8'h20. It mends the faults
below, of release 1.2 and of release 1.3's own earlier layout, each with the
test or check that fails without the mend.

| Fault | Mend | Documents | Test or check |
|------|------|-----------|----------|
| Calibration after `rst_n` or CALIBRATE could take a stale result, of a vector or marker sent before, for the marker's | The marker leaves only after 1,023 consecutive zero results and outside BIST; a request clears `CAL_DONE` at once, and one that finds no quiet run within 4,095 cycles ends with CALIBRATION | specification 6.3, integration notes 4.1 | `test=resets`: `rst_n` 300 cycles into a pattern that fails every channel at P = 193 and 159, and 10 to 93 cycles after a marker at P = 186; `test=phase`: P = 301 and 313 with CALIBRATE and CLEAR written until taken, a stray fail bit every 600 results, CALIBRATE with `ret_clk` stopped |
| CONTROL with CALIBRATE and START started the pattern during the calibration | START is refused beside CALIBRATE and until `CAL_DONE` | interface 3.1 | `test=phase`: CONTROL = 9 after the round trip grew from 29 to 50 is REFUSED, with nothing done |
| The automatic calibration's marker left while BIST ran, and a BIST accepted just after the marker left ran behind it | The marker waits for BIST's end, and BIST is refused while a calibration runs | specification 6.3, 8; interface 4; integration notes 8 | `test=bist`: `ret_clk` starting during BIST, and BIST packets at 32 delays across a calibration |
| `rst_n` during a LOAD could write the word in flight at another address | The bank write address has no reset, so the reset can only cancel the write | specification 9.2, interface 4 | check-bank-write on the final database, failing on a live reset of one address register and on inverted strobes (check-own-cases); by hand it failed on the synthesized netlist of the RTL before the mend, 11 address registers per bank |
| The `vclk` trunk rule skipped nets that also drive flip-flops | Every net that drives a tree buffer or clock gate carries the rule, which goes on after global routing and its repair; sinks move off the branch nets, and a trunk net's antenna diodes keep 6 um across from its cells in the next rows | specification 12, runs/027 and 031 | check-trunk on the final database, failing on such a net at default width (check-own-cases) |
| The layout of commit 11c14aa had an antenna fault that sign-off does not measure: on the GDS, with the metal and gates inside the macros, `B_ADDR[7]` of the first checkpoint SRAM reached a cumulative ratio of 238 on Metal4 against 200 | Every SRAM input, and every input that an SRAM output drives, has an antenna diode of its own | specification 10.7 | check-antenna-gds: the kit's antenna deck, made strict, on the whole GDS with the macros' layouts; it fails on an SRAM pin with a 120 um Metal2 wire (238.1) and passes once a diode joins the wire (check-antenna-gds-case) |

Release 1.3 is not signed off. Its release run, run 033 (`make signoff
NUM_CORES=14` on a clean checkout of commit 0f6fbe8 in one command;
runs/033_release_run.rst), built the layout with every mend above from the
sources and ended SIGNOFF FAIL on two checks of sign-off, each on a fault
that the flow left in the layout:

- `electrical`, 25 of 28: one driver over its capacitance limit at the
  slow corner in every mode, `place10802/X` (sg13g2_buf_1) at 310.1 fF
  against 300 fF, on a 390 um net;
- `clocks`, 30 of 33: 2 of 5,088 flip-flop clock pins over the slew limit
  at the typical corner in every mode, worst
  `u_core.u_window.g_stage[5].held[19]` at 173.58 ps against 150 ps, on a
  leaf net of window stage 5 whose four flip-flops stand 240 um apart.

Every other check of sign-off passed but the bond-pad routing row, the
`tool:` row of signoff/pending (tried again: the same 72 ports). Every own
check passed on the final database, and check-antenna-gds, run beside
sign-off on the same GDS, found no marker of the strict deck's 31 rules.
The figures of run 033 fill the targets table below.

The flow now mends both faults in its ECO rounds (commit 5bfdb37): each
round resizes a driver that the timer finds over its capacitance limit on
the extracted parasitics, and the repair round gives a leaf net's sinks
over 170 ps at the slow corner a copy of the leaf buffer at their centre.
Run 034 (commit 26822cc, runs/034_capacitance_leaf_split.rst) built the
layout with them: setup +0.227 ns, hold +0.044 ns. Part of sign-off on it
passed `electrical` 28 of 28 and `clocks` 33 of 33 (clock-pin slew 111.19
ps at worst), with `slack`, `ir`, `gatesim`, `rebuilt` and 15 other checks;
`goals` failed there only for want of the bench's figure, and `drc`,
`lvs`, `routing`, `rtl`, the bench, coverage, mutants and
check-antenna-gds did not run on it. check-trunk **failed** on its final
database: one segment of a trunk net, 5.25 um at the default width where
the router runs the trunk straight over its driver's output pin, against
the check's 5 um for a pin taper. So release 1.3 has no layout that passed
sign-off; the last layout that finished sign-off is release 1.2's, commit
bda3d85, run 026. The committed spare table and digests are run 034's.

Run 033 repeated run 032's layout (its spare table, instance digest of
240,040 instances and GDS layer digest equalled those of run 032: sign-off
`rebuilt`, 3 of 3). The SRAM pin diodes of its final database: 2,903 guarded
pins, 2,850 with a diode of their own placed up to 111 um from the pin, and
53 `A_BIST_DIN` pins without one, whose nets are at the Liberty's fanout of
8 (listed under Open). The flow took 4 h 35 min from synthesis to the GDS at
14 threads on 15 cores.

Metal revision 1's scripts and patches (eco/, flow/eco_checks.mk,
signoff/zydeco_psq_eco1.toml) are outside the build and CI; they run at
commit e7ef620, where `make signoff` rebuilds release 1.1 and release 1.2.
Its patches are folded into rtl/, model/ and tb/.

## Release 1.2, metal revision 1

Release 1.2 adds halt on first fail (`FAIL_CTRL.HALT_ON_FAIL`, specification
5.4) and reads REVISION 8'h11. It is metal revision 1 of release 1.1's
base layers, built as an ECO on release 1.1's final database, and is the
design of commit bda3d85. Run 026, `make signoff NUM_CORES=14` on a clean
checkout of that commit (3 h 32 min; runs/026_release_run.rst), rebuilt
release 1.1 exactly and ended SIGNOFF OPEN at both levels: `zydeco_psq`
(release 1.1) on the bond-pad routing row alone, and `zydeco_psq_eco1` on
that row and on `goals`' `cells_added` row (1, the tiehi of REVISION bit 0,
which release 1.1's layout holds unconnected), both `tool:` rows. Every own
check of both levels passed. Neither level is signed off. The README at
commit e7ef620 gives the ECO's evidence table and targets.

## Release 1.1

Release 1.1 is the design of commit b302958. Run 022, `make signoff
NUM_CORES=14` on a clean checkout of that commit in one command, ended
SIGNOFF OPEN: every check of sign-off passed except the routing check's
top-layer item, the one row of signoff/pending (a limit of the command for
a padded die, see Open below), tried again in this run with the same 72
ports. `lock` found no lock beside the clone and was N/A there; `signoff run
--only lock` in the project's folder on the same limits passed. Every own
check passed, the new ones among them, and the hand-off views were rebuilt
from the final database. The design is not signed off in the command's
sense, since only SIGNOFF PASS is. The commits after b302958 add the run's
record (runs/022_release_run.rst), the runs/signoff.csv that it wrote, the
picture and the documents; no file that the flow or the own checks read has
changed.

Run 022 took 1 h 53 min for the flow to the GDS and 2 h 54 min for `make
signoff` in all (sign-off 56 min, the own checks 5 min), at 14 threads on
15 cores. The hand-off views were built by `make handoff` in the same
checkout while the sign-off ran, so `make signoff` found them current. The
base-layer list built from the final database has the committed digest
(238,957 instances) and the spare table is the committed one (sign-off
`rebuilt`, 2 of 2), so the flow repeated the base layers of commit b302958
from a clean checkout on another machine. The pad list is unchanged from
release 1.0 (check-pinout). Setup is +0.281 ns and hold +0.047 ns in
sign-off (release 1.0: +0.115 and +0.032 ns).

Its changes from release 1.0 are listed below; each is described in the
document named, and every figure is from run 022 unless another run is
named.

| Change | Documents | Evidence |
|--------|-----------|----------|
| Read-only REVISION register at 8'h0F (8'h10: base layers 1, metal 0), each bit a tie cell with an unused tie of the other value beside it | interface 3.3, specification 7.3, integration notes 10 | every bench run reads it after reset (sign-off `bench`, 16 of 16; run 016 for the tests); 8 of 8 pairs side by side, no load beyond 50 um (check-floorplan) |
| Spare groups (two inverters, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, buffer, resettable flip-flop) within 200 um of every standard cell | specification 10.3, spare table doc/spares.rst | 81 groups, 810 spares and 324 ties, 2.44% of the final database's 33,159 standard cells; every cell within 187.1 um of a group; inputs tied at fanout 8 at most, outputs open, flip-flops held in reset, none on a chain or clock (check-floorplan) |
| Decap in the free sites, placed before the detailed routing of the last ECO round, with plain-fill windows for diodes and ECO cells | specification 10.4, integration notes 11 | 136,846 cells, 73.7% of the free sites, 4.78 nF; 21.8 to 186.5 pF within 50 um of each SRAM, 2.5 to 7.5 pF at each clock-gate bank (`make decap-report`); DRC with no marker besides the kit's pad cells, LVS 26 of 26 |
| Sign-off power over the window in which the peak load runs (`peak_start_ns` to `peak_end_ns` of the workload run), drop and current density at 1.25 times that power | power report 2 to 4 | 201.56 mW over 42.46 to 104.22 us of the run (release 1.0: 125.38 mW over the whole run); drop 0.27% on VDD and 0.35% on VSS at 1.25 times; core current density worst 69% of half the limit, a VSS Metal1 rail (check-current, 31 of 31), with the TopMetal1 straps twice as dense after run 018's 117% |
| Current density of the I/O supply pad connections and the pad ring's supply buses (`make check-io-current`) | power report 4.1 | 49 of 49 items at 1.25 times the peak window, worst 75% (the VDD and VSS ring segments west to south) |
| Utilization held to 52% +/- 2 points on the placed database, the routed figure reported with its additions | specification 10.2 | 51.34% placed, spares and ties 0.28 points of it; 54.12% routed, the trees 1.77, hold buffers 0.65, repair 0.33 and diodes 0.02 points over it (check-floorplan) |
| Committed spare table and base-layer digest, compared with the final database by sign-off's `rebuilt` in `make signoff`, with a planted fault | specification 10.5 | `rebuilt` 2 of 2; the digest's tool record: 14 threads, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, signoff 1.6d |
| A stray clock sink on an upper tree net moved to a leaf net in the last ECO round | run 021 | run 020, the first release run (commit c83b502), failed one clock-pin slew (290 ps); here clocks 33 of 33, worst clock-pin slew 110.82 ps |
| Mutants on the new RTL and bench | run 016; Status below | 28 of 30 (bar 26) and 20 of 20 in control logic (bar 14); survivors named under Status |
| Records give commands with paths relative to the repository | runs/ | the release runs' records (015, 020, 022) name the repository and the build folder as `REPOSITORY` and `BUILD_FOLDER`; no record names a machine path |

To rebuild release 1.1, check out its commit in a clean clone and run its
own sign-off, which rebuilds everything from that commit's files:

    git clone REPOSITORY zydeco-1.1 && cd zydeco-1.1
    git checkout b302958
    ln -s BUILD_FOLDER build
    make signoff NUM_CORES=14

`REPOSITORY` is this repository and `BUILD_FOLDER` an empty folder outside
the checkout. The base layers depend on the thread count and the tool
versions; `make signoff` at 14 threads with OpenROAD 26Q2, Yosys 0.69,
KLayout 0.30.8 and signoff 1.6d rebuilds the committed digest, and its
`rebuilt` check fails on any other placement.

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
Release 1.0's drop and current density rest on the average power of the
whole workload run, about 0.6 of the peak; release 1.1 takes them at the
window in which the peak load runs.

## Targets and results

Run records are in runs/. Run 007 is the first full `signoff run`; run 010
the first GDS that passed DRC and LVS. Run 033 is `make signoff` from a
clean checkout of commit 0f6fbe8 (release 1.3) in one command, at 14
threads: the flow from synthesis to the GDS with seal ring and fill (three
ECO rounds, decap in the last), then `signoff run --record` in full with
check-antenna-gds beside it, and every own check. It ended SIGNOFF FAIL on
the two targets marked missed below, so release 1.3 is not signed off. Its
figures fill the table unless another run is named; release 1.1's (run 022,
commit b302958) are given beside setup and hold.

| Target | Required | Result | Run, commit |
|--------|----------|--------|-----|
| Vector clock | 90 MHz, slow corner, OCV 5%, uncertainty 0.33 ns | setup +0.220 ns (sign-off, every mode); release 1.1: +0.281 ns | 033, 0f6fbe8 |
| Hold | met at every corner | +0.045 ns fast, +0.097 ns typical, +0.168 ns slow, every mode; release 1.1: +0.047, +0.084, +0.118 ns | 033, 0f6fbe8 |
| Output hold | met in every mode | met at every corner and mode; worst +0.147 ns (`vec_out[8]`, shift) at the fast corner | 033, 0f6fbe8 |
| Output setup, removal, slew, fanout, port skew | met | met at every corner and mode; `vclk` port skew 0.167 ns | 033, 0f6fbe8 |
| Capacitance | within every pin's limit | **missed**: `place10802/X` (sg13g2_buf_1) at 310.1 fF against 300 fF at the slow corner, every mode; every other pin within its limit (`electrical` 25 of 28) | 033, 0f6fbe8 |
| Flow against sign-off | flow slack within 50 ps | within 1 ps: setup +0.220 ns slow, hold +0.045 ns fast in both | 033, 0f6fbe8 |
| Issue rate at peak load | at least 90 Mvectors/s | 90.001 Mvectors/s (`test=workload`, sign-off `bench`) | 033, 0f6fbe8 |
| Branch latency, R0 to output registers | at most 8 cycles | 7 cycles in every decision of every run | 005 |
| Window entries | 32 to 48 | 48 | 001 |
| Size | at most 36,000 cells | 17,805 cells by sign-off's count (sign-off `size`) | 033, 0f6fbe8 |
| Die area | at most 10.64 mm2 | 10.50 mm2, 3,240 um square (sign-off `goals`) | 033, 0f6fbe8 |
| Core utilization over the L | 52%, placed database within 2 points | 51.39% on the placed database (spares and ties 0.28 points); 54.53% on the final database, fill and decap left out (check-floorplan) | 033, 0f6fbe8 |
| Spare groups | every standard cell within 200 um of a group | 81 groups, 810 spares (2.22% of the final database's 36,530 standard cells); worst cell 183.4 um from a group (check-floorplan) | 033, 0f6fbe8 |
| `vclk` skew | 0.6 ns, slow and fast | 0.510 ns slow, 0.367 ns fast (check-clock) | 033, 0f6fbe8 |
| `vclk` insertion delay, pad to sink | 3.5 ns | 3.294 ns slow, 1.641 ns fast (check-clock) | 033, 0f6fbe8 |
| O registers to forwarded clock gate | within 0.3 ns | 0.123 ns slow, 0.088 ns fast (check-clock) | 033, 0f6fbe8 |
| Clock buffer fanout | at most 8 | 5 at most, every mode and corner (sign-off `electrical`, antenna diodes not counted) | 033, 0f6fbe8 |
| Clock-pin slew, typical corner | 150 ps | **missed**: 173.58 ps at `u_core.u_window.g_stage[5].held[19]`, 2 of 5,088 pins over, every mode (`clocks` 30 of 33) | 033, 0f6fbe8 |
| Static IR drop at peak load | 1.6% per rail | 0.21% on VDD, 0.26% on VSS over the peak window (sign-off `ir`) | 033, 0f6fbe8 |
| Current density at 1.25 x peak | half the LEF's DC limit | worst 68% of it, a VSS Metal1 rail (check-current, 31 of 31) | 033, 0f6fbe8 |
| I/O supply current density at 1.25 x peak | half the LEF's DC limit | worst 75%, the VDD and VSS ring segments west to south (check-io-current, 49 of 49) | 033, 0f6fbe8 |
| `vclk` trunk | twice minimum width and spacing | 385 trunk nets on the rule, 0 of 4,486 segments narrow (check-trunk) | 033, 0f6fbe8 |
| Antenna ratios on the GDS, macros included | the technology LEF's limits | no marker of the kit's antenna deck, made strict, on the whole GDS (check-antenna-gds, 31 rules); 0 nets over the rule in sign-off `antenna` | 033, 0f6fbe8 |
| Scan | every chain shifts | all 11 chains shift in the simulation of the final netlist (sim-scan) | 033, 0f6fbe8 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20 caught (sign-off `mutants`); survivors 13 and 16, named under Status | 033, 0f6fbe8 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches (sign-off `coverage`) | 033, 0f6fbe8 |
| Memory BIST | passes on all eight macros, final netlist | passed (sign-off `gatesim`, 24 of 24) | 033, 0f6fbe8 |
| GDS with seal ring and fill | DRC and LVS clean | DRC with no marker besides the 1,256 Pad.fR markers inside the kit's pad cells; LVS clean (26 of 26 items) | 033, 0f6fbe8 |

The same targets at the ECO level, metal revision 1 (`zydeco_psq_eco1`),
are given below from its sign-off in run 026 (commit bda3d85), the release
run of release 1.2. The level is not signed off: it is open on the
bond-pad row and the `cells_added` row, both `tool:` rows.

| Target | Required | Result | Run, commit |
|--------|----------|--------|-----|
| Vector clock, hold | as above | setup +0.281 ns, hold +0.047 ns fast, every mode and corner (`slack` 60 of 60) | 026, bda3d85 |
| Clocks, port skew, clock-pin slew | as above | `clocks` 33 of 33, `vclk` port skew 0.176 ns, clock-pin slew 110.82 ps | 026, bda3d85 |
| Issue rate, bench | 90 Mvectors/s | 90.001 Mvectors/s; `bench` 17 of 17 (twelve runs, `test=halt` among them) | 026, bda3d85 |
| Coverage, mutants | as above | 99.8% of lines, 99.1% of branches; 28 of 30 and 20 of 20 caught | 026, bda3d85 |
| Memory BIST, final netlist | passes | `gatesim` 24 of 24 | 026, bda3d85 |
| Static IR drop, power | 1.6% per rail | 0.22% on VDD, 0.28% on VSS at 201.6 mW | 026, bda3d85 |
| Equivalence with the patched RTL | proved | `equiv` 6 of 6, 5067 registers | 026, bda3d85 |
| Frozen base layers, ports, pins, outline, wires of Via3 to TopMetal2 | unchanged | `frozen` 13 of 13 | 026, bda3d85 |
| Cells added, removed, moved, resized; nets routed again | 0; the nets of the change | 1 (the bit 0 tiehi, a `tool:` row), 0, 0, 0; 34 | 026, bda3d85 |
| Routing | LEF rules, no open or short | passed but for the bond-pad row (run 024: 12 Metal2 spacing markers, fixed in 0846314) | 026, bda3d85 |
| GDS | DRC and LVS clean | DRC with no marker besides the kit's pad cells (`drc` 3 of 3), LVS 26 of 26 (run 024: 13 M2.b markers, fixed) | 026, bda3d85 |
| Changed masks | Metal1 to Metal3 and their vias | Metal1, Metal2, Metal3, Via1, Via2 and the three metals' fill; 21 base layers and all other layers unchanged (check-gds-layers-eco1) | 026, bda3d85 |

## Status

RTL freeze: the RTL of commit 6cc656e is frozen. A later RTL change needs a
reason from a report, a review or a failing test, given in its commit
message. The changes since are the REVISION register (e78edf3), metal
revision 1's halt on first fail, folded into the sources (6320885), and
release 1.3's mends of calibration, the CONTROL and BIST action rules and
the bank write address (4cac44b, 22cc675), each with the failing test
named in its section above.

Closed in this state of the repository: the specification, interface and
review table (doc/), the reference model, the RTL, the self-checking
testbench, constraints for `func`, `shift` and `mbist`, and the flow from
synthesis to a GDS with seal ring and fill: scan chains by clock domain,
clock trees with their balance and fanout within 8, the `vclk` trunk on its
rule, routing with antenna repair, extraction that matches sign-off's, a
routed ECO in three rounds that keeps the routes of every net it does not
change, hold repaired in every mode, the spare groups and revision ties,
fill that passes the kit's density check, the hand-off views (`make
handoff`), the generated pad list doc/pinout.rst and spare table
doc/spares.rst with their checks, the base-layer and GDS layer digests,
the integration notes and the power report, and the own checks with their
failing cases. Releases 1.0 (run 015), 1.1 (run 022) and 1.2 (run 026)
each ended `make signoff` from a clean checkout with every check of
sign-off passed but `tool:` rows, and every own check passed.

Open:

- Release 1.3 is not signed off. Its release run, run 033 on commit
  0f6fbe8, failed sign-off's `electrical` (one driver at 310.1 fF against
  300 fF) and `clocks` (2 clock pins at up to 173.58 ps against 150 ps at
  the typical corner). Commit 5bfdb37 mends both in the ECO rounds, and
  run 034's layout with the mends passed both in part of sign-off, but
  failed check-trunk: the third round's detailed routing drew
  `clknet_6_21_0_u_core.g_bank[0].u_ram.clk_regs` at the default width for
  5.25 um on Metal2, straight over the output pin of its driver, a
  sg13g2_buf_16 whose pin is 2.55 um tall. The flow has no step yet that
  finds such a run on a trunk net and draws it at the rule's width. After
  that mend, a flow run has to commit its spare table and digests, and the
  release run has to be made again; `drc`, `lvs` and check-antenna-gds
  have not run on a layout with the mends.
- The SRAM pin diodes stand up to 111 um from their pins (767 of 2,903
  beyond 40 um in run 033), and 53 `A_BIST_DIN` pins have no diode of
  their own, since one more would put their net over the Liberty's fanout
  of 8; each of their nets holds two or three diodes of other pins.
- The 72 signal ports are the bond pads, which the kit draws on TopMetal2,
  and sign-off's routing check counts them as nets above Metal5. This is a
  limit of the command for a padded die (tried again with signoff 1.6d on
  runs 010, 015, 020, 022, 026, 028, 030, 031 and 033: the same 72 ports); the
  floorplan check's own test of every routed signal wire (Metal1 to Metal5) stands
  in. It is the one row in signoff/pending.
- In a checkout outside the project's folder sign-off finds no lock to
  compare and reports `lock` as N/A (runs 012, 015, 020, 022, 025, 026
  and 033); in the project's folder it compared the limits and passed.
- Two mutants survive (28 of 30 caught against a bar of 26, 20 of 20 in
  control logic against 14), and no output within the specification shows
  them, so no test was added (run 016 gives the trace of each):
  - 13, `psq_reset_sync.sv` line 16, the `ret_clk` reset synchronizer's
    first stage stuck at 1: it releases the return domain one edge early,
    but the FIFO still starts half full with the same latency, and the
    specification sets no cycle for that start;
  - 16, `psq_fail_ram.sv` line 24, the read enable of fail-log half 1
    stuck at 1: a fail write also puts the record on the macro's output,
    but the log reader always takes the word of its own read.
- A mutant that drops the halt request's "sequencer running" term survives
  the bench: no specified output shows it, since a fail after the
  sequencer has halted finds nothing left to stop, and START never meets a
  halting fail (interface section 4). This was found with a planted copy of
  the RTL, not by sign-off's mutant draw.
- The throttled case of `test=halt` takes the throttle's issue schedule
  from an unhalted run of the same pattern and expects the halted run to
  follow it up to the halt; a halt that moved the schedule would show only
  as a count mismatch.
- The bench reads only the pins, so the BIST packets of `test=bist` that
  meet a calibration are placed by delay from the CALIBRATE write; a
  probe with internal signals placed them from 13 cycles before the
  marker's send to 8 after, and an edit earlier in the run can move them.
  The bench's bounds of 20 cycles for a write to reach the vector domain
  and of 64 cycles from BIST's end to the held marker are its own; the
  specification does not state them.
- check-bank-write judges the four banks in `func` alone and finds the
  owner registers by name; the BIST port pins are not judged.
- The trunk rule goes on after global routing and its repair, so global
  routing does not reserve the rule's width, and the antenna repair before
  detailed routing judges the trunk at the default width; detailed routing
  draws it, and the repair rounds after it placed 60 diodes on trunk nets
  in run 033. check-trunk judges the routed widths.
- The incremental global router of the installed OpenROAD stops on some
  nets with GRT-0183 (heap underflow); the trunk rule is kept off every
  net that an incremental global routing reroutes, and the diode move
  routes every net globally again if it stops.
- The spares are about 2.4% of the standard cells, over the 2% aimed at,
  since the arm of the L holds few cells but must be covered.
- The host port's register read logic, with the revision ties, lies in the
  east region and the channel rather than in the arm that the floorplan of
  the specification gives it.

## Build and test

The tools are the installed OpenROAD, OpenROAD-flow-scripts (synthesis
only), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and the installed `signoff` command, which is the project's
sign-off and is needed to run the tests.

| Command | What it does |
|---------|--------------|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the flow through detailed placement with the floorplan check and its failing cases, the scan shift and four-state simulations, the strict antenna deck's failing case, and the early sign-off of the placed database |
| `make signoff` | builds the GDS from the sources, its spare table, instance digest and GDS layer digest, runs `signoff run` in full with check-antenna-gds beside it, then every other own check, the pad list check and the hand-off build on the final database, and lists each verdict |
| `make gds-layers`, `check-gds-layers`, `check-gds-layers-case` | a GDS's layer digest (`gds-layers-doc` copies it to signoff/gds_layers_digest.txt), its comparison with the committed digest, and the comparison failing on one moved Metal4 shape |
| `make synth` | synthesis with OpenROAD-flow-scripts into `build/zydeco_psq/synth/1_synth.v` |
| `make place` | floorplan, scan, power grid, global and detailed placement, one database per stage |
| `make cts`, `route`, `eco`, `final`, `gds` | clock trees, routing, the three rounds of the routed ECO, the final database and the GDS with seal ring and fill |
| `make image`, `image-final` | the pictures of the placed and the routed chip |
| `make check-floorplan` | the floorplan and scan check (utilization over the L, notch, pad sides, macros, chains, spare groups, revision ties, layers) |
| `make sim-scan`, `sim-four-state` | the scan shift simulation of a netlist, the Icarus four-state run after reset |
| `make check-clock`, `check-trunk`, `check-current` | `vclk` skew and insertion delay, the trunk rule on the routed database, current density from sign-off's drop analysis |
| `make check-bank-write` | on a layout database, that no register driving a host-owned bank's address or data pins has a live asynchronous clear or set, and that a reset of a write strobe register can only end a write |
| `make check-floorplan-cases`, `check-own-cases` | show each own check failing on its input in tests/cases |
| `make check-antenna-gds`, `check-antenna-gds-case` | the kit's antenna deck, made strict at run time, on the whole GDS with the macros' layouts, failing on any marker; and the deck failing on an SRAM pin with a 120 um Metal2 wire and passing once a diode joins it |
| `make handoff` | the hand-off views of the final database: GDS, abstract LEF, Liberty models at three corners, netlists, SPEF and each mode's SDC |
| `make check-pinout`, `check-pinout-case` | compare doc/pinout.rst with the final database, and show the comparison failing on two swapped pads |
| `make check-io-current` | current density of the pad ring's supply buses and the I/O supply pad connections, from sign-off's power |
| `make spare-table`, `base-layers` | the spare table and the base-layer list with its digest and tool record, from the final database; `spare-table-doc` and `base-layers-doc` copy them to doc/spares.rst and signoff/base_layers_digest.txt |
| `make decap-report` | the decap's share of the free sites and its capacitance near each SRAM and clock-gate bank |
| `make power-figures` | the power, drop, current density and trunk tables of the power report, from sign-off runs and the own checks on their databases |

`NUM_CORES` sets the thread count (4 by default); compare figures at one
thread count. A stage is redone when the content of one of its inputs
changes. `make ci` (through .ci/run, with an empty `HOME`) passed in 14
min 47 s on a clean checkout of commit 1585891, alone on the 15 cores; the
commits after it change documents only. Release 1.2's `make ci`, with the ECO's checks,
passed in 10 min 54 s on a clean checkout of a556b0f. In run 022 (`make signoff
NUM_CORES=14` on a clean checkout of commit b302958) the flow took 1 h 53
min to the GDS: synthesis to the placed database 3 min, the clock trees 2
min, routing 27 min, the three ECO rounds 19, 18 and 29 min (most of each
the detailed routing of every net), the final stage 3 min and the GDS with
seal ring and fill 13 min. Its sign-off took 56 min, the DRC reporting
last, and the own checks 5 min; `make signoff` took 2 h 54 min in all.
In run 025 (commit 0dcb09c) the flow took 1 h 45 min to the GDS, release
1.1's sign-off 55 min, and the ECO's sign-off, run alone, 56 min. In run 026
(commit bda3d85, release 1.2) `make signoff` took 3 h 32 min in all: the
flow 1 h 32 min to the GDS, the ECO 16 min beside release 1.1's sign-off
(53 min), the ECO's sign-off after it 52 min, and the 24 own checks 14 min.
In run 033 (commit 0f6fbe8, release 1.3) the flow took 4 h 35 min to the
GDS: synthesis to the placed database 4 min, the clock trees 3 min, routing
57 min, the three ECO rounds 52, 47 and 81 min, and the final stage, the
GDS with fill and the digests 32 min; sign-off took 1 h 55 min, the DRC
last, with check-antenna-gds beside it (1 h 11 min). In run 034 (commit
26822cc) the flow took 4 h 9 min to the GDS, the three ECO rounds 54, 47
and 46 min.
Make `build/` a link to a folder outside the checkout before long runs.
