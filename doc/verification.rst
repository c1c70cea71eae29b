Verification
============

The top-level testbench (``tb/precorrector_tb.sv``) drives the block only at its ports and checks
it against the Precorrector specification and the Precorrector interface document.
It runs on Verilator with ``--binary --timing`` and holds ten runs, chosen with ``+test=NAME``.
Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

Testbench
---------

``clk`` and ``obs_clk`` run at the period given by ``+period_ns`` (1 ns), with ``obs_clk`` 0.37 of
a period behind ``clk``, and ``pclk`` at four times that period, 0.21 of a period behind.
Three modules sit around the design:

- ``tb_stream`` follows the core reset from the ``rst_n`` pin by counting edges, keeps its own word
  count, drives the transmit words and checks every DAC word against the filter formula of the
  specification with the tap banks that the testbench knows of. The check of a word waits while a
  swap is pending until the swap word has been read back, so every word is checked.
- ``tb_loopback`` models the DAC and the loop. Each sub-DAC has a three-tap kernel (gain, a late
  skew as a linear spread to the next sample, a one-pole bandwidth cut after three samples), the
  loop delay is a whole number of samples, and the observation is rounded to 12 bits. It records
  every observation word that it sends.
- ``tb_apb_master`` is an APB4 master that drops its transfer when ``presetn`` falls.

The same hash of a seed and the sample number gives the random traffic in the testbench and in
``model/vectors.py``, so the models can rebuild any window.
How the expected results of the adaptation runs are made is described in ``tests/cases/README.rst``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Checks
     - Specification
     - Design review
   * - ``workload``
     - Traffic in every cycle, a tone burst, then one adaptation with M = 8 on a DAC with a 1.03
       gain on sub-DAC 1, a 0.06-sample late skew on sub-DAC 2 and a 0.05 bandwidth pole on
       sub-DAC 3, at a loop delay of 517 samples. Taps against the models, status, interrupt and
       its clear. The images of the tone must fall by 20 dB after the swap. Prints the figures
       below.
     - Data path, Sequencing, Correction filter
     - DR-5, DR-12, DR-20, S2-1, R3-6
   * - ``filter``
     - 4,096 model words (random, full-scale and extreme inputs, five random or extreme tap sets
       written over APB and swapped, ``tx_valid`` gaps) bit-exact against ``filter_codes.hex``,
       then 24 swap requests swept over the cycles before a block boundary, each swap word checked
       against the request's window.
     - Correction filter, Tap banks and swap
     - DR-22, R3-8, R3-10
   * - ``resets``
     - Register reset values. The core reset alone in traffic with its fall at ten phases of
       ``clk`` (DAC words zero from the third edge, word 7 the first accepted), a core read refused
       in reset, the first reads after it. The APB reset alone, cutting a core and a local read,
       each followed by a transfer in the first ``pclk`` cycle. The observation reset alone during
       a waiting capture. All three together at their minimum lengths at a random point of an
       adaptation, then a swap and a capture pair.
     - Resets, Resets at the APB port
     - DR-6, DR-18, S2-5, R3-9
   * - ``crossing``
     - The core reset at each of 40 ``clk`` offsets of a bridged read and write, the APB reset at
       each of 8 ``pclk`` offsets, and the observation reset at each of 72 ``obs_clk`` cycles of
       a capture. Every transfer completes, data and register contents follow the interface
       document, counts do not change, and captures that completed before the reset are
       recorded correctly.
     - Resets, Capture handshake
     - DR-6
   * - ``apb``
     - Read and write of every register, byte strobes, read-only, write-only and unmapped
       addresses, ``CAPTURE_COUNT`` outside 8 to 64, start and swap together, tap readback,
       manual swap, tap writes and swap requests while a swap is pending at eight distances from
       a boundary, start during a pending manual swap, refusals during an adaptation and a
       running transform.
     - Register map, Collisions
     - DR-16, S2-6, R4-4
   * - ``capture``
     - Ten pairs at loop delays 1450, 1450, 1449, 1448, 1447, 0, 1, 2, 3 and 700 samples, a
       two-word ``tx_valid`` gap every 61 words, and an ``obs_valid`` gap inside the capture of
       pair 2, which must be discarded, counted and retaken. Taps against the models. Then pairs
       rejected for a peak in the last 16 lags (loop delays 1500 and 1503, pairs 0 and 1, the
       first retaken with its peak at lag 42 of a correlator pass) and for an agreement below a
       threshold of 160, each counted, keeping its pair index and taken again into the other bank.
       Last, with sub-DAC 3 inverted, two pairs at lag 62 of a pass whose agreement, planned from
       the stimulus and the loop model before the capture starts, lies one below and then exactly
       at 256 plus ``CORR_THRESHOLD``. The first is rejected and counted, and its retake accepted.
     - Capture and alignment, Phase bookkeeping
     - DR-3, DR-10, DR-13, S2-3
   * - ``repeat``
     - Two adaptations on one mismatch, whose taps agree with the models and within 8 LSB of each
       other, then a third after the gain of sub-DAC 1 changes to 1.06. Then two adaptations
       without model vectors. The first, with the gain of sub-DAC 2 cut by a quarter, must
       saturate a tap and end with ``fail``, ``tap_saturated`` set and the active taps unchanged.
       The second, on the third's mismatch, must swap with ``tap_saturated`` clear and taps within
       8 LSB of the third's.
     - Capture and alignment, Solver, Refit
     - DR-2, R4-3, R5-4
   * - ``narrowband``
     - One adaptation on a single 0.5 GHz carrier with the flag limit at 62. Status, flagged count
       and swap decision against the models, taps bounded.
     - Solver, Refit
     - DR-4, S2-2, R3-3, R4-2
   * - ``matched``
     - A matched DAC behind a common 0.3-sample delay. Taps against the models.
     - Solver
     - R3-1, R4-1, R5-1
   * - ``lowexcite``
     - Traffic at 0.4 of the workload's amplitude with an excitation threshold that flags
       about a third of the bins and a flag limit of 8. No swap, ``fail`` interrupt, flag bit and
       flagged count against the models.
     - Solver, Sequencing
     - DR-4

