Run r30: make signoff from a clean checkout
===========================================

Commit edf39c0 was cloned into an empty folder, ``build/`` was linked to an empty folder, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started; every stage from the technology set-up
on ran in this clone, the timing ECO and the final stage included. During global route the clone
was pulled to commit 4f21e84, which changes only the views (the ``shift`` models hold the scan
enable at the scan flops, CL-6) and adds ``check-models`` to ``make views``. No input of any stage
up to the final database differs between the two commits, so the run is what ``make signoff``
gives at 4f21e84 from an empty build folder. Nothing else ran on the machine beside it apart from
short view and check sessions.

Stages
------

From ``build/flow/logs/resources.txt`` and each stage's summary report. Times are on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Instances
   * - Synthesis
     - 1:38
     - 1.7 GB
     -
     -
     - 110,868 cells
   * - Floorplan
     - 0:17
     - 1.1 GB
     -
     -
     -
   * - Placement
     - 19:58
     - 2.0 GB
     - +131.0
     - (ideal)
     - 117,677
   * - Clock tree
     - 7:03
     - 2.6 GB
     - +14.3
     - +6.3
     - 126,689
   * - Global route
     - 41:32
     - 4.6 GB
     - +5.1
     - -5.9
     - 128,432
   * - Detailed route
     - 90:49
     - 46.0 GB
     - -13.1 (extracted)
     - -12.7 (extracted)
     - 128,432
   * - Timing ECO
     - 110:32
     - 48.9 GB
     - +41.3 on its first routes; +3.0 extracted after its route
     - +4.1 on its first routes; -2.8 extracted after its route
     - 129,542
   * - Final stage
     - 4:21
     - 6.0 GB
     - +3.0
     - +2.3 (FF)
     - 129,542 and 815,868 fillers and decaps

Synthesis, floorplan and placement came out byte for byte as in run r27, a clean clone of
36ea51d on the same thread count (the netlist, ``floorplan.odb`` and ``place.odb`` have equal
checksums). The clock tree differs from r27's (setup +14.3 against +15.2 ps) because its wire
estimate is now set from M5's layer totals by value (b95b58e, aa82387). Global route repaired
setup to +5.1 ps, where r27's reached +22.7 ps; its hold repair ended at its iteration bound at
+2.7 ps on one filter register, as r27's did at +3.6 ps.

The detailed route ended with no violations after eight passes (47,796, 10,818, 9,045, 509, 30, 5,
5, 0) with 888,545 um of wire and 1,339,312 vias, in 91 minutes at a peak of 46.0 GB. Extracted,
it read setup -13.1 ps and hold -12.7 ps.

Timing ECO
----------

The ECO delayed three port registers' clocks (none is now more than 30 ps early), repaired 31 slew
misses with 54 buffers on the first routes, then on the extraction 18 slew misses, 16 setup
endpoints (to +41.3 ps) and 1,062 hold endpoints with 203 hold buffers (to +4.1 ps). Its route of
every net along new global routes ended with no violations (889,609 um, 1,338,432 vias) after
111 minutes at a peak of 48.9 GB, the highest of any run, with swap in use. Extracted after that
route, setup read +3.0 ps and hold -2.8 ps, so the route took back 38 ps of setup and 7 ps of
hold. The worst setup path runs from ``u_solver.read_a[3]`` through a chain of four fanout
buffers to ``u_solver.u_cmac.in_a_re[17]``, launched 68.5 ps after it is captured (417.2 against
348.7 ps of clock network delay at SS).

Final stage
-----------

The final stage swapped nine clock buffers on the capture side of the worst hold endpoints to SLVT
(``final_hold_swap_1.rpt``), which took hold at FF from -2.8 to +0.1 ps, and then ten scan flops
on the hold paths, all ahead of scan inputs, from LVT to RVT (``final_hold_path_swap.rpt``), which
took it to +2.3 ps. Setup stayed at +3.0 ps throughout. Two endpoints stay under the 5 ps target after every
swap the stage tried on them, so the aim of +5 ps of hold with at least +10 ps of setup is not
reached in this run, and setup, at +3.0 ps, misses its floor too.

Its slew repair swapped ``place10452`` (BUFx5) to SLVT and then had no faster twin left: 19 pins
stay over 320 ps at every corner, the worst at ``_140168_/B1`` (sign-off: 342.2 ps at SS, 343.2
ps at TT, 358.8 ps at FF). The net is the fanout of
``u_accumulator.g_slice[5].u_slice.select[1]``: ``place10452`` drives 19 loads over a box of 44 by
54 um, two of them buffers 45 um away that drive 27 and 20 loads more. The ECO judged the net on
its global routes before the final route, as in run r19 (FP-21); after that route the net is too
long for its driver, and no swap that keeps the wires in place can mend it.

