Run r36: the post-route patch on run r35's ECO database
======================================================

Run r35 (a clean checkout of a69a57c, ``runs/r35_clean_checkout.rst``) ended in SIGNOFF FAIL on
slew after the timing ECO's route (CL-13), on ``scan_in[0]`` without a port buffer and on hold at
two scan inputs (CL-14). Run r36 takes run r35's databases up to and including the timing ECO's,
unchanged, and runs the new post-route patch stage and everything after it: in r35's clone, pulled
to ddedc10, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran the patch stage, the final stage,
the GDS, the views, the extraction, the whole sign-off run and the project's own checks. The RTL,
constraints and every stage up to the ECO are those of run r35; the stage stamps up to the ECO
matched, so make ran nothing before the patch.

Before the run, the clone's floorplan and placement stamps, which an accidental ``make picture
THREADS=2`` had rewritten with the thread count 2 (r35's record, Handling), were written again by
make's stamp rules with ``THREADS=8`` and the two databases touched after them. ``floorplan.odb``
and ``place.odb`` kept their md5 sums (``954cd229``, ``17271cf3``), and ``make eco THREADS=8``
then found nothing to do.

Cause of the hold difference
----------------------------

A timing probe on r35's final database with the flow's constraints and extraction read
``scan_in[0]`` to ``u_capture.u_correlate.signs[59]/SI`` at +13.9 ps at SS, where sign-off read
-18.7 ps. The port budgets count from the register nearest the clock's mean arrival, which the
constraints choose as they are read. The flow read them before the extraction, on estimated clock
wires, and chose ``u_accumulator.g_slice[2].u_slice.stored[112]``, which the extraction clocks at
383.4 ps at SS; sign-off, reading one corner on the extraction, chose
``u_accumulator.u_mac.product_im[23]`` at 350.8 ps. Every input path therefore held about 33 ps
better in the flow (CL-14). The patch stage and the final stage now read the extraction first; on
r35's ECO database the patch stage's timing before any change reads -18.8 ps of hold, as sign-off
does.

Trials
------

The patch stage was tried three times on r35's ECO database before the run: the first two in a
scratch folder with the stage's own command line, the third as make's patch stage in the clone:

- The first port-buffer step took the kit's hold buffers (``HB``) for logic and buffered 272 input
  ports. Sign-off counts them as buffers (it named ``scan_in[0]`` alone), so the step now takes
  ``BUF`` and ``HB`` cells for buffers and finds ``scan_in[0]`` alone.
- With only the 70 touched nets cleared, the detailed route held 42 GB at a fifth of its first
  pass and stopped: ``[ERROR DRT-1231] Pin u_solver.file_im\[11\]\[17\]$_DFFE_PP_/SE does not have
  access point``, on a net that the patch had not touched (CL-2). The stage now clears every net's
  wires, as the ECO does, and keeps the global routes.
- At a4db90f (the stage as first committed) the route of every net took 89:36 and ended with no
  violation at a peak of 47.7 GB; on its extraction setup read +24.9 ps and hold -5.3 ps, and 16
  pins were over 320 ps: 14 loads of the ``BUFx24`` net ``net22003`` at up to 355.7 ps and two
  more at 325.5 and 322.0 ps. The resizer had left that net alone on the ECO's extraction (351 ps),
  since it plans on estimated wires. Commit ddedc10 gives each net whose loads stay over 288 ps
  after the resizer a ``BUFx6f`` at the centre of those loads. The run's patch stage replaced this
  trial's products; its figures above are from its log and reports as read before that.

Patch stage
-----------

From ``build/flow/logs/resources.txt``, the stage's reports and its log, on 8 threads: 96:43 at a
peak of 48.9 GB (the detailed route 84 minutes of it, 47.7 GB by the router's own count).

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
   * - Timing before any change (``patch_before_summary.rpt``)
     - setup +29.2 ps, hold -18.8 ps (``scan_in[0]``), 130,409 instances;
       ``patch_before_electrical.rpt`` lists 28 pins over 320 ps, up to 412.3 ps at
       ``_138208_/Y``
   * - Port buffers (``patch_port_buffers.rpt``)
     - one ``BUFx2`` at ``scan_in[0]``; every other input meets a ``BUF`` or ``HB`` cell
   * - Resizer's slew repair, 10% margin
     - 10 nets, 7 buffers, one driver resized
   * - Slow loads (``patch_slow_loads.rpt``)
     - a ``BUFx6f`` at the centre of the slow loads of three nets, among them the 21 loads of
       ``net22003``; one driver's pin left to the resizer
   * - Delay cells at port endpoints (``patch_port_hold.rpt``)
     - 28 ``HB1xp67`` cells, the worst from -7.7 to +35.1 ps (``scan_in[2]`` to ``stored[71]``
       of accumulator slice 0)
   * - Legalisation, global route of the touched nets
     - 40 instances added, resized or moved, 76 nets (37 of them had wires)
   * - Detailed route of every net along its guides
     - violations after each pass: 54,117, 10,544, 9,008, 465, 37, 10, 8, 8, 0; 883,642 um of
       wire, 1,360,140 vias
   * - Timing on the patch's extraction (``patch_summary.rpt``)
     - setup +22.0 ps, hold -4.3 ps, 130,448 instances; no pin over 320 ps
       (``patch_electrical.rpt`` lists none); input paths hold by at least +12.8 ps
       (``patch_port_hold_after.rpt``, ``scan_in[3]`` at FF)

Final stage and sign-off
------------------------

The final stage (6:08, 6.1 GB) found no setup endpoint under 10 ps and no pin over 310 ps; one
leaf-buffer swap round left two endpoints between 5 and 7.5 ps of hold whose leaves are SLVT
already, and the flow's extraction then read setup +22.0 ps and hold +5.6 ps at FF. The GDS, the
extraction and the views followed. ``final.odb`` has an md5 sum starting ``5ab042d5``,
``patch.odb`` ``ff622e4c``.

The whole sign-off run (about 65 minutes, beside CI in another clone for its first half hour)
ended in **SIGNOFF PASS**: 27 checks passed, and lock, frozen, antenna, rebuilt, levels, faults
and record had nothing to judge (the clone has no locked copy beside it; ``signoff lock`` in the
project's working tree passed; the record check wrote the figures into ``runs/signoff.csv``, which
this commit takes over from run r34's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r36
     - Run r35 (same databases up to the ECO)
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF FAIL (electrical, slack)
   * - Setup, SS, ``func``
     - +22.0 ps (``u_solver.c_addr[1]`` to ``u_solver.u_cmac.s3_c_im[12]``); ``shift`` +5.36 ns
     - +29.2 ps
   * - Hold, worst
     - +5.6 ps at FF (twiddle memory input), +5.8 ps at SS, +8.9 ps at TT, both modes
     - -18.7 ps at SS (``scan_in[0]``), -7.5 ps at FF
   * - Slew over 320 ps
     - none; worst 289.6 ps at SS (``_136711_/B1``)
     - 16 pins at SS, worst 384.2 ps
   * - Port buffers
     - every switching port
     - ``scan_in[0]`` without
   * - Clock slew at register pins (TT), port skew
     - 54.1 ps, 31.9 ps (``clk``)
     - 50.9 ps, 32.1 ps
   * - Power, IR drop
     - 160.0 mW (19.1 mW clock), VDD 2.45%, VSS 2.33%
     - 160.0 mW, 2.45%
   * - Cells placed, cell area, wire
     - 123,367, 17,201.7 um2, 883,643 um, 1,360,140 vias
     - 123,328, 17,197.9 um2, 883,916 um

The bench (99.6% lines, 98.7% branches), mutants (27 of 30, 17 of 20), gate-level benches,
equivalence, crossings, DRC, LVS, grid, IR drop, clocks and routing checks passed.

Own checks
----------

Utilization (52.45% at the start, 57.51% final), SLVT share (1.60%), the clock report, the
four-state reset simulations of the synthesized and routed netlists and the scan shift of all 30
chains (647 shift clocks) passed, and so did the stage margins (140 / 70 / 75 ps against 107.5 /
18.8 / 38.8, the stages before the patch being r35's). ``check-rc`` failed as in run r35: 964 of
the 1,000 worst endpoints differ by more than 15 ps (at most 152.4 ps), and its layer table again
reads every layer 12.7 to 33.8% under the extraction while the whole estimate (122,508.7 fF) and
the sum of its layers (115,753.2 fF) disagree. Its log holds 1,001 warnings EST-0026 (a missing
route to a pin) from the estimate on the routed database, a lead for the layer table that was not
followed. ``make signoff`` therefore exited with an error for ``check-rc`` alone.

CI (``.ci/run`` from a clean clone of ddedc10 with an empty HOME) passed in 29:25, beside the
views and the first half of the sign-off run.
