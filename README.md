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

The picture is the routed design of run r38 (`runs/runs.csv`), drawn by `make picture`'s two commands: the accumulator columns along the
south edge, the spectra, solution, FFT and twiddle memories in the north row, the capture register
files as two facing pairs on the east side above the PLL keep-out (hatched, south-east), the filter
and APB logic to the west. Grey cells are buffers and hold delay cells added by the flow; fillers
are not drawn.

## Targets and results

The RTL is at commit a69a57c. Its signed-off layout is run r38 (`runs/r38_mend.rst`):
**SIGNOFF PASS** in both modes at every corner, 27 checks. Its stages: synthesis to the timing ECO
from run r35 (a clean checkout of a69a57c, ECO at a69a57c), the post-route patch from run r37
(db87b15), then the routing mend, the final stage, the views, the whole sign-off run and the own
checks at 6f941c9. At 6f941c9 the timing ECO's inputs differ from r35's (8604e78), so a clean
rebuild at this commit would run an ECO that has not yet run whole and would not give this
layout; that rebuild has not been made.

The table gives run r38's figures, with the throughput rows measured by
`make taps-throughput` on a69a57c. Figures on SRAM timing rest on the macros' typical-only views
and are estimates.

| Target (specification's requirements) | Limit | Result | Run, commit |
|---|---|---|---|
| Capture pair, `cap_start` to `acc_done` | 10,000 cycles | 8,898 cycles at `TAPS` = 2, 3 and 4 | `make taps-throughput` at a69a57c |
| Solve and refit of 64 bins, `sv_start` to `rf_done` | 20,000 cycles | 17,812 cycles at `TAPS = 3`; 15,258 at 2 and 19,854 at 4 | `make taps-throughput` at a69a57c |
| Transmit-to-DAC latency, fixed | 8 cycles | 7 at every word | r38 sign-off bench |
| Bench runs, coverage, mutants | all pass; 90%; 26 of 30 and 14 of 20 | pass; 99.6% lines, 98.7% branches; 27 of 30 and 17 of 20 | r38 sign-off |
| Gate-level bench on the synthesized and final netlists, equivalence, LVS | pass | pass (LVS traces the GDS metal to the cells' pins, since the kit has no LVS deck; antenna is not judged, since the kit has no antenna rules) | r38 sign-off |
| Setup at 1.0 GHz, SS, extracted | >= 0; aim +10 ps | +23.8 ps in `func` (`shift` at 100 MHz: +5.37 ns) | r38 sign-off |
| Hold, extracted | >= 0; aim +5 ps | +1.5 ps at FF in both modes (+7.7 at SS, +9.2 at TT); the 5 ps aim is missed (CL-3, CL-18); SRAM inputs held to 55 ps | r38 sign-off |
| Slew, 320 ps; capacitance; port buffers | none over; every port | none over, worst 296.6 ps at FF; capacitance at most 15.16 fF against 23.04; every switching port has a buffer | r38 sign-off |
| Clock slew at TT, 60 ps, register clock pins | none over | 52.3 ps (CK-3) | r38 sign-off, own clock report |
| Port skew at port registers, 50 ps for `clk` and `obs_clk` | none over | `clk` 38.2 ps at SS, 37.7 at TT, 37.1 at FF; `obs_clk` at most 14.3 ps | r38 sign-off |
| Static IR drop per rail | 2.5% | VDD 2.45%, VSS 2.33% (DR-9, FP-9, FP-13) | r38 sign-off |
| DRC (kit deck) and routing rules | none | none | r38 sign-off |
| Power on the bench's workload | | 160.0 mW, 19.1 mW of it in the clock network | r38 sign-off |
| Instances | about 50,000 | 111,241 cells synthesized (14,264 um2), 130,448 after the post-route patch | r35 synthesis, r38 |
| Die area (locked goal since the RTL freeze) | 63,700 to 65,000 um2 | 64,350.9 um2 | r38 sign-off |
| Starting utilization, cells and macros over the core less the keep-out | 52% | 52.45%, core 305.21 x 203.58 um (1.5:1); 57.51% final | r38, `make check-utilization` |
| SLVT share | 25% of cells | 1.62% of cells | r38, `make check-vt` |
| Keep-out 1/5 x 1/3, south-east, no rows and no M1-M7 | | no rows, instances or M1-M7 shapes | `make check-floorplan` in CI; r38 `check-lef` |
| Scan chains, one domain each, at most 600 flops | | 16,487 flops in 30 chains, longest 583; all 30 shifted in the routed netlist (647 shift clocks) | r38 |
| Requirement 5: capacitance per layer within 5% | | **met**: every layer within 3.4% of the extraction (M2 +2.7%, M7 -2.2%, M6 +3.4%), the layers adding up to the whole estimate, every pin on its net's global route | r38 `make check-rc` |
| Requirement 5: setup slack of the 1,000 worst endpoints within 15 ps | | **missed**: 570 endpoints off by more than 15 ps, at most 81.6 ps, 6.3 ps on average. Cause: the estimate's error is per net (FP-18). Best attempt, a fit over the worst paths of r21 judged on r22b: 288 off, at most 64.7 ps, not used by the flow | r38 `make check-rc`; records r23 to r26 |
| Requirement 6: stage margins cover the 95th-percentile loss | | placement 140 ps against 107.5, clock tree 70 against 18.8, global route 75 against 38.8 | r35's stages, `make check-margins` in r38 |
| Own checks on the final layout: utilization, SLVT, clock slew, reset and scan simulation | pass | pass | r38 |
| Stage peak memory | about 40 GB | not met: patch 48.7 GB (r37), routing mend 45.2 GB, ECO 48.9 GB and detailed route 45.6 GB (r35) | `build/flow/logs/resources.txt` |

`make signoff` exits with an error in run r38 for requirement 5's slack part alone
(`signoff/pending`). The run records in `runs/` give each run's figures (`runs/r38_mend.rst`,
`runs/r37_guides.rst`, `runs/r36_patch.rst`, `runs/r35_clean_checkout.rst`). Run r34
(`runs/r34_clean_checkout.rst`) is the signed-off layout of release 1.0, the RTL before a69a57c.

## Release 1.0

Release 1.0 is commit 4ad0cd6, with the RTL before a69a57c. That RTL misses the 20,000-cycle solve
and refit at `TAPS = 4` (20,022 cycles in `make taps-throughput-fault`) and can raise a false
interrupt at a core reset (`make unit-apb_reset_order-fault`). Run r38 signs off the layout of
a69a57c, but no release has been cut from it, and `signoff run --release` was not run on it.

Release 1.0 holds the frozen RTL (25f805f), the testbench and models, the
constraints of both modes, the flow library and this block's flow files, the sign-off
configuration, the view targets and the documents. `make signoff` from a clean checkout of it
gave run r34's figures (`runs/r34_clean_checkout.rst`).

`signoff run signoff/precorrector.toml --release` on run r34's build, in a checkout of 4ad0cd6:
**SIGNOFF PASS**, 29 checks passing (the lock and the record check against `runs/signoff.csv` of
run r31, within its tolerance, included), not applicable: frozen, antenna, rebuilt, levels,
faults. It ran beside r34's own sign-off run, with `-j 6`, in 77 minutes. Requirement 5
(`check-rc`) is the project's own check, which the sign-off command does not judge; it stays unmet
(605 of the 1,000 worst endpoints off by more than 15 ps), so release 1.0 is not signed off for
requirement 5, and `make signoff` exits with an error for it alone.

## What is closed and what is open

Closed:

- The solve and refit meet 20,000 cycles at every offered `TAPS` (a69a57c): the refit converts
  each transform's taps while the next one runs. `make taps-throughput` builds the block at
  `TAPS` = 2, 3 and 4 and holds both throughput limits, counted as the specification's section
  Sequencing defines them (review RT-12, RT-15).
- A core reset no longer depends on its in-reset flag reaching the APB side before the cleared
  event toggles (a69a57c): the toggles clear only after 16 cycles of reset. The
  `apb_reset_order` unit bench delays either branch by up to 3.5 ns and fails on the RTL before
  a69a57c (RT-1 to RT-9).
- The specification, interface document and integration notes state the twiddle values and
  their survival of a core reset, the supported `pclk` period (4 ns), the narrowband figure as
  one reference case, the `IRQ_STATUS` read against an event, the swap condition, the
  `FLAG_LIMIT` range, the throughput limits' events and the `E` error bound by the smallest
  normalised pivot.
- The specification (`doc/plan.rst`), the interface document, the integration notes with the
  hand-off views, the verification notes and the design review table, with the reviews of the
  changed plan, of the two SRAM clock joins and the findings of the full passes.
- All six units at full size in RTL, each with a bit-exact Python model and a unit testbench, and
  the top-level testbench of ten runs, which passes with coverage and mutants in CI.
- RTL freeze at commit 25f805f (named in `doc/plan.rst`). Later RTL changes need a reason from a
  report, a review finding or a failing test.
- The flow library from synthesis to GDS and the hand-off views, run through on the frozen RTL
  (runs r15, r17e, r18, r19, r21 and r22; r19 from a clean clone through every stage): scan chains
  by location, clock trees for the three clocks with the SRAMs on the register tree and the SDC
  read again after the tree, global and detailed routing, a timing ECO on the routed database, a
  final hold and slew repair by threshold-voltage swaps, fill, GDS, views. Macros stand on their
  pins' tracks (FP-6) and the floorplan check fails on a macro pin off its tracks.
- Sign-off from a clean checkout: run r34 (`make signoff` in a fresh clone with an empty build
  folder, every stage) ends in SIGNOFF PASS in both modes at every corner, with no sign-off row
  pending, as r31, r22 and r21 did before it in copied build folders. `make signoff` runs the
  sign-off command whole with the project's own checks, and passes only on SIGNOFF PASS; its whole runs are r15, r17e, r18, r19,
  r21, r22, r30, r31 and r34.
- Hand-off views (`make views`): Liberty models of `func` and `shift` at SS, TT and FF, each
  written with one corner and one mode loaded and without the input drivers (CL-5), SPEF per
  corner, netlist, GDS, SDC per mode, and a LEF that leaves the PLL keep-out open on M1 to M7,
  held to it by `make check-lef` (which fails on an outline-wide abstract, `make check-lef-fault`).
  The `shift` models hold the scan enable at the scan flops, so that registers behind clock gates
  keep their arcs (CL-6), and `make check-models` finds every model port with an arc
  (`make check-models-fault`).
  The integration notes (`doc/integration.rst`) give clocks, reset lengths, port budgets and a
  generated port-timing table, the bump plan, power, the keep-out and the scan chains.
- The flow library as a template (`doc/flow.rst`): its stages, the files and settings a block
  provides, and how the technology set-up, RC fit and stage margins are redone. `flow/lib` names
  no object of this block.
- The die area joined the locked limits at the RTL freeze (63,700 to 65,000 um2; r22 64,350.9).
- SRAMs on the register tree (FP-19): each SRAM clock pin joins the register leaf of its own clock
  nearest to it, with a `BUFx8` beside the two pins more than 25 um away. In run r22 this took 931
  hold buffers in front of the macros against 1,290 on the macro branch, under a stricter check,
  and the SRAM clock pins read at most 55.0 ps of slew at SS against 186.0 ps (FP-22). The change
  was reviewed with only the requirements and the changed plan (CK-1 to CK-11, none serious).
- The SRAM inputs are held to the plan's 55 ps of hold, since the macros' setup and hold checks
  carry the same 10% derate as their delays (CJ-9).
- The project's own checks, each seen to fail once on a damaged input (`make own-checks-fault`):
  utilization, SLVT share, clock slew and insertion delay, the four-state reset simulation and the
  scan shift simulation.
- DRC and routing rules are clean since the grid's seven-row via stacks (FP-10) and the gap between
  the stacked memories (FP-8); the block-wide tie nets are gone (FP-12); clock slew at register
  clock pins at TT passes (30.4 ps in r21, 53.4 ps in r22 with the SRAM joins) since the tree is
  built without obstruction handling.
- The final database's guides meet every pin (CL-16): the patch stage gives every net a new
  global route before its changes, the ECO and the patch stage turn each locked cell back to its
  recorded orientation after the hold repair's own legalisation has turned it, both stop if any
  pin lies off its global route, and `check-rc` fails on such a pin (EST-0026) and on layer
  estimates more than 0.5% from the whole; on run r36's final database it fails both
  (`runs/r37/check_rc_on_r36.txt`). Run r38 reads every layer within 3.4% of the extraction,
  with every pin on its global route.
- The layout of a69a57c is signed off (run r38, SIGNOFF PASS, 27 checks): the post-route patch
  stage (`make patch`) buffers `scan_in[0]`, gives the slow loads that the ECO's route left a
  buffer of their own, and holds every input path by at least its margin, after reading the
  extraction before the constraints so that its port budgets match sign-off's (CL-13, CL-14);
  the routing mend (`make mend`) routes again the nets of a violation that sign-off's routing
  check found and the router did not count, and stops unless the router's checker finds none
  around them (CL-17; the M3 corner spacing of run r37).
- Timing and IR drop pass at sign-off: setup +23.8 ps at SS in `func` (aim +10 ps) and hold
  +1.5 ps at FF in both modes in run r38, after the timing ECO and the final stage's setup and
  hold repair by threshold-voltage swaps (FP-11, FP-15, FP-23, CL-10, CL-11, CL-18); VDD 2.45%
  and VSS 2.33% since the core's M5 straps stand every 5 um per rail and cross the first
  row's rail over each macro (FP-9, FP-13, DR-9).
- Hold that survives the ECO's route: the ECO puts a delay cell of its own in front of each scan
  input that its hold repair leaves under the margin (CL-11; 12 in run r34), and the final stage
  repairs what the route takes back without moving a wire, setup first (CL-10).
- Slew passes at every corner since the ECO repairs slew on the estimates of its own global routes
  before the extraction's repair (run r22: worst 309.3 ps at SS, where r19 had 12 pins over 320 ps;
  FP-21), and repairs the extraction to 240 ps, since its route made one net 32% slower in run r30
  (CL-9; run r34: worst 271.5 ps at SS). The final stage swaps the driver of any pin still over
  310 ps from LVT to SLVT.
