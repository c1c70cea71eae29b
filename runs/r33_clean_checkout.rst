Run r33: make signoff from a clean checkout, stopped in the ECO's route
========================================================================

This run did not finish: its machine was shut down while the second ECO, at commit 071d125, was
routing, and its build folder went with the machine. What follows is what it showed up to there.
Run r34 repeats it from a clean checkout at 071d125.

Commit cf5b6a0 was cloned into an empty folder on a newly set-up machine, ``build/`` was linked to
an empty folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started. The technology
set-up, synthesis, floorplan, placement, clock tree, global route and the detailed route (stopped
after the router's second pass) ran in this clone at cf5b6a0.

The ECO's hold repair then stopped at +0.7 ps on the scan input of
``u_accumulator.g_slice[0].u_slice.g_held[0].held[33]``, the endpoint where run r31's had stopped
at +4.1 ps (CL-11). The ECO's route takes back about 8 ps of hold (CL-10), so this endpoint would
have gone to about -7 ps, more than the final stage's swaps had ever recovered (5.1 and 5.7 ps in
runs r30 and r31). The ECO was stopped by hand at the start of its route, twelve minutes in;
commit 071d125 puts a hold delay cell of its own in front of each scan input that the repair leaves
under its margin (CL-11), the clone was pulled to it and ``make signoff`` started again. The stage
stamps hash each stage's inputs, and commit 071d125 changes only the ECO's two scripts, so make ran
the ECO and everything after it at 071d125 and took the earlier stages as they were; its first
line is ``stamp: eco inputs changed``. Every stage thus ran in this clone from an empty build folder
with the inputs of commit 071d125, which is what ``make signoff`` gives at that commit from a clean
checkout. Nothing else ran on the machine beside the detailed route and the ECO apart from a
four-minute trial of the delay cells on the routed database, taken while the first ECO was still
in its repair.

The machine has 47 GB of memory; a 16 GB swap file was added before the run, as the earlier runs'
machines had.

An earlier clean run at cf5b6a0 (r32) was stopped in its ECO's route when its machine was shut
down. Its figures up to there are given beside r33's, since they show what does and does not
repeat.

Stages
------

From ``build/flow/logs/resources.txt`` and each stage's summary report, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Instances
     - Run r32 (cf5b6a0, stopped in the ECO)
   * - Synthesis
     - 2:00
     - 1.7 GB
     -
     -
     - 110,868 cells
     - 110,868 cells
   * - Floorplan
     - 0:24
     - 1.1 GB
     -
     -
     -
     - 0:17, 1.1 GB
   * - Placement
     - 20:43
     - 2.0 GB
     - +131.0
     - -19.9 (ideal clocks)
     - 117,677
     - +131.0 / -19.9; one register mirrored otherwise (CL-12)
   * - Clock tree
     - 6:48
     - 2.6 GB
     - +14.3
     - +6.3
     - 126,689
     - +14.3 / +6.3, 126,692
   * - Global route
     - 39:52
     - 4.6 GB
     - +20.9
     - -1.4
     - 128,283
     - +13.7 / -1.4, 128,533
   * - Detailed route (two passes)
     - 50:21
     - 46.4 GB
     - +9.0 (extracted)
     - -8.9 (extracted)
     - 128,283
     - 64:35, 45.2 GB; +0.5 / -7.8 extracted
   * - Timing ECO (cf5b6a0, stopped by hand)
     - stopped at 12 min
     - not recorded
     - -6.2 extracted, +51.3 after repair on its first routes
     - +0.7 after repair (1,057 endpoints, 585 buffers)
     -
     - +50.2 / +5.3 on its first routes; stopped in its route
   * - Timing ECO (071d125)
     - stopped in its route by the shutdown
     - not recorded
     - not recorded
     - 11 delay cells at scan inputs; the worst, ``held[33]``, from +0.7 to +16.1 ps
     - 1,251 instances touched
     -
   * - Final stage
     - not run
     -
     -
     -
     -
     -

The build folders of runs r30 and r32 went with their machine, so this run's databases could not
be compared with theirs byte for byte; their checksums are kept here for the next run (netlist
``b299c3b3``, ``floorplan.odb`` ``1de0ef61``, ``place.odb`` ``aad650b6``, ``cts.odb``
``ae220236``, the first eight digits of each md5). Synthesis, placement and the clock tree give the
same cell and instance counts and the same timing as run r30, and the clock tree r30's instance
count (126,689, where r32's, with one register mirrored, had 126,692). Global route differs from
both: its setup repair
reached +20.9 ps (r30 +5.1, r32 +13.7), and its hold repair stopped at -1.4 ps on the scan input of
``u_capture.bank1_low[27]``, driven straight from ``u_capture.u_stream.second_signed[6]`` with its
clock 58 ps later, another case of CL-11. The detailed route's two passes counted 47,418 and then
10,693 violations and left 886,965 um of wire and 1,331,121 vias.

The first ECO's slew repair mended 29 misses with 45 buffers in 24 nets on the global routes and
104 misses with 127 buffers in 101 nets on the extraction, and its setup repair took the worst
slack from -6.2 to +51.3 ps over 37 endpoints. The delay cell of commit 071d125 was tried on this
run's routed database first: an ``HB1xp67`` in front of a scan input added about 12.6 ps of hold at
FF and cost about 20 ps of setup on that path, which is why the ECO places it only where the
path's setup slack stays above its floor (``eco_scan_hold_setup_floor``, 150 ps).
