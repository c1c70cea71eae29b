Adaptation checks
~~~~~~~~~~~~~~~~~

``model/reference.py`` is a floating-point model of the adaptation exactly as the specification
states it: the correction filter, the history and the sign correlation, the phase bookkeeping,
the taper of both windows, the 128-point transforms per DAC phase, the ``S_yy`` and ``S_xy`` sums, the loaded solve, the
removal of the common response through ``Cc^-1``, the refit as the mean over valid bins and the
rounding to 8-bit taps.
It leaves out every fixed-point detail of the units, so a result here is a property of the
algorithm and not of its arithmetic.

``model/mismatch.py`` models the DAC and the observation path at 8 GS/s.
Each sub-DAC has its own gain, timing skew, one-pole bandwidth and DC offset.
The loop has a common delay (whole samples plus a residual fraction), an optional hold droop, a
common one-pole bandwidth and an optional observation clock offset.
The model works in the first Nyquist zone on periodic traffic, and the observation is rounded to
12 bits.

The tests in ``tests/model/test_adaptation.py`` close the loop.
Traffic is sent through the filter with the active taps, the DAC model gives the observation, and
eight capture pairs 10,000 words apart are aligned, transformed and accumulated.
Unless stated, the traffic is white noise band-limited to 3.8 GHz at 0.15 of full scale, the loop
delay is 200 samples and the excitation threshold is 2^17 (raw sums of 12-bit samples).
They run with ``python3 -m pytest tests/model/test_adaptation.py`` in about 5 s.

Image measurement
^^^^^^^^^^^^^^^^^

An image figure is measured on tones applied through the filter (without the 14-bit rounding, to
keep quantisation spurs out) and the DAC model, without the observation rounding.
For a tone in bin ``b`` of a 4,096-point record the three images are bins ``b + 1024``,
``b + 2048`` and ``b + 3072``, that is ``k * fs/4 + f`` for ``k = 1, 2, 3``.
We take the power of each image over the tone power and report the worst of the three.
For white traffic we sum tone and image powers over 48 tones spread evenly to 3.8 GHz.
The carrier figures use a single tone at 0.5 GHz.
"Before" is the DAC with all taps zero.

Results
^^^^^^^

Both windows are multiplied by ``w[m] = round(32767 * sin(pi*m/512)^2) / 32768`` before the
transforms, and the model keeps the tapered samples in floating point.
The table gives each case with plain windows and with the taper.
Taps are those of the tapered run, and every image figure is the worst image after adaptation.

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - Taps with taper (phase 0 to 3, offsets -1, 0, +1)
     - Uncorrected
     - Plain
     - Tapered
     - Result
   * - gain 1.02 on sub-DAC 0
     - ``test_gain_white``
     - ``[-1 -14 -1] [0 5 0] [0 5 0] [0 5 0]``
     - -46.1 dBc
     - -87.2 dBc
     - -67.2 dBc
     - expected failure, 21.1 dB against 30 dB
   * - skew 1 ps on sub-DAC 0
     - ``test_skew_white``
     - ``[2 0 -2] [-6 0 -2] [2 0 -2] [2 0 6]``
     - -46.3 dBc
     - -50.1 dBc
     - -50.1 dBc
     - pass
   * - bandwidth 9 GHz against 10 GHz
     - ``test_bandwidth_white``
     - ``[4 4 -2] [-12 -2 -2] [4 -2 -2] [4 -1 7]``
     - -42.1 dBc
     - -43.1 dBc
     - -46.7 dBc
     - pass, 4.6 dB
   * - matched, residual delay 0.10, hold, 10 GHz
     - ``test_matched_common_response[0.1]``
     - one tap of -1 (phase 3, offset -1)
     -
     - -38.9 dBc, largest tap 16
     - -71.4 dBc
     - expected failure, taps not zero
   * - matched, residual delay 0.25, hold, 10 GHz
     - ``test_matched_common_response[0.25]``
     - ``[0 0 0] [0 -1 0] [0 1 0] [-1 0 0]``
     -
     - -32.7 dBc, largest tap 30
     - -66.0 dBc
     - expected failure, taps not zero
   * - matched, residual delay 0.45, hold, 10 GHz
     - ``test_matched_common_response[0.45]``
     - ``[0 0 1] [0 0 -1] [-1 0 0] [0 0 0]``
     -
     - -31.7 dBc, largest tap 42
     - -65.1 dBc
     - expected failure, taps not zero
   * - gain 1.02, residual delay 0.45
     - ``test_gain_with_residual_delay``
     - ``[32 -49 -33] [-40 41 6] [-48 66 5] [56 -58 23]``
     - -46.1 dBc
     - -28.2 dBc
     - -26.2 dBc
     - expected failure, 19.9 dB worse
   * - DC offset 2% on sub-DAC 0
     - ``test_dc_offset``
     - ``[127 -128 127] [-61 61 -61] [-61 61 -61] [-61 62 -61]``
     -
     - all taps zero
     - saturated, no swap
     - expected failure
   * - 0.5 GHz carrier, gain 1.02
     - ``test_single_carrier``
     - ``[-3 -4 -4] [1 1 1] [1 1 1] [1 1 1]``
     - -46.1 dBc
     - -55.4 dBc
     - -55.4 dBc
     - pass
   * - second adaptation, same DAC
     - ``test_repeat_and_follow``
     - same as the first
     -
     -
     -
     - pass
   * - gain drifted to 1.04, carrier only
     - ``test_repeat_and_follow``
     - ``[-7 -8 -7] [2 3 2] [2 3 2] [2 2 2]``
     - -40.1 dBc
     - -49.7 dBc (old taps -46.2)
     - -49.7 dBc (old taps -46.5)
     - pass
   * - gains 1.02, 0.99, 1.01, 1.0 at loop delays 200 to 203
     - ``test_loop_delay_residues[gain]``
     - ``[-1 -14 -1] [1 15 1] [0 -5 0] [0 5 0]``
     -
     - spread 0.15 LSB
     - spread 0.11 LSB
     - pass
   * - as above, plus 2 ps skew on sub-DAC 3
     - ``test_loop_delay_residues[gain_skew]``
     - ``[-12 -15 -4] [5 15 -3] [3 -4 11] [4 5 -4]``
     -
     - spread 0.52 LSB
     - spread 0.00 LSB
     - pass
   * - gain 1.02, observation clock 10 ppm off
     - ``test_observation_clock_offset``
     - ``[9 40 14] [-32 2 16] [3 -18 0] [19 -24 -29]``
     - -46.1 dBc
     - -28.3 dBc
     - -28.9 dBc
     - expected failure

