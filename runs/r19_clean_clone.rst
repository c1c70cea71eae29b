Run r19: clean clone to sign-off, with the port-register clock delays
=====================================================================

Commit b729bd0 was cloned into an empty folder with an empty build folder, and ``make place``
started; every stage from the technology set-up on ran in this clone. After placement the clone
was pulled to commit 2973998 (the ECO's port-register clock delays, FP-16, and an empty pending
list) and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on. The ECO stopped twice and was
changed between the attempts; each time the build folder kept every stage up to detailed route and
only the ECO ran again:

1. At 2973998 the ECO crashed in ``insert_buffer`` (floating point exception in
   ``Opendp::pointOffMacro``), called after ``global_route -start_incremental``. On run r18's
   database, without the global router started, the same insertion had run clean. Commit 7a81e06
   inserts the buffers right after the extraction, before the global router starts (FP-20).
2. At 7a81e06 the five buffers went in, but ``repair_design`` stopped with RSZ-0074 on net
   ``_029873_``: a routed net whose guides reach one of its two pins. The global router routes only
   nets without wires, so such a net keeps its broken guides. Commit 12146d8 clears every net's
   wires before the ECO's global route (FP-20), and the third ECO ran through.

Run r18's ECO had not met that net: the detailed route does not repeat exactly on 12 threads
(1,350,040 vias here, 1,349,244 in r18), while synthesis, floorplan, placement and the clock tree
gave byte-identical results and global route the same figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - r18 setup WNS (ps)
     - r19 setup WNS (ps)
     - r18 hold WNS (ps)
     - r19 hold WNS (ps)
     - r19 instances
   * - Placement
     - +131.0
     - +131.0
     - (ideal)
     - (ideal)
     - 117,677
   * - Clock tree
     - +13.5
     - +13.5
     - +3.8
     - +3.8
     - 127,936
   * - Global route
     - -4.9 (scan enable, timed only in the flow); +3.4 functional
     - the same
     - -1.5
     - -1.5
     - 129,296
   * - Detailed route, extracted
     - +3.4
     - +4.8
     - -4.8
     - -4.6
     - 129,296
   * - Timing ECO, extracted
     - +22.4
     - +21.3
     - +3.4
     - +0.9
     - 130,140

Placement took 16 minutes on 8 threads, the clock tree 6, global route 30 (no overflow), detailed
route 57 minutes on 12 threads (peak 45.9 GB), ending with no violations: 892,478 um of wire and
1,350,040 vias.

The ECO (third attempt, 83 minutes, peak 47.8 GB) found 495 registers on port paths. Three of them
were clocked more than 30 ps before the mean of ``clk`` on the extracted routes, and five BUFx2 on
their clock pins brought them closer (``eco_port_skew.rpt``):

.. list-table::
   :header-rows: 1

   * - Register clock pin
     - Before (ps from the mean)
     - After
   * - ``u_fft.first_high[22]``
     - -52.3
     - -17.6
   * - ``u_fft.first_low[23]``
     - -51.4
     - -16.7
   * - ``u_fft.u_butterfly.b_im[8]``
     - -45.4
     - -27.5

It then repaired 18 slew misses with 19 buffers, the three setup endpoints under its 40 ps margin
with 23 resized cells, and 828 hold endpoints (844 instances more in all: the 5 clock delays, the
19 slew buffers and 820 hold buffers). Its detailed route of the whole design, along new global
routes of every net, took 63 minutes and ended with no violations (894,638 um, 1,346,535 vias).
Extracted after it: setup +21.3 ps, hold +0.9 ps. The flow's final report reads hold -1.1 ps at an
accumulator memory's write data, where the ECO's own report, which reads the extraction for each
corner by name, reads +0.9 ps; run r18 showed the same gap (+2.1 against +3.4 at sign-off). Hold
delay cells in front of the macros (DR-8): 1,290, as in r18.

Sign-off
--------

The same ``make signoff`` built the final database, GDS and views and ran the whole sign-off run in
both modes at every corner (about 60 minutes at ``-j 8``). It ends in SIGNOFF FAIL with 27 checks
passing and one failing, ``electrical``:

