Run r37: the post-route patch with new global routes, on run r35's ECO database
===============================================================================

Run r37 lays out a69a57c once more for requirement 5's estimate. It takes run r35's databases up
to and including the timing ECO's (the same as run r36's) and, in r35's clone pulled to db87b15,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran the patch stage, the final stage, the GDS,
the extraction, the views, the whole sign-off run and the project's own checks. make ran nothing
before the patch stage. The excerpts in ``runs/r37/`` are copied from the run's logs.

Cause
-----

``make check-rc`` on run r36's final database at db87b15 (``runs/r37/check_rc_on_r36.txt``)
fails ``estimate:pins`` (1,001 warnings EST-0026) and ``capacitance:sum`` (the layers 5.51% under
the whole estimate), besides every layer and the slack part. Every pin that EST-0026 names whose
cell could be looked up (512 of them) sits on a cell that r35's timing ECO had turned on its site:
r35's ECO database holds 48,636 cells in another orientation than its routed database at the same
place. A probe of the ECO at 8604e78 on r35's routed database, stopped before its detailed route
(``runs/r37/eco_probe.txt``), counted the turned cells after each step: none after the slew and
setup repairs, 47,051 after the hold repair, whose own legalisation takes every cell (122,447).
The global router's incremental mode does not follow a turned cell, so the guides of their nets
miss the moved pins, and the patch stage of run r36 took those guides over (CL-16).

A new global route of r36's final placement (73 s), in place of the guides, gave every layer within
4.1% of the extraction, the layers equal to the whole, and 545 of the 1,000 worst endpoints more
than 15 ps apart (at most 90.1 ps).

Patch stage
-----------

From the stage's log and ``build/flow/logs/resources.txt``, on 8 threads: 95:25 at a peak of
48.7 GB. Every net got a new global route first; then, as in run r36, one port buffer
(``scan_in[0]``), three buffers at slow loads, 28 delay cells at port endpoints, 40 instances
added, resized or moved, no locked cell turned or moved, and no pin off its net's global route.
The detailed route of every net ended with no violation (violations after each pass: 48,989,
10,236, 8,193, 333, 35, 9, 8, 8, 0; 82 minutes). Timing on its extraction: setup +23.7 ps, hold -9.7 ps,
130,448 instances, no pin over 320 ps. The final stage's swaps left hold at +0.9 ps at SS in the
flow's timing (``final_hold.rpt``: a scan input of accumulator slice 3), short of the 5 ps aim.
``patch.odb`` has an md5 sum starting ``259a04c0``, ``final.odb`` ``e2a1e5bf``.

Sign-off
--------

The whole sign-off run (about 76 minutes) ended in **SIGNOFF FAIL**: 26 checks passed and
``routing`` failed on one violation of the kit's rules that the router's own count did not show
(``runs/r37/signoff.txt``)::

   fail rules/Corner_Spacing/M3: 1 ... _016194_ and net10876 at 70.695 180.153 um

Setup +23.7 ps at SS in ``func``, hold +0.9 ps, power 160.0 mW, IR drop 2.45%, clock slew 52.3 ps,
port skew 38.3 ps, 123,367 cells placed, about 881,400 um of wire. A trial of an ECO for it, on r37's final
database in a scratch folder, cleared the wires of the two nets and started the detailed router:
as in CL-2, its first pass worked through every region, and it held 42.4 GB at 30% of that pass
after 5 minutes (120 violations), when it was stopped so that CI could run beside it. No ECO for
the violation has been completed, so run r36 stays the signed-off layout of a69a57c. The record check wrote r37's
figures into the clone's ``runs/signoff.csv``, which was not taken over.

Requirement 5
-------------

``make check-rc`` on r37's final database (``runs/r37/check_rc.txt``): ``estimate:pins`` passes,
every layer is within 3.4% of the extraction (M2 +2.6%, M3 -0.2%, M4 -0.7%, M5 -0.9%, M6 +3.4%,
M7 -2.2%) and the layers add up to the whole estimate (157,205.3 fF, 0.6% over the extraction).
The slack part fails: 569 of the 1,000 worst endpoints differ by more than 15 ps, at most 81.6 ps,
6.3 ps on average. Requirement 6's margins pass (140 / 70 / 75 ps against 107.5 / 18.8 / 38.8,
the stages before the patch being r35's). The own checks passed: utilization 52.45% and 57.51%,
SLVT 1.62%, both reset simulations, the scan shift of 30 chains in 647 shift clocks.
