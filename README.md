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

The picture is the routed design of run r15 (`runs/runs.csv`): the accumulator columns along the
south edge, the spectra, solution, FFT and twiddle memories in the north row, the capture register
files as two facing pairs on the east side above the PLL keep-out (hatched, south-east), the filter
and APB logic to the west. Grey cells are buffers and hold delay cells added by the flow; fillers
are not drawn.

## Targets and results

The design is **not signed off**. The first whole `signoff run` (run r15) ends in SIGNOFF FAIL:
21 checks pass, and slack, clocks, electrical, IR drop, DRC, routing and structure fail. Each miss
stands in `signoff/pending` with its figure.
Figures on SRAM timing rest on the macros' typical-only views and are estimates.

| Target (specification's requirements) | Limit | Result | Run, commit |
|---|---|---|---|
| Capture pair, transformed and accumulated | 10,000 cycles | 8,928 cycles | r15 sign-off bench, 25f805f RTL |
| Solve and refit of 64 bins | 20,000 cycles | 17,992 cycles (includes the wait for the block boundary) | r15 sign-off bench |
| Transmit-to-DAC latency, fixed | 8 cycles | 7 at every word | r15 sign-off bench |
| Bench runs, coverage, mutants | all pass; 90%; 26 of 30 and 14 of 20 | pass; 99.7% lines, 98.7% branches; 27 of 30 and 16 of 20 | r15 sign-off |
| Gate-level bench on the synthesized and final netlists, equivalence, LVS | pass | pass (LVS traces the GDS metal to the cells' pins, since the kit has no LVS deck; antenna is not judged, since the kit has no antenna rules) | r15 sign-off |
| Setup at 1.0 GHz, SS, extracted | >= 0 | **-160.6 ps**, 62 endpoints (solver operand select, FP-11) | r15 sign-off, 1e37f8f flow |
| Hold, FF, extracted | >= 0 | **-11.2 ps**, 24 endpoints in both modes (accumulator write registers, FP-3) | r15 sign-off |
| Slew, 320 ps | none over | **429 pins over** at SS (9 on the block-wide tie nets, up to 20 ns; 420 on long signal nets, up to 494 ps) | r15 sign-off |
| Clock slew at TT, 60 ps | none over | **83.1 ps**, 61 pins behind the accumulator's clock gates | r15 sign-off |
| Static IR drop per rail | 2.5% | VDD within; **VSS 4.40%** at the north edge (DR-9, FP-9) | r15 sign-off |
| DRC (kit deck) and routing rules | none | **575** M6.W.2 markers (FP-10, grid fixed since, not rerun); **3** M4 spacing at stacked memories (FP-8) | r15 sign-off |
| Power on the bench's workload | | 160.5 mW | r15 sign-off |
| Instances | about 50,000 | 110,868 cells synthesized (14,236 um2), 127,975 after routing | r15 |
| Starting utilization, cells and macros over the core less the keep-out | 52% | 52.40%, core 305.21 x 203.58 um (1.5:1); 57.20% final | r15, `make check-utilization` |
| SLVT share | 25% of cells | 0.67% of cells | r15, `make check-vt` |
| Keep-out 1/5 x 1/3, south-east, no rows and no M1-M7 | | no rows, instances or M1-M7 shapes | `make check-floorplan` in CI |
| Scan chains, one domain each, at most 600 flops | | 16,467 flops in 30 chains, longest 581 | r15 |
| Hold delay cells in front of the macros (DR-8) | counted per group | 1,264, 929 of them at the accumulator macros | r15 |
| Requirement 5: per-layer capacitance within 5%, slack of 1,000 worst endpoints within 15 ps | | capacitance within 0.1% (by construction on the fitting run); **747 endpoints off by more than 15 ps** | r15, `make check-rc` |
| Requirement 6: stage margins cover the 95th-percentile loss | | 140, 70 and 55 ps written against losses of 107.7 (r13), 66.7 (r13) and 53.8 ps (r15), measured with the kit's RC; repair uses them since r15 | r13, r15, `make check-margins` |
| Own checks on the final layout: utilization, SLVT, clock slew, reset and scan simulation | pass | pass (30 chains shifted in the routed netlist) | r15 |

The bench, coverage and mutant figures are from the whole sign-off run of r15 on the frozen RTL
(25f805f); the flow figures from the runs named, recorded in `runs/`. The main figures of r15 are
in `runs/signoff.csv`, written by `make signoff SIGNOFF_FLAGS=--record`.

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`), the interface document, the integration notes with the
  hand-off views, the verification notes and the design review table, with the reviews of the
  changed plan and the findings of the first full pass.
- All six units at full size in RTL, each with a bit-exact Python model and a unit testbench, and
  the top-level testbench of ten runs, which passes with coverage and mutants in CI.
- RTL freeze at commit 25f805f (named in `doc/plan.rst`). Later RTL changes need a reason from a
  report, a review finding or a failing test.
- The flow library from synthesis to GDS and the hand-off views, run through on the frozen RTL
  (run r15): scan chains by location, clock trees for the three clocks with the SDC read again
  after the tree, global and detailed routing, fill, GDS, views. Macros stand on their pins'
  tracks (FP-6) and the floorplan check fails on a macro pin off its tracks.
- `make signoff` runs the sign-off command whole with the project's own checks, and passes only
  on SIGNOFF PASS. Its first whole run is r15, with every miss in `signoff/pending`.
- The project's own checks, each seen to fail once on a damaged input (`make own-checks-fault`):
  utilization, SLVT share, clock slew and insertion delay, the four-state reset simulation and the
  scan shift simulation.
- Requirement 5's fit: `flow/precorrector/rc_fit.tcl`, written by `make rc-fit` from r15's
  extraction, is read wherever the flow estimates parasitics.
- Requirement 6's margins are written in `flow/precorrector/margins.tcl` and placement, clock
  tree and global route repair to them.

Open:

- Timing at extraction: setup -160.6 ps on the solver's operand select, whose long select wires
  the global-route estimate underrates (FP-11), and hold -11.2 ps at FF on the accumulator's
  write registers (FP-3). Repair after detailed routing on the extracted design stops in this
  OpenROAD with RSZ-0074, so the flow has no post-route repair yet.
- Electrical: the reset synchronizers' constant inputs hung on the block's single tie-high cell,
  whose net spans the die (20 ns slew, FP-12; every tied pin gets its own tie cell since, not yet
  routed), and 420 pins on long nets are just over 320 ps. Clock slew at TT is 83 ps behind the accumulator's clock gates.
- IR drop on VSS is 4.40% at the north edge (FP-9). The grid change of FP-10 (fewer cuts per via
  stack) will add to it.
- DRC: the M6 landing width (FP-10) and the gap between the stacked accumulator memories (FP-8)
  are fixed in the floorplan but not yet routed and checked.
- Requirement 5 fails on slack (747 of 1,000 endpoints differ by more than 15 ps), and the
  per-layer capacitance check becomes a real test only on the next routed run.
- The RC fit, the repair to the stage margins, the grid change and the memory gap are in the flow
  since r15. Run r16 took them to global route: setup +19.4 ps and hold +2.3 ps on the flow's
  estimates with no overflow (r15: -38.5 and -9.7 ps), but it is not routed or signed off. The
  per-pin tie cells (FP-12) came after r16.
- The clock trees keep the SRAMs on the tree builder's macro branch, since hanging them on the
  register tree needed seven times the hold buffers (run r10). The register tree of `clk`
  spreads its registers over 147 ps at SS.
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
make gds           # synthesis through detailed route, final database and GDS into build/flow
make views         # hand-off views into build/views
make signoff       # everything above, the whole sign-off run and the project's own checks
```

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

`make test` from a clean clone with an empty HOME (`.ci/run`) passed in 34 minutes at commit
3f2af6f.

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
