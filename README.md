# precorrector

`precorrector` is an ASAP7 hard block that sits between the transmit datapath and one 4-way
time-interleaved DAC.
Every 1.0 GHz core cycle it takes eight 16-bit samples and hands the DAC eight 14-bit codes, after a
correction filter whose taps differ per DAC phase and reach the neighbouring full-rate samples.
In the background it captures what was sent and what the observation ADC saw, transforms both per
phase with a 128-point block-floating-point FFT, accumulates 4x4 cross-spectra per bin, solves each
bin for the inverse of the DAC's polyphase response with the common response divided out, refits the
taps and swaps them in at a 64-word block boundary.
It is hardened flat, with 18 SRAM macros, and is the first block built with our ASAP7 flow library.

![Routed design](runs/layout.png)

The picture is the routed design of run r19 (`runs/runs.csv`): the accumulator columns along the
south edge, the spectra, solution, FFT and twiddle memories in the north row, the capture register
files as two facing pairs on the east side above the PLL keep-out (hatched, south-east), the filter
and APB logic to the west. Grey cells are buffers and hold delay cells added by the flow; fillers
are not drawn.

## Targets and results

The design is **not signed off**. The latest whole `signoff run` (run r19: a clean clone built
every stage from the technology set-up to GDS; flow at commit 12146d8, sign-off on that build, on the
frozen RTL) ends in SIGNOFF FAIL with 27 checks passing and one failing: 12 pins on three nets are
over the 320 ps slew limit at SS (worst 339.6 ps), 2 at TT and 1 at FF, in both modes (FP-21). They
stand in `signoff/pending` with their figures, so the same layout would now read SIGNOFF OPEN, not
PASS. Setup, hold, port skew, IR drop, DRC, routing, LVS and the rest pass. Figures on SRAM timing
rest on the macros' typical-only views and are estimates. Commit 281df65 adds a threshold-voltage
swap of those nets' drivers to the final stage, which halves the misses on r19's database but does
not clear them; it has not run through sign-off.

