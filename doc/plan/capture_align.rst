capture_align
~~~~~~~~~~~~~

``capture_align`` keeps the transmit history, takes the loopback captures, finds the integer delay
between them by sign correlation and streams the two aligned 512-sample windows to the FFT engine.
Everything runs on ``clk`` except the capture write side, which runs on ``obs_clk``.
The unit is split into five modules.

- ``capture_align`` holds the history, the capture banks, the core-side sequencing and the pair record.
- ``capture_observe`` is the ``obs_clk`` side that writes one capture into a bank.
- ``capture_correlate`` is the 64-lag correlator with its peak search.
- ``capture_stream`` is the frame streamer with the sample rotator and the window taper.
- ``capture_taper`` is the taper coefficient table, generated from the model.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``sent_word[127:0]``, ``word_count[31:0]``
     - in
     - ``clk``
     - DAC word of this cycle, lanes sign-extended to 16 bits, and its word count
   * - ``obs_valid``, ``obs_data[95:0]``
     - in
     - ``obs_clk``
     - observation word, lane i in bits 12i+11..12i
   * - ``obs_rst``
     - in
     - ``obs_clk``
     - synchronous reset of the observation side
   * - ``cap_start``, ``corr_threshold[7:0]``
     - in
     - ``clk``
     - take one capture pair, threshold sampled with the request
   * - ``cap_done``, ``cap_ok``
     - out
     - ``clk``
     - end of a pair, ``cap_ok`` held until the next ``cap_done``
   * - ``rec_bank``, ``rec_capture_word[31:0]``, ``rec_window_start[31:0]``, ``rec_delay[15:0]``,
       ``rec_offset[1:0]``
     - out
     - ``clk``
     - pair record, held from one ``cap_done`` to the next
   * - ``discard_count[15:0]``, ``reject_count[15:0]``
     - out
     - ``clk``
     - captures discarded for an ``obs_valid`` gap, pairs rejected by the correlation (both wrap)
   * - ``frame_start``, ``frame_src``, ``frame_phase[1:0]``
     - in
     - ``clk``
     - stream window phase ``q`` of the transmit (0) or loopback (1) window
   * - ``ld_valid``, ``ld_data[63:0]``
     - out
     - ``clk``
     - load words to the FFT engine, zero when not valid

History
^^^^^^^

The history is one ``sram_256x128``.
While it is not frozen it is written in every ``clk`` cycle with ``sent_word`` at address
``word_count mod 256``.
It freezes in the cycle after the capture is seen complete and stays frozen through the
correlation and the transmit frames of that pair.
It resumes on the next accepted ``cap_start``, or at the end of a transmit frame that is still
reading it.

We define the freeze word ``W_f`` as the word count of the first cycle in which the history is not
written.
The history then holds words ``W_f - 256`` to ``W_f - 1``, and history sample ``h[j]``,
``j = 0 .. 2047``, is stream sample ``8 * (W_f - 256) + j``.

A capture request waits until the history has been written in 256 consecutive cycles.
This count restarts from zero on the core reset and whenever a cycle is not written, so every word
that a capture can match was written after the previous freeze.

Capture handshake
^^^^^^^^^^^^^^^^^

The capture memory is four ``regfile_64x64``, written on ``obs_clk`` and read on ``clk``.
Each bank is two macros, the first holding lanes 0 to 3 (``obs_data[47:0]``) and the second lanes
4 to 7 (``obs_data[95:48]``), both in bits 47..0.
A capture is always written into the bank that does not hold the current record
(``~rec_bank``), so the loopback frames of one pair can still be streamed while the next pair is
captured.

The request crosses as a four-phase handshake of two levels, ``req`` from ``clk`` and ``done`` from
``obs_clk``, each through ``sync_bit``.
The bank number is held stable with ``req`` and the status bit with ``done``.

