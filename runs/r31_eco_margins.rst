Run r31: the ECO's slew and setup margins, from run r30's routed database
==========================================================================

Run r30 (``make signoff`` from a clean checkout) ended in SIGNOFF FAIL on one net's slew after the
timing ECO's route of every net (CL-9), with setup and hold taken back by that route (CL-10). Commit
c96e18e changes only the ECO's settings (``flow/precorrector/eco.tcl``):

- the slew margin of the ECO's repair on the first routes' extraction from 10% to 25% of the
  320 ps limit. In r30 the net of ``place10452`` read 273 ps at SS at its loads on the first routes
  and 361 ps after the ECO's route, 32% more, where a margin of 10% (288 ps) had left it alone. A
  margin of 25% (240 ps) covers a change of 33%;
- the setup margin from 40 to 50 ps. In r30 the ECO repaired setup to +41.3 ps and its route took
  38 ps back.

Run r31 is r30's clone folder and build folder, copied whole (``cp -a``), pulled to c96e18e, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started there. The stage stamps hash each stage's
input files and settings, so make ran the technology set-up, synthesis, floorplan, placement, clock
tree, global route and detailed route of r30 again only in name: their inputs are equal at
4f21e84 and c96e18e, and the log's first line is ``stamp: eco inputs changed``. The ECO, the final
stage, GDS, extraction, views, the whole sign-off run and the project's own checks ran at c96e18e.
So r31 is what ``make signoff`` gives at c96e18e if the detailed route of a clean clone comes out
as r30's did. Synthesis, floorplan and placement repeat byte for byte between clean clones (runs
r27 and r30), and the clock tree and global route between r30 and another clone at c96e18e (see
below); the detailed route was not repeated, so r31 is not a clean-checkout run. Nothing else ran
beside the ECO.

Stages that ran
---------------