| Target (specification's requirements) | Limit | Result | Run, commit |
|---|---|---|---|
| Capture pair, transformed and accumulated | 10,000 cycles | 8,928 cycles | r19 sign-off bench, 25f805f RTL |
| Solve and refit of 64 bins | 20,000 cycles | 17,992 cycles (includes the wait for the block boundary) | r19 sign-off bench |
| Transmit-to-DAC latency, fixed | 8 cycles | 7 at every word | r19 sign-off bench |
| Bench runs, coverage, mutants | all pass; 90%; 26 of 30 and 14 of 20 | pass; 99.7% lines, 98.7% branches; 27 of 30 and 16 of 20 | r19 sign-off |
| Gate-level bench on the synthesized and final netlists, equivalence, LVS | pass | pass (LVS traces the GDS metal to the cells' pins, since the kit has no LVS deck; antenna is not judged, since the kit has no antenna rules) | r19 sign-off |
| Setup at 1.0 GHz, SS, extracted | >= 0 | +21.3 ps in both modes (r18: +22.4 ps) | r19 sign-off, 12146d8 flow |
| Hold, FF, extracted | >= 0 | +0.85 ps in both modes (r18: +3.4 ps) | r19 sign-off |
| Slew, 320 ps; capacitance | none over | **12 pins over at SS** (worst 339.6 ps), 2 at TT, 1 at FF, on three nets (FP-21); no capacitance miss (r18: none over) | r19 sign-off |
| Clock slew at TT, 60 ps | none over | 30.4 ps | r19 sign-off |
| Port skew at port registers, 50 ps for `clk` and `obs_clk` | none over | `clk` 31.4 ps at SS, 25.8 at TT, 23.6 at FF (r18: 52.8 ps at SS, FP-16); `obs_clk` at most 7.3 ps | r19 sign-off |
| Static IR drop per rail | 2.5% | VDD 2.44%, VSS 2.34% (DR-9, FP-9, FP-13) | r19 sign-off |
| DRC (kit deck) and routing rules | none | none | r19 sign-off |
| Power on the bench's workload | | 160.4 mW | r19 sign-off |
| Instances | about 50,000 | 110,868 cells synthesized (14,236 um2), 130,140 after the timing ECO, of them about 9,900 hold buffers | r19 |
| Starting utilization, cells and macros over the core less the keep-out | 52% | 52.40%, core 305.21 x 203.58 um (1.5:1); 57.47% final | r19, `make check-utilization` |
| SLVT share | 25% of cells | 0.80% of cells | r19, `make check-vt` |
| Keep-out 1/5 x 1/3, south-east, no rows and no M1-M7 | | no rows, instances or M1-M7 shapes | `make check-floorplan` in CI |
| Scan chains, one domain each, at most 600 flops | | 16,467 flops in 30 chains, longest 582; all 30 shifted in the routed netlist (646 shift clocks) | r19 |
| Hold delay cells in front of the macros (DR-8) | counted per group | 1,290, 955 of them at the accumulator memories | r19 |
| Requirement 5: per-layer capacitance within 5%, slack of 1,000 worst endpoints within 15 ps | | capacitance within 2.4% on every layer (M2 to M7, fit from r15); **674 endpoints off by more than 15 ps** (r18: 458), at most 80.1 ps (FP-18) | r19, `make check-rc` |
| Requirement 6: stage margins cover the 95th-percentile loss | | placement 140 ps against 84.8, clock tree 70 against 23.6, global route 75 against 45.0 | r19, `make check-margins` |
| Own checks on the final layout: utilization, SLVT, clock slew, reset and scan simulation | pass | pass | r19 |

The bench, coverage and mutant figures are from the whole sign-off run of r19 on the frozen RTL
(25f805f); the flow figures from the runs named, recorded in `runs/` (`runs/r19_clean_clone.rst`).
The main figures of r19 are in `runs/signoff.csv`, written by `make signoff SIGNOFF_FLAGS=--record`.
Run r19 cloned commit b729bd0 into an empty folder and built every stage there; after placement it
was pulled to 2973998 (the ECO's port-register clock delays and an empty pending list), and its
timing ECO stopped twice and ran a third time at 12146d8 (FP-20). Synthesis, floorplan, placement
and clock tree came out byte for byte as in r18. Since r19 the flow has changed in two commits:
281df65 adds the final stage's threshold-voltage swap (FP-21), and 0a65543 gathers the ECO's three
wire-clearing loops into one procedure without changing what it does; neither has run through
sign-off. The hold-buffer count (about 9,900, 7,983 of them
from the clock-tree stage) is counted in the databases of run r18, whose stages up to the ECO r19
repeats.

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`), the interface document, the integration notes with the
  hand-off views, the verification notes and the design review table, with the reviews of the
  changed plan and the findings of the full passes.
- All six units at full size in RTL, each with a bit-exact Python model and a unit testbench, and
  the top-level testbench of ten runs, which passes with coverage and mutants in CI.
- RTL freeze at commit 25f805f (named in `doc/plan.rst`). Later RTL changes need a reason from a
  report, a review finding or a failing test.
- The flow library from synthesis to GDS and the hand-off views, run through on the frozen RTL
  (runs r15, r17e, r18 and r19, the last from a clean clone through every stage): scan chains by
  location, clock trees for the three clocks with the SDC read again after the tree, global and
  detailed routing, a timing ECO on the routed database, fill, GDS, views. Macros stand on their pins' tracks (FP-6) and the floorplan check fails on a macro
  pin off its tracks.
- `make signoff` runs the sign-off command whole with the project's own checks, and passes only
  on SIGNOFF PASS. Its whole runs are r15, r17e, r18 and r19, with every miss in `signoff/pending`.
- The project's own checks, each seen to fail once on a damaged input (`make own-checks-fault`):
  utilization, SLVT share, clock slew and insertion delay, the four-state reset simulation and the
  scan shift simulation.
- DRC and routing rules are clean since the grid's seven-row via stacks (FP-10) and the gap between
  the stacked memories (FP-8); the block-wide tie nets are gone (FP-12); clock slew at TT is 30.4 ps
  since the tree is built without obstruction handling (runs r17e to r19).
- Timing and IR drop pass at sign-off (runs r18 and r19): setup +21.3 ps at SS and hold +0.85 ps at
  FF in both modes in r19, after the timing ECO, whose repair survives its second detailed route
  (FP-11, FP-15); VDD 2.44% and VSS 2.34% since the core's M5 straps stand every 5 um per rail and
  cross the first row's rail over each macro (FP-9, FP-13, DR-9).
- Port skew passes at every corner since the ECO delays the clock of each port register clocked
  more than 30 ps before its clock's mean (run r19: `clk` 31.4 ps at SS, where r18 read 52.8 ps;
  FP-16). The ECO starts the global router only after those buffers, and clears every net's wires
  before its global route, since a routed net with broken guides stopped repair (FP-20).
- Requirement 5's fit: `flow/precorrector/rc_fit.tcl`, written by `make rc-fit` from r15's
  extraction, is read wherever the flow estimates parasitics. Requirement 6's margins are written in
  `flow/precorrector/margins.tcl` and placement, clock tree and global route repair to them; in
  run r19 each margin covers its measured 95th-percentile loss (`make check-margins`).

Open:

- Slew at sign-off (run r19): 12 pins over 320 ps at SS (worst 339.6 ps), 2 at TT and 1 at FF, in
  both modes, all on three nets driven by LVT cells (FP-21). The ECO repairs slew on the first
  routes' extraction and then routes every net along new global routes, which undid its 10% margin
  on these nets; run r18, whose ECO kept the first global routes, had none. The final stage now
  swaps the drivers of such pins to SLVT, which moves no wire (commit 281df65); on r19's
  routed database it swapped three drivers and left 6 pins over 320 ps at SS (worst 327.3 ps, on
  the 15-load net). On the first routes these pins read 162 to 250 ps, so no practical slew
  margin covers the change: the ECO should keep the first global routes of the nets it does not
  touch, as in r18, and route afresh only nets whose guides miss pins. It has not run through
  sign-off.
- Hold at FF passes by 0.85 ps only (run r19, between two write-data registers in front of an
  accumulator memory).
- The timing ECO routes the whole design again (about 63 minutes, 48 GB): routing only the touched
  nets among the kept wires failed in this OpenROAD (2.7 million violations in the first pass). Its
  global routes may end congested; the detailed route after them ended with no violations in runs
  r18 and r19.
- IR drop passes with little room: VDD 2.44% at a capture register file on the east edge, VSS 2.34%
  at the twiddle memory, against 2.5%.
- Requirement 5 fails on slack: 674 of the 1,000 worst endpoints differ by more than 15 ps between
  the fitted estimate and the extraction in run r19 (r18: 458), though each layer's capacitance is
  within 2.4%. The estimate errs by net, not by layer: it gives nets with one load 9.4% more wire
  capacitance than the extraction and nets with 9 to 32 loads 11 to 14% less (`make rc-by-fanout`
  on r18, FP-18), and the worst paths run through the latter. A per-layer fit cannot correct both.
- The clock trees keep the SRAMs on the tree builder's macro branch rather than on the register
  tree. Run r10's reason (seven times the hold buffers) no longer holds at the
  clock-tree stage: with the present tree settings, SRAM clock pins joined to their enable
  registers' leaf nets gave 1,359 hold buffers in front of the macros against 1,290 (FP-19). It
  has not been judged on extracted routes, which takes a full run from the clock tree.
- Algorithm findings without a fix: narrowband traffic is corrected only partly (R4-2, R5-2), a
  periodic test tone can align a capture pair a tone period off (R6-1), the observation clock must
  be frequency-locked (S2-4, R3-2), and a gain error with a residual delay near half a sample is
  corrected poorly (R4-1, R5-1). Seven closed-loop reference tests are strict expected failures.
- The design is about twice the planned 50,000 instances; TAPS moves it by only 3% per tap (run
  r05), so TAPS stays at the planned 3 and the estimate in the specification is corrected.

## Running it

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD and the OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`,
KLayout with its Python module, Yosys, Verilator, Icarus Verilog, Python 3 with numpy and pytest.

```
make test          # what CI runs: sign-off bench with coverage and mutants, reference tests, unit benches, flow through placement and its checks
make model-vectors # regenerate the bench's expected results (after an RTL timing change)
make gds           # synthesis through detailed route, the timing ECO, final database and GDS into build/flow
make views         # hand-off views into build/views
make signoff       # everything above, the whole sign-off run and the project's own checks
make rc-by-fanout  # report: wire capacitance by loads per net, extraction against estimate
```

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

`make test` from a clean clone with an empty HOME (`.ci/run`) passed at commit 12146d8 in 37
minutes; the later commits change the final stage, the ECO's wire-clearing code and documents,
none of which `make test` runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the memory, clock-gate and synchronizer wrappers |
| `tb/` | the top-level testbench, behavioural models of the macros and the two kit cells |
| `model/` | bit-exact unit models, the model chain, the floating-point reference and the DAC model |
| `tests/` | unit benches, reference tests, generated bench vectors in `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | the flow library (`flow/lib/`) and this block's files (`flow/precorrector/`) |
| `scripts/` | technology set-up and the project's own checks of the layout |
| `signoff/` | sign-off configuration, the locked limits and pending rows |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table, run records and the layout picture |
