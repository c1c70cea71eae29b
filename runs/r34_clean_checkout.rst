Run r34: make signoff from a clean checkout at 071d125
=====================================================

Commit 071d125 was cloned into an empty folder on a newly set-up machine, ``build/`` was linked to
an empty folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started in that clone. It ran
the technology set-up, synthesis, floorplan, placement, clock tree, global route, detailed route and
the timing ECO at 071d125. After its route the ECO read -3.1 ps of setup at SS, at one endpoint,
and the final stage of 071d125 repairs hold and slew only, so make was stopped four minutes into
the final stage. Commit 4ad0cd6 adds a setup repair by threshold voltage to the final stage (below);
the clone was pulled to it and ``make signoff`` started again. The stage stamps hash each stage's
inputs, and 4ad0cd6 changes only the final stage's scripts, so make began with ``stamp: final inputs
changed`` and ran the final stage, GDS, extraction, views, the whole sign-off run and the project's
own checks at 4ad0cd6. Every stage thus ran in this clone from an empty build folder with the inputs
of commit 4ad0cd6, which is what ``make signoff`` gives at that commit from a clean checkout.
Nothing else ran on the machine beside the stages up to the views. The machine has 47 GB of
memory; a 16 GB swap file was added before the run, as on the earlier runs' machines.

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
     - 1:53
     - 1.7 GB
     -
     -
     - 110,868 cells and 18 SRAMs
   * - Floorplan
     - 0:21
     - 1.1 GB
     -
     -
     -
   * - Placement
     - 18:51
     - 2.0 GB
     - +131.0
     - -19.9 (ideal clocks)
     - 117,677
   * - Clock tree
     - 6:44
     - 2.6 GB
     - +14.3
     - +6.3
     - 126,689
   * - Global route
     - 39:01
     - 4.6 GB
     - +5.1
     - -5.9
     - 128,432
   * - Detailed route (two passes)
     - 57:51
     - 45.7 GB
     - -14.7 (extracted)
     - -13.5 (extracted)
     - 128,432
   * - Timing ECO
     - 114:39
     - 48.8 GB
     - +50.7 on its first routes; -3.1 extracted after its route
     - +3.6 on its first routes, then delay cells at 12 scan inputs; -3.5 extracted after its route
     - 129,671
   * - Final stage (4ad0cd6)
     - 4:36
     - 6.0 GB
     - +11.8
     - +6.2 (FF)
     - 129,671 and the fillers
   * - GDS, extraction
     - 0:22, 2:42
     - 1.5 GB, 4.0 GB
     -
     -
     -

What repeats
------------

The netlist, ``floorplan.odb`` and ``place.odb`` are byte for byte those of run r33, another clean
clone on another machine (md5 ``b299c3b3``, ``1de0ef61``, ``aad650b6``, first eight digits).
``cts.odb`` differs from r33's in its bytes (``1c494d5b`` against ``ae220236``) with the same
instance count and timing (126,689, +14.3 / +6.3 ps). Global route then differs from r33's (r33:
128,283 instances, +20.9 / -1.4 ps) and agrees in its instance count and setup with run r30's
(128,432, +5.1 ps), and the detailed route's two passes give exactly what the trial of run r31's
record gave on r30's global routes: 10,818 violations after the second pass and -14.7 / -13.5 ps
extracted. So two of three clean clones (r30, r34) came to the same global and detailed routes;
r33's differed from the clock tree's database onward, which its timing figures do not show
(CL-12). What makes r33's clock-tree database differ was not found; its build folder went with its
machine.

Global route
------------

The global route's hold repair stopped at -5.9 ps on the scan input of
``u_accumulator.g_slice[3].u_slice.g_held[1].held[33]``, whose launching flop
``u_solver.file_re[31][17]`` is clocked 61 ps earlier, behind one hold buffer: another scan input
where the repair stops short (CL-11). The detailed route and the ECO follow as designed.

Timing ECO
----------

The ECO delayed the clocks of three port registers, as in runs r30 and r31. On its own global
routes it repaired 31 slew misses with 54 buffers in 30 nets; on the first routes' extraction it
found 108 nets over its 240 ps margin and inserted 129 buffers in 104 of them, and it repaired
setup on 26 endpoints (73 cells resized, four buffers, one clone). Hold repair on 1,072 endpoints
stopped at +3.6 ps on the scan input of ``u_accumulator.g_slice[0].u_slice.g_held[0].held[33]``
(RSZ-0064), as in runs r31 and r33. The step of commit 071d125 then put a ``HB1xp67`` delay cell
of its own in front of each of the 12 scan inputs holding by less than 12 ps
(``eco_scan_hold.rpt``): ``held[33]`` went from +3.6 to +19.0 ps of hold and from 793.1 to 768.1 ps
of setup slack, and every one of the 12 to at least +19.0 ps of hold, at a cost of 17 to 32 ps of
setup on paths with more than 700 ps to spare. 1,316 instances were added, resized or moved.

Its route of every net along new global routes ended with no violations after 8 passes (48,093,
10,970, 9,107, 451, 57, 11, 11, 0), 889,807 um of wire and 1,340,279 vias, in 88 of its 115 minutes;
the router peaked at 47.7 GB and the stage at 48.8 GB, with swap in use. Extracted after that
route, setup read -3.1 ps at SS, at one endpoint: ``u_solver.u_cmac.in_b_re[1]``, launched from
``u_solver.read_b[4]`` 71 ps after it is captured (416.3 against 344.9 ps of clock network delay),
through a ``BUFx2`` driving 31 loads at 150 ps of slew. The route took back 53.8 ps of setup, more
than the ECO's 50 ps margin (runs r30 and r31: 38 and 34.5 ps). Hold read -3.5 ps at FF at the scan
input of ``u_solver.u_cmac.in_shift[2]``, where the repair had left every endpoint at +3.6 ps or
more: the route took back at least 7 ps of hold, as in every run so far (CL-10). None of the 12
scan inputs given a delay cell is among the endpoints under 5 ps after the route.

