Precorrector specification
==========================

The precorrector sits between the transmit datapath and one 4-way time-interleaved DAC.
Every 1.0 GHz core cycle it takes a word of eight 16-bit samples and hands the DAC a word of eight
14-bit codes, after a short correction filter whose taps differ per DAC phase.
In the background it captures what was sent and what the observation ADC saw, transforms both,
accumulates cross-spectra per frequency bin, solves each bin for the inverse of the DAC's polyphase
response, refits that inverse to taps and swaps the new taps in at a block boundary.
The SoC holds one copy per DAC, eight in all.

The block is hardened flat as one level named ``precorrector``.
The RTL is frozen at commit 25f805f. A later RTL change needs a reason from a report, a review
finding or a failing test.
This document is the specification: the customer's requirements are cited as *the specification's
requirements* (Precorrector requirements, section Requirements), and the design review findings are
kept in the design review table.

.. contents::
   :local:
   :depth: 1

Sample numbering and phases
---------------------------

We number transmit samples by their position in the stream.
Sample ``n`` is lane ``n mod 8`` of word ``floor(n/8)``, lane 0 being the oldest.
Sample ``n`` is converted by sub-DAC ``p = n mod 4``, its *DAC phase*.
So lanes ``l`` and ``l+4`` of every word belong to phase ``l mod 4``.
A word is counted by the free-running *word counter* (32 bits, cleared by the core reset), whose
value in a cycle is the index of the word on the DAC pins in that cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - core, every unit but the two below
   * - ``obs_clk``
     - ``obs_clk``
     - 1.0 ns
     - asynchronous to ``clk``, loopback write side only
   * - ``pclk``
     - ``pclk``
     - 4.0 ns
     - asynchronous to both, APB registers and ``irq``

We have two modes.
In ``func`` the clocks run as above and ``test_mode`` and ``scan_en`` are 0.
In ``shift`` all three clock ports run at 10 ns from the tester, ``test_mode`` and ``scan_en``
are 1, and the scan chains shift.
No chain mixes clock domains, so no lockup latches are needed.

Resets
~~~~~~

The resets ``rst_n``, ``obs_rst_n`` and ``presetn`` are active low and asserted asynchronously.
Each enters a ``reset_sync`` in its own domain: two kit flops with an asynchronous reset
(``DFFASRHQNx1``, off the scan chains) followed by a two-stage pipeline of plain flops.
The pipeline resolves the asynchronous assertion before any synchronous clear sees it, so every
register of the domain clears on one edge and no output word is a mixture of old and cleared bits.
Everything behind the pipeline is reset synchronously, because no ASAP7 scan flop has an
asynchronous reset.
In ``shift`` the pipeline output is held inactive by ``test_mode``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain is in reset
     - Minimum length
   * - ``rst_n``
     - from the third ``clk`` edge after ``rst_n`` falls until the fourth ``clk`` edge after it rises
     - 64 ``clk`` cycles
   * - ``obs_rst_n``
     - from the third ``obs_clk`` edge after the fall until the fourth edge after the rise
     - 64 ``obs_clk`` cycles
   * - ``presetn``
     - from the third ``pclk`` edge after the fall until the fourth edge after the rise
     - 16 ``pclk`` cycles

The edge counts hold where the reset pin changes at least a setup time before a clock edge.
A pin that changes closer to an edge than that may be seen one edge later, so in silicon each
boundary can move by one edge.

Each reset clears only its own domain.
While a domain is in reset its ports accept nothing:

- core: ``tx_valid`` is ignored, and ``dac_code`` is zero with ``dac_valid`` low from the third
  ``clk`` edge after ``rst_n`` falls;
- observation: ``obs_valid`` is ignored;
- APB: ``pready`` is low.
  An access phase whose setup phase fell inside the reset is accepted once the reset ends, so a
  transfer that starts in the first ``pclk`` cycle after ``presetn`` rises completes normally.