1. The core raises ``req`` once the history condition above holds and ``done`` is seen low.
2. The observation side waits for the first word with ``obs_valid`` high, then writes that word and
   the 63 that follow at addresses 0 to 63.
3. If one of those 63 words has ``obs_valid`` low, it stops and raises ``done`` with status
   *discarded*, otherwise with status *complete*.
4. The core lowers ``req`` and the observation side then lowers ``done``.

A discarded capture increments ``discard_count`` and is retaken at once with the history still
writing.
No ``cap_done`` is given for it.
A complete capture freezes the history and starts the correlation.
Note that a loopback stream that never raises ``obs_valid`` holds the request open.

Correlation
^^^^^^^^^^^

The capture samples ``c[i]``, ``i = 0 .. 511``, are lane ``i mod 8`` of capture word
``floor(i/8)``.
For lag ``L = 0 .. 1535`` the agreement is

.. code-block:: text

   A(L) = number of i in 0 .. 511 with sign(c[i]) = sign(h[1536 - L + i])

where the sign is the top bit of the sample (bit 11 of a capture sample, bit 15 of a history
sample), so zero counts as positive.
Lag 0 compares the capture with the newest 512 history samples, and a larger lag is a longer loop
delay.
Lag 1536 also fits the history but would be rejected as an edge lag, so it is not searched.
The peak is the largest ``A(L)``, and the lowest lag wins a tie.
The pair is accepted if both hold:

- ``L <= 1519``, because a peak in the last 16 lags may be the flank of a peak beyond the search.
- ``A(L) >= 256 + corr_threshold``, with ``corr_threshold`` unsigned.

The correlator evaluates 64 lags per pass.
Pass ``P = 0 .. 23`` covers lags ``64P`` to ``64P + 63`` and reads history words
``184 - 8P`` to ``255 - 8P`` (72 words, counted from the oldest) next to capture words 0 to 63, the
first eight history words filling the sign window.
The 64 agreement counts of a pass are searched eight per cycle while the next pass fills.

Pair record
^^^^^^^^^^^

The record is written at every ``cap_done`` that ends a correlation, accepted or rejected.
A capture abandoned for a reset leaves it unchanged.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``rec_bank``
     - bank holding the capture
   * - ``rec_capture_word``
     - ``W_f``
   * - ``rec_delay``
     - the peak lag ``L``, equal to ``8 * W_f - 512 - s0``
   * - ``rec_window_start``
     - ``s0 = 8 * W_f - 512 - L`` modulo 2^32
   * - ``rec_offset``
     - ``s0 mod 4``

The transmit window is ``h[1536 - L]`` to ``h[2047 - L]``, that is stream samples ``s0`` to
``s0 + 511``.
The loopback window is the capture itself.

Loop delay
^^^^^^^^^^

Let the loop delay ``D`` be the number of samples from a code on the DAC pins to its response on
``obs_data``, so that the capture's first sample is the response to stream sample ``s0`` and the
obs word taken first holds the responses to samples ``s0`` to ``s0 + 7``.
The history freezes ``F`` words after the word that was on the DAC pins when the last capture word
was taken.
``F`` is 3 when the ``done`` synchronizer resolves at its first ``clk`` edge and 4 when it resolves
one edge later, so

.. code-block:: text

   rec_delay = D + 8 * F,   F = 3 or 4

A testbench that applies a known ``D`` checks that ``rec_delay - D`` is 24 or 32, that
``rec_window_start`` is the stream sample whose response is the first captured sample, and that
both frames match the stream from ``s0``.
An accepted peak needs ``rec_delay <= 1519``, so the loop delay must not exceed 1,487 samples.
We specify 0 to 1,450 samples, which leaves a word of margin.

Frame streaming
^^^^^^^^^^^^^^^

