Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the requirements
and the plan, working concrete cases through it.
A second review of the plan added six cases.
The changes that followed (taps on adjacent samples, the direct inverse estimate, the history
refill rule, the pipelined DAC clear and the swap-pending rule) were reviewed again in the same way,
with only the requirements and the changed plan.
Each finding below gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it.
The last column says where that test or run stands at the commit that the README names: a listed
miss is a test that runs and fails and stands in ``tb/pending`` or as a strict expected failure.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Only the transmit and DAC ports had budgets, so any delay on the loopback, APB and
       interrupt ports would pass.
     - serious
     - The limits hold every named port at its budget in ``func``.
     - ``sdc`` in every sign-off run and in ``--early`` in CI
     - ``--early`` in CI
   * - DR-2
     - With the filter input in the history, an adaptation measured the corrected DAC and the next
       adaptation undid the correction.
     - serious
     - The history records the DAC codes as sent, so the taps are absolute.
     - bench run with two adaptations in a row
     - passes (``repeat``)
   * - DR-3
     - A ``tx_valid`` or ``obs_valid`` gap inside a window shifted the history against the capture.
     - serious
     - The history writes every cycle, and a capture with an ``obs_valid`` gap is discarded,
       counted and retaken.
     - bench runs with both gaps inside a capture
     - passes (``capture``)
   * - DR-4
     - A singular ``S_xx`` (M below 4, or a narrowband carrier) blew up the pivot reciprocal and
       swapped nonsense taps in.
     - serious
     - M from 8 to 64, diagonal load, pivot floor, flagged bins keep their solution, no swap when
       too many bins are flagged or a tap saturates.
     - bench runs with a single tone and with M = 8
     - passes (``lowexcite``, ``narrowband``)
   * - DR-5
     - Per-phase fits could not cancel a skew, which needs corrections on all four phases.
     - serious
     - Superseded by the adjacent-sample taps and the direct inverse estimate (second review,
       cases 1 and 2).
     - model image-suppression test and closed-loop bench run
     - passes (``workload``, ``test_skew_white``)
   * - DR-6
     - An APB transfer in the first ``pclk`` cycle after ``presetn`` rose was lost or hung.
     - serious
     - ``pready`` low in reset, and an access phase whose setup phase fell in reset is accepted.
     - bench run with a write and a read in the first cycle after ``presetn`` rises
     - passes (``resets``, ``crossing``)
   * - DR-7
     - Seven complex multipliers in the slices put the cell and area budget too low.
     - serious
     - One central multiply-accumulate with a working register beside each accumulator macro.
     - first synthesis records cells and area per unit in ``runs/``
     - recorded (run r05)
   * - DR-8
     - 2,958 macro inputs each need 50 ps of hold, and hold buffers were not budgeted.
     - serious
     - Macro clock arrival planned against the input registers, delay cells in the hold list,
       buffers counted per macro group.
     - clock-tree and global-route stage reports, per macro group
     - measured on the routed runs: 1,264 in front of the macros in r15, 929 of them at the
       accumulator macros; 1,426 in r17e, 1,041 of them at the accumulator memories; 1,290 in
       r18, 955 of them at the accumulator memories, and the same 1,290 in r19. Hold passes at
       +3.4 ps at FF in r18 and +0.85 ps in r19 (r17e: -6.1 ps at two read-address pins of a
       capture register file; r15: -11.2 ps at the accumulator's write registers, FP-3). In the
       whole design r18 holds 9,946 hold buffers, 7,983 of them from the clock-tree stage. With
       the SRAMs on the register tree and the 55 ps check (run r22), 931, 613 of them at the
       accumulator memories, and hold passes at +1.8 ps at FF
   * - DR-9
     - Single-point bumps on the thin M9 read 2.7% of static drop.
     - serious
     - Each bump is a 16 um pad fed along the M9 straps under it, on a 50 um grid per rail.
     - sign-off ``ir`` on runs r15, r17e, r18 and r19
     - passes in r18 and r19: VDD 2.44%, VSS 2.34%, with the M5 straps every 5 um per rail and crossing
       the first row over each macro. r15 read VDD 2.36% and VSS 4.40% (FP-9); r17e, with the
       edge bumps counted, VSS 2.78% and VDD 4.20% (FP-13)
   * - DR-10
     - The window starts at any sample, so window phase and DAC phase differ for three of four
       delays.
     - serious
     - Spectra in DAC-phase order with the one-sample phase factor, offset in each pair record.
     - bench and model runs with loop delays covering all four residues
     - passes (``capture``)
   * - DR-11
     - The east side above the keep-out was over-full.
     - minor
     - Seventh accumulator in the north row, capture register files as two facing pairs.
     - floorplan check in CI
     - floorplan check passes (``check-floorplan``)
   * - DR-12
     - Correlation, unload and refit cycle counts were low.
     - minor
     - Budget table corrected, two bins interleaved in the solver.
     - measured figures of the workload run
     - passes (``workload`` figures)
   * - DR-13
     - The loop-delay limit was overstated.
     - minor
     - About 1,450 samples, and a peak in the last lags or below threshold is rejected.
     - largest-delay bench run
     - passes (``capture``)
   * - DR-14
     - Blockages alone leave rows, rails and taps in the keep-out.
     - minor
     - No rows in the keep-out.
     - floorplan check in CI
     - floorplan check passes (``check-floorplan``)
   * - DR-15
     - The plan's utilization differs from sign-off's, which counts the keep-out.
     - minor
     - The project's script reports the plan's figure, and the README says which is which.
     - floorplan check in CI
     - floorplan check passes (``check-floorplan``)
   * - DR-16
     - M out of range, a new M during an adaptation, twiddle writes during a transform and a
       manual tap write at the swap were undefined.
     - minor
     - M sampled at start with ``pslverr`` outside 8 to 64, twiddle writes refused while the
       engine runs, manual taps through the shadow bank and an explicit swap.
     - APB bench run
     - passes (``apb``)
   * - DR-17
     - ``ASYNC_DFFH`` does not exist in the kit, and the platform bars ``SDF*``, ``ICG*`` and
       ``*xp*``.
     - minor
     - Reset synchronizers on ``DFFASRHQNx1``, clock gates instantiated, scan flops swapped in by
       script, delay cells for hold repair only.
     - synthesis and placement runs
     - synthesis and placement run (r05)
   * - DR-18
     - The synchronous reset reached the DAC outputs cycles after ``rst_n`` fell.
     - minor
     - Superseded by second review case 5: the clear passes through the two-stage reset pipeline
       and takes effect on the third ``clk`` edge.
     - core reset bench run
     - passes (``resets``)
   * - DR-19
     - A radix-2 butterfly grows a component by up to 1 + sqrt(2).
     - minor
     - Rescale thresholds, since lowered by one to 13,572 and 27,144 (finding R3-7).
     - full-scale FFT vectors from the model
     - passes (FFT unit bench)
   * - DR-20
     - Bit-exact checking needs to know which windows were taken.
     - minor
     - Pair record readable over APB, last swap word, stated tie-break.
     - workload run
     - passes (``workload``)
   * - DR-21
     - The locked cell ceiling of 100,000 is loose against about 50,000.
     - minor
     - Not changed: the ceiling is twice the estimate, and the sizing parameter and the recorded
       counts hold the design near the estimate.
     - first synthesis records
     - recorded (run r05)
   * - DR-22
     - The limits hold neither the fixed latency nor the SLVT share.
     - minor
     - The bench asserts the latency at every word, and the project's script counts SLVT cells.
     - filter bench run, SLVT count script
     - latency passes (``filter``); SLVT count not written yet

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S2-1
     - With taps on each phase's own sub-stream, a 1 ps skew on one sub-DAC with white traffic to
       4 GHz leaves images near -46 dBc whatever the taps, because the correction matrix is
       diagonal and cannot remove the skew's off-diagonal terms.
     - serious
     - Taps act on adjacent full-rate samples, and the solver keeps the matching diagonal and
       neighbouring entries of the inverse.
     - model image-suppression test, closed-loop bench run
     - passes (``test_skew_white``, ``workload``)
   * - S2-2
     - A single 0.5 GHz carrier gives a rank-one ``S_xx``, and the loaded solve made the fit
       independent of which sub-DAC was wrong.
     - serious
     - The inverse is estimated directly, and both sides of the solve are loaded by the same
       fraction of their own trace, so unexcited directions tend to unit gain and the excited one
       is corrected.
     - single-carrier model test and bench run
     - passes (reference and ``narrowband``)
   * - S2-3
     - A capture could start before the history refilled after a freeze, so part of its window
       matched codes that were never stored.
     - serious
     - After a resume or a core reset the history writes 256 consecutive words before a capture
       may start.
     - back-to-back pairs at the maximum loop delay
     - passes (``capture``)
   * - S2-4
     - With an asynchronous ADC clock 10 ppm off, pairs 8,500 cycles apart differ by up to half a
       sample of residual delay, and accumulation mixes them into a false mismatch of about 13% in
       a bin with unequal phase energies.
     - serious
     - Not fixed: per-pair fractional-delay removal is not built. Wideband traffic with equal phase
       energies averages the residual into the common response, which the normalisation removes.
     - ppm-offset bench run, listed as a weakness
     - open, not built
   * - S2-5
     - Clearing the DAC outputs from the synchronizer's asynchronous output could capture the clear
       in some bits only and send +8191 for one cycle.
     - serious
     - The clear passes through two ``clk`` flops and is timed normally, three edges after
       ``rst_n`` falls.
     - core reset bench run at every phase of ``rst_n`` against ``clk``
     - passes (``resets``)
   * - S2-6
     - A manual tap write during the wait for a block boundary mixed a second tap set into the
       bank being swapped in.
     - serious
     - Tap writes and swap requests are refused with ``pslverr`` while any swap is pending, and the
       pending state is readable.
     - APB bench run with writes on each side of the boundary
     - passes (``apb``)

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R3-1
     - A matched DAC with only a common response got taps: a residual loop delay of 0.10 sample
       gave taps of -94, 0 and +110 on every phase, and 0.25 sample saturated them, so about three
       loops in four would never swap.
     - serious
     - Each bin's common part ``Cc`` (built from the mean of every wrapped diagonal) is divided
       out, keeping ``C * Cc^-1`` (see R4-1, which replaced a first-order subtraction).
     - closed-loop bench run on a matched DAC with a fractional loop delay
     - bench ``matched`` passes, reference ``test_matched_common_response`` listed miss
   * - R3-2
     - An observation clock 10 ppm off the DAC clock moves the fractional delay by 0.8 sample
       between pairs, and the cross-spectra lose coherence (images 8.4 dB worse in the model).
     - serious
     - Not fixed, as S2-4. The integration notes require the observation ADC clock to be
       frequency-locked to the DAC clock.
     - ppm-offset bench run, listed as a weakness
     - open, not built
   * - R3-3
     - A single 0.5 GHz carrier with a 1.02 gain error excites only bin 32, and the time-zero
       coefficient over 128 points diluted its correction to 0.06 LSB. The first adaptation after
       reset also read an uninitialised solution memory.
     - serious
     - Taps are the mean over the valid bins only, each bin has a valid bit cleared at the start of
       every solve (see R4-3), and a bin that is not valid reads as zero.
     - single-carrier bench run
     - passes (reference and ``narrowband``)
   * - R3-4
     - A tone at exactly 1.0 or 3.0 GHz falls in sub-stream bin 64, which is not stored, so every
       bin is flagged.
     - minor
     - Not fixed. The adaptation ends without a swap and status reports too many flagged bins.
     - listed as a weakness
     - open, not built
   * - R3-5
     - A DC offset of 0.5% of full scale on one sub-DAC added images at -50 dBc to a matched DAC.
     - minor
     - Bin 0 is never solved.
     - model test with an offset
     - passes (``test_dc_offset``)
   * - R3-6
     - The plan did not tie the time +1 or -1 of a wrapped neighbour to a sign convention, and the
       wrong reading loses the wrapped tap.
     - minor
     - An entry that reads the next group is read at time -1, one that reads the previous group
       at time +1.
     - skew case of the closed-loop bench run
     - passes (``test_skew_white``)
   * - R3-7
     - The transform's rescale bounds were one too high: a peak of 13,573 with the rounded
       twiddle 5,793 reaches 32,769.
     - minor
     - Bounds of 13,572 and 27,144.
     - full-scale transform vectors
     - passes (FFT unit bench)
   * - R3-8
     - A word with ``tx_valid`` low after a valid word got a non-zero code from its neighbour
       taps, against the text that such words leave as zeros.
     - minor
     - Such words leave as zero codes, and their zero samples still enter the neighbours' sums.
     - filter bench run with ``tx_valid`` gaps
     - passes (``filter``)
   * - R3-9
     - In silicon the DAC clear can land on the third or the fourth edge.
     - minor
     - The specification states that each reset boundary may move by one edge when the pin changes
       close to an edge.
     - core reset bench run
     - passes (``resets``)
   * - R3-10
     - A swap requested a few cycles before a block boundary had no defined swap word.
     - minor
     - The filter's section states how many cycles before a boundary a request must arrive to take
       effect there.
     - filter bench run with requests in each cycle before a boundary
     - passes (``filter``)

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R4-1
     - The first-order removal, ``(C - c[d] * phi) / c[0]``, made images worse near half a sample
       of residual loop delay: a 1.02 gain on sub-DAC 0 with 0.45 sample went from -46.1 to
       -45.3 dBc, because the mismatch picked up the common response's neighbour terms.
     - serious
     - ``E = C * Cc^-1 - I`` with ``Cc`` inverted exactly through its four-point transform (four
       reciprocals a bin). In the reviewer's model this gives -87.2 dBc at every delay.
     - closed-loop bench run with a fractional loop delay
     - reference ``test_gain_with_residual_delay`` listed miss
   * - R4-2
     - Traffic confined to one 1 GHz zone excites each valid bin in one direction only, and the
       mean over bins corrects it only in part: a 1.02 gain with a single 0.5 GHz carrier went from
       -46.1 to -56.7 dBc where ideal taps reach -87.2, and a 1 ps skew at 0.5 GHz barely moved.
     - serious
     - Not fixed. A least-squares fit of the twelve taps weighted by each bin's ``S_yy`` (-74.7 dBc
       in the reviewer's model) and a common-response prior in the load would fix it, at the cost of
       a 12x12 real solve in place of the inverse transforms.
     - single-carrier bench run, listed as a weakness
     - open, listed weakness
   * - R4-3
     - With valid bits cleared only by the core reset, a narrowband adaptation after a broadband
       one kept the old solutions of every other bin, so the taps could not follow a drifting
       mismatch (gain 1.02 drifting to 1.04 stayed at -46.2 dBc).
     - serious
     - Valid bits are cleared at the start of every solve, and flagged bins are left out.
     - two adaptations in a row with a changed mismatch
     - passes (reference and ``repeat``)
   * - R4-4
     - A single carrier leaves 62 bins flagged, and the flag limit had no stated range or reset
       value.
     - minor
     - The limit runs from 0 to 63 and resets to 62, and a swap also needs at least one valid bin.
     - APB bench run (reset values) and single-carrier run
     - passes (``apb``)

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R5-1
     - With plain windows, the loopback samples at a window's edges depend on transmit samples
       outside it, and with a fractional loop delay that error differs by phase. A matched DAC
       with a residual delay of 0.10, 0.25 or 0.45 sample got taps up to 16, 30 and 42, a 1.02 gain
       with 0.45 sample went from -46.1 to -28.2 dBc, and a 9 versus 10 GHz bandwidth mismatch
       improved by 1.0 dB only.
     - serious
     - Both windows are tapered by a 512-point sine-squared window as they are streamed to the
       transforms. In the reference the matched taps fell to at most one LSB (images -71.4 to
       -65.1 dBc) and the bandwidth case improved by 4.6 dB. The gain case with 0.45 sample stayed
       at -26.2 dBc, cause not found, and the gain case without delay fell from 41.1 to 21.1 dB of
       improvement (R5-2).
     - ``test_matched_common_response``, ``test_gain_with_residual_delay``,
       ``test_bandwidth_white``, ``test_loop_delay_residues``
     - listed misses in the reference and bench
   * - R5-2
     - Traffic that stops short of Nyquist leaves unexcited directions in some bins and puts
       systematic fractions of an LSB on the neighbour taps (0.4 LSB for traffic to 3.8 GHz, about
       2.5 LSB to 3.0 GHz). The taper removes the leakage that kept bins 1 to 11 usable, so a 1.02
       gain with traffic to 3.8 GHz improves by 21.1 dB instead of 41.1.
     - serious
     - Not fixed, a form of R4-2 that the same weighted fit would cure.
     - ``test_gain_white``, listed miss
     - listed miss (``test_gain_white``)
   * - R5-3
     - The taper spreads a sub-DAC's DC offset into bin 1, where it saturated the taps.
     - minor
     - Bins 0 and 1 are never solved.
     - ``test_dc_offset``
     - passes (``test_dc_offset``)
   * - R5-4
     - With the taper, one tap of the repeated adaptation lies at a rounding boundary and flips by
       one LSB between two adaptations on the same mismatch.
     - minor
     - None needed: the taps are absolute and agree within one LSB.
     - ``test_repeat_within_one_lsb`` passes, ``test_repeat_and_follow`` is a listed miss
     - ``test_repeat_within_one_lsb`` passes

Findings of the testbench
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R6-1
     - A periodic test tone makes the sign correlation peak once per tone period, and the lowest lag
       wins. A 0.516 GHz tone (33 cycles in 512 samples) with a loop delay of 42 aligned every pair
       at lag 35, 31 samples off, which scrambles the DAC-phase assignment.
     - serious
     - Not fixed. The loop delay must be known to within half a tone period, or the traffic must not
       be periodic within the lag range.
     - bench record check, listed as a weakness
     - open
   * - R6-2
     - The fixed-point solver and refit, bit-exact with their own models, lie up to 11 LSB from the
       floating-point reference on a matched DAC and saturate on a single carrier where the reference
       swaps bounded taps.
     - serious
     - The cause was the accumulator's scale, which left the diagonal of ``S_yy`` at 30 to 2,400
       LSB after eight pairs, so that one pair's rounding matched the diagonal load. The scale is now
       set by the largest spectra the samples can give (``S = 13`` in place of 21), and a bin whose
       pivot meets the floor is flagged.
     - ``matched``, ``narrowband``, ``repeat``
     - passes

First full pass
---------------

Findings of the runs that took the full RTL past placement (records r11 to r13).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - FP-1
     - The accumulator's read select (one-hot select over each slice's memory word, then a
       seven-way OR across the south edge) missed 1.0 GHz by 126 ps at global route, 80 ps after
       repair.
     - serious
     - Each slice registers its selected entry next to its macro, so only the OR lies before
       ``rd_data``. No cycle count outside the accumulator changes.
     - global route of run r13
     - fixed in RTL (commit 25f805f)
   * - FP-2
     - Timed as core inputs at 400 ps, ``scan_en`` and ``test_mode`` left 1,710 scan-enable
       endpoints 17.6 ps short at placement.
     - minor
     - Both pins are static in functional operation and get a 100 ps budget in the flow's reading.
       Sign-off holds them by case analysis.
     - placement of run r11
     - fixed
   * - FP-3
     - The register tree of ``clk`` is nine buffers deep, with about 240 ps between the earliest
       and latest register, and the clock-tree stage needs 9,547 hold delay cells, 1,313 of them in
       front of the macros (971 at the accumulator macros).
     - serious
     - Not fixed. A shallower tree with a lower insertion delay is the next change to the clock.
     - clock-tree stage of runs r11 and r12
     - open
   * - FP-4
     - Hold repair on global-route parasitics took about three seconds a pass and stalled on a scan
       input at -81.6 ps after 540 passes.
     - serious
     - The passes are bounded at 600. The stalled endpoint follows from FP-3.
     - global route of run r11
     - open
   * - FP-5
     - Yosys writes a variable-offset part-select store of the solver loader as a select at a
       negative base, which Verilator reads as zeros, so the mutant check's reading of the RTL
       failed five adaptation runs.
     - serious
     - The loader writes each bank's tags through constant slices.
     - sign-off mutant check
     - fixed
   * - FP-6
     - Detailed routing found no path out of 17 macro pins, on both capture register files that
       face the capture channel and on both spectra memories (DRT-0255). Those macros stood 6, 12
       or 34 nm off the M4 track grid, so their pins lay between tracks (DRT-0418 on 416 pins).
       A core M5 strap 2 um from one pin edge was first taken for the cause; a 5 um halo on the
       macro grid that kept core straps off every macro edge left VDD rails in the channels without
       a strap (PSM-0069) and was taken back (run r14).
     - serious
     - The macro placement moves each macro down or left by less than a track pitch so that its
       signal pins stand on their layer's tracks; the floorplan check fails on a macro pin off its
       tracks (2,096 of 5,482 pins on run r13's placed design, none after the fix).
     - floorplan check (``macros:pin_tracks``, and its damaged copy); detailed route of run r15
     - fixed: run r15 routed with no DRT-0418 and no unreachable pin
   * - FP-7
     - The power grid's M5-to-M8 via stacks put the V6 cuts 34 nm apart, under the kit's V6
       spacing rule of 45 nm (V6.S.1-2-3 in the kit's KLayout deck), at every crossing of an M5
       and an M8 strap.
     - serious
     - The stacks of the core and macro grids take a cut pitch of 80 nm (cut spacing 48 nm on V5,
       V6 and V7), read back from the floorplan database.
     - floorplan database of run r15; sign-off DRC of run r15
     - fixed: no V6 spacing marker in the sign-off DRC of run r15
   * - FP-8
     - The lowest read-data pin of each upper accumulator memory lies on the edge it shares with
       the memory below, whose M4 obstruction reaches that edge, so the wire onto the pin breaks
       M4 spacing (3 markers in the router's and sign-off's routing checks).
     - serious
     - The upper memory of each stack stands two M4 pitches (96 nm) above the lower one.
     - detailed route and sign-off ``routing`` of runs r15 and r17e
     - fixed: no routing-rule marker in r17e
   * - FP-9
     - Static drop on VSS reaches 4.40% at the north edge between the solution memory and the
       seventh accumulator. The VSS bump rows end 47 um short of that edge, while a VDD row lies
       22 um from it.
     - serious
     - Partly fixed. The feed points left out the VSS bumps on the die's north and south edges,
       whose pads stand 0.1 um past the die. They now count, feeding the straps under the part of
       each pad over the core. Judged again on run r15's layout (sign-off ``ir`` alone with the
       new feed points), VSS drops 2.93% (20.5 mV) at the same cells: 22 cells over 2.5%, all in the
       16 um channel at the north edge between the solution memory and the seventh accumulator,
       within 2 um of a fed M9 strap, so the drop lies below M9. The likely path is the top
       row's rails, which reach M8 only through the channel's few thin M5 straps (not yet traced
       layer by layer). Run r17e, with the edge bumps counted, reads VSS 2.78% (19.4 mV) at the
       same channel; there the top row's rail rose from 4.0 mV at the channel's one VSS strap to
       19.4 mV 9 um away at a clock buffer. Since commit dec8bc3 the core's M5 straps stand every
       5 um per rail, so no rail runs more than a few microns to a strap.
     - sign-off ``ir`` of runs r15, r17e and r18
     - fixed: VSS 2.34% in run r18, at the twiddle memory; the north channel no longer leads
   * - FP-10
     - The M6 landings of the power grid's M5-to-M8 via stacks stood 1.6 um tall, the height of an
       M8 strap, against M6's widest shape of 640 nm (575 markers of M6.W.2).
     - serious
     - The stacks take at most seven cut rows, so each landing is 534 nm tall, read back from a
       floorplan database.
     - sign-off DRC of runs r15 and r17e
     - fixed: no M6.W.2 marker in r17e
   * - FP-11
     - At extraction the solver's operand select missed setup by 160.6 ps, where global route had
       estimated -22.1 ps. Its select nets fan out to 40 multiplexers over long M2 and M3 wires,
       and one branch alone takes 244 ps. The same underrated wires leave about 420 pins over the
       320 ps slew limit, and 747 of the 1,000 worst endpoints differ from the estimate by more
       than 15 ps (requirement 5).
     - serious
     - Partly fixed. With the RC fit read wherever parasitics are estimated and repair to the
       written margins, run r17 reached -38.6 ps at extraction, on the same select (one BUFx5
       driving 17 of about 65 operand multiplexers, 232 ps in that stage). The timing ECO
       repaired it to +30.1 ps on the first routes, but after its second detailed route the
       path reads -34.8 ps at sign-off (run r17e): the select's routed delay moves by tens of
       picoseconds between two routes. In run r18 the 75 ps global-route margin made repair
       work the select harder (+69.3 ps at global route, +23.9 ps extracted before the ECO), and
       the ECO's 40 ps setup margin held through its second route. No RTL change was made.
     - sign-off ``slack`` of runs r15, r17e and r18; ``make check-rc``
     - fixed: setup +22.4 ps at SS in run r18 (worst in the FFT); the select is no longer the worst
       path
   * - FP-12
     - Synthesis leaves one tie-high and one tie-low cell for the whole block, with 266 and 249 pins
       on nets that span the die. The reset synchronizers' constant inputs at the far end saw
       slews of up to 20 ns.
     - serious
     - Placement gives every tied pin a tie cell of its own (``repair_tie_fanout``).
     - sign-off ``electrical`` of runs r15 and r17e
     - fixed: no tie net among r17e's slew misses
   * - FP-13
     - Static drop on VDD reaches 4.20% at ``clkbuf_2_0_1_clk_regs``, a register-tree buffer that
       the tree built without obstruction handling (run r17) put on the north edge of the capture
       history memory. Run r15's tree, which kept its buffers off the memories' edges, read VDD
       2.36%.
     - serious
     - The cause was the grid, not the buffer alone: rows start 1 um from a macro, and the macro
       grid's 1 um halo ended the core's M5 straps on the rail of the first row over the memory,
       so that rail had no via for the memory's 17 um width (the drop rose steadily from 696.6 mV
       at the last strap to 670.6 mV at the buffer). The macro grid's halo is 0.5 um above and
       below since commit dec8bc3; run r18's floorplan holds four via stacks on that rail over the
       history memory, where r17's held none.
     - sign-off ``ir`` of runs r17e and r18; via count of the floorplan databases of r17 and r18
     - fixed: VDD 2.44% in run r18, at a capture register file on the east edge
   * - FP-14
     - 191 scan-enable pins of the fifth accumulator slice see up to 546 ps of slew against
       320 ps: placement repair hung up to 120 loads on one BUFx24 (``net9877``), and no repair
       splits it, since the constraints set no fanout limit.
     - serious
     - Repair in the flow holds a fanout limit of 32 (``MAX_FANOUT``), set only in the flow's
       reading of the constraints, and the timing ECO repairs slew and capacitance on the extracted
       wires (19 nets, 21 buffers in run r18) before it repairs timing.
     - sign-off ``electrical`` of runs r17e and r18
     - fixed: no pin over the slew limit in run r18 (worst 289 ps at SS)
   * - FP-15
     - Routing only the nets that the timing ECO touched, among the kept wires, failed: with the
       other nets' guides cleared, the router's first pass counted 2.7 million violations against
       the kept wires, so the ECO routes the whole design again (58 minutes on 12 threads,
       47.6 GB). The second route moved the solver's select enough to undo the repair (FP-11).
     - serious
     - The ECO routes the whole design along its global routes, and since commit dec8bc3 repairs
       setup to a 40 ps margin (hold 12 ps since c49a39a). In run r18 the ECO's repair to +44.9 ps
       on its first routes read +22.4 ps at sign-off after the second route. The ECO still takes a
       full detailed route (about 55 minutes, 47.8 GB at 12 threads).
     - run r17's first ECO (stopped), runs r17e and r18
     - fixed for timing in run r18; the full second route stays
   * - FP-16
     - Port skew of ``clk`` at SS is 52.8 ps against 50 ps at 2 of 292 port registers. The worst,
       ``u_fft.first_high[22]`` on the FFT's gated datapath branch (the last flop of a scan
       chain, so it drives ``scan_out[15]``), is clocked at 339.7 ps against the clock's mean
       arrival at its registers of 392.5 ps. At TT and FF the spread is 42.7 and 37.2 ps.
     - serious
     - The timing ECO finds the registers on port paths and, before repair, puts a BUFx2 on the
       clock pin of each one clocked more than 30 ps before its clock's mean, at most three a
       register (``flow/lib/port_skew.tcl``, commit 2973998). In run r19 it delayed three FFT
       registers (-52.3, -51.4 and -45.4 ps) with five buffers, to -17.6, -16.7 and -27.5 ps.
     - sign-off ``clocks`` of runs r18 and r19; ``eco_port_skew.rpt`` of run r19
     - fixed: ``clk`` 31.4 ps at SS, 25.8 at TT and 23.6 at FF in run r19
   * - FP-17
     - Run r18's timing ECO stopped twice: with a 20 ps hold margin, 23 of 385 hold buffers at the
       accumulator memories' pins found no free site within 50 um across and 10 um up or down
       (DPL-0036); with a 12 ps margin and 100 and 20 um of range every cell was placed, but the
       incremental global route of the touched nets ended congested (GRT-0116).
     - minor
     - The ECO legalises new cells within 100 um and 20 um, repairs hold to 12 ps, and lets the
       incremental global route end congested, since the detailed route after it routes every net
       and reports what remains.
     - run r18's three ECO attempts
     - fixed: the third ECO routed with no violations
   * - FP-18
     - Requirement 5's slack comparison fails (458 of the 1,000 worst endpoints differ by more than
       15 ps in run r18) although every layer's wire capacitance is within 3.3% of the extraction.
       The estimate errs by net, not by layer: on run r18's final database the estimate after
       global routing gives nets with one load 9.4% more wire capacitance than the extraction,
       nets with two loads 3.3% more, nets with 9 to 16 loads 11.4% less and nets with 17 to 32
       loads 14.1% less (``make rc-by-fanout``). The worst endpoint,
       ``u_solver.file_re[13][15]``, reads 208.4 ps estimated against 130.1 ps extracted: its data
       path is 83 ps faster in the estimate, where three nets of 13 to 17 loads see 17.1 to
       19.2 fF of load (wire and pins) against 21.1 to 25.5 fF, and their drivers switch 11 to
       52 ps faster.
     - serious
     - Not fixed. A per-layer fit scales every net of a layer alike, so it cannot raise the
       many-load nets without raising the one-load nets too; the estimate has no term per pin.
       The split of run r22b's slack differences (``make rc-split``, record r23) puts the largest
       share on wire resistance of nets with 9 to 32 loads: the estimate gives every pin its own
       M2 branch to its gcell's centre, so M2 guides run 1.9 times the routed length. Three fits
       were made on run r21 and judged on run r22b: resistance per routed micron (r24, 600 misses),
       resistances by least squares over the worst endpoints' slack (r25, 337) and resistances and
       capacitances together (r26, 288 misses, at most 64.7 ps, capacitance within 2.4%). That
       fit compensates rather than corrects: six of its twelve resistances sit at a bound of a
       quarter or four times their start. Read by the flow from commit 6e00b0d, it put the latest
       ``clk`` register 94 ps later at the clock-tree stage (run r28) and, with the tree estimated
       as M5's totals again, a 108 ps launch-to-capture skew into a hold path at global route
       (run r29: hold -29.0 ps against -7.1 ps in r27). So the flow reads the layer-totals fit again,
       and ``make rc-fit`` writes that unless ``RC_FIT_METHOD=paths`` is given.
     - ``make check-rc`` and ``make rc-by-fanout`` on run r18; path reports of that endpoint under
       both parasitics; records r23 to r26
     - open (requirement 5; three attempts made)
   * - FP-19
     - The plan keeps the SRAMs on the tree builder's macro branch because hanging them on the
       register tree needed 2,210 hold buffers against 313 (runs r09 and r10, before the clock
       wires were estimated as M5). Tried again on run r18's placed database (byte for byte that
       of run r19) with the present tree settings, each of the 22 macro clock pins taken off before
       the tree and joined afterwards to the leaf net of the register that drives the macro's
       enable: 1,359 hold buffers in front of the macros against 1,290 on the macro branch, 127,833
       instances against 127,936, setup +3.7 ps against +13.5 ps and hold +8.8 ps against +3.8 ps
       after the clock-tree stage's repair (placement parasitics). Hold before that repair was
       -103.5 ps at an accumulator memory's write data.
     - serious
     - Adopted in commit 9341eea: each pin joins the register leaf of its own clock whose buffer
       stands nearest, with a BUFx8 beside a pin more than 25 um away, and run r22 signs off with
       it (931 hold buffers in front of the macros under the 55 ps check of CJ-9, setup +17.4 ps,
       hold +1.8 ps). Joining each pin to its enable register's leaf (commit ac72a25, run r20)
       broke clock-pin slew (CJ-1) and was taken out. In a trial on run r19's placed database,
       joining each pin to the register leaf of its own clock whose buffer stands nearest gave 604
       hold buffers in front of the macros, setup +15.1 ps and hold +6.5 ps after the clock-tree
       stage's repair, and 126,595 instances. The two ``rclk`` pins of capture bank 1 stand 37 to
       39 um from their leaf and read 67.3 ps at SS there; with a BUFx8 beside each pin more than
       25 um from its leaf they read about 36 ps, and no macro clock pin reads over 46.4 ps at SS
       (placement parasitics, buffers added after the stage's repair).
     - clock-tree trials on run r18's and run r19's placed databases; review of run r20's clock tree
       (CJ-1 to CJ-9) and of run r22's (CK-1 to CK-11); sign-off of run r22
     - fixed (run r22)
   * - FP-20
     - Run r19's timing ECO stopped twice on the clean clone's routes. Inserting the port-register
       clock delays after ``global_route -start_incremental`` crashed in the legaliser's check of
       macro positions (floating point exception in ``Opendp::pointOffMacro``); then
       ``repair_design`` stopped with RSZ-0074 on net ``_029873_``, a routed net whose guides reach
       one of its two pins. The global router routes only nets without wires, so such a net kept
       its broken guides. Run r18's routes, which differ slightly (the detailed route does not
       repeat exactly on 12 threads), had no such net.
     - serious
     - The clock delays go in before the global router starts (commit 7a81e06), and every net
       loses its wires before the ECO's global route, so that every net gets a new global route
       (commit 12146d8).
     - run r19's three ECO attempts
     - fixed: the third ECO ran through and routed with no violations
   * - FP-21
     - After run r19's ECO, 12 pins are over the 320 ps slew limit at SS (worst ``place8005/A``,
       339.6 ps), 2 at TT and 1 at FF (``_191262_/A3``, 320.5 ps), in both modes. The ECO repairs
       slew on the extraction of the first routes with a 10% margin, and then routes every net
       again along new global routes of every net (FP-20), which moved some long nets enough to
       undo that margin. Run r18's ECO kept the first global routes of the nets it did not touch
       and ended with no slew miss.
     - serious
     - The ECO repairs slew on the estimates of its own global routes first, with the global
       route stage's 20% margin, and then on the first routes' extraction (commit b8baade). On run
       r19's routed database this brought the pins over 256 ps on the new routes' estimates from
       127 to 2. The final stage also swaps the driver of each pin over 310 ps from LVT to SLVT,
       which moves no wire (commit 281df65); in run r21 it swapped one. Run r21 ends with no pin
       over 320 ps, the worst at 310.2 ps at SS.
     - sign-off ``electrical`` of runs r19 and r21
     - fixed (run r21)
   * - FP-22
     - On the macro branch the SRAM clock pins read up to 186.0 ps of slew at SS
       (``u_capture.u_bank0_high.u_macro/rclk``) and the input of the root buffer of ``clk``
       164.3 ps, where no register clock pin reads over 37.0 ps (own clock report of run r21).
       Sign-off's clock slew check reads the 16,479 register clock pins only, and the constraints
       set no clock-path slew limit, so nothing fails. The macros' Liberty tables are flat in clock
       slew, so their timing figures do not show it.
     - minor
     - Fixed by the nearest-leaf join of FP-19. In run r22 the SRAM clock pins read at most
       55.0 ps at SS (``u_capture.u_bank1_high.u_macro/wclk``), and the root buffer's input
       134.1 ps.
     - own clock report of runs r21 and r22
     - fixed (run r22)
   * - FP-23
     - Run r22's ECO repaired hold on the first routes to +7.0 ps against its 12 ps margin, and its
       own route took that back: its extraction read -1.0 ps at FF at
       ``u_accumulator.g_slice[0].u_slice.u_memory.u_macro/wd_in[171]`` (55 ps check), with five
       endpoints under 2 ps. The SRAM is clocked 55.6 ps after its write-data register.
     - serious
     - The final stage swaps the leaf buffer of each endpoint's capture clock under 2 ps from LVT
       to SLVT, which clocks it earlier without moving a wire. A swap stays only where the endpoint
       gains, the worst hold is no worse and setup stays above 15 ps (commit 4adaeb3). In run r22
       it swapped five ``BUFx24`` leaf buffers, and hold rose to +1.8 ps with setup unchanged at
       +17.4 ps. The cause, a hold repair timed on routes that the ECO then replaces, remains. A
       larger ECO hold margin at the macro inputs is the next step.
     - final stage and sign-off of run r22
     - fixed (run r22); the 5 ps aim is in CL-3