Every run also checks each DAC word against the filter formula, ``dac_valid`` against
``tx_valid`` seven cycles earlier (so the latency is checked at every word), zero DAC words in
every cycle of a core reset, and every pair record that it reads.
A record must name the lowest lag of the largest sign agreement between the history, rebuilt from
the DAC words seen at the pins, and a capture of 64 valid observation words that ended three or
four words before the freeze, as the testbench sent them, and is marked accepted exactly when
that lag is at most 1519 and the agreement reaches 256 plus ``CORR_THRESHOLD``.

Figures
-------

The workload run measures the figures from the ports and registers alone, so each is an upper
bound of the measure that the Precorrector specification (section Sequencing) defines.
The defined measures come from the throughput test in the next section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - ``capture_pair_cycles``
     - the longest time between two new pair records, polled over APB (within about 50 cycles)
     - 10,000
   * - ``solve_refit_cycles``
     - from the last ``STATUS`` poll that shows a state before the solve to the rise of ``irq``,
       so it also holds the wait for the block boundary and the interrupt's synchronizer
     - 20,000
   * - ``latency_cycles``
     - from the first valid transmit word after reset to the first ``dac_valid``
     - 8

Solve and refit at each tap count
---------------------------------

The sign-off bench builds the block at ``TAPS = 3`` only, so ``make taps-throughput``
(``tests/taps/``) builds the RTL under Verilator at ``TAPS = 2``, 3 and 4 and runs one adaptation
on each.
After the three resets and the twiddle table it sends random traffic in every cycle, loops it back
at a delay of 733 samples with a gain of 1.02 on sub-DAC 1, and starts eight capture pairs.
The solve and refit are counted from ``sv_start`` to the refit's ``rf_done``, probed inside the
block, so the wait for the block boundary is left out.
The time between the first ``STATUS`` read in state 4 and the first read past state 5 must agree
with that count within the polling interval of 28 cycles.
The run fails on a count above 20,000, on a missing probe or ``STATUS`` state, and on a time-out.
It also times each capture pair from ``cap_start`` to ``acc_done``, leaving out pairs whose capture
was retaken or discarded, and fails on a pair above 10,000 cycles or when no pair was timed.
The worst pair took 8,898 cycles at each tap count, and the pair check failed as it should with
its limit set to 8,000 in a scratch copy.
It takes about 40 seconds on three cores.
``make taps-throughput-fault`` builds ``TAPS = 4`` with the refit of the commit before a69a57c
and passes only if that build fails the limit.
The figures below were measured at commit a69a57c.

