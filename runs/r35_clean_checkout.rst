Run r35: make signoff from a clean checkout at a69a57c
======================================================

Commit a69a57c changes the RTL in two places: the refit converts each transform's taps while the
next transform runs, and the core reset clears the event toggles only after 16 cycles. It was
cloned into an empty folder on a newly set-up machine (47 GB of memory, a 16 GB swap file added),
``build/`` was linked to an empty folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
ran every stage from the technology set-up to the views, the whole sign-off run and the project's
own checks. Beside it ran only short simulations and, during the views and the sign-off run, CI
(``.ci/run``) in another clone.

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
   * - Synthesis
     - 2:37
     - 1.7 GB
     -
     -
     -
   * - Floorplan
     - 0:23
     - 1.1 GB
     -
     -
     -
   * - Placement
     - 23:20
     - 2.0 GB
     - +133.7
     - -19.8 (ideal clocks)
     - 117,998
   * - Clock tree
     - 8:09
     - 2.6 GB
     - +40.9
     - +6.5
     - 128,004
   * - Global route
     - 49:05
     - 4.5 GB
     - +19.1
     - -2.5
     - 129,293
   * - Detailed route (two passes)
     - 74:26
     - 45.6 GB
     - +25.1 (extracted)
     - -6.6 (extracted)
     - 129,293
   * - Timing ECO
     - 118:20
     - 48.9 GB
     - +29.2 extracted after its route
     - -6.8 extracted after its route
     - 130,409
   * - Final stage
     - about 5 minutes
     -
     - +29.2
     - +5.9 (FF)
     - 130,409 and the fillers

The netlist, ``floorplan.odb``, ``place.odb`` and ``cts.odb`` have md5 sums starting ``19b0341b``,
``954cd229``, ``17271cf3`` and ``44b12965``. They differ from run r34's, as the RTL does.
The detailed route left 9,392 violations after its second pass, and the ECO's route of every net
ended with none after 8 passes (53,990, 10,679, 8,791, 501, 49, 1, 1, 0).
The ECO put delay cells in front of 6 scan inputs. For the first time since run r30 its route
took back no setup: +25.1 ps before the ECO and +29.2 ps after its route. Hold read -6.8 ps after
the route, and the final stage's swaps brought it to +5.9 ps at FF without a setup swap.

What failed
-----------

``signoff run --only parasitics,electrical`` on the final database, beside the views, gave
``SIGNOFF FAIL`` on two items of ``electrical``:

.. code-block:: text

   fail slew/func/SS: 16 pins over; worst place8940/A 0.3842 ns (at most 0.32), _138208_/Y 0.3549 ns (at most 0.32)
   fail slew/func/FF: 15 pins over; worst _170013_/B1 0.3504 ns (at most 0.32), _170111_/B1 0.3503 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The flow's own extraction shows the same pins. ``place8940/A`` is the far end of net ``_081684_``,
105 um long and driven by the ``INVx2`` ``_136801_``. ``_138208_`` is an ``INVx1`` that drives one
SRAM write-data register 52 um away. The 14 ``B1`` pins hang on ``net22003`` of the ``BUFx24``
wire buffer ``wire22003``, which spans 69 x 18 um. The ECO had repaired slew on the extraction of
its first routes (60 nets over its 240 ps margin, 75 buffers), and its route of every net then made
these long nets slower. The final stage swapped their drivers to SLVT (``final_vt_swap.rpt``),
which took the ``BUFx24`` net from 350 to 334 ps at SS and could do no more (CL-13).

``scan_in[0]`` meets the ``SI`` pin of ``u_capture.u_correlate.signs[59]`` directly, from the
placement database on. The scan stage stitches each chain to its port without a buffer, and in
the earlier runs a hold buffer happened to stand on every scan input (CL-14).

Both need a change to the routed database (buffers, then a route of the touched nets) or a new
run, and both stand in ``signoff/pending``.

Sign-off
--------

The whole sign-off run ended in ``SIGNOFF FAIL``: 25 checks passed, ``electrical`` and ``slack``
failed, and lock, frozen, antenna, rebuilt, levels, faults and record had nothing to judge (the
record check wrote the figures into the clone's ``runs/signoff.csv`` and compared nothing, so the
committed file keeps run r34's). ``electrical`` failed as above. ``slack`` failed on hold at two
scan inputs, in both modes:

.. code-block:: text

   fail hold/func/SS: -0.01869 ns (at least 0), scan_in[0] to u_capture.u_correlate.signs[59]$_DFF_P_/SI; 2 of 35469 endpoints miss
   fail hold/func/FF: -0.007518 ns (at least 0), scan_in[2] to u_accumulator.g_slice[0].u_slice.stored[71]$_DFFE_PP_/SI; 1 of 35469 endpoints miss

The flow's own timing read +5.9 ps of hold at FF after the final stage, so it does not see these
scan-input paths as sign-off does. ``scan_in[0]`` is the input without a buffer (CL-14).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r35 (a69a57c)
     - Run r34 (4ad0cd6, RTL before a69a57c)
   * - Verdict
     - SIGNOFF FAIL (electrical, slack)
     - SIGNOFF PASS
   * - Setup, SS, ``func``
     - +29.2 ps
     - +11.8 ps
   * - Hold, worst
     - -18.7 ps at SS (``scan_in[0]``), -7.5 ps at FF
     - +6.2 ps at FF
   * - Slew over 320 ps
     - 16 pins at SS, worst 384.2 ps
     - none, worst 271.5 ps
   * - Power, IR drop
     - 160.0 mW, 2.45%
     - 159.9 mW, 2.44% (VDD)
   * - Clock slew at register pins, port skew
     - 50.9 ps, 32.1 ps
     - 53.5 ps, 21.9 ps
   * - Cells placed, cell area
     - 123,328, 17,197.9 um2
     - 129,671 instances, 14,235.6 um2 synthesized

The bench, coverage, mutants, gate-level benches, equivalence, crossings, DRC, LVS, power grid,
IR drop, clocks and routing checks passed.

Own checks
----------

Utilization (52.45% at the start, 57.50% final), SLVT share (1.61%), the clock report, the
four-state reset simulations of the synthesized and routed netlists and the scan shift of all 30
chains (647 shift clocks) passed, and so did the stage margins (140 / 70 / 75 ps against 107.5 /
18.8 / 38.8). ``check-rc`` failed: 957 of the 1,000 worst endpoints differ by more than 15 ps (at
most 156.2 ps). Its layer table reads every layer 12.8 to 34.0% under the extraction while the
whole estimate is 3.0% off and the layers sum to 6,782 fF less than the whole, which points at the
check's split by layer on this database. That was not examined.

Handling
--------

After the sign-off run had started, ``make picture THREADS=2`` was run in the clone. The stage
stamps hash the thread count, so make ran the floorplan stage again (``floorplan.odb`` came out
with the same md5, ``954cd229``) and started placement, which was stopped before it wrote
anything. The sign-off run and the own checks read the final database, the GDS and the earlier
stages' databases, none of which changed, but the clone's ``place.hash`` now holds the thread
count 2. The layout picture was then drawn from the final database by the picture target's two
commands run by hand.

