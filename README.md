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

The picture is the frozen RTL after global routing (run r13 in `runs/runs.csv`): the accumulator
columns along the south edge, the spectra, solution, FFT and twiddle memories in the north row, the
capture register files as two facing pairs on the east side above the PLL keep-out (hatched,
south-east), the filter and APB logic to the west. Grey cells are buffers and hold delay cells
added by the flow.

## Targets and results

The design is **not signed off**. No whole `signoff run` has been made yet, so every sign-off
check after layout is open.
Figures on SRAM timing rest on the macros' typical-only views and are estimates.

| Target (specification's requirements) | Limit | Result | Run, commit |
|---|---|---|---|
| Capture pair, transformed and accumulated | 10,000 cycles | 8,928 cycles | bench `test=workload`, 25f805f |
| Solve and refit of 64 bins | 20,000 cycles | 17,992 cycles (includes the wait for the block boundary) | bench `test=workload`, 25f805f |
| Transmit-to-DAC latency, fixed | 8 cycles | 7 at every word | bench, every run, 25f805f |
| Bench runs (ten, under 40 s together) | all pass | all pass | `signoff --only bench`, 25f805f |
| Line and branch coverage of all bench runs | 90% each | 99.7% lines, 98.7% branches, no exclusion | `signoff --only coverage`, 25f805f |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff --only mutants`, 25f805f |
| Core clock 1.0 GHz, setup at SS with 5% OCV and 30 ps uncertainty | WNS >= 0 | placed +2.2 ps, after the tree +4.6 ps, global route -53.8 ps in the flow's reading (worst functional path -36.2 ps) | r13, 25f805f |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | after the tree +0.5 ps, global route -10.2 ps (SS, flow estimate) | r13 |
| Setup and hold with extracted parasitics, both modes, every corner | | not run | |
| Instances | about 50,000 | 110,886 cells synthesized (14,236 um2), 129,035 after global route | r13 |
| Starting utilization, cells and macros over the core less the keep-out | 52% | 52.40%, core 305.21 x 203.58 um (1.5:1); 57.36% after global route | r13, `make check-utilization` |
| SLVT share | 25% of cells | 1.39% of cells after global route | r13, `make check-vt` |
| Keep-out 1/5 x 1/3, south-east, no rows and no M1-M7 | | no rows, instances or M1-M7 shapes | `make check-floorplan` in CI |
| Scan chains, one domain each, at most 600 flops | | 16,467 flops in 30 chains, longest 581 | r13 |
| Hold delay cells in front of the macros (DR-8) | counted per group | 1,559, 1,185 of them at the accumulator macros | r13 |
| IR drop 2.5% per rail, RC fit (requirement 5), stage margins (requirement 6), DRC, LVS | | not measured yet | |

The bench, coverage and mutant figures come from
`signoff run signoff/precorrector.toml --only lock,design,bench,coverage,mutants` on the frozen RTL;
the flow figures from the runs named, recorded in `runs/`.

## What is closed and what is open

Closed:

- The specification (`doc/plan.rst`), the interface document, the integration notes with the
  hand-off views, the verification notes and the design review table, with the reviews of the
  changed plan and the findings of the first full pass.
- All six units at full size in RTL, each with a bit-exact Python model and a unit testbench, and
  the top-level testbench of ten runs, which passes with coverage and mutants in CI.
- RTL freeze at commit 25f805f (named in `doc/plan.rst`). Later RTL changes need a reason from a
  report, a review finding or a failing test.
- The flow library through global route, run on the frozen RTL. The stages after it (detailed
  route, fill, final database, GDS, the hand-off views of `make views`) and `make signoff`, which
  runs the sign-off command whole with the project's own checks and passes only on SIGNOFF PASS,
  are written but no run has completed them yet.
- The project's own checks, each seen to fail once on a damaged input (`make own-checks-fault`):
  utilization, SLVT share, clock slew and insertion delay, the four-state reset simulation and the
  scan shift simulation.
- A clean clone repeats the flow exactly up to the clock tree at a fixed thread count (runs r11 and
  r12).

Open:

- Detailed routing of r13 stopped on a capture register file pin that a core power strap had
  walled in (DRT-0255, FP-6). Keeping core straps 5 um clear of every macro (run r14) left VDD
  rails in the channels without a strap and was taken back; the halo is needed on the pin edges
  only.
- So no GDS and no whole `signoff run` exist yet: extracted timing in both modes, IR drop (DR-9),
  DRC, LVS, power, the equivalence and gate-level checks, the hand-off views and the own checks on
  the final layout are open, and `signoff/pending` has no rows yet.
- Timing: the functional paths that miss at global route are the correlator's bank-select fan-out
  and the solver's operand read (r13). The register tree of `clk` is nine buffers deep with about
  240 ps of spread, which costs about 9,300 hold delay cells (FP-3).
- Requirements 5 and 6: the RC fit and its comparison need an extracted layout, which no run has
  yet. The stage margins are written (140 ps at placement, 70 ps after the tree, from the losses
  measured from r13's placement to its clock tree and global route over the 1,000 worst endpoints),
  but the flow does not yet repair to them, and the loss from global route to extraction is not
  measured.
- The clock trees keep the SRAMs on the tree builder's macro branch, since hanging them on the
  register tree needed seven times the hold buffers (run r10).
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

`make test` from a clean clone with an empty HOME (`.ci/run`) passed in 40 minutes at commit
326021e, on a machine shared with a flow run.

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