Final stage
-----------

Commit 4ad0cd6 gives the final stage a setup repair ahead of its hold swaps, on the ECO's
extraction and without moving a wire: the cells of the worst setup path of each endpoint under
10 ps take their SLVT twin, one at a time, and a swap stays only if the endpoint gains, the worst
setup is no worse and the worst hold stays above 0.5 ps or no worse (``final_setup_swap.rpt``). It
swapped the capture flop of ``u_solver.u_cmac.in_b_re[1]`` (-3.1 to +0.1 ps), then a ``BUFx6f``,
a ``NAND2x1`` and an ``OAI21x1`` on its path (+12.6 ps), and the capture flop of
``u_solver.u_cmac.in_b_im[17]`` (+8.6 to +11.8 ps), with hold unchanged. Then the hold swaps: four
capture clock leaf buffers to SLVT (-3.5 to -0.4 ps; a fifth was undone since it lowered the
design's worst hold), and five cells on hold paths from LVT to RVT: one endpoint's own flop, three launching scan
flops and a buffer in front of an SRAM address input (-0.4 to +6.2 ps). No pin was over 310 ps
of slew, so the slew swaps had nothing to do. Setup +11.8 ps and hold +6.2 ps at FF on the flow's
extraction meet the aims of +10 ps and +5 ps.

Sign-off
--------

The whole sign-off run, both modes, every corner, ``-j 8``, 73 minutes (the release run below ran
beside it):

.. code-block:: text

   SIGNOFF PASS precorrector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- ``slack``: setup +11.8 ps at SS in ``func`` (``u_solver.read_b[4]`` to
  ``u_solver.u_cmac.in_b_im[17]``; +5.36 ns in ``shift``), hold +6.2 ps at FF in both modes
  (``u_accumulator.g_slice[3].u_slice.u_memory.addr_q[0]`` to the SRAM's ``addr_in[0]``), +11.2 at
  TT and SS. The aims of +10 ps of setup and +5 ps of hold are met.
- ``electrical``: no pin over 320 ps; worst ``_168060_/B2`` at 271.5 ps at SS, 256 at TT and
  264 at FF; capacitance at most 15.43 fF against 23.04.
- ``clocks``: register clock slew 53.5 ps at TT (limit 60, ``u_capture.u_stream.second_sample[9]``),
  port skew 21.9 ps for ``clk`` at SS (limit 50), 12.1 ps for ``obs_clk``, clock skew 104.2 ps.
- ``power`` 159.9 mW on the bench's workload (19.1 mW in the clock network), ``ir`` VDD 2.44%
  (17.1 mV), VSS 2.33%, ``drc`` 0 violations, ``routing`` 0 router violations, ``lvs``,
  ``equiv``, ``gatesim``, ``macros``, ``sdc``, ``constrained``, ``exceptions``, ``corners``,
  ``parasitics``, ``placement`` (die 64,350.9 um2 against the 63,700 to 65,000 goal), ``goals``
  and the bench, coverage and mutant checks pass. Antenna is not judged, since the kit has no
  antenna rules, and the lock check does not apply in a clone.

``SIGNOFF_FLAGS=--record`` wrote the run's figures into ``runs/signoff.csv``.

Project checks
--------------

Run by the same ``make signoff`` beside and after the sign-off run:

- utilization 52.40% at the start and 57.39% final; SLVT 2,146 of 122,590 cells (1.75%); clock
  network pins read in both modes at SS and FF (register clock pins at most 60.2 ps at SS; ``clk``
  sinks from 315.4 to 419.6 ps of insertion at SS, mean 375.8); the four-state reset simulation of
  the synthesized and routed netlists; the scan shift simulation of all 30 chains of the routed
  netlist (646 shift clocks). All pass.
- Requirement 5 (``make check-rc``): every layer's capacitance within 4.5% of the extraction, but
  605 of the 1,000 worst endpoints differ by more than 15 ps, 3.5 ps on average and 100.4 ps at
  most, at ``u_solver.u_cmac.in_b_re[1]``, the endpoint whose capture flop and path the final
  stage swapped to SLVT. It fails, as listed in ``signoff/pending`` (FP-18), and ``make signoff``
  exits with an error for it alone.
- Requirement 6 (``make check-margins``): 93.8 / 53.9 / 41.1 ps of 95th-percentile loss against
  margins of 140 / 70 / 75 ps. It passes.

.. code-block:: text

   SIGNOFF PASS precorrector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL slack:difference: 605 of 1000 differ by more than 15 ps
   PASS groute:margin: 75.0 ps written, 95th-percentile loss to route 41.1 ps over the 1000 worst endpoints

Release run
-----------

``signoff run signoff/precorrector.toml --release -j 6`` ran on this run's build folder, in a
separate checkout of 4ad0cd6 where the lock check applies, alongside the sign-off run of
``make signoff``, in 77 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS precorrector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared this run's figures with ``runs/signoff.csv`` of run r31 and found them
within its tolerance.
