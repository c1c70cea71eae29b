Run r38: the routing mend on run r37's patch database
=====================================================

Run r38 is the signed-off layout of a69a57c. It takes run r35's databases up to and including the
timing ECO's (ECO at a69a57c, as in runs r36 and r37) and run r37's patch database (patch stage at
db87b15), and, in r35's clone pulled to 6f941c9, ``make signoff SIGNOFF_FLAGS=--record`` (8
threads) ran the routing mend, the final stage, the GDS, the extraction, the views, the whole
sign-off run and the project's own checks. The excerpts in ``runs/r38/`` are copied from the
run's logs and reports.

Databases taken over
--------------------

Between db87b15 and 6f941c9 the inputs of the timing ECO changed (8604e78: the ECO takes the
procedures of ``flow/lib/reroute.tcl``) and so did those of the patch stage (60c0063: a cell that
``legalise_changes`` turns back is also put back on its recorded site). The build's stamps of
those two stages were set by hand to 6f941c9's hashes, with their dates kept, so that make took
r35's ECO database and r37's patch database instead of running the two stages again (about
3.5 hours). r37's patch stage turned no cell back (its log: "0 locked cells turned back"), so
60c0063 changes nothing on its path; the ECO at 8604e78 gives another layout, and has run only as
a probe that stops before its detailed route. A rebuild from a clean checkout of 6f941c9 therefore
runs that ECO and would not give this layout; it has not been made.

Routing mend
------------

The mend stage (commit b14524c, ``runs/r38/mend.txt``) cleared the wires of ``_016194_`` and
``net10876``, the two nets of the M3 corner spacing that sign-off found in run r37, and routed
again with every other net's wires kept. The router's first pass worked every region; the
violations after its five passes were 350, 362, 346, 8 and 0. The wire grew by 17 um (881,444 um)
and 85 vias (1,351,248). The check around the two nets' global routes found no violation; run
alone on r37's patch database it finds the corner spacing and stops the stage
(``runs/r38/mend_check_before.txt``). 49:08 at a peak of 45.2 GB on 8 threads. Timing on the
stage's extraction: setup +23.8 ps, hold -9.9 ps before the final stage's swaps.

Final stage
-----------

The first final stage, at b14524c, ended at -0.5 ps of hold at SS in the flow's timing
(``runs/r38/final.txt``): the RVT swap of the launching flop of the scan input of
``u_accumulator.g_slice[3].u_slice.g_held[0].held[51]`` would have taken that endpoint from -0.5
to +10.7 ps, and was undone because another endpoint, then the design's worst at -1.7 ps, read a
hair worse after it. make was stopped once it had started the sign-off run on that database (the
partial log was overwritten by the second make), and commit 6f941c9 runs the data path swaps in up to three rounds (CL-18). The
second final stage, on the same mend database: setup +23.8 ps, hold +1.5 ps, 6 endpoints under
the 5 ps aim (9 after the first round, 6 after the second and third), no pin over 320 ps; 5:16
at 6.0 GB. ``mend.odb`` has an md5 sum starting ``d4030c28``, ``final.odb`` ``af0f43b8``.

Sign-off
--------

The whole sign-off run (78 minutes) ended in **SIGNOFF PASS**: 27 checks passed, not applicable
lock, frozen, antenna, rebuilt, levels, faults and record (``runs/r38/signoff.txt``). Before it,
sign-off's routing check alone on the first final database passed 6 of 6 items in 15 minutes; the
second final stage moves no wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r38
   * - Setup, ``func`` at 1.0 GHz
     - +23.8 ps at SS, +174.4 at TT, +232.1 at FF; ``shift`` at 100 MHz +5.37 ns at SS
   * - Hold, both modes
     - +1.5 ps at FF, +7.7 at SS, +9.2 at TT
   * - Slew and capacitance
     - none over; worst 296.6 ps at FF, 287.6 at SS; 15.16 fF against 23.04
   * - Clock slew at TT
     - 52.3 ps against 60
   * - Port skew
     - ``clk`` 38.2 ps at SS, 37.7 at TT, 37.1 at FF; ``obs_clk`` at most 14.3 ps; ``pclk`` 4.5 ps
   * - Mean clock arrival at the registers (SS / TT / FF)
     - ``clk`` 381.9 / 296.5 / 248.0 ps; ``obs_clk`` 110.1 / 82.3 / 66.4; ``pclk`` 73.4 / 54.9 / 44.3
   * - IR drop
     - VDD 2.447%, VSS 2.334%
   * - Power on the workload
     - 160.0 mW: macros 115.5, clock network 19.1, registers 18.6, combinational 6.8, leakage 2.5
   * - Cells, wire
     - 123,367 cells placed (17,201.7 um2), 881,444 um of wire, 1,351,248 vias
   * - Bench
     - capture pair 8,928 cycles, solve and refit 17,928, latency 7, 99.6% lines, 98.7% branches,
       mutants 90% and 85%

The record check wrote r38's figures into ``runs/signoff.csv`` (hold 1.541 ps, setup 23.763 ps,
power 160.004 mW, wire 881,444 um), which replace run r36's.

Requirement 5 and the own checks
--------------------------------

``make check-rc`` (``runs/r38/check_rc.txt``): ``estimate:pins`` passes, every layer is within
3.4% of the extraction (M2 +2.7%, M3 -0.2%, M4 -0.8%, M5 -1.0%, M6 +3.4%, M7 -2.2%) and the
layers add up to the whole estimate. The slack part fails: 570 of the 1,000 worst endpoints differ
by more than 15 ps, at most 81.6 ps, 6.3 ps on average (FP-18). ``make signoff`` exits with an
error for this alone. Requirement 6's margins pass (140 / 70 / 75 ps against 107.5 / 18.8 /
38.8, r35's stages). The own checks pass: utilization 52.45% at the start and 57.51% final, SLVT
1.62% of cells, clock slew read at four mode and corner pairs, both reset simulations, all 30
scan chains shifted in the routed netlist with 647 shift clocks.

The integration notes' generated tables (port timing by ``make port-timing RUN=r38``, scan chains
by ``scripts/scan_chain_table.py``) and the layout picture (``make picture``, which drew the same
bytes as run r36's) were made from this run's build.
