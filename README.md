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

The picture is the routed design of run r18 (`runs/runs.csv`): the accumulator columns along the
south edge, the spectra, solution, FFT and twiddle memories in the north row, the capture register
files as two facing pairs on the east side above the PLL keep-out (hatched, south-east), the filter
and APB logic to the west. Grey cells are buffers and hold delay cells added by the flow; fillers
are not drawn.

## Targets and results

The design is **not signed off**. The latest whole `signoff run` (run r18, flow at commit dec8bc3
with the ECO of 983fa83, sign-off at 1f4e4ee, on the frozen RTL) ends in SIGNOFF FAIL with 27
checks passing and one item failing: the port skew of `clk` at SS is 52.8 ps against 50 ps at 2 of
292 port registers (FP-16). It stands in `signoff/pending` with its figure, so the same layout
would now read SIGNOFF OPEN, not PASS. Setup, hold, slew, IR drop, DRC, routing, LVS and the rest
pass. Figures on SRAM timing rest on the macros' typical-only views and are estimates.

| Target (specification's requirements) | Limit | Result | Run, commit |
|---|---|---|---|
| Capture pair, transformed and accumulated | 10,000 cycles | 8,928 cycles | r18 sign-off bench, 25f805f RTL |
| Solve and refit of 64 bins | 20,000 cycles | 17,992 cycles (includes the wait for the block boundary) | r18 sign-off bench |
| Transmit-to-DAC latency, fixed | 8 cycles | 7 at every word | r18 sign-off bench |
| Bench runs, coverage, mutants | all pass; 90%; 26 of 30 and 14 of 20 | pass; 99.7% lines, 98.7% branches; 27 of 30 and 16 of 20 | r18 sign-off |
| Gate-level bench on the synthesized and final netlists, equivalence, LVS | pass | pass (LVS traces the GDS metal to the cells' pins, since the kit has no LVS deck; antenna is not judged, since the kit has no antenna rules) | r18 sign-off |
| Setup at 1.0 GHz, SS, extracted | >= 0 | +22.4 ps in both modes (r17e: -34.8 ps) | r18 sign-off, dec8bc3 flow, 983fa83 ECO |
| Hold, FF, extracted | >= 0 | +3.4 ps in both modes (r17e: -6.1 ps) | r18 sign-off |
| Slew, 320 ps; capacitance | none over | none over; worst slew 289 ps at SS (r17e: 463 pins over) | r18 sign-off |
| Clock slew at TT, 60 ps | none over | 30.5 ps | r18 sign-off |
| Port skew at port registers, 50 ps for `clk` and `obs_clk` | none over | **`clk` 52.8 ps at SS**, 2 of 292 port registers (FP-16); 42.7 ps at TT, 37.2 ps at FF; `obs_clk` 6.7 ps | r18 sign-off |
| Static IR drop per rail | 2.5% | VDD 2.44%, VSS 2.34% (r17e: 4.20% and 2.78%; DR-9, FP-9, FP-13) | r18 sign-off |
| DRC (kit deck) and routing rules | none | none | r18 sign-off |
| Power on the bench's workload | | 160.3 mW | r18 sign-off |
| Instances | about 50,000 | 110,868 cells synthesized (14,236 um2), 130,157 after the timing ECO | r18 |
| Starting utilization, cells and macros over the core less the keep-out | 52% | 52.40%, core 305.21 x 203.58 um (1.5:1); 57.47% final | r18, `make check-utilization` |
| SLVT share | 25% of cells | 0.80% of cells | r18, `make check-vt` |
| Keep-out 1/5 x 1/3, south-east, no rows and no M1-M7 | | no rows, instances or M1-M7 shapes | `make check-floorplan` in CI |
| Scan chains, one domain each, at most 600 flops | | 16,467 flops in 30 chains, longest 582; all 30 shifted in the routed netlist | r18 |
| Hold delay cells in front of the macros (DR-8) | counted per group | 1,290, 955 of them at the accumulator memories | r18 |
| Requirement 5: per-layer capacitance within 5%, slack of 1,000 worst endpoints within 15 ps | | capacitance within 3.3% on every layer (M2 to M7, fit from r15); **458 endpoints off by more than 15 ps** (r17e: 603) | r18, `make check-rc` |
| Requirement 6: stage margins cover the 95th-percentile loss | | placement 140 ps against 84.8, clock tree 70 against 23.7, global route 75 against 42.5 | r18, `make check-margins` |
| Own checks on the final layout: utilization, SLVT, clock slew, reset and scan simulation | pass | pass | r18 |

The bench, coverage and mutant figures are from the whole sign-off run of r18 on the frozen RTL
(25f805f); the flow figures from the runs named, recorded in `runs/` (`runs/r18_grid_fanout.rst`).
The main figures of r18 are in `runs/signoff.csv`, written by `make signoff SIGNOFF_FLAGS=--record`.
Run r18 ran the flow of commit dec8bc3 through detailed route; its timing ECO stopped twice and ran
a third time at commit 983fa83 (legalisation range and hold margin, then an incremental global
route that may end congested), and the sign-off run used commit 1f4e4ee, which only empties the
pending list. The flow has not changed since 983fa83.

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
  (runs r15, r17e and r18): scan chains by location, clock trees for the three clocks with the SDC read
  again after the tree, global and detailed routing, a timing ECO on the routed database, fill,
  GDS, views. Macros stand on their pins' tracks (FP-6) and the floorplan check fails on a macro
  pin off its tracks.
- `make signoff` runs the sign-off command whole with the project's own checks, and passes only
  on SIGNOFF PASS. Its whole runs are r15, r17e and r18, with every miss in `signoff/pending`.
- The project's own checks, each seen to fail once on a damaged input (`make own-checks-fault`):
  utilization, SLVT share, clock slew and insertion delay, the four-state reset simulation and the
  scan shift simulation.
- DRC and routing rules are clean since the grid's seven-row via stacks (FP-10) and the gap between
  the stacked memories (FP-8); the block-wide tie nets are gone (FP-12); clock slew at TT is 30.5 ps
  since the tree is built without obstruction handling (runs r17e and r18).
- Timing, slew and IR drop pass at sign-off (run r18): setup +22.4 ps at SS and hold +3.4 ps at FF
  in both modes, after the timing ECO, whose repair survived its second detailed route (FP-11,
  FP-15); no pin over the slew limit since the flow's fanout limit of 32 (FP-14) and the ECO's
  slew repair; VDD 2.44% and VSS 2.34% since the core's M5 straps stand every 5 um per rail and
  cross the first row's rail over each macro (FP-9, FP-13, DR-9).
- Requirement 5's fit: `flow/precorrector/rc_fit.tcl`, written by `make rc-fit` from r15's
  extraction, is read wherever the flow estimates parasitics. Requirement 6's margins are written in
  `flow/precorrector/margins.tcl` and placement, clock tree and global route repair to them; in
  run r18 each margin covers its measured 95th-percentile loss (`make check-margins`).

Open:

- Port skew: the `clk` port registers' clock arrivals spread 52.8 ps from their mean at SS, against
  50 ps, at 2 of 292 registers; the worst is `u_fft.first_high[22]` on the FFT's gated datapath
  branch, 53 ps early (FP-16). It passes at TT and FF. The tree needs these registers balanced to
  the other port registers, for example a delay buffer on their clock pins in the ECO.
- The timing ECO routes the whole design again (about 55 minutes, 47 GB): routing only the touched
  nets among the kept wires failed in this OpenROAD (2.7 million violations in the first pass). Its
  incremental global route may end congested; the detailed route after it ended with no violations
  in run r18.
- IR drop passes with little room: VDD 2.44% at a capture register file on the east edge, VSS 2.34%
  at the twiddle memory, against 2.5%.
- Requirement 5 fails on slack: 458 of the 1,000 worst endpoints differ by more than 15 ps between
  the fitted estimate and the extraction (r17e: 603), though each layer's capacitance is within
  3.3%; the largest difference, 85.4 ps, is on the solver's operand read. The likely cause, not yet
  traced net by net, is that the estimate follows the global routes and cannot see the detailed
  router's detours on long nets.
- The clock trees keep the SRAMs on the tree builder's macro branch, since hanging them on the
  register tree needed seven times the hold buffers (run r10). The tree of `clk` spreads its
  register and macro clock pins over 184 ps at SS (335 to 519 ps, run r18).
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
```

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

`make test` from a clean clone with an empty HOME (`.ci/run`) passed at commit 0c03c18 in 38
minutes; the later commits change only documents.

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