- slew at SS: 12 pins over 320 ps in each mode, the worst ``place8005/A`` at 339.6 ps and
  ``_191262_/A3`` at 336.2 ps; at TT 2 pins (322.5 ps), at FF 1 pin (320.5 ps). All twelve sit on
  three nets: the outputs of ``_150917_`` (AND3x1, 3 loads), ``place7849`` (BUFx5, 15 loads) and
  ``place10584`` (BUFx5, 32 loads), all LVT. Run r18's ECO, which kept the first global routes of
  the nets it did not touch, ended with none (FP-21). The six items stand in
  ``signoff/pending``.

Every other check passes, among them (figures from the run's report):

- ``clocks``: port skew of ``clk`` 31.4 ps at SS, 25.8 ps at TT and 23.6 ps at FF against 50 ps
  (r18: 52.8 ps at SS, FP-16); ``obs_clk`` at most 7.3 ps; clock slew at TT 30.4 ps; clock skew of ``clk``
  105.8 ps.
- ``slack``: setup +21.3 ps at SS and hold +0.85 ps at FF, in both modes (r18: +22.4 and +3.4 ps).
  The hold figure, between two write-data registers in front of an accumulator memory, leaves
  almost no room.
- ``ir``: VDD 2.44% (17.1 mV) and VSS 2.34% (16.3 mV) against 2.5%, as in r18.
- ``drc``, ``routing``, ``lvs``, ``equiv``, ``gatesim``, ``bench``, ``coverage`` (99.7% of lines,
  98.7% of branches), ``mutants``, ``crossings``, ``power`` (160.4 mW), ``grid``, ``macros``,
  ``placement``, ``constrained``, ``sdc``, ``exceptions``, ``corners`` and ``parasitics``.

``runs/signoff.csv`` holds this run's figures (written with ``SIGNOFF_FLAGS=--record``).

Project checks
--------------

The same ``make signoff`` then ran the project's own checks on the final layout:

- utilization 52.40% at the start and 57.47% final; SLVT 984 of 123,059 cells (0.80%); clock
  network pins read in both modes at SS and FF (the constraints set no clock slew limit); the
  four-state reset simulation on the synthesized and routed netlists; the scan shift simulation of
  all 30 chains of the routed netlist (longest 582 flops, 646 shift clocks). All pass.
- Requirement 5 (``make check-rc``): each layer's wire capacitance is within 2.4% of the extraction
  (M2 0.8%, M3 0.1%, M4 -0.8%, M5 -2.4%, M6 0.6%, M7 -2.3%), but 674 of the 1,000 worst endpoints
  differ by more than 15 ps (r18: 458); estimate minus extraction is 6.2 ps on average and 80.1 ps
  at most, at ``u_solver.u_cmac.s3_c_re[0]``. It fails (FP-18), and ``make signoff`` fails with it.
- Requirement 6 (``make check-margins``): the 95th-percentile loss over the 1,000 worst endpoints
  is 84.8 ps from placement to the clock tree (margin 140), 23.6 ps from the clock tree to global
  route (70) and 45.0 ps from global route to the extracted detailed routes (75). All pass.

After the run
-------------

The final stage of commit 281df65, which swaps the drivers of pins over 310 ps of slew from LVT to
SLVT, ran once on this run's ECO database in a scratch folder, timed on the ECO's extraction: it
swapped ``_150917_``, ``place7849`` and ``place10584`` and left 6 pins over 320 ps at SS, all on
the 15-load net of ``place7849`` (worst 327.3 ps); hold stayed above its 0.5 ps floor. Sign-off has
not run on that database.

What it decided
---------------

A clean clone builds every stage to GDS and through the whole sign-off run, and the stages up to
the clock tree repeat byte for byte. The ECO's clock delays brought the port skew under its limit
at every corner (FP-16). Routing every net along new global routes, which the ECO needed against a
net with broken guides (FP-20), moved a few long nets over the slew limit (FP-21): the twelve pins
read 162 to 250 ps on the first routes, where the ECO repaired slew, and 320 to 340 ps after its
route, so no practical slew margin covers it. Keeping the first global routes of the nets that the
ECO does not touch, and routing afresh only nets whose guides miss pins, is the next change; the
hold margin of 0.85 ps at FF leaves the next run no room to lose.
