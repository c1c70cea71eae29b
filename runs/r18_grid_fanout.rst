Run r18: grid straps, fanout limit and ECO margins, to sign-off
================================================================

Commit dec8bc3 was cloned into an empty folder, the technology set-up and synthesis copied from run
r17's build (their inputs are the same: frozen RTL, same flow files), and
``make signoff THREADS=8`` started. Against run r17e it changes four things, each for one of
r17e's sign-off misses:

- the core grid's M5 straps stand every 5 um per rail instead of every 10 um (VSS drop in the north
  channel, FP-9);
- the macro grid's halo is 0.5 um above and below each macro instead of 1 um, so the core's M5
  straps cross the rail of the first row over a macro (VDD drop at a clock buffer on the history
  memory's edge, FP-13). The floorplan database holds four M2-to-M5 via stacks on that rail over the
  history memory, where run r17's held none;
- repair in the flow holds a fanout limit of 32 (scan-enable nets of up to 120 loads, FP-14);
- the timing ECO repairs slew, capacitance and fanout first, and repairs setup and hold to wider
  margins (the solver's select moved by 65 ps between two routes in r17e, FP-11 and FP-15).

The global-route margin is 75 ps, raised after r17e and run here for the first time.

The ECO stopped twice and was changed between the attempts; each time the build folder kept every
stage up to detailed route, and only the ECO ran again:

1. At dec8bc3 (hold margin 20 ps), hold repair worked on 9,414 endpoints for 45 minutes, ended at
   +9.8 ps on scan inputs with 385 hold buffers, and legalisation then failed (DPL-0036): 23 hold
   buffers at the accumulator memories' pins found no free site within 50 um across and 10 um up
   or down.
2. At c49a39a (hold margin 12 ps, new cells may move 100 and 20 um), 846 endpoints were repaired
   (the repair's last pass reports 232 hold buffers) and every cell was placed (largest move 33.2 um), but the incremental
   global route of the touched nets stopped with GRT-0116 (congestion).
3. At 983fa83 the incremental global route may end congested (GRT-0115, a warning), since the
   detailed route that follows routes every net again and reports what remains.

.. list-table::
   :header-rows: 1

   * - Stage
     - r17 setup WNS (ps)
     - r18 setup WNS (ps)
     - r17 hold WNS (ps)
     - r18 hold WNS (ps)
     - r18 instances
   * - Placement
     - +132.3
     - +131.0
     - (ideal)
     - (ideal)
     - 117,677
   * - Clock tree
     - +29.6
     - +13.5
     - +4.6
     - +3.8
     - 127,936
   * - Global route
     - +9.6
     - -4.9 (scan enable, timed only in the flow); +3.4 functional
     - -6.3
     - -1.5
     - 129,296
   * - Detailed route, extracted
     - -38.6
     - +3.4
     - -20.9
     - -4.8
     - 129,296
   * - Timing ECO, extracted (sign-off)
     - -34.8
     - +22.4
     - -6.1
     - +3.4 (FF)
     - 130,157

Placement took 12 minutes on 8 threads, the clock tree 5, global route 26 (no overflow), detailed
route 58 minutes on 12 threads (peak 46.7 GB), ending with no violations: 892,420 um of wire and
1,349,244 vias. The clock-tree and global-route stages inserted 7,983 and 1,123 hold buffers,
counted afterwards as the instances named ``hold*`` in each stage's database (the repair's own
message, RSZ-0032, gives only its last pass: 162 and 147). At global
route the worst endpoints are scan-enable pins, which the flow times as a core input with a 100 ps
budget only so that shift paths get hold repair (sign-off holds the pin by case analysis); the
functional worst is +3.4 ps in the FFT and the solver's select reads +69.3 ps.

Extracted before the ECO, setup is +3.4 ps (FFT) and the solver's select +23.9 ps, where run r17
read -38.6 ps on that select: the 75 ps global-route margin made repair work the select harder.
Hold is -4.8 ps at an accumulator memory's write-data pin.

The ECO that finished (983fa83) repaired 19 slew misses with 21 buffers, took the three setup
endpoints under the 40 ps margin to +44.9 ps with 25 resized cells and 2 buffers removed, and
inserted 840 hold buffers (counted in its database; RSZ-0032 reports 232 for the last pass; hold
ended at +9.8 ps on scan inputs, under the 12 ps margin), 9,946 in the whole design. Its
detailed route of the whole design took about 55 minutes on 12 threads and ended with no violations
(the first pass counted 47,800, as many as the first route's 48,493). Unlike r17e, the repair
survived the second route: the ECO's own extraction after it read +22.4 ps setup and +3.4 ps hold,
equal to the sign-off figures below. Hold delay cells in front of the macros (DR-8): 1,290, of
them 955 at the accumulator memories, 121 at the capture memories, 144 at the FFT working memories
and 70 at the solution memory.

Sign-off
--------

At commit 1f4e4ee, which only empties the pending list, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran the whole sign-off run on this build (no stage was rebuilt). It ends in
SIGNOFF FAIL with 27 checks passing and one failing item:

- ``clocks``: port skew of ``clk`` at SS is 52.8 ps against 50 ps, at 2 of 292 port registers; the
  worst, ``u_fft.first_high[22]`` on the FFT's gated datapath branch, is clocked at 339.7 ps against
  the port registers' mean of 392.5 ps (42.7 ps at TT and 37.2 ps at FF pass). It now stands in
  ``signoff/pending`` (FP-16).

Every other check passes, among them (figures from the run's report):

- ``slack``: setup +22.4 ps at SS, hold +3.4 ps at FF, in both modes (r17e: -34.8 and -6.1 ps).
- ``electrical``: no pin over 320 ps of slew (worst 289 ps at SS; r17e: 463 pins over) and none
  over the capacitance limit.
- ``ir``: VDD 2.44% (17.1 mV, at a capture register file) and VSS 2.34% (16.3 mV, at the twiddle
  memory), against 2.5% (r17e: 4.20% and 2.78%).
- ``drc``, ``routing``, ``lvs``, ``equiv``, ``gatesim``, ``bench``, ``coverage``, ``mutants``,
  ``crossings``, ``power`` (160.3 mW), ``grid``, ``macros``, ``placement``, ``constrained``,
  ``sdc``, ``exceptions``, ``corners`` and ``parasitics``.
- Clock slew at TT 30.5 ps; clock skew of ``clk`` 111.7 ps.

``runs/signoff.csv`` holds this run's figures.

Project checks
--------------

The same ``make signoff`` then ran the project's own checks on the final layout:

- utilization 52.40% at the start and 57.47% final; SLVT 988 of 123,076 cells (0.80%); clock
  network pins read in both modes at SS and FF (the constraints set no clock slew limit); the
  four-state reset simulation on the synthesized and routed netlists; the scan shift simulation of
  all 30 chains of the routed netlist (longest 582 flops, 646 shift clocks). All pass.
- Requirement 5 (``make check-rc``): each layer's wire capacitance is within 3.3% of the extraction
  (M2 0.6%, M3 0.2%, M4 -1.0%, M5 -1.4%, M6 1.0%, M7 -3.3%), but 458 of the 1,000 worst endpoints
  differ by more than 15 ps (r17e: 603); estimate minus extraction is 7.3 ps on average and
  85.4 ps at most, on the solver's operand read. It fails, and ``make signoff`` fails with it.
- Requirement 6 (``make check-margins``): the 95th-percentile loss over the 1,000 worst endpoints
  is 84.8 ps from placement to the clock tree (margin 140), 23.7 ps from the clock tree to global
  route (70) and 42.5 ps from global route to the extracted detailed routes (75). All pass.

What it decided
---------------

The grid's two changes brought both rails under 2.5%, the fanout limit and the ECO's slew repair
cleared every slew miss, and the wider margins carried setup and hold through the ECO's second
route. What is left is the port skew of two FFT registers (FP-16) and requirement 5's slack
comparison.