On ``frame_start`` with phase ``q`` the unit drives 64 words, one per cycle, on ``ld_valid`` and
``ld_data``.
Word ``w`` holds the tapered window sample ``m = 8w + q`` in bits 15..0 and ``m = 8w + q + 4`` in
bits 47..32.
The imaginary parts (bits 31..16 and 63..48) are zero.
Loopback samples are sign-extended from 12 bits before the taper.
The first word is on ``ld_data`` 8 cycles after the ``frame_start`` cycle for the loopback window
and 9 cycles after it for the transmit window, and ``ld_valid`` then stays high for 64 cycles.
The next ``frame_start`` is accepted once the last read has left the word select, which is two
cycles before the last word leaves, so back-to-back frames start every 69 (loopback) or 70
(transmit) cycles.

For the transmit window the rotator reads history words ``a`` to ``a + 64``, with
``k0 = 1536 - L = 8a + o``.
Sample ``8w + q`` is lane ``(o + q) mod 8`` of word ``a + w`` or, if ``o + q >= 8``, of word
``a + w + 1``, and the second sample follows the same rule with ``o + q + 4``.
Only the two lanes that the frame needs are selected, with the 8:1 lane select and the word select
in separate register stages.

A ``frame_start`` is ignored while a frame is still being streamed.
A transmit frame is streamed only between a ``cap_done`` that ended a correlation and the next
``cap_start``, and a ``frame_start`` with ``frame_src = 0`` at other times is ignored.
A loopback frame always reads bank ``rec_bank`` as it was at its ``frame_start``.

Window taper
^^^^^^^^^^^^

Every sample ``x[m]`` (16-bit signed) is multiplied by the 15-bit unsigned coefficient ``c[m]`` and
rounded half up to 16 bits:

.. code-block:: text

   c[m]        = floor(32767 * sin(pi * m / 512)^2 + 1/2),   m = 0 .. 511
   tapered[m]  = (x[m] * c[m] + 2^14) >> 15                  (arithmetic shift)

Because ``c[m] <= 32767``, the result never exceeds ``|x[m]|`` and needs no saturation.
The exact value of ``32767 * sin^2`` is a half only at ``m = 128`` and ``384``, where ``c = 16384``.
Double precision puts ``m = 128`` just below the half, so a generator must not rely on a library
round of the floating-point value there.
Every other entry lies at least 0.025 from a half.
Some values for checking: ``c[1] = 1``, ``c[64] = 4799``, ``c[128] = 16384``, ``c[256] = 32767``.

``c[m] = c[512 - m]``, so the table holds the 257 entries ``c[0]`` to ``c[256]`` and the index is
folded (``512 - m`` for ``m > 256``).
The two samples of one word always fold to indices that differ in bit 2, so the table is split on
that bit into a lower half of 129 entries and an upper half of 128, and each half serves one sample
per cycle.
``rtl/capture_taper.v`` is generated by ``python3 model/capture.py`` and the unit test fails if
the file differs from the model's output.

Each product is formed as two partial products against the upper 7 and lower 8 bits of the
coefficient, so the multiply is split over two register stages.
The frame pipeline is below, each stage ending in a register.

.. list-table::
   :header-rows: 1

   * - Cycle after the read
     - Sample path
     - Coefficient path
   * - 0
     - history or capture read request
     -
   * - 3
     - read data, 8:1 lane select
     - index fold and table half select
   * - 4
     - word select
     - table lookup
   * - 5
     - partial products
     -
   * - 6
     - product sum and rounding into ``ld_data``
     -

Requests at other times
^^^^^^^^^^^^^^^^^^^^^^^

- ``cap_start`` is accepted when no capture pair is in progress, that is after the core reset or
  after a ``cap_done``, and is ignored otherwise.
- ``cap_start`` during a transmit frame is accepted, and the history resumes after the frame's
  last read.
- ``frame_start`` with ``frame_src = 1`` is accepted during a capture or correlation, because the
  capture goes to the other bank.

Resets
^^^^^^

The core reset clears the whole ``clk`` side: the record, ``cap_ok``, both counts, the frame
streamer and the 256-word history count.
A pair in progress ends without ``cap_done``.
Because ``req`` is cleared, the observation side sees the core reset as the request falling and
abandons its capture.