The spread is the largest difference of a tap before rounding over the four loop delays, against
0.25 LSB allowed.
With the taper 7 tests pass and 7 are expected failures, against 7 and 7 with plain windows.
The bandwidth case and the skewed residue case now pass, and the gain case and the DC offset case
now fail.
Every adaptation except the DC offset case met the swap conditions, so those failing cases would
have swapped their taps in.
The carrier adaptation leaves 60 bins flagged with the taper (62 with plain windows), which the
flag limit allows.
Note that the skew correction lands on the neighbours of the late sub-DAC.
Phase 1 subtracts the phase 0 sample behind it and phase 3 adds the phase 0 sample of the next group
(the wrapped entry read at time -1), and the common quarter of the skew gives the small opposite
taps.

Window edges
^^^^^^^^^^^^

The specification removes the common response so that a residual loop delay gives no taps.
This holds only while the loopback window is a circular response of the transmit window.
In the real loop the first and last loopback samples carry responses to transmit samples outside
the window, and a fractional delay on traffic up to 3.8 GHz spreads each sample over many
neighbours.
The error is not the same for the four phases, because phase 0 sits at the start of the window and
phase 3 at its end, and the loaded solve turns it into a bias that does not average out over pairs.

For the gain case with a 0.45 residual we compared the loopback window with the circular response
of its own transmit window.
The taper lowers that error from -37.7 dB to -60.5 dB of the window power.
The matched cases improve accordingly, but up to 0.76 LSB remains before rounding, so one to
three taps still round to one LSB and the exact-zero check fails.

The gain case with a 0.45 residual and no hold droop is not repaired.
With the same windows made circular it reaches -60.4 dBc with or without the taper, and with the
hold droop added it reaches -60.2 dBc through the real loop.
The remaining error therefore comes from the loop windows in a way that the taper does not
suppress, and we have not yet found its cause.
An earlier probe with a plain Hann window reported -59.3 dBc for this case, which we could not
reproduce (the Hann window gives -26.2 dBc here too).

Side effects of the taper
^^^^^^^^^^^^^^^^^^^^^^^^^

The taper brings two new failures.

- ``test_gain_white`` ends at -67.2 dBc with neighbour taps of -1 on phase 0 (0.75 and 0.51 LSB
  before rounding).
  In bins 1 to 11 the alias at 4 GHz minus the bin frequency lies above the 3.8 GHz edge of the
  traffic.
  Plain windows leaked enough traffic into that direction to keep ``S_yy`` usable (condition number
  about 10^3), and the taper removes the leak (about 10^6), so the load pulls that direction to the
  common response.
  Bins 14 to 63 alone give ``[-0.11 -15.02 0.15]`` on phase 0.
  This is the unexcited-direction miss R5-2, made larger by the taper.
- ``test_dc_offset`` saturates its taps and refuses the swap.
  The 128-point transform of the tapered phase spreads a DC offset into bin 1 at half amplitude,
  where it appears in ``S_yy`` alone, exactly as bin 0 would.
  Without bin 1 the taps stay within 0.12 LSB of zero.
  Either bin 1 is excluded like bin 0, or the mean is removed from the loopback window before the
  taper. Neither is in the specification.

Observation clock offset
^^^^^^^^^^^^^^^^^^^^^^^^

With the observation clock 10 ppm off, pairs 10,000 words apart see residual delays 0.8 sample
apart.
The images end 17.2 dB above the uncorrected DAC with the taper (17.7 dB with plain windows).
The integration notes require the observation clock to be frequency-locked to the DAC clock, and
the test is marked as an expected failure for this reason.