- Port skew passes at every corner since the ECO delays the clock of each port register clocked
  more than 30 ps before its clock's mean (run r34: `clk` 21.9 ps at SS; FP-16). The ECO starts the
  global router only after those buffers, and clears every net's wires before its global route,
  since a routed net with broken guides stopped repair (FP-20).
- Requirement 5's fit: `flow/precorrector/rc_fit.tcl`, written from r15's extraction by layer
  totals (`make rc-fit`), is read wherever the flow estimates parasitics; `make rc-split` shows
  where the estimate errs. Requirement 6's margins are written in
  `flow/precorrector/margins.tcl` and placement, clock tree and global route repair to them; each
  margin covers its measured 95th-percentile loss (`make check-margins`).

Open:

- The hold aim of 5 ps is missed: run r38 holds by +1.5 ps at FF, and the final stage's swaps
  leave 6 endpoints under 5 ps; the worst are scan inputs of the accumulator's holding
  registers, fed straight from a neighbouring flop, whose capture leaf buffers are SLVT already
  (CL-3, CL-18). Runs r34 and r36 met it (+6.2 and +5.6 ps).
- The timing ECO at 8604e78, which turns the cells back that its hold repair turned (CL-16), has
  run only as a probe that stops before its detailed route. Run r38 takes run r35's ECO database
  (ECO at a69a57c) and run r37's patch database; a clean run of the current flow from placement
  has not been made, and would not give run r38's layout.