Review of the SRAM clock join
-----------------------------

Commit ac72a25 hung each SRAM clock pin on the leaf net of the register that drives the macro's
enable (FP-19). The change was reviewed in the same way as the plan, with only the requirements and
the changed plan, working concrete cases on the clock-tree database that it built (run r20, stopped
in detailed route), with placement parasitics. Commit 4b35cb1 took the change back out because of
CJ-1. Figures of the later trial (nearest leaf) come from a clock-tree stage run on run r19's placed
database with the trial script, not from the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - CJ-1
     - The tree builder never sees the joined pins, and the enable register's leaf buffer can
       stand far from the macro: up to 105.6 um (``g_slice[6]``). 10 of the 22 joined pins read
       over 60 ps at TT, the limit that sign-off holds register clock pins to, worst 173.8 ps at TT
       and 177.3 ps at SS, where no register clock pin reads over 57.3 ps. Sign-off itself reads
       register clock pins only (FP-22), so this would not have failed it.
     - serious
     - Change taken out (commit 4b35cb1). Trial: each pin joins the register leaf of its own clock
       whose buffer stands nearest to it (2.8 to 39.1 um, up to 67.3 ps at SS), and a pin more
       than 25 um from it gets a BUFx8 beside it. Macro clock pins then read at most 46.4 ps at SS
       (placement parasitics).
     - review on run r20's clock tree; nearest-leaf trial on run r19's placed database
     - open (FP-19)
   * - CJ-2
     - The enable register is a poor reference for the macro's other inputs: 204 of the 205
       registers that drive ``g_slice[0]``'s inputs sit on other leaves, and the joined macros are
       clocked 2 to 74 ps after their enable register because of the wire to the macro.
     - minor
     - The plan no longer claims that the macro takes its clock with its input registers. The
       nearest-leaf trial puts each macro at a register leaf's arrival.
     - review on run r20's clock tree
     - open (FP-19)
   * - CJ-3
     - The join needed 1,359 hold buffers in front of the macros against 1,290 on the macro
       branch, and after the stage's repair ``u_bank1_low`` ``wdata_in[24]`` still missed hold by
       4.3 ps (write data registers shared by the two banks, 35.1 ps of joined wire on the capture
       clock).
     - minor
     - Nearest-leaf trial: 604 hold buffers in front of the macros, setup +15.1 ps and hold
       +6.5 ps after the clock-tree stage's repair, 126,595 instances against 127,936.
     - review on run r20's clock tree; nearest-leaf trial
     - open (FP-19)
   * - CJ-4
     - Setup into the macros and on their read paths has a large surplus (+352.5 ps into
       ``g_slice[3]``, +474.3 ps on the worst read path, read-path hold +168.2 ps at FF), so a
       macro clocked up to about 60 ps ahead of its input registers would need fewer hold buffers.
     - none
     - Not tried.
     - review on run r20's clock tree
     - open
   * - CJ-5
     - Nets that carry joined pins carry 62 to 72 fF, two to four times the heaviest register leaf
       (19.3 fF), since each macro clock pin adds about 25 fF.
     - minor
     - Covered by CJ-1's fix (the far pins get their own buffer).
     - review on run r20's clock tree
     - open (FP-19)
   * - CJ-6
     - The join's fallback (any input's register when the enable has none) could pick a register
       of the other clock: on ``u_bank0_low`` it would have found ``wdata_q[0]`` on ``obs_clk`` for
       the ``clk`` pin ``rclk``, and no check would flag it, since the crossings carry only
       ``set_max_delay -ignore_clock_latency``.
     - minor
     - Change taken out. The nearest-leaf trial picks among leaves that reach the pin's own clock
       port through buffers only, and has no fallback.
     - review on run r20's clock tree
     - closed (change taken out)
   * - CJ-7
     - A join could land on a gated leaf, or, without a register, back on the bare port net, about
       300 ps ahead of the registers.
     - minor
     - As CJ-6.
     - review on run r20's clock tree
     - closed (change taken out)
   * - CJ-8
     - Scan shift: hold at the macro inputs matches the functional mode pin for pin, since no
       joined net is gated.
     - none
     - None needed.
     - review on run r20's clock tree in ``shift``
     - closed
   * - CJ-9
     - The constraints derate the macros' delays by 10% (``set_timing_derate -cell_delay``) but
       not their setup and hold checks, so the macro inputs are held to 50 ps of hold where the
       plan counts 55 ps. With 55 ps, ten pins of the capture bank 1 macros would miss hold at FF
       by up to 9.3 ps on the joined tree.
     - minor
     - Not changed yet. On run r21's final extraction at FF, 4 of the 2,958 macro inputs hold by
       less than 5 ps, so they would miss 55 ps by up to 4.4 ps (``u_fft.u_twiddles.u_macro``
       ``addr_in[5]``, +0.57 ps; three accumulator write-data pins at +3.6 to +4.8 ps). Note that
       ``set_timing_derate -cell_check -early 0.90`` lowers OpenSTA's hold check to 45 ps (the same
       pin reads +5.57 ps), so a 55 ps check needs an early check derate of 1.10. Commit 9341eea
       derates the macros' checks by 1.10, early and late, and run r22 holds every SRAM input to
       55 ps (worst +1.8 ps at FF, after FP-23's repair).
     - review on run r20's clock tree; macro-input hold on run r21's final database (script run
       outside the flow); sign-off of run r22
     - fixed (run r22)

Review of the nearest-leaf join
-------------------------------

Commit 9341eea joins each SRAM clock pin, after the tree is built, to the register leaf of its own
clock whose buffer stands nearest to it, with a ``BUFx8`` beside a pin more than 25 um away
(FP-19), and derates the macros' setup and hold checks by 10% (CJ-9). The changed plan was reviewed
as before, with only the requirements and the changed plan, working concrete cases on run r22's
clock-tree database with placement parasitics (clock wires as M5), one corner a session, in both
modes. The global-route and routed databases were not worked in that review; the routed figures in
the last two columns come from run r22's final database and sign-off run. SRAM figures rest on the
macros' typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - CK-1
     - The two ``rclk`` pins of capture bank 1 stand 39.1 and 37.6 um from the nearest ``clk``
       leaf buffer and each got a ``BUFx8`` beside it. They are clocked 55.7 and 58.6 ps later than
       the mean of their input registers at SS (the other 20 pins +3.0 to +18.4 ps), which leaves
       their inputs 16.6 and 15.0 ps of hold at FF with no hold buffer and costs 40 ps of setup on
       their read data (615.6 ps left).
     - minor
     - Not changed. Feeding the buffer from the leaf's parent net should take one stage off
       (about 30 ps at SS); not tried. On run r22's final database with its extraction the two
       pins run 58.1 and 62.5 ps late at SS (37.9 and 42.0 ps at FF) against their input
       registers, where the other 20 pins run 6.5 to 29.0 ps late, and their inputs keep 21.2 and
       18.1 ps of hold at FF with the 55 ps check, so nothing fails. Since commit 93c280a the
       buffer is fed from the leaf buffer's input net, at the leaf's depth. On run r22's placement
       (stage rerun in a scratch folder, placement estimates, SS) the two pins are clocked at
       435.1 and 435.7 ps against 454.6 and 457.9 ps before, and the bank 0 read clocks at 422.9
       and 431.0 ps.
     - review on run r22's clock tree; the review's script on run r22's final database and
       extraction, outside the flow; clock-tree stage at 93c280a on run r22's placement (record
       r22c)
     - fixed at the clock tree; routed figures come with the next full run
   * - CK-2
     - The 25 um threshold is a step: ``u_capture.u_bank1_high.u_macro/wclk`` stands 23.8 to
       24.2 um from its leaf buffer, and past 25 um it would gain a buffer stage and about 30 ps of
       latency. The threshold guards a slew that no constraint limits.
     - minor
     - Not changed. Since the buffer now stands at the leaf's depth (CK-1), crossing the
       threshold moves the pin by the difference between a ``BUFx8`` and the leaf buffer rather
       than by a whole stage. Deciding by latency is not done.
     - review on run r22's clock tree
     - open
   * - CK-3
     - The leaf is chosen by distance alone, after the tree builder sized and balanced it. Each join
       adds 25.0 to 28.1 fF, so the leaf's registers arrive 5.5 to 7.9 ps later at SS, and the
       block's worst register clock slew (47.9 ps at SS, ``u_capture.u_stream.second_sample[9]``)
       comes from a join. In r22 the 22 pins landed on 22 leaves, but for two pins the second
       nearest leaf, 0.6 and 1.8 um farther, already carries an SRAM pin.
     - minor
     - Since commit 93c280a a pin joins the nearest leaf of its port that carries no other SRAM
       pin, and the stage fails when a pin finds none. On run r22's placement every pin keeps the
       leaf it had (record r22c), so the join that gave 53.4 ps of register clock slew at TT stays.
       Choosing by the leaf's load is not done.
     - review on run r22's clock tree; record r22c
     - open (no miss)
   * - CK-4
     - The constraints set no clock-path slew limit. The SRAM clock pins read at most 46.4, 41.4
       and 39.2 ps at SS, TT and FF, and no register or macro clock pin reads over 50 ps.
     - none
     - None needed.
     - review on run r22's clock tree
     - closed
   * - CK-5
     - Every SRAM clock pin reaches its own port through buffers only, none behind a clock gate, and
       scan shift gives the same leaves and SRAM input hold. The tree builder still makes a macro
       branch, which holds the 42 clock gates and no SRAM.
     - none
     - The plan's wording was corrected (commit 005679b).
     - review on run r22's clock tree, both modes
     - closed
   * - CK-6
     - The 55 ps hold check works as planned (each SRAM input's hold slack moves by exactly 5.0 ps)
       and costs about 300 to 400 of the 929 hold buffers in front of the macros at the clock-tree
       stage (an estimate from the counts under each check), 605 of them at the accumulator memories.
     - minor
     - Counted after the ECO (DR-8).
     - review on run r22's clock tree; run r22's ECO and final databases
     - closed
   * - CK-7
     - 25 ``obs_clk`` port registers share a leaf with a capture bank 0 write clock; the join widens
       the ``obs_clk`` spread by about 5 to 6 ps, to -4.9 to +10.1 ps at SS.
     - none
     - None needed.
     - review on run r22's clock tree; sign-off port skew of run r22
     - closed
   * - CK-8
     - A clock port with no ungated register leaf stops the stage with Tcl's "key not known in
       dictionary", which names neither the SRAM pin nor the port.
     - minor
     - The stage stops with a message naming the pin and its port (commit 93c280a).
     - review of ``flow/lib/cts.tcl``
     - fixed (not run on a failing case)
   * - CK-9
     - ``cts_macro_clocks.rpt`` takes its distances before the stage's detailed placement (up to
       1.0 um off the saved database), and two pins had two leaves at the same distance, where the
       first in instance order wins.
     - minor
     - The report is written after the stage's legalisation (commit 93c280a). Ties still go to
       the first leaf in instance order.
     - review on run r22's clock tree; record r22c
     - fixed for the positions; ties open
   * - CK-10
     - A capture register file has ``wclk`` on ``obs_clk`` and ``rclk`` on ``clk``; each pin joins a
       leaf of its own port.
     - none
     - None needed.
     - review on run r22's clock tree
     - closed
   * - CK-11
     - The report prints database names with escaped brackets (``g_slice\[0\]``), which do not match
       the timer's names for the seven accumulator memories. ``insert_buffer`` has not yet been run
       on such a name, since both buffered pins have plain names.
     - minor
     - The report prints names without the escapes (commit 93c280a). No test joins a bracketed
       macro through a buffer.
     - review of ``flow/lib/cts.tcl``; report of record r22c
     - fixed for the report; the buffered bracketed case is untested