The final stage's fillers and decaps number 815,868; 910 hold delay cells stand in front of the
macros (DR-8), 589 of them at the accumulator memories.

Sign-off
--------

The same ``make signoff`` then wrote the views (six timing-model sessions, 1:36 to 3:01 each, at
most 3.7 GB) and ran the whole sign-off run in both modes at every corner at ``-j 8``. The verdict
is SIGNOFF FAIL, for ``electrical`` alone:

- slew: 19 pins over 320 ps in each mode at SS, TT and FF, all on ``place10452``'s net (worst
  ``_140168_/B1`` at 342.2 ps at SS, 343.2 ps at TT and 358.8 ps at FF; CL-9).

Every other check passes (26 in all): ``size``, ``structure``, ``bench``, ``design``,
``coverage``, ``equiv``, ``placement``, ``grid``, ``lvs``, ``crossings``, ``gatesim``,
``mutants``, ``drc``, ``power`` (159.9 mW), ``rtl``, ``parasitics``, ``slack`` (setup +3.0 ps at SS
and hold +2.3 ps at FF in both modes), ``corners``, ``macros``, ``constrained``, ``exceptions``,
``clocks``, ``sdc``, ``ir``, ``routing`` and ``goals``. Antenna is not judged, since the kit has no
antenna rules, and the lock check does not apply in a clone. The sign-off run took 63 minutes.
``runs/signoff.csv`` keeps run r22's figures, since r30 is not signed off; r30's recorded figures
stay in its build folder.

.. code-block:: text

   SIGNOFF FAIL precorrector (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

After ``make views`` had run in the old make, ``make check-models`` (new at 4f21e84) passed on all
six models and ``make check-models-fault`` failed as it should.

Project checks
--------------

Run by ``make own-checks check-rc`` and ``make check-margins`` in the same build folder beside the
sign-off run, as ``make signoff`` runs them after it:

- utilization 52.40% at the start and 57.35% final; SLVT 2,130 of 122,461 cells (1.74%); clock
  network pins read in both modes at SS and FF (register clock pins at most 59.1 ps at SS; ``clk``
  sinks from 315.3 to 418.6 ps of insertion at SS); the four-state reset simulation on the
  synthesized and routed netlists; the scan shift simulation of all 30 chains of the routed
  netlist (646 shift clocks). All pass.
- Requirement 5 (``make check-rc``): every layer's wire capacitance within 4.8% of the extraction
  (M2 0.6%, M3 0.2%, M4 -0.6%, M5 -2.1%, M6 0.5%, M7 -4.8%), but 594 of the 1,000 worst
  endpoints differ by more than 15 ps; estimate minus extraction is 2.5 ps on average and 76.1 ps
  at most, at ``u_solver.u_cmac.in_b_im[4]``. It fails (FP-18).
- Requirement 6 (``make check-margins``): the 95th-percentile loss over the 1,000 worst endpoints
  is 93.8 ps from placement to the clock tree (margin 140), 53.9 ps from the clock tree to global
  route (70) and 39.2 ps from global route to the extracted detailed routes (75). All pass.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 2072 s
           fail slew/func/SS: 19 pins over; worst _140168_/B1 0.3422 ns (at most 0.32), place10451/A 0.342 ns (at most 0.32)
           fail slew/func/FF: 19 pins over; worst _140168_/B1 0.3588 ns (at most 0.32), place10451/A 0.3586 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 2076 s
   FAIL slack:difference: 594 of 1000 differ by more than 15 ps
   PASS groute:margin: 75.0 ps written, 95th-percentile loss to route 39.2 ps over the 1000 worst endpoints

What it decided
---------------

A clean checkout builds every stage and runs the whole sign-off without a hand step, and
synthesis, floorplan and placement repeat byte for byte between clean clones on 8 threads. The
design it gives is not signed off: the ECO's route of every net leaves one net over the slew limit
and takes back the setup and hold that the ECO repaired on its first routes (CL-9, CL-10), where
run r22 had kept room. The next change belongs in the ECO (a tighter slew target on its own global
routes and a setup margin that covers its route), judged at the ECO on this run's routed database
before a new clean run.