Every handshake between domains sees the other side's reset through a synchronized in-reset flag
and abandons, so no side waits forever.
An APB access to a core-domain resource while the core domain is in reset, or whose handshake the
core reset cuts, completes with ``pslverr``.
A capture whose observation side is reset is discarded.
The minimum lengths cover the longest of these handshakes (a bridged APB access takes at most
four ``pclk`` cycles of synchronizer delay each way, 32 ``clk`` cycles) with a factor of two.

Clock gates and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``.
Level synchronizers are two flops behind the ``sync_bit`` wrapper.
Signals cross between domains only as synchronized levels or toggles, or as data held stable
while such a level or toggle crosses.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
     - Budget
   * - Core
     - ``clk``, ``rst_n``
     -
     - north
     -
   * - Transmit
     - ``tx_valid``, ``tx_data[127:0]`` (lane i in bits 16i+15..16i)
     - ``clk``
     - north
     - input 0.40 ns
   * - DAC
     - ``dac_valid``, ``dac_code[111:0]`` (lane i in bits 14i+13..14i)
     - ``clk``
     - south, west of the keep-out
     - output 0.50 ns
   * - Loopback
     - ``obs_clk``, ``obs_rst_n``, ``obs_valid``, ``obs_data[95:0]`` (lane i in bits 12i+11..12i)
     - ``obs_clk``
     - east, above the keep-out
     - input 0.55 ns
   * - APB4
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
       ``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
     - ``pclk``
     - west
     - 1.8 ns each way
   * - Interrupt
     - ``irq`` (level, from ``pclk`` flops)
     - ``pclk``
     - west
     - output 1.8 ns
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[SCAN_CHAINS-1:0]``, ``scan_out[SCAN_CHAINS-1:0]``
     - shift
     - west
     -

Samples, taps and codes are two's complement.
The scan ports stand in the RTL with ``scan_out`` tied low until the chains are stitched.

Data path
---------

Correction filter
~~~~~~~~~~~~~~~~~

Each DAC phase ``p`` has ``TAPS`` signed 8-bit taps ``t[p][i]``, ``i = 0 .. TAPS-1``, acting on
the full-rate samples next to the sample being corrected.
Tap ``i`` multiplies the sample at offset ``j(i) = i - floor((TAPS-1)/2)``, so ``TAPS = 3`` uses
offsets -1, 0 and +1, ``TAPS = 2`` uses 0 and +1, and ``TAPS = 4`` uses -1 to +2.
With ``u`` the input samples (a word with ``tx_valid`` low enters as zeros):

.. code-block:: text

   v[n]    = 1024 * u[n] + sum over i of t[p][i] * u[n + j(i)],   p = n mod 4
   code[n] = saturate14((v[n] + 2048) >> 12)

The shift is arithmetic, so the rounding is half up, and ``saturate14`` clamps to -8192 .. 8191.
The correction therefore reaches samples of the two neighbouring sub-DACs.
A skew on one sub-DAC is an error proportional to the local slope of the signal, and only
neighbouring full-rate samples can estimate that slope, so per-phase taps on a phase's own
sub-stream (samples four apart) could not cancel it.