.. list-table::
   :header-rows: 1

   * - Build
     - Solver
     - Refit
     - Solve and refit
     - Limit
   * - ``TAPS = 2``
     - 12,652
     - 2,606
     - 15,258
     - 20,000
   * - ``TAPS = 3``
     - 13,660
     - 4,152
     - 17,812
     - 20,000
   * - ``TAPS = 4``
     - 14,668
     - 5,186
     - 19,854
     - 20,000
   * - ``TAPS = 4``, refit before a69a57c
     - 14,668
     - 5,354
     - 20,022 (fails)
     - 20,000

At ``TAPS = 4`` the margin is 146 cycles.

Event toggles across a core reset
---------------------------------

RTL simulation has no wire delay, so the order in which the core reset and a cleared event toggle
reach the APB side is tested in a unit bench of ``apb_regs`` alone (``tests/unit/apb_reset_order/``,
Icarus, four-state, run by ``make test``).
An event toggle is at 1 from an earlier adaptation, ``IRQ_STATUS`` has been cleared and
``IRQ_ENABLE`` is 3 when ``rst_n`` falls alone.
The bench delays either the ``core_rst`` branch into the in-reset synchronizer or the toggles' branch
into theirs by 0, 0.9, 1.2, 1.5, 2.5 or 3.5 ns, within the crossing bound of one ``pclk`` period.
It does so for the done and the fail toggle, at 32 ``pclk`` phases against ``clk`` and with resets
of 64 and 203 ``clk`` cycles.
Each case polls ``IRQ_STATUS`` through the reset, watches ``irq``, reads both registers after it,
and then raises a fresh event that must set its bit, so a bench that lost every event would fail.
All 1,536 cases pass at a69a57c.
``make unit-apb_reset_order-fault`` runs the bench on ``apb_regs`` of the commit before a69a57c,
which cleared the toggles one ``clk`` cycle after ``core_rst`` rose, and passes only if that fails
with ``irq`` raised at 1.5 ns for both events.
It fails 152 of the 1,536 cases, each with the ``core_rst`` branch delayed by 1.2 ns or more (2
of 32 phases at 1.2 ns, 4 at 1.5 ns and 20 at 3.5 ns).

Coverage and mutants
--------------------

The sign-off command measures both from the ten runs together, here at commit a69a57c
(``make bench-signoff``, which runs ``signoff run signoff/precorrector.toml --only
lock,design,bench,coverage,mutants``).
Coverage reached 99.6% of lines and 98.7% of branches, against 90% for each, with no exclusion.
What is left is listed in its report: the accumulator's saturation and out-of-range arms and the
FFT butterfly's 16-bit saturation, which the specified twiddle table cannot reach, the FFT's shift
by two, and a few clamps of the solver's multiply-accumulate.

The mutant check caught 27 of 30 drawn mutants and 17 of 20 in control logic (bars 26 and 14).
Each of the six survivors changes nothing at the ports, and each proof or set-aside analysis ran
out of time on this design:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port sees it
   * - ``spectral_accumulator``, ``tag_valid[0]`` stuck high in the select of entry 18
     - the issue counter holds entry 18 only while a pass issues, when ``tag_valid[0]`` is high
   * - ``apb_regs``, ``abort`` set during an APB reset without a pending request
     - the acknowledge that the APB side waits for clears ``abort`` in the same cycle
   * - ``sram_128x64``, chip enable of FFT memory B stuck high
     - extra reads of an idle macro, whose data nothing takes
   * - ``bin_solver``, ``valid_count[6]`` stuck low
     - at most 62 bins are solved, so the bit never rises
   * - ``capture_correlate``, capture reads in the eight fill slots
     - those counts fall in search cycles and are discarded
   * - ``capture_correlate``, correlator clock gate held open
     - power only, since the search cycles clear the totals

Three earlier survivors got tests of their own: an agreement exactly at the acceptance limit at lag
62 of a correlator pass, a peak at lag 42, and a swap after a saturated refit.

Not covered
-----------

- No run has an observation clock off in frequency (S2-4, R3-2), and the loop delay is always a
  whole number of samples.
- The DAC model has no DC offset (R3-5, R5-3), no hold droop and no common bandwidth.
- The FFT's rescale bounds at full scale (DR-19, R3-7) are left to the unit testbench, because the
  adaptation windows stay below full scale.
- ``test_mode`` and ``scan_en`` are held low.