From ``build/flow/logs/resources.txt`` and each stage's summary report, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Instances
   * - Detailed route (r30's, not run again)
     - 90:49 in r30
     - 46.0 GB in r30
     - -13.1 (extracted)
     - -12.7 (extracted)
     - 128,432
   * - Timing ECO
     - 118:17
     - 48.8 GB
     - +51.5 on its first routes; +17.0 extracted after its route
     - +4.1 on its first routes; -3.9 extracted after its route
     - 129,653
   * - Final stage
     - 4:43
     - 6.0 GB
     - +17.0
     - +1.8 (FF)
     - 129,653 and 815,105 fillers and decaps
   * - GDS, extraction, six timing models
     - 0:19, 2:04, 1:46 to 2:17 each
     - at most 4.0 GB
     -
     -
     -

Timing ECO
----------

The ECO delayed the clocks of three port registers, as in r30. On its own global routes it repaired
31 slew misses with 54 buffers (as in r30). On the first routes' extraction, with the new margin, it
found 109 nets over 240 ps (18 over 288 ps in r30) and inserted 133 buffers on 103 of them; it
repaired setup on 16 endpoints to +51.5 ps (76 resized cells, 3 buffers) and hold on 1,062
endpoints with 203 hold buffers to +4.1 ps, short of its 12 ps margin, where hold repair stopped
as in r30. 1,304 instances were added, resized or moved.

Its route of every net along new global routes ended with no violations after 8 passes (47,930,
10,558, 9,020, 503, 24, 4, 4, 0), 890,122 um of wire and 1,341,409 vias, in 91 minutes of its 118
at a peak of 48.8 GB, swap in use. Extracted after that route, setup read +17.0 ps and hold
-3.9 ps: the route took back 34.5 ps of setup and 8.0 ps of hold, close to r30's 38 and 7 ps. The
worst setup path is again ``u_solver.read_a[3]`` to ``u_solver.u_cmac.in_a_re[17]``, launched
68.0 ps after it is captured (417.8 against 349.8 ps of clock network delay at SS).

Final stage
-----------

No pin was over 310 ps of slew at SS or FF after the ECO, so the slew swaps had nothing to do
(``final_vt_swap.rpt``). The hold swaps took hold at FF from -3.9 to -1.0 ps with eight capture
clock buffers to SLVT (``final_hold_swap_1.rpt``; two more were undone because they lowered the
design's worst hold), and then to +1.8 ps with twelve scan flops on hold paths from LVT to RVT
(``final_hold_path_swap.rpt``). Eight endpoints then held by less than 5 ps after the clock swaps
and one after the path swaps: ``u_accumulator.g_slice[6].u_slice.g_held[0].held[22]`` at its scan
input, +1.8 ps, whose launching flop's swap would have lowered the design's worst hold and was
undone. Setup stayed at +17.0 ps throughout. So the setup aim of +10 ps is met and the hold aim of
+5 ps at FF is not.

910 hold delay cells stand in front of the macros (589 at the accumulator memories).

Sign-off
--------

The whole sign-off run, both modes, every corner, ``-j 8``, 60 minutes:

.. code-block:: text

   SIGNOFF PASS precorrector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- ``slack``: setup +17.0 ps at SS in ``func`` (+5.35 ns in ``shift``), hold +1.8 ps at FF
  (+11.1 at TT, +13.6 at SS), equal in both modes.
- ``electrical``: no pin over 320 ps; worst ``_128740_/A3`` at 296.7 ps at SS, 286.3 at TT and
  287.6 at FF; capacitance at most 15.95 fF against 23.04.
- ``clocks``: register clock slew 53.2 ps at TT (limit 60, ``u_capture.u_stream.second_sample[9]``),
  port skew 22.6 ps for ``clk`` (limit 50), clock skew 103.6 ps, insertion 376.1 ps at SS.
- ``power`` 159.9 mW on the bench's workload (19.1 mW in the clock network), ``ir`` 2.44%
  (17.1 mV), ``drc`` 0 violations, ``routing`` 0 router violations, ``lvs``, ``equiv``,
  ``gatesim``, ``macros``, ``sdc``, ``constrained``, ``exceptions``, ``corners``, ``parasitics``,
  ``placement`` (die 64,350.9 um2 against the 63,700 to 65,000 goal), ``goals`` and the bench,
  coverage and mutant checks pass. Antenna is not judged, since the kit has no antenna rules, and
  the lock check does not apply in a clone.

``SIGNOFF_FLAGS=--record`` wrote the run's figures into ``runs/signoff.csv``.

Project checks
--------------

Run by the same ``make signoff`` after the sign-off run:

- utilization 52.40% at the start and 57.39% final; SLVT 2,147 of 122,572 cells (1.75%); clock
  network pins read in both modes at SS and FF (register clock pins at most 59.9 ps at SS; ``clk``
  sinks from 316.2 to 419.7 ps of insertion at SS); the four-state reset simulation of the
  synthesized and routed netlists; the scan shift simulation of all 30 chains of the routed netlist
  (646 shift clocks). All pass.
- Requirement 5 (``make check-rc``): every layer's capacitance within 4.7% of the extraction, but
  608 of the 1,000 worst endpoints differ by more than 15 ps, 1.9 ps on average and 72.0 ps at
  most (``u_solver.u_cmac.in_b_im[4]``). It fails, as listed in ``signoff/pending`` (FP-18), and
  ``make signoff`` exits with an error for it alone.
- Requirement 6 (``make check-margins``): 93.8 / 53.9 / 39.2 ps of 95th-percentile loss against
  margins of 140 / 70 / 75 ps. It passes; the figures are r30's, since the stages it measures
  are r30's.

.. code-block:: text

   SIGNOFF PASS precorrector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL slack:difference: 608 of 1000 differ by more than 15 ps
   PASS groute:margin: 75.0 ps written, 95th-percentile loss to route 39.2 ps over the 1000 worst endpoints

Trial: first routes after two router passes
-------------------------------------------

The detailed-route stage's wires serve only the ECO's extraction, since the ECO routes every net
again. A trial ran the detailed route on r30's global routes (``groute.odb``, equal to r31's)
with ``-droute_end_iter 1``, which stops after the router's second pass (47,796 and then 10,818
violations), extracted it and timed it against r30's clean first routes on the same extraction
rules, outside the flow, beside r31's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean first routes (r30, 8 passes)
     - After two passes (trial)
   * - Setup WNS / hold WNS, extracted (ps)
     - -13.1 / -12.7
     - -14.7 / -13.5
   * - Setup change at the 1,000 worst endpoints (ps)
     -
     - mean 2.1, 95th percentile 5.3, at most 21.5
   * - Hold change at the 1,000 worst hold endpoints (ps)
     -
     - mean 0.8, 95th percentile 2.7, at most 7.4
   * - Load pins over 240 / 288 / 320 ps at SS
     - 960 / 194 / 68
     - 959 / 208 / 79
   * - Slew change at the 4,584 pins over 200 ps
     -
     - mean 2.5%, 95th percentile 7.6%, at most 17.0%
   * - Router time, peak memory
     - 84 min, 46.0 GB (r30, alone)
     - 59 min, 44.2 GB (sharing the machine)

The two-pass routes differ from the clean ones far less than the ECO's own route does (34.5 ps of
setup and up to 32% of slew), so the stage now stops there (``first_route_end_iteration 1``,
after this run). In r30 the first two passes took 54 of the router's 84 minutes. Whether the ECO
then repairs as well was not run; the next full run shows it.

The clock tree and global route were also built again from r30's placement in another clone of
c96e18e (run r31rep, 8 threads, beside the trial): ``cts.odb`` came out byte for byte equal to
r30's, and ``groute.odb`` has the same instances, masters, places, orientations, connections and
route guides on every net as r30's (compared with a short odb script), with equal timing reports,
though the files differ in their bytes. The detailed route and the ECO were not repeated.

What it decided
---------------

The two ECO margins mend CL-9 and most of CL-10 on r30's routed database: no slew miss, setup
+17.0 ps, and SIGNOFF PASS in both modes at every corner. Hold at FF stays thin (+1.8 ps, aim
+5 ps): the ECO's route takes back about 8 ps of hold in every run so far, and the final stage's
swaps reach the last scan inputs only in part. The run is not a clean-checkout run; the next one is
``make signoff`` in a fresh clone at the commit that these settings are in.