``obs_rst`` clears the observation side and lowers ``done``.
Its in-reset flag is ``obs_rst`` registered on ``obs_clk`` and then synchronized to ``clk``.
While the flag is high, a pair that is waiting for the history, waiting for the capture or
retaking a discarded capture ends with ``cap_done`` and ``cap_ok`` low, and neither count changes.
The flag trails ``obs_rst``, so a ``cap_start`` is only sure to be kept from the fourth ``clk`` edge
after ``obs_rst`` falls.
Once the capture has been seen complete the observation reset has no effect on the pair.
The capture memories are not cleared by either reset.

Cycle counts and size
^^^^^^^^^^^^^^^^^^^^^

The cycle counts below were measured in the unit testbench with ``obs_clk`` at the ``clk`` rate.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` cycles
   * - history refill after ``cap_start`` on a frozen history
     - 256
   * - capture, ``req`` raised to freeze
     - 69 (64 words and the handshake)
   * - correlation, freeze to ``cap_done``
     - 1,745
   * - ``cap_start`` to ``cap_done`` on a frozen history
     - about 2,070
   * - one frame, ``frame_start`` to the last word
     - 71 (loopback) or 72 (transmit)
   * - back-to-back frames, ``frame_start`` to ``frame_start``
     - 69 (loopback) or 70 (transmit)

The correlator costs about 85 cells a lag (eight XNOR gates, an 8-input adder tree, a 10-bit
total with its search shift, and 14 flops).
The taper adds two 16 x 15 multipliers, which take most of the streamer, and the table.
The unit comes to about 12,700 cells against an estimate of 6,500.
The figures below come from Yosys and ABC on the LVT SS libraries with the macros as black boxes.
The module rows are counted per module, and the flat count is lower because it drops the register
file bits that are never read.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - ``capture_correlate``
     - 6,464
   * - ``capture_stream`` with ``capture_taper``
     - 3,973
   * - ``capture_taper`` alone
     - 649
   * - ``capture_observe``
     - 56
   * - ``capture_align`` sequencing, record and read steering
     - 1,145
   * - ``sram_256x128`` and four ``regfile_64x64`` wrappers, before unused bits are removed
     - 1,998
   * - ``capture_align`` flat, with 2,190 flops and one clock gate
     - 12,702

A quick timing check of ``capture_stream`` alone (OpenSTA, SS corner, 1 ns less 30 ps, no
buffering or sizing) leaves the multiplier and sum stages at least 110 ps of slack.
The worst path is the taper index fold at -63 ps, driven by the unbuffered ``phase`` register
with a fanout of 51, which the flow's buffering is expected to close but has not yet been run on.

The 640 totals and 256 counts of the correlator sit behind one clock gate that is enabled from the
start of a correlation to its ``cap_done``.

Verification
^^^^^^^^^^^^

The unit testbench drives ``sent_word`` from a hashed stream and loops it back with a set delay
``D`` as 12-bit samples on ``obs_clk``.
Every correlated pair and every frame word is also checked against the Python model of the
correlation and the frames.
It runs at four ``obs_clk`` phases and covers:

- ``D`` of 0 to 3 and 1,447 to 1,450, with all eight frames of each pair, every tapered word
  checked against the taper computed in the testbench from the formula
- back-to-back frames of each window with ``frame_start`` held high, and the first-word latency
  of every frame
- back-to-back pairs at ``D = 1450``, and a ``cap_start`` during a transmit frame
- an ``obs_valid`` gap inside a capture, and an idle loopback before one
- peaks in the last 16 lags, a peak below ``256 + corr_threshold``, and tied peaks
- the core reset alone in a capture, in a correlation and in a frame, with a ``cap_start`` in the
  first cycle after it
- ``obs_rst`` alone in a capture, in the refill and in a correlation
- both resets together in a capture
