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

![Placed design](runs/layout.png)

The picture is the placed design of the full RTL at TAPS = 3 (run r07 in `runs/runs.csv`): the
accumulator columns along the south edge, the spectra, solution, FFT and twiddle memories in the
north row, the capture register files as two facing pairs on the east side above the PLL keep-out
(hatched, south-east), and the filter and APB logic to the west.

## Targets and results

The design is **not signed off**: this is the trial netlist through placement.
Figures on SRAM timing rest on the macros' typical-only views and are estimates.

| Target (specification's requirements) | Limit | Result | Run, commit |
|---|---|---|---|
| Capture pair, transformed and accumulated | 10,000 cycles | 8,928 cycles | bench `test=workload`, see below |
| Solve and refit of 64 bins | 20,000 cycles | 17,992 cycles (includes the wait for the block boundary) | bench `test=workload` |
| Transmit-to-DAC latency, fixed | 8 cycles | 7 at every word | bench `test=workload`, `test=filter` |
| Core clock, placed, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, ideal clocks | WNS >= -50 ps (trial) | +7.4 ps from a clean checkout (r08, commit 70fb53d); -20.1 ps in r07 | r08, r07 |
| Instances | about 50,000 | 109,646 cells synthesized (14,056 um2), 115,610 placed | r05, r07 |
| Starting utilization, cells and macros over the core less the keep-out | 52% | 52.08%, core 305.21 x 203.58 um (1.5:1) | r07, `make check-floorplan` |
| SLVT share | 25% of cells | 4 cells at placement | r07, `make check-floorplan` |
| Keep-out 1/5 x 1/3, south-east, no rows and no M1-M7 | | no rows, instances or M1-M7 shapes | r07, `make check-floorplan` |
| Scan chains, one domain each, at most 600 flops | | 16,030 flops in 30 chains, longest 566 | r07 |
| Bench runs (ten, under 40 s together) | all pass | all pass; fixed-point taps within 2 LSB of the floating-point reference | bench |
| Setup and hold at SS and FF with extracted parasitics, IR drop 2.5%, DRC, LVS | | not run (no clock tree or routing yet) | |

The bench figures come from `signoff run signoff/precorrector.toml --only lock,design,bench` at the
commit that carries this README; the flow figures from the runs named, recorded in `runs/`.

## What is closed and what is open

Closed in this trial:

- The specification (`doc/plan.rst`), the interface document (`doc/interface.rst`), the
  integration notes and the design review table (`doc/design_review.rst`), with the reviews of the
  changed plan.
- All six units at full size in RTL, each with a bit-exact Python model and a unit testbench that
  passes, and the top-level testbench of ten runs.
- The floating-point reference of the adaptation with its closed-loop image tests.
- The flow through placement at 1.0 GHz, the SDC by mode and interface, the floorplan and scan check
  and `signoff run --early` in CI.

Open:

- Seven closed-loop reference tests are strict expected failures: window-edge bias with a
  fractional loop delay, traffic that stops short of Nyquist, the observation clock offset
  (R5-1, R5-2, R3-2).
- Mutants do not run yet. Every bench run passes on the RTL, but the sign-off command's mutant check
  first simulates the RTL as Yosys reads it (read_slang, written back), and there the five
  adaptation runs fail. The difference was traced to `solver_loader`: its Yosys netlist passes the
  solver's unit testbench in Icarus and fails it in Verilator, while the RTL passes in both. The
  construct is not found yet. Coverage is not run.
- The mean-over-bins refit corrects narrowband traffic only partly (R4-2), and a periodic test tone
  can align a capture pair a tone period off (R6-1).
- The clock tree, routing, GDS, the whole sign-off run, the RC fit and stage margins, hold buffers
  per macro group and IR drop come with the first full run.
- The design is about twice the planned 50,000 instances; TAPS moves it by only 3% per tap (run r05),
  so TAPS stays at the planned 3 and the estimate in the specification is corrected.

## Running it

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD and the OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, Python 3 with numpy and pytest.

```
make test          # what CI runs: sign-off bench, reference tests, unit benches, flow through placement and its checks
make model-vectors # regenerate the bench's expected results (after an RTL timing change)
make place         # synthesis, floorplan and placement into build/flow
```

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the memory, clock-gate and synchronizer wrappers |
| `tb/` | the top-level testbench, behavioural models of the macros and the two kit cells |
| `model/` | bit-exact unit models, the model chain, the floating-point reference and the DAC model |
| `tests/` | unit benches, reference tests, generated bench vectors in `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | the flow library (`flow/lib/`) and this block's files (`flow/precorrector/`) |
| `scripts/` | technology set-up and the floorplan and scan check |
| `signoff/` | sign-off configuration, the locked limits and pending rows |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table, run records and the layout picture |