- The routing mend names its nets for one layout, and its check covers only the boxes around
  them; elsewhere only sign-off's routing check sees a violation that the router did not count
  (CL-17).
- The stages up to the ECO still read the constraints before any extraction, so the ECO judges
  input paths on a reference register about 33 ps off sign-off's; the patch stage judges them
  again (CL-15). The
  scan stage still stitches each chain to its scan input without a buffer; the patch stage adds
  it after routing (CL-14).
- The patch stage routes every net again (95 minutes, 48.7 GB in run r37), since a route among kept
  wires stopped on an untouched net (CL-2). The routing mend, which keeps every other net's wires,
  still took 49 minutes and 45.2 GB for two nets (run r38).
- At `TAPS = 4` the solve and refit leave 146 cycles of the 20,000 (RT-12), and no accuracy is
  stated for `TAPS` = 2 and 4 (RT-13).
- The ECO routes every net again, which takes back setup and hold (run r34: 53.8 ps and about
  7 ps). This OpenROAD has no incremental detailed route: routing again only the nets of a second
  repair worked through every region and needed more memory than a route from scratch (CL-2). The
  final stage's swaps make it up (run r34), but a run whose route takes back more than the swaps
  can reach would miss; the margin at the ECO stays the first defence.
- Detailed routing and the ECO peak at 42 to 49 GB on a 48 GB machine with 16 GB of swap,
  whatever the thread count or allocator (CL-1); in run r34 45.7 and 48.8 GB, in run r38's
  mend 45.2 GB. The aim of about
  40 GB is not reached. Nothing large may run beside them.
