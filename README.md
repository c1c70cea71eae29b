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

The picture is the routed design of run r21 (`runs/runs.csv`): the accumulator columns along the
south edge, the spectra, solution, FFT and twiddle memories in the north row, the capture register
files as two facing pairs on the east side above the PLL keep-out (hatched, south-east), the filter
and APB logic to the west. Grey cells are buffers and hold delay cells added by the flow; fillers
are not drawn.

## Targets and results

The design is **signed off**: the latest whole `signoff run` (run r21, both modes, every corner)
ends in SIGNOFF PASS with 28 checks passing and an empty `signoff/pending`. Run r21 took run r19's
clean-clone build through detailed route and ran the timing ECO and every later stage at commit
156b2ba, whose ECO repairs slew on its own global routes (FP-21). Figures on SRAM timing rest on
the macros' typical-only views and are estimates. The project's own `make signoff` still exits with
an error, because requirement 5's slack comparison fails (FP-18). Hold at FF passes by 0.57 ps, at
an SRAM input. The plan holds the SRAM inputs to 55 ps of hold (the macros' 50 ps and their 10%
derate), but the constraints derate only the macros' delays, and against 55 ps four SRAM inputs
would miss by up to 4.4 ps (CJ-9).

| Target (specification's requirements) | Limit | Result | Run, commit |
|---|---|---|---|
| Capture pair, transformed and accumulated | 10,000 cycles | 8,928 cycles | r21 sign-off bench, 25f805f RTL |
| Solve and refit of 64 bins | 20,000 cycles | 17,992 cycles (includes the wait for the block boundary) | r21 sign-off bench |
| Transmit-to-DAC latency, fixed | 8 cycles | 7 at every word | r21 sign-off bench |
| Bench runs, coverage, mutants | all pass; 90%; 26 of 30 and 14 of 20 | pass; 99.7% lines, 98.7% branches; 27 of 30 and 16 of 20 | r21 sign-off |
| Gate-level bench on the synthesized and final netlists, equivalence, LVS | pass | pass (LVS traces the GDS metal to the cells' pins, since the kit has no LVS deck; antenna is not judged, since the kit has no antenna rules) | r21 sign-off |
| Setup at 1.0 GHz, SS, extracted | >= 0 | +32.7 ps in both modes (r19: +21.3 ps) | r21 sign-off, 156b2ba flow |
| Hold, FF, extracted | >= 0 | +0.57 ps in both modes, at an SRAM address input (r19: +0.85 ps) | r21 sign-off |
| Slew, 320 ps; capacitance | none over | none over, worst 310.2 ps at SS (r19: 12 pins over, FP-21) | r21 sign-off |
| Clock slew at TT, 60 ps, register clock pins | none over | 30.4 ps; SRAM clock pins read up to 186.0 ps at SS, which no limit covers (FP-22) | r21 sign-off, own clock report |
| Port skew at port registers, 50 ps for `clk` and `obs_clk` | none over | `clk` 32.0 ps at SS, 26.4 at TT, 27.0 at FF; `obs_clk` at most 7.5 ps | r21 sign-off |
| Static IR drop per rail | 2.5% | VDD 2.44%, VSS 2.34% (DR-9, FP-9, FP-13) | r21 sign-off |
| DRC (kit deck) and routing rules | none | none | r21 sign-off |
| Power on the bench's workload | | 160.4 mW, 19.6 mW of it in the clock network | r21 sign-off |
| Instances | about 50,000 | 110,868 cells synthesized (14,236 um2), 130,195 after the timing ECO, of them about 9,900 hold buffers | r21 |
| Starting utilization, cells and macros over the core less the keep-out | 52% | 52.40%, core 305.21 x 203.58 um (1.5:1); 57.48% final | r21, `make check-utilization` |
| SLVT share | 25% of cells | 0.80% of cells | r21, `make check-vt` |
| Keep-out 1/5 x 1/3, south-east, no rows and no M1-M7 | | no rows, instances or M1-M7 shapes | `make check-floorplan` in CI |
| Scan chains, one domain each, at most 600 flops | | 16,467 flops in 30 chains, longest 582; all 30 shifted in the routed netlist (646 shift clocks) | r21 |
| Hold delay cells in front of the macros (DR-8) | counted per group | 1,290, 898 of them at the accumulator slice memories | r21 |
| Requirement 5: per-layer capacitance within 5%, slack of 1,000 worst endpoints within 15 ps | | capacitance within 2.6% on every layer (M2 to M7, fit from r15); **618 endpoints off by more than 15 ps**, at most 82.9 ps (FP-18) | r21, `make check-rc` |
| Requirement 6: stage margins cover the 95th-percentile loss | | placement 140 ps against 84.8, clock tree 70 against 23.6, global route 75 against 45.0 | r19 stages, `make check-margins` in r21 |
| Own checks on the final layout: utilization, SLVT, clock slew, reset and scan simulation | pass | pass | r21 |

The bench, coverage and mutant figures are from the whole sign-off run of r21 on the frozen RTL
(25f805f); the flow figures from the runs named, recorded in `runs/` (`runs/r21_eco_slew.rst`,
`runs/r19_clean_clone.rst`). The main figures of r21 are in `runs/signoff.csv`, written by
`make signoff SIGNOFF_FLAGS=--record`. Run r19 cloned commit b729bd0 into an empty folder and built
every stage there, pulled to 2973998 after placement; r21 copied that build folder, and since the
content stamps of every stage through detailed route matched commit 156b2ba, only the ECO, the
final stage, the GDS, the views and the checks ran again. The hold-buffer count (about 9,900, 7,983
of them from the clock-tree stage) is counted in the databases of run r18, whose stages up to the
ECO r19 and r21 repeat. Since r21 the repository has changed in documents only.

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`), the interface document, the integration notes with the
  hand-off views, the verification notes and the design review table, with the reviews of the
  changed plan, of the SRAM clock join and the findings of the full passes.
- All six units at full size in RTL, each with a bit-exact Python model and a unit testbench, and
  the top-level testbench of ten runs, which passes with coverage and mutants in CI.
- RTL freeze at commit 25f805f (named in `doc/plan.rst`). Later RTL changes need a reason from a
  report, a review finding or a failing test.
- The flow library from synthesis to GDS and the hand-off views, run through on the frozen RTL
  (runs r15, r17e, r18, r19 and r21; r19 from a clean clone through every stage): scan chains by
  location, clock trees for the three clocks with the SDC read again after the tree, global and
  detailed routing, a timing ECO on the routed database, fill, GDS, views. Macros stand on their
  pins' tracks (FP-6) and the floorplan check fails on a macro pin off its tracks.
- Sign-off: run r21 ends in SIGNOFF PASS in both modes at every corner, with nothing pending.
  `make signoff` runs the sign-off command whole with the project's own checks, and passes only on
  SIGNOFF PASS; its whole runs are r15, r17e, r18, r19 and r21.
- The project's own checks, each seen to fail once on a damaged input (`make own-checks-fault`):
  utilization, SLVT share, clock slew and insertion delay, the four-state reset simulation and the
  scan shift simulation.
- DRC and routing rules are clean since the grid's seven-row via stacks (FP-10) and the gap between
  the stacked memories (FP-8); the block-wide tie nets are gone (FP-12); clock slew at register
  clock pins at TT is 30.4 ps since the tree is built without obstruction handling (runs r17e to
  r21).
- Timing and IR drop pass at sign-off: setup +32.7 ps at SS and hold +0.57 ps at FF in both modes
  in r21, after the timing ECO, whose repair survives its second detailed route (FP-11, FP-15);
  VDD 2.44% and VSS 2.34% since the core's M5 straps stand every 5 um per rail and cross the first
  row's rail over each macro (FP-9, FP-13, DR-9).
- Slew passes at every corner since the ECO repairs slew on the estimates of its own global routes
  before the extraction's repair (run r21: worst 310.2 ps at SS, where r19 had 12 pins over 320 ps;
  FP-21). The final stage swaps the driver of any pin still over 310 ps from LVT to SLVT.
- Port skew passes at every corner since the ECO delays the clock of each port register clocked
  more than 30 ps before its clock's mean (run r21: `clk` 32.0 ps at SS; FP-16). The ECO starts the
  global router only after those buffers, and clears every net's wires before its global route,
  since a routed net with broken guides stopped repair (FP-20).
- Requirement 5's fit: `flow/precorrector/rc_fit.tcl`, written by `make rc-fit` from r15's
  extraction, is read wherever the flow estimates parasitics. Requirement 6's margins are written in
  `flow/precorrector/margins.tcl` and placement, clock tree and global route repair to them; each
  margin covers its measured 95th-percentile loss (`make check-margins`).

Open:

- The clock trees keep the SRAMs on the tree builder's macro branch rather than on the register
  tree (FP-19). Joining each SRAM clock pin to its enable register's leaf net (run r20) left the
  pins up to 105.6 um from their leaf buffer, up to 173.8 ps of clock slew at TT, and was taken out
  after its review (CJ-1 to CJ-9). A trial that joins each pin to the nearest register leaf of its
  own clock, with a buffer beside the two pins more than 25 um away, gave 604 hold buffers in front
  of the macros against 1,290, setup +15.1 ps and hold +6.5 ps at the clock-tree stage, and macro
  clock slew of at most 46.4 ps at SS. It needs a full run from the clock tree.
- SRAM clock pins on the macro branch read up to 186.0 ps of slew at SS (FP-22). Sign-off's clock
  slew check reads register clock pins only, and the constraints set no clock-path limit.
- Hold at FF passes by 0.57 ps, at the twiddle memory's `addr_in[5]`. The plan counts 55 ps of hold
  at the macro inputs (50 ps and the 10% derate), but the constraints derate only the macros'
  delays, not their checks, so the macro inputs are held to 50 ps. Four of the 2,958 macro inputs
  hold by less than 5 ps in run r21 (CJ-9). The fix is an early check derate of 1.10 on the macros
  and another ECO.
- Requirement 5 fails on slack: 618 of the 1,000 worst endpoints differ by more than 15 ps between
  the fitted estimate and the extraction in run r21, though each layer's capacitance is within
  2.6%. The estimate errs by net, not by layer: it gives nets with one load 9.4% more wire
  capacitance than the extraction and nets with 9 to 32 loads 11 to 14% less (`make rc-by-fanout`
  on r18, FP-18), and the worst paths run through the latter. A per-layer fit cannot correct both.
  `make signoff` exits with an error for this alone.
- The timing ECO routes the whole design again (about 58 minutes, 48 GB): routing only the touched
  nets among the kept wires failed in this OpenROAD (2.7 million violations in the first pass). Its
  global routes may end congested; the detailed route after them ended with no violations in runs
  r18, r19 and r21. The detailed route does not repeat exactly on 12 threads.
- IR drop passes with little room: VDD 2.44% at a capture register file on the east edge, VSS 2.34%
  at the twiddle memory, against 2.5%.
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

`make test` from a clean clone with an empty HOME (`.ci/run`) passed at commit cb7b903 in 41
minutes.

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