Closure on run r22's databases
------------------------------

Findings of the closure work on run r22's routed, ECO and final databases, worked in scratch folders
with the flow's own scripts (record r22c) and by the views and RC work of the same commits.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - CL-1
     - Detailed routing holds 42 to 47 GB at its peak on a 48 GB machine, and the ECO, which
       routes every net again, 47.7 GB. The memory grows through the router's first pass and does
       not depend on the thread count or the allocator: at 10% of the first pass it held 17.7 GB on
       8 threads, 17.8 GB on 12, 17.8 GB with the allocator's large blocks mapped singly and
       17.0 GB with another allocator; limiting the allocator's arenas to two made pin access
       three times slower.
     - minor
     - Routing and the ECO run on 8 threads, which reached 20% of the first pass sooner than 12
       (2:51 against 3:05). Every stage writes its time and peak memory to
       ``build/flow/logs/resources.txt``. The machine has 16 GB of swap. The peak stays over
       40 GB.
     - record r22c; ``resources.txt`` of run r27
     - open
   * - CL-2
     - This OpenROAD has no incremental detailed route. On run r22's ECO database, with 22 nets
       changed by a hold repair on the ECO's own extraction and every other net routed, the
       detailed router worked through every region again and held 27.4 GB at 10% of its first
       pass, more than a route from scratch. A second hold repair after the ECO therefore costs a
       whole route. On run r35's ECO database, with the 70 nets of a 37-cell patch cleared and
       every other net routed, the router held 42 GB at a fifth of its first pass and then stopped
       on an untouched net (DRT-1231, no access point on a flop's scan enable pin).
     - minor
     - Hold after the ECO is repaired without moving a wire (CL-3). Stopped before the machine ran
       out of memory. The post-route patch stage (CL-13, CL-14) pays for the whole route: it gives
       every net a new global route (CL-16) and routes every net again in detail. The routing
       mend (CL-17) routes two nets among kept wires: on run r37's patch database that ended
       clean in 49 minutes at 45.2 GB (run r38), no cheaper than a first pass over the whole
       block.
     - record r22c; run r36's record, Trials (the second trial's log was not kept)
     - open (tool)
   * - CL-3
     - After run r22's ECO, seven endpoints hold by less than 5 ps at FF: two SRAM inputs
       (``u_accumulator.g_slice[0].u_slice.u_memory.u_macro/wd_in[171]`` at -1.0 ps,
       ``u_fft.u_mem_a.u_macro/addr_in[3]`` at +1.0 ps) and five scan inputs of the solver's
       register file (``u_solver.file_im[12][3]`` at -0.2 ps). The ECO had repaired every endpoint
       to at least +7.0 ps on the first routes (FP-23). With a 5 ps target the leaf buffer swaps
       reach +1.9 ps only, because the remaining endpoints' leaf buffers are SLVT already.
     - serious
     - The final stage now aims at 5 ps. Where the leaf buffer has no faster twin, the cells of
       the endpoint's hold path, from the endpoint back to the launching register, take their RVT
       twin one at a time, on the terms of a leaf swap (commit b8aeeea). On run r22's ECO
       database six leaf swaps and seven RVT swaps (two inverters, five scan flops) took hold
       from -1.0 to +5.3 ps at FF with setup unchanged at +17.4 ps at SS, and an extraction of the
       final database timed at FF alone reads +5.3 ps. The cause, a repair timed on routes that
       the ECO replaces, remains (CL-2).
     - final stage at b8aeeea on run r22's ECO database (record r22c); run r31's final stage and
       sign-off
     - fixed on run r22's database; in run r31 the same swaps reached only +1.8 ps (CL-10), so
       the 5 ps aim stays open
   * - CL-4
     - The final stage's own report read the extraction once without a corner and showed +3.7 ps
       of hold at FF where the same database, extracted and timed with the fast corner alone,
       reads +5.3 ps.
     - minor
     - The report reads the extraction into each corner (commit 37e4197). Run again at 00e252e on
       run r22's ECO database, the final stage's report reads +5.3 ps.
     - record r22c
     - fixed
   * - CL-5
     - The hand-off models of run r22 counted the input drivers into every arc, because
       ``set_drive 0`` leaves a driving cell in place (the shortest ``clk`` tree path read 309.0 ps
       against 282.2 ps without the driver).
     - minor
     - The views set the constraints' driving cells aside while the models are written
       (commit a2a6b6b).
     - views on run r22's final database in a scratch clone
     - fixed
   * - CL-6
     - The ``shift`` models carried no arc for ``scan_in[18]``, ``scan_out[12]``, ``scan_out[14]``
       and ``scan_out[15]``, and a plain ``shift`` session counted 4,622 unconstrained endpoints.
       The kit's ICG has its rising ``GCLK`` arc only in a timing group without a condition, which
       the timer drops once ``SE`` held at 1 makes a conditional group true, so no register behind
       the 42 clock gates saw an active edge. Chain 18 starts, and chains 12, 14 and 15 end, on
       such registers. Sign-off times every chain in ``shift`` and was not affected.
     - minor
     - The views hold the scan enable at the scan flops while the model and port report are
       written, as the placed-design check does, and write the SDC with the port's own case
       analysis (commit 6d461ca). On run r22b's final database every scan port then has arcs at
       SS, TT and FF, no endpoint is unconstrained, and the ``func`` models, both SDC files and
       the LEF are byte-identical. ``make views`` now runs ``check-models``, which fails on any
       model port without an arc that is neither a supply, held by the mode nor listed as unread
       (``check-models-fault`` strips ``scan_in[18]`` and fails).
     - views on run r22b's final database in a scratch folder; ``check-models`` on those models
       and on the earlier ones (fails on the four ports)
     - fixed
   * - CL-7
     - Sign-off's clock skew figure of run r22 is 108.7 ps. At TT the earliest register clock pin
       (``u_filter.decode[6].booth[3].middle``, 259.5 ps) and the latest
       (``u_accumulator.g_slice[3].u_slice.u_memory.wdata_q[77]``, 355.2 ps) are 95.7 ps apart,
       and the buffered read clock of capture bank 1 (369.0 ps, CK-1) adds the rest. No limit
       applies, and within each path the tree's common part cancels.
     - none
     - CK-1's fix takes about 20 ps off the read clocks at SS.
     - record r22c
     - closed

   * - CL-8
     - With the RVT libraries loaded (commit b8aeeea), every stage's timer warned 56 times
       (STA-1111) and the placed design check failed on warnings while reading the constraints.
       The kit's RVT SIMPLE library has arcs at FF that its SS library lacks (``HAxp5`` and
       ``XNOR2`` among them), and the kit holds two files of that FF library, both named for the
       later release, so the first fix (commit 6829acf, one file per family) left 28 warnings.
     - minor
     - RVT takes the AO, INVBUF, OA and SEQ families only, the technology set-up fails on a family
       with more than one file, and a threshold-voltage swap skips a twin without timing (commit
       00e252e). The hold path swaps of record r22c used an inverter and a scan flop, which
       remain.
     - ``make test`` in a scratch clone at 6e2190b; place log of run r29
     - fixed (not yet run through the flow)
   * - CL-9
     - In run r30 (clean checkout) 19 pins stay over 320 ps of slew at every corner after the
       final stage, the worst at ``_140168_/B1`` (342.2 ps at SS, 358.8 ps at FF), all on one net: ``place10452`` (BUFx5, 19 loads over
       44 by 54 um, two of them buffers 45 um away) carrying
       ``u_accumulator.g_slice[5].u_slice.select[1]``. The ECO repaired slew on its own global
       routes and on the first routes' extraction, then routed every net again (FP-20, FP-21), and
       this net came out too long for its driver. The final stage's LVT to SLVT swap of the driver
       was not enough, and no swap that keeps the wires can mend it.
     - serious
     - On the first routes this net read 273 ps at SS at its loads and after the ECO's route
       361 ps, 32% more, where the ECO's slew margin of 10% (288 ps) had left it alone. Commit
       c96e18e sets that margin to 25% (240 ps), which covers a change of 33%: the ECO then
       buffered 103 nets (18 in r30), and no pin was over 310 ps after its route. A slew repair
       after the ECO's route would need a buffer and a route of the nets it splits, which this
       OpenROAD does only by working every region again (CL-2), so the margin is the fix.
     - final stage report and sign-off ``electrical`` of run r30; run r31 (r30's routed
       database, ECO onward at c96e18e): SIGNOFF PASS, worst slew 296.7 ps at SS
     - fixed (run r31; a clean-checkout run at this commit is still to come)
   * - CL-10
     - In run r30 the ECO repaired setup to +41.3 ps and hold to +4.1 ps on its first routes, and
       its route of every net took that back to +3.0 ps and -2.8 ps. The final stage's swaps
       brought hold to +2.3 ps at FF, short of the +5 ps aim, with setup at +3.0 ps against the
       +10 ps floor. The worst setup path (``u_solver.read_a[3]`` to
       ``u_solver.u_cmac.in_a_re[17]``, four fanout buffers) is launched 68.5 ps after its capture
       clock. Run r22, from the same placement flow in copied build folders, ended at +17.4 ps.
     - serious
     - Setup by margin: commit c96e18e raises the ECO's setup margin to 50 ps. In run r31
       the ECO repaired setup to +51.5 ps, its route took back 34.5 ps, and setup ended at
       +17.0 ps, over the +10 ps floor. In run r34 (clean checkout) the route took back 53.8 ps
       (+50.7 to -3.1 ps, one endpoint, ``u_solver.u_cmac.in_b_re[1]``), more than the margin,
       so commit 4ad0cd6 gives the final stage a setup repair that moves no wire: the cells of
       each worst setup path under 10 ps take their SLVT twin one at a time while the endpoint
       gains and worst setup and hold get no worse; in run r34 five swaps brought setup to
       +11.8 ps. Hold: the route takes back 7 to 8 ps in every run (r31: +4.1 to -3.9 ps, r34:
       +3.6 to -3.5 ps); in run r31 the final stage's swaps reached only +1.8 ps at FF, and in run
       r34, with the scan-input delay cells of CL-11 in place, they reached +6.2 ps at FF on the
       flow's extraction. The loss is the re-route of every net (FP-20); keeping the first routes
       of untouched nets failed before (CL-2), so the final stage's swaps carry it.
     - ECO and final stage reports of runs r30, r31 and r34 (``final_setup_swap.rpt``,
       ``final_hold_swap_1.rpt``, ``final_hold_path_swap.rpt``); sign-off of run r34
     - fixed (run r34: setup +11.8 ps, hold +6.2 ps at FF at sign-off); the route still takes back setup and hold, and the final stage makes it up
   * - CL-11
     - The hold repair stops short of its margin at scan inputs. In run r31's ECO the repair
       reached +5.2 ps by its 50th iteration and then left its worst endpoint, the scan input of
       ``u_accumulator.g_slice[0].u_slice.g_held[0].held[33]``, at +4.1 ps for 980 more
       iterations while it put about 150 more hold buffers elsewhere, and ended with RSZ-0064
       against its 12 ps margin. Run r32's global-route repair stopped in the same way at +2.7 ps
       on the scan input of ``u_accumulator.g_slice[6].u_slice.g_held[0].held[59]``. On run
       r31's ECO database, extracted after its route and timed with the flow's constraints, run
       r31's last hold endpoint (the scan input of
       ``u_accumulator.g_slice[6].u_slice.g_held[0].held[22]``, -2.4 ps at FF there) is driven
       straight from the ``QN`` of ``u_solver.u_cmac.s0_b_re[13]``, a chain's step from the solver
       into an accumulator slice, with no cell between them, and its clock arrives 31.7 ps after
       the launching flop's at FF. That pin has 792 ps of setup slack at SS, and the driver's
       other loads hold by 80 to 130 ps, so neither setup nor the other loads bar a delay cell in
       front of it.
     - minor
     - Commit 071d125: after the ECO's hold repair, each scan input still under the 12 ps margin
       gets a ``HB1xp67`` delay cell of its own (``insert_buffer -load_pins``), where the path's
       setup slack stays over 150 ps, before the ECO's route (``eco_scan_hold.rpt``). Why the
       repair stops there is not known; one explanation that fits the probe is that it judges a
       buffer at the driver by the driver's worst setup load, but that was not verified. In run
       r34 the repair again stopped at +3.6 ps on ``held[33]``, and the step put delay cells in
       front of 12 scan inputs (from +3.6 to +11.9 ps each to between +19.0 and +27.1 ps, at a
       cost of 17 to 32 ps of setup on paths with more than 700 ps to spare). None of the 12 is
       among the endpoints under 5 ps after the ECO's route. Run r34's global route stopped in
       the same way at -5.9 ps on another scan input, which the ECO then repaired.
     - ECO log of run r31; global-route log of run r32; a timing probe on run r31's ECO database;
       ECO and ``eco_scan_hold.rpt`` of run r34
     - fixed (run r34)
   * - CL-12
     - Placement does not repeat byte for byte between clean clones on 8 threads. In run r32 (a
       clean clone at cf5b6a0) the netlist and ``floorplan.odb`` equal run r30's, but
       ``place.odb`` differs in one register's orientation
       (``u_capture.u_correlate.totals[622]``, ``MY`` against ``R0``, at the same place), with
       every net's connections equal. The stages after it then differ: run r32's global route
       read +13.7 ps of setup and -1.4 ps of hold where run r30's read +5.1 and -5.9 ps. Runs r27
       and r27rep had shown the same kind of difference in one register's mirroring; runs r27,
       r30 and r31rep had placed byte for byte alike.
     - minor
     - None: each run's figures are its own, and a rerun may land a few picoseconds apart. The
       README and the run record say what repeated. Runs r33 and r34, clean clones on two
       machines, placed byte for byte alike (``place.odb``), but their clock-tree databases differ
       in their bytes with equal instance counts and timing, and from there r33's global route
       read +20.9 / -1.4 ps where r34's read +5.1 / -5.9 ps, as r30's had, with r30's instance
       count; r34's two-pass detailed route gave exactly the violations and extracted timing of
       the trial on r30's global routes. What made r33's clock-tree database differ was not found,
       since its build folder went with its machine.
     - ``place.odb`` of runs r30 and r32, compared instance by instance and net by net; stage
       checksums and summaries of runs r33 and r34
     - open
   * - CL-13
     - Run r35 (a69a57c, clean checkout) ends with 16 pins over the 320 ps slew limit at SS after
       the timing ECO's route: ``place8940/A`` at 384.2 ps, at the far end of a 105 um net driven
       by an ``INVx2``, ``_138208_/Y`` at 354.9 ps, and 14 loads of a ``BUFx24`` wire buffer at up
       to 350.4 ps at FF. The ECO repairs slew on its first routes' extraction to 240 ps, and the
       route of every net that follows took these long nets past the limit. The final stage's
       swaps to SLVT took the ``BUFx24`` net from 350 to 334 ps at SS and could do no more, since a
       wire-limited net needs a buffer and a buffer needs a route.
     - major
     - Commit a4db90f adds the post-route patch stage (``make patch``) between the ECO and the
       final stage. On the ECO's own extraction after its route it repairs slew with a margin of
       10% (288 ps); on run r35's ECO database that was 10 nets, with 7 buffers and one resized
       driver. The global routes of the nets it leaves alone are kept, the touched nets get new
       ones, and every net is routed again in detail along them (a route among kept wires stopped,
       CL-2).
     - ``patch_before_electrical.rpt`` and ``patch_electrical.rpt`` of run r36 (run r35's ECO
       database, patch onward at a4db90f); sign-off ``electrical`` of run r36
     - fixed (run r36: SIGNOFF PASS, no pin over 320 ps, worst 289.6 ps at SS)
   * - CL-14
     - In run r35 ``scan_in[0]`` meets the ``SI`` pin of its chain's first flop with no buffer
       between, from placement on, and sign-off's ``port_buffers`` fails. The scan stage stitches
       chains to the ports without a port buffer; in earlier runs a hold buffer happened to stand
       on every scan input. Sign-off's hold check also misses on two scan inputs in both modes:
       ``scan_in[0]`` by 18.7 ps at SS and ``scan_in[2]`` (to ``stored[71]`` of accumulator slice
       0) by 7.5 ps at FF, where the flow's own timing read +5.9 ps of hold at FF after the final
       stage.
     - major
     - The flow's stages read the constraints before the extraction, so each port budget's
       reference register (the one nearest the clock's mean arrival, chosen as the constraints are
       read) was chosen on estimated clock wires. On r35's final database the flow's reference for
       ``clk``, ``u_accumulator.g_slice[2].u_slice.stored[112]``, is clocked at 383.4 ps at SS on
       the extraction, 32.6 ps after sign-off's (``u_accumulator.u_mac.product_im[23]``,
       350.8 ps), so every input path held about 33 ps better in the flow than in sign-off
       (+13.9 ps against -18.7 ps at ``scan_in[0]``). Commit a4db90f: the patch stage and the
       final stage read the extraction first and the constraints after it; on run r35's ECO
       database the flow then reads -18.8 ps at ``scan_in[0]``, as sign-off does. The patch stage
       gives each input port that meets anything but a buffer (the kit's ``BUF`` and ``HB``
       cells) a ``BUFx2`` beside its pin, which on that database was ``scan_in[0]`` alone, and a
       ``HB1xp67`` delay cell in front of each endpoint of an input port under 15 ps of hold at
       either corner where setup keeps 150 ps: 28 cells, on the scan inputs of ``stored[71]``,
       ``stored[9]`` and ``stored[51]`` of accumulator slice 0, 21 filter input registers behind
       ``tx_valid`` and ``tx_data[108]``, two capture registers behind ``obs_data`` and two APB
       address registers.
     - ``patch_port_buffers.rpt``, ``patch_port_hold.rpt`` and ``patch_before_summary.rpt`` of
       run r36; sign-off ``electrical`` and ``slack`` of run r36; a timing probe of run r35's final
       database with the flow's constraints
     - fixed (run r36: SIGNOFF PASS, no port without a buffer, hold +5.6 ps at FF and +5.8 ps at SS, no input path among the worst)
   * - CL-15
     - The stages up to the timing ECO still read the constraints before any extraction, so the
       ECO's hold repair and its delay cells at scan inputs (CL-11) judge input paths against a
       reference register chosen on estimated clock wires, about 33 ps kind to input hold in run
       r35. The patch stage judges them again on the extraction, so the layout is not affected,
       but the ECO does repair work that the patch stage then redoes. ``flow/lib/patch.tcl`` also
       repeated the ECO's legalisation and wire clearing (``clear_wires``) rather than sharing
       them; since commit 8604e78 both stages take them from ``flow/lib/reroute.tcl`` (CL-16).
     - minor
     - Not changed in this release: a change to ``flow/lib/eco.tcl`` runs the ECO again (about two
       hours), and run r36 is built on run r35's ECO database. The ECO should read its extraction
       before the constraints, as the patch stage does, and share the procedures with it, at the
       next run from placement.
     - timing probe of run r35's final database; ``duplicates`` on commit a4db90f
     - open
   * - CL-16
     - Requirement 5's check read the estimate of run r35's and r36's final databases about 22%
       under their extraction (r36: 122,508.7 fF against 157,133.5 fF), every layer 12.7 to 33.8%
       under, the layers' estimates 5.5% short of the whole, and 964 of the 1,000 worst endpoints
       more than 15 ps apart (at most 152.4 ps), where run r34 of the same flow had every layer
       within 4.5%. The estimate from the database's guides warned of at least 1,000 pins without
       a route (EST-0026), each on a cell that the timing ECO had turned: r35's ECO database holds
       48,636 cells on their site in another orientation than the routed database it started
       from (``MY`` to ``R0``, ``R180`` to ``MX``), so their pins moved by up to a cell's width.
       A probe of the ECO on r35's routed database counted the cells turned after each step: none
       after the slew and setup repairs, 47,051 after the hold repair, which legalises every cell
       itself (122,447) and turns each one that the mirroring optimisation had flipped back to its
       row's orientation. The global router's incremental mode does not see a turned cell, so the
       nets of those cells kept global routes that miss the moved pins. The detailed router
       reaches a pin off its guides without a word, so only the estimate showed it, and the patch
       stage took the ECO's guides over into the final database.
     - major
     - Commit db87b15: ``flow/lib/reroute.tcl`` holds the procedures of routing a changed database
       again. The patch stage gives every net a new global route before its changes (73 s on
       r36's placement) instead of taking the ECO's guides over, turns each locked cell back to
       its recorded orientation after legalisation, and stops if any pin lies off its net's
       global route; ``check-rc`` fails on any warning EST-0026 and on layer estimates more than
       0.5% from the whole. On r36's final placement a new global route gives every layer within
       4.1% of the extraction and the layers equal to the whole. The first restore (db87b15) set
       the orientation alone, which keeps a cell's origin and shifts it by its width: in the ECO
       probe that left 23,941 overlaps (DPL-0033); commit 60c0063 puts each cell back on its
       recorded site as well; the second probe turned back 47,038 cells with a clean placement
       check, found 3,227 instances changed (r35's ECO: 50,265) and no pin off its global route.
       Commit 8604e78 uses the same procedures in the timing ECO; no whole ECO has run with it.
     - ``check-rc`` at db87b15 on r36's final database (``estimate:pins`` and ``capacitance:sum``
       fail); the probe of a new global route on the same database; the ECO probes on r35's
       routed database; run r37 (``runs/r37_guides.rst``)
     - fixed in the patch stage (runs r37 and r38: no pin off its global route, every layer
       within 3.4%, the layers equal to the whole; run r38, with r37's patch database mended by
       CL-17, is signed off); the ECO's part (8604e78) has not run whole
   * - CL-17
     - Sign-off's routing check found one M3 corner spacing in run r37's layout, between the line
       ends of ``_016194_`` and ``net10876`` on neighbouring tracks at (70.695, 180.153) um (8 nm
       apart along the tracks), after the patch stage's detailed route had counted no violation.
       A flow that ends on the router's own count cannot see such a miss.
     - serious
     - Commit b14524c adds the routing mend stage between the patch and the final stage: the
       block's ``mend.tcl`` names the nets, the stage clears their wires, keeps their global
       routes and every other net's wires, routes again in detail, and stops unless the router
       counts no violation and the router's checker (``drt::check_drc``) finds none in a box
       around each named net's global route. Run alone on r37's patch database
       (``MEND_CHECK_ONLY=1``) that check fails on the corner spacing
       (``runs/r38/mend_check_before.txt``). In run r38 the stage took 49 minutes at 45.2 GB; the
       router's first pass worked every region (350 violations after it, 362, 346 and 8 after the
       next three, 0 after the fifth), and the wire grew by 17 um and 85 vias. The box check covers only the named nets;
       elsewhere only sign-off's check judges the router's work.
     - run r38 (``runs/r38_mend.rst``): sign-off's routing check alone on the mended layout
       passed 6 of 6 items, and the whole sign-off run ended in SIGNOFF PASS
     - fixed in run r38
   * - CL-18
     - In run r38's first final stage, on the mended database, hold ended at -0.5 ps at SS on the
       scan input of ``u_accumulator.g_slice[3].u_slice.g_held[0].held[51]``. The swap of its
       launching flop to RVT would have taken that endpoint from -0.5 to +10.7 ps, but was undone:
       a swap stays only if the design's worst hold is no worse, and the worst, another endpoint
       at -1.7 ps, read a hair worse after it (the change of pin load). The data path swaps ran
       once, so the swap was never tried again after that endpoint was mended.
     - serious
     - Commit 6f941c9: the final stage runs the data path swaps in up to three rounds, as it does
       the leaf buffer swaps. On the same database the second round kept that swap (the
       endpoint at +10.7 ps, the design's worst from -0.5 to +0.4 ps), and the stage ended at
       +1.5 ps in the flow's timing, with 6 endpoints under the 5 ps aim (9 after one round).
       Sign-off reads +1.5 ps at FF, +7.7 at SS and +9.2 at TT in both modes.
     - run r38's first and second final stage (``runs/r38/final.txt``); sign-off of run r38
     - fixed; the 5 ps aim stays open (CL-3)

Review of the overlapped refit and the event-toggle clear
---------------------------------------------------------

Commit a69a57c converts each transform's taps while the next transform runs, so that the solve and
refit meet 20,000 cycles at ``TAPS = 4`` too, and clears the event toggles only after 16 cycles of
core reset, so that the APB side no longer depends on which of two synchronized signals arrives
first.
The changed plan was reviewed as before, with only the requirements, the interface document and
the changed plan, working concrete cases on paper.
The cases that held are listed with the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - RT-1
     - An adaptation ends and the core reset follows within a few cycles. With the toggle's wire
       at 3.9 ns and the reset's at 0.1 ns, the in-reset flag reaches the APB side first and the
       toggle edge is dropped, so ``IRQ_STATUS.done`` is not set; with the delays the other way
       round it is set.
     - minor
     - None in the design, since the event and the reset race by nature. The interface
       document's Collisions table and the plan now say that an adaptation whose event comes
       within about 8 ``clk`` cycles before the core domain enters reset may or may not set its
       bit.
     - none
     - documented
   * - RT-2
     - The flag's rising path might not be bounded, because ``core_rst`` asserts asynchronously.
     - holds
     - ``core_rst`` is the second flop of the reset pipeline, launched by ``clk``, so the
       ``clk`` to ``pclk`` bound of 4 ns covers its branch into the in-reset synchronizer.
     - sign-off timing of run r35
     - holds
   * - RT-3
     - The cleared toggle against the flag at the minimum reset, with any wire delays within the
       bounds and a metastable first age flop.
     - holds
     - The flag is high within 12 ns, the cleared toggle leaves 16 ns after ``core_rst`` rises,
       and a late age flop only delays the clear.
     - ``apb_reset_order`` unit bench (1,536 cases)
     - holds
   * - RT-4
     - An event at the 16th reset cycle, back-to-back resets with a one-cycle gap, a reset in the
       last cycles before ``evt_done``, and ``IRQ_STATUS`` across a core reset.
     - holds
     - ``adapt_control`` is in reset, the toggles stay at 0, the adaptation stops without an
       event, and ``IRQ_STATUS`` keeps its value.
     - by reasoning; ``IRQ_STATUS`` across the core reset in the ``apb_reset_order`` unit bench
     - holds
   * - RT-5
     - A reset of 16 to about 28 cycles, below the minimum, clears the toggles and can release the
       flag before the cleared toggle arrives, so a false event can be raised.
     - minor
     - None, since the minimum is 64 cycles. The plan said that any reset shorter than 16 cycles
       raises no event and now says that one of 16 to 28 cycles can.
     - none
     - documented
   * - RT-6
     - The plan did not say how the APB side's synchronizers are reset. If the APB reset cleared
       the last-seen copy of a toggle at 1, it would raise an event with no adaptation.
     - minor
     - The design resets none of them, and the copies follow the synchronized toggles in every
       cycle, APB reset included. The plan now says so.
     - none for an APB reset with a toggle at 1
     - documented
   * - RT-7
     - In a four-state simulation with ``clk`` stopped during the reset, the age line never fills
       and the toggles stay unknown.
     - holds
     - The integration notes require each domain's clock to run while its reset is asserted.
     - four-state reset simulation of run r35's netlists
     - holds
   * - RT-8
     - The reset budget table had no row for the toggle clear.
     - minor
     - Row added: 16 ``clk`` + 4 ``pclk`` (32 ns), half the 64-cycle minimum.
     - none
     - fixed
   * - RT-9
     - RTL simulation has no wire delay, so no bench could show the race.
     - major
     - The ``apb_reset_order`` unit bench delays either branch by up to 3.5 ns at 32 ``pclk``
       phases. It fails 152 of 1,536 cases on the toggle clear before a69a57c and passes after.
     - ``make unit-apb_reset_order`` and ``make unit-apb_reset_order-fault``
     - fixed
   * - RT-10
     - The overlapped conversion against the next transform's points, the divider's use, the tap
       order, ``saturated`` and a core reset in the middle of the refit.
     - holds
     - The next transform loads 64 words before the engine can give a point, so the 24-cycle
       conversion ends first. ``saturated`` collects every conversion, and the core reset clears
       the engine, the refit and the shadow bank together.
     - sign-off bench (expected taps of ten runs) and the throughput test
     - holds
   * - RT-11
     - If the exponent were not latched, the overlapped conversion would use the next transform's
       exponent.
     - holds
     - ``tap_refit`` registers ``inv_exp`` with the points in its own flops, and the engine is idle
       when ``fft_done`` is seen, so it takes the next start at once.
     - sign-off bench and the throughput test
     - holds
   * - RT-12
     - The plan showed the 20,000-cycle limit at ``TAPS = 3`` only, from the unit bench's stand-in
       engine.
     - major
     - Measured in the block with its FFT engine: 15,258, 17,812 and 19,854 cycles at ``TAPS`` =
       2, 3 and 4, against 20,022 at ``TAPS = 4`` before a69a57c. At ``TAPS = 4`` the margin is
       146 cycles, so a later change of the solver period or the engine time can break it.
     - ``make taps-throughput`` and ``make taps-throughput-fault``
     - fixed, thin margin
   * - RT-13
     - At ``TAPS = 2`` the point scaling's rounding was not stated. At ``TAPS = 4`` a solution
       word's step of 2^-9 is twice the tap step, so taps are coarser than at ``TAPS = 3``.
     - minor
     - The plan now gives the scaling for each ``TAPS``. The accuracy figures cover ``TAPS = 3``
       only, and no accuracy is stated for 2 and 4.
     - none
     - open
   * - RT-14
     - Transform and tap counts, index widths and word bits at ``TAPS`` = 2, 3 and 4.
     - holds
     - ``2 * TAPS`` transforms give ``4 * TAPS`` taps, the index takes 3, 4 and 4 bits, and the
       words use 64, 60 and 64 bits.
     - throughput test (adaptation with a swap at each ``TAPS``)
     - holds
   * - RT-15
     - No document said where the solve and refit are counted from and to.
     - minor
     - The Precorrector specification (section Sequencing) now defines both limits' events, and
       the throughput test measures them.
     - throughput test
     - fixed