The latency from the transmit pins to the DAC pins is 7 cycles for every word, whatever the taps or
``tx_valid`` (the specification's limit is 8).
``dac_valid`` is ``tx_valid`` delayed by the same 7 cycles.
A word that entered with ``tx_valid`` low leaves as zero codes with ``dac_valid`` low, whatever its
neighbours, although its zero samples still enter the tap sums of the valid words around it.

Two tap banks, active and shadow, each hold ``4 * TAPS`` taps.
Tap index ``k = p * TAPS + i``.
Writes go to the shadow bank only.
A swap request is carried out on the first word of the next 64-word block of the word counter
(the word whose count is a multiple of 64), for all lanes at once, and the word count of that word
is kept as the last swap word.
From that word on, every output sample uses the new bank, including the neighbour samples it reads.
Both banks clear to zero (no correction) on the core reset.

Capture and alignment
~~~~~~~~~~~~~~~~~~~~~

The transmit history records the DAC codes as sent, sign-extended to 16 bits, in every cycle, into
a 256-word ring addressed by the word counter.
The response measured is therefore the DAC's own, not the DAC's times the active correction, and
each adaptation computes absolute taps.

A capture pair starts with a loopback capture of 64 consecutive observation words (512 samples)
into the idle bank of the ping-pong capture memory, one word per ``obs_clk`` cycle.
A capture that contains a word with ``obs_valid`` low is discarded, counted, and taken again.
The history keeps writing until the capture is complete and then freezes.
After the history resumes, and after the core reset, it must write 256 consecutive words before the
next capture may start, so that every history word that a capture can match was written after
the previous freeze.
The loop delay from the DAC pins back to ``obs_data`` must stay under about 1,450 samples.

Sign correlation of the capture against the frozen history, over every lag that fits, gives the
integer delay, and the lowest lag wins a tie.
A peak in the last 16 lags, or below the correlation threshold, is rejected and the pair is taken
again.
A rotator then reads 65 history words and shifts them to the sample offset found, which forms the
512-sample transmit window that matches the loopback window.
The unit's section below gives the exact correlation, lag numbering and record fields.

Both windows are tapered before the transforms, sample ``m`` of either window being multiplied by
``w[m] = round(32767 * sin(pi*m/512)^2) / 32768`` and rounded to 16 bits, as the samples are
streamed to the FFT engine.
The per-bin model ``Y = H X`` holds only for a circular response, and at the edges of a plain
window the loopback samples depend on transmit samples outside it.
With a fractional loop delay that edge error differs by phase, because phase 0 starts the window
and phase 3 ends it, and the solve turns it into taps on a matched DAC (a largest tap of 42 at
0.45 sample in the reference model).
The taper brings those taps within one LSB (``test_matched_common_response``).

Phase bookkeeping
~~~~~~~~~~~~~~~~~

The transmit window starts at an arbitrary sample ``s0``.
Window sample ``m`` is stream sample ``s0 + m``, and the loopback window's sample ``m`` is its
response, so both windows share the numbering.
With ``r = s0 mod 4``, window phase ``q`` (samples ``m = 4w + q``) is DAC phase
``p = (q + r) mod 4``.
If ``q + r >= 4`` the phase's first sample lies one sub-DAC sample later than the other phases',
and its spectrum is multiplied by ``W^k = exp(-2*pi*i*k/128)`` for bin ``k`` to refer it to the
common start.
Spectra are stored in DAC-phase order, so pairs with different offsets accumulate consistently.

FFT engine
~~~~~~~~~~

One 128-point radix-2 block-floating-point engine serves all transforms: eight forward transforms
per capture pair (four phases of each window) and the inverse transforms of the refit.
Mantissas are 16-bit real and imaginary parts, with one block exponent per frame.
A radix-2 butterfly can grow a component by ``1 + sqrt(2)``, so before each stage the frame is
shifted right by one if its peak component exceeds 13,572 and by two above 27,144.
These bounds sit one below ``32767 / (1 + sqrt(2))`` and its double, because a peak of 13,573 with
the rounded twiddle of ``pi/4`` (5,793) reaches 32,769.
Twiddles are 14-bit cosine and sine of ``2*pi*k/128``, ``k = 0 .. 63``, loaded over APB.
The unit's section gives the exact butterfly arithmetic, rounding and scaling.

Cross-spectral accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bin ``k = 0 .. 63`` and pair, ``X_p`` is the transmit spectrum and ``Y_p`` the loopback
spectrum of DAC phase ``p``.
The accumulator keeps, summed over the pairs of one adaptation:

.. code-block:: text

   S_yy[a][b] = sum of Y_a * conj(Y_b)     (Hermitian, 10 entries a <= b)
   S_xy[a][b] = sum of X_a * conj(Y_b)     (16 entries)

Each is a complex value of 32-bit real and 32-bit imaginary parts at one fixed scale, chosen so
that 64 pairs of the largest spectra the samples can give cannot overflow and the rounding of one
pair stays well below the solver's diagonal load.
The 26 entries of a bin lie over seven 256-bit accumulator words (four entries each, two in the
seventh).

Solver
~~~~~~

The solver estimates directly the inverse ``C(k)`` of the DAC's 4x4 polyphase response, as the
least-squares map from what was observed back to what was sent:

.. code-block:: text

   A = S_yy + (lambda/4) * trace(S_yy) * I
   B = S_xy + (lambda/4) * trace(S_xy) * I
   C = B * A^-1                        (LDL^H factorisation of A, forward and back substitution)

The diagonal load ``lambda = 2^-8`` keeps ``A`` invertible, and loading ``B`` by the same fraction of
its own trace pulls the unexcited directions towards the common response rather than towards
zero.
So a bin excited by a single carrier, where ``S_yy`` has rank one, corrects the excited direction
and leaves the others alone.
A floor under every pivot guards the reciprocal.

The correction must remove the differences between the sub-DACs and leave their common response
alone, because the loop's residual fractional delay, the hold droop and the common bandwidth are
not mismatch, and because the array's channel alignment assumes a fixed response.
A common (time-invariant) response is, in polyphase form, a matrix whose wrapped diagonals are
constant once the wrap factor is taken out.
The solver takes the mean of each of the four wrapped diagonals of ``C``, builds the common part
``Cc`` from them, and keeps the mismatch part ``C * Cc^-1``:

.. code-block:: text

   phi[p][d](k) = exp(+2*pi*i*k*f/128),  f = floor((p + d)/4)
   c[d](k)      = 1/4 * sum over p of C[p][(p + d) mod 4] * conj(phi[p][d](k)),   d = 0 .. 3
   Cc[p][q](k)  = c[d](k) * phi[p][d](k),   d = (q - p) mod 4
   E[p][i](k)   = (C * Cc^-1)[p][(p + j(i)) mod 4] - delta(j(i), 0)

``Cc`` is diagonalised by the four-point transform of its diagonals, with eigenvalues
``lambda[m] = sum over d of c[d] * mu[m]^d`` and ``mu[m] = exp(2*pi*i*(k + 128*m)/512)``, so its
inverse takes four scalar reciprocals per bin:
``Cc^-1`` has the diagonals ``e[d] = 1/4 * sum over m of mu[m]^-d / lambda[m]``.
Only the ``4 * TAPS`` entries of ``E`` that the filter realises are formed.

A bin whose ``trace(S_yy)`` is below the excitation threshold, or whose factorisation meets a
pivot at the floor, is flagged and left out of the refit.
Bins 0 and 1 are never solved, because a DC offset on one sub-DAC appears in ``S_yy`` alone and
would bias the taps, and the window taper spreads it into bin 1.
Each bin has a valid bit, cleared at the start of every solve and set when the bin is solved, so
every adaptation stands on its own spectra and taps stay absolute.
The number of valid bins is passed to the refit, and a bin that is not valid reads as zero.

Refit
~~~~~

Tap ``t[p][i]`` is the mean of ``E[p][i](k)`` over the valid bins, which the refit obtains from an inverse transform of the Hermitian frame of ``E[p][i]``:

.. code-block:: text

   F(k)       = E(k) for valid k in 2..63, 0 for bins that are not valid, 0 for k = 0, 1 and 64
   F(128 - k) = conj(F(k))
   f(t)       = sum over k of F(k) * exp(+2*pi*i*k*t/128)
   t[p][i]    = round(1024 * f(time) / (2 * valid_count))

Every valid bin has the same weight, so a single excited bin sets the taps alone instead of being
diluted by 63 empty ones.
The time is 0 for an entry within the group of four (``0 <= p + j(i) <= 3``).
An entry that reads the next group (``p + j(i) >= 4``) carries ``phi = W^-k`` and is read at time
-1, and one that reads the previous group (``p + j(i) < 0``) is read at time +1.
Two real frames share one complex inverse transform, so ``TAPS = 3`` takes six transforms.
The rounding and saturation to 8 bits at the filter's scale of 2^-10 are given in the unit's
section.
If more bins are flagged than the flag limit (0 to 127, 62 after reset, so a single carrier can
adapt), if no bin is valid, or if a refit tap saturates, the shadow bank is not swapped and status
says why.

A carrier, or any traffic confined to one 1 GHz zone, excites every valid bin in one direction
only, and the mean of ``E`` over bins then corrects such traffic only partly.
No figure is promised for narrowband traffic.
In one case of the reference model, a 1.02 gain error with a single 0.5 GHz carrier, the images
went from -46 to about -57 dBc, where ideal taps reach -87 dBc.
A least-squares fit of the taps weighted by each bin's ``S_yy`` would do better and is listed in
the design review table.
A three-tap filter on adjacent samples is a truncated differentiator, so it cancels a timing skew
well only in part of the band (about 4 dB of skew images for white traffic to 4 GHz).

Sequencing
~~~~~~~~~~

``adapt_control`` runs one adaptation on a start command: M capture pairs (M from 8 to 64,
sampled at the start), each captured, aligned, transformed and accumulated, then the solve, the
refit, the swap and ``irq``.
The throughput limits of the specification's requirements are one capture pair within 10,000 cycles
and the solve and refit of all 64 bins within 20,000 cycles.
A pair counts from its capture start (``cap_start``) to the end of its accumulation
(``acc_done``), with the history refill, for a capture taken once.
Captures that are discarded or rejected and taken again add their own time, which the limit does
not count.
The solve and refit count from the solver's start (``sv_start``) to the refit's last tap write
(``rf_done``), without the wait for the block boundary.

Unit interfaces
---------------

The top level ``precorrector`` connects the units as below.
Every unit input and output named here is in the ``clk`` domain unless stated.
A pulse is high for one cycle.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Meaning
   * - filter
     - capture
     - ``sent_word[127:0]``, ``word_count[31:0]``
     - the DAC word of this cycle as sent, each lane sign-extended to 16 bits, and its word count
   * - control, refit
     - filter
     - ``tap_we``, ``tap_index``, ``tap_wdata[7:0]``
     - write one shadow tap
   * - control
     - filter
     - ``swap_req`` (pulse)
     - swap at the next block boundary; ``swap_pending`` is high from the cycle after the request
       until the swap word
   * - control
     - capture
     - ``cap_start`` (pulse), ``corr_threshold[7:0]``
     - take one capture pair; ``cap_done`` pulses at its end with ``cap_ok`` low for a discarded or
       rejected pair
   * - control
     - capture
     - ``frame_start`` (pulse), ``frame_src`` (0 transmit, 1 loopback), ``frame_phase[1:0]``
     - stream window phase ``q`` of one window to the FFT load bus
   * - capture, refit
     - FFT
     - ``ld_valid``, ``ld_data[63:0]``
     - 64 load words after a start, each two points ``{point 2w+1, point 2w}``, a point being
       ``{im[15:0], re[15:0]}``; gaps are allowed
   * - control, refit
     - FFT
     - ``start``, ``inverse``, ``sel``, ``phase[1:0]``, ``wrap``
     - start a transform; a forward one writes bins 0 to 63 to spectra memory ``sel`` at DAC phase
       ``phase``, multiplied by ``W^k`` if ``wrap``
   * - FFT
     - accumulator
     - ``spec_we``, ``spec_sel``, ``spec_addr[7:0]`` (``{bin, phase}``), ``spec_wdata[63:0]``
     - one spectrum value: ``re`` in bits 15..0, ``im`` in 31..16, the frame exponent in 37..32, the
       value being the mantissa times ``2^exponent``
   * - FFT
     - refit
     - ``inv_valid``, ``inv_index[1:0]``, ``inv_data[31:0]``, ``inv_exp[5:0]``
     - after an inverse transform, the points at times -1, 0 and +1 (index 0, 1, 2), as
       ``{im, re}`` with the frame exponent
   * - control
     - accumulator
     - ``acc_start`` (pulse), ``acc_first``
     - add the stored spectra of all 64 bins into the accumulators (overwrite on the first pair)
   * - solver
     - accumulator
     - ``rd_en``, ``rd_bin[5:0]``, ``rd_entry[4:0]`` then ``rd_valid``, ``rd_data[63:0]``
     - read one entry (0..9 ``S_yy`` upper triangle in row order, 10..25 ``S_xy`` in row order) as
       ``{im[31:0], re[31:0]}``
   * - refit
     - solver
     - ``sol_re``, ``sol_raddr[7:0]`` (``{bin, phase}``), ``sol_rdata[63:0]``
     - one solution word, three cycles after the request, zero for a bin that is not valid
   * - solver
     - refit
     - ``valid_count[6:0]``
     - the number of valid bins after the last solve
   * - APB
     - control
     - ``reg_req`` (pulse), ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata``, ``reg_strb``; back
       ``reg_ack`` (pulse), ``reg_rdata``, ``reg_err``
     - one core-domain register access
   * - control
     - APB
     - ``evt_done``, ``evt_fail`` (pulses)
     - an adaptation ended with or without a swap

Memories
--------

Every memory sits behind a wrapper that registers its inputs and its read data next to the macro,
so read data arrive three cycles after the request.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Wrapper
     - Owner
   * - Transmit history
     - ``fakeram_256x128``
     - 1
     - ``sram_256x128``
     - ``capture_align``
   * - Loopback capture
     - ``fakeregfile_64x64``
     - 4
     - ``regfile_64x64``
     - ``capture_align`` (two banks, 96 bits over two macros each)
   * - FFT working
     - ``fakeram7_128x64``
     - 2
     - ``sram_128x64``
     - ``fft_engine``
   * - Twiddles
     - ``fakeram7_64x28``
     - 1
     - ``sram_64x28``
     - ``fft_engine``
   * - Per-bin spectra
     - ``fakeram_256x64``
     - 2
     - ``sram_256x64``
     - ``spectral_accumulator``
   * - Bin accumulators
     - ``fakeram7_64x256``
     - 7
     - ``sram_64x256``
     - ``accumulator_slice``
   * - Per-bin solutions
     - ``fakeram_256x64``
     - 1
     - ``sram_256x64``
     - ``bin_solver``

The macros' Liberty is typical only (read 218 ps, setup and hold 50 ps), so every figure that rests
on them is an estimate and they carry a 10% derate, on their delays and on their setup and hold
checks alike, so that an SRAM input is held to 55 ps of hold.
``fakeram7_128x64``, ``fakeram7_64x256`` and ``fakeram7_64x28`` ship no usable model, and the
register file's model has the wrong ports, so the testbench uses our own models written from the
Liberty pins.

Units
-----

.. include:: plan/correction_filter.rst
.. include:: plan/capture_align.rst
.. include:: plan/fft_engine.rst
.. include:: plan/spectral_accumulator.rst
.. include:: plan/bin_solver.rst
.. include:: plan/apb_control.rst

Floorplan and clocking
----------------------

.. include:: plan/floorplan.rst

Next RTL revision
-----------------

The frozen RTL holds two pieces of logic that no input reaches.
Each pins a value at a limit for an exponent that the FFT engine cannot write, and both are left
for the next RTL revision:

- ``tap_refit`` saturates a tap whose inverse transform has an exponent of 22 or more
  (``huge_tap``), but the engine shifts a frame by at most two in each of its seven stages and an
  inverse transform has no unload shift, so that exponent never exceeds 14.
- The accumulator saturates a product whose two spectra have exponents that sum to more than 28
  (``out_of_range`` in ``accumulator_mac`` and ``accumulator_align``), but a stage shifts only while
  the frame's peak exceeds 13,572 and a 128-point transform of 16-bit points grows no component
  past about 2^22.5, so a spectrum's exponent is at most 10 and a sum at most 20.