- Of the nearest-leaf review's findings, CK-1, CK-8, CK-9 and CK-11 are fixed at the clock tree
  (commit 93c280a, in every run since r30). CK-2 (the distance threshold as a step) stays open,
  and CK-3's rule changes no leaf on r22's placement, so the join that gives 53.5 ps of register
  clock slew at TT against 60 ps in run r34 (52.3 ps in run r38) stays.
- Requirement 5's slack part is missed (run r38: 570 of the 1,000 worst endpoints more than
  15 ps apart, at most 81.6 ps; FP-18, records r23 to r26); its per-layer part is met on r38. The estimate gives
  each pin its own M2 branch to its gcell, so many-load nets come out too fast in resistance, and
  the error is per net, which no per-layer figure reaches. The flow's fit from layer totals leaves
  661 of run r22's 1,000 worst endpoints more than 15 ps off, 608 of run r31's and 605 of run
  r34's (at most 100.4 ps). The best attempt, a fit over the worst
  paths of run r21, leaves 288 on run r22b (at most 64.7 ps, every layer within 2.4%), but it
  compensates with resistances at a quarter or four times their totals figures and distorted the
  clock tree's estimate (runs r28, r29), so the flow does not read it. A lower fanout limit and a
  clock tree routed from M2 are the next steps; both need a new run. `make signoff` exits with an
  error for this alone.
- The timing ECO routes the whole design again (its route about 60 to 90 minutes, 48 GB): routing
  only the touched nets among the kept wires failed in this OpenROAD (2.7 million violations in the
  first pass). Its global routes may end congested; the detailed route after them ended with no
  violations in runs r18, r19, r21, r22, r30, r31 and r34.
- Repeatability at 8 threads: synthesis, floorplan and placement came out byte for byte alike in
  clean clones on different machines (runs r27, r30, r33, r34), once with one register mirrored
  (r32). The clock-tree database differed in its bytes between r33 and r34 with equal figures, and
  global route then differed (r33 +20.9 ps of setup, r34 +5.1 ps as r30); r34's detailed route
  gave exactly the figures of the same two passes on r30's global routes. So the stages after the
  clock tree can land a few picoseconds apart between runs (CL-12).
- IR drop passes with little room: VDD 2.44% at a capture register file on the east edge, VSS 2.33%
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
make test          # what CI runs: sign-off bench with coverage and mutants, reference tests, unit benches, solve and refit time at each TAPS, flow through placement and its checks
make model-vectors # regenerate the bench's expected results (after an RTL timing change)
make gds           # synthesis through detailed route, the timing ECO, the post-route patch, the routing mend, final database and GDS into build/flow
make views         # hand-off views into build/views, then check-lef on the abstract
make signoff       # everything above, the whole sign-off run and the project's own checks
make rc-fit        # fit the parasitic estimate to the last run's extraction (commit the result)
make rc-split      # report: slack differences split into clock, wire and via parts by fanout
make rc-by-fanout  # report: wire capacitance by loads per net, extraction against estimate
make port-timing RUN=rNN  # regenerate the integration notes' port-timing table from the views
```

`doc/flow.rst` describes the flow library for the next block. Each stage appends its wall time and
peak memory to `build/flow/logs/resources.txt`.

`build/` may be a link to a cache folder; `make signoff` rebuilds every result from the committed files. Run r38 itself took its timing-ECO and patch databases from earlier commits, as Targets and results says.

`make test` from a clean clone with an empty HOME (`.ci/run`) passed at commit 2604572 in 34:28 on an otherwise idle machine, at 3e794af in 25:15, with an ECO trial on the routed database beside it for its first ten minutes, at ddedc10 in 29:25,
beside the views and sign-off run of r36, and at 92ff2c1 in 28:52 beside those of r35 (so neither on an idle machine), and at release 1.0 (4ad0cd6)
in 27:01 on an otherwise idle machine, as it did at commit 5707095 in 28:38 and at 358f5b2 in 32:54,
with its parts side by side (`make test -j 9`, flow on 8 threads, sign-off bench on 4 jobs). The
later commits change only records and documents. CI aims at 20 minutes;
placement sets the time (parts measured at 358f5b2):

| Part of `make test` | Alone, in a row (4b41506) | Side by side (358f5b2; benches, model tests and checks from the same set-up at 4b41506) |
|---|---|---|
| Sign-off bench, coverage and mutants | 5:44 (8 jobs) | off the critical path (4 jobs) |
| Unit benches, six | 7:45 | done within 3 minutes |
| Reference model tests | 0:04 | 0:06 |
| Synthesis, floorplan | 1:51 | 3:39 |
| Placement | 19:44 | 22:45 |
| Placed design checks, early sign-off, floorplan check and its fault | about 5 minutes | about 3 minutes |
| Whole | 40:21 (sum of the parts) | 32:54 |

Placement runs on about one and a half cores for most of its time, so running the rest beside it
does not bring CI to 20 minutes; the times side by side also include the slowdown of sharing the
machine.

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
