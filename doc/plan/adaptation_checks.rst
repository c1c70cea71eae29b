Adaptation checks
~~~~~~~~~~~~~~~~~

``model/reference.py`` is a floating-point model of the adaptation exactly as the specification
states it: the correction filter, the history and the sign correlation, the phase bookkeeping,
the 128-point transforms per DAC phase, the ``S_yy`` and ``S_xy`` sums, the loaded solve, the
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
They run with ``python3 -m pytest tests/model/test_adaptation.py`` in about 6 s.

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

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - Taps (phase 0 to 3, offsets -1, 0, +1)
     - Worst image before, after
     - Result
   * - gain 1.02 on sub-DAC 0
     - ``test_gain_white``
     - ``[0 -15 0] [0 5 0] [0 5 0] [0 5 0]``
     - -46.1, -87.2 dBc
     - pass
   * - skew 1 ps on sub-DAC 0
     - ``test_skew_white``
     - ``[2 0 -2] [-6 0 -2] [2 0 -2] [2 0 6]``
     - -46.3, -50.1 dBc
     - pass
   * - bandwidth 9 GHz against 10 GHz
     - ``test_bandwidth_white``
     - ``[10 -1 5] [-12 -4 0] [3 0 -4] [-1 5 0]``
     - -42.1, -43.1 dBc
     - fail, 1.0 dB against 3 dB
   * - matched, residual delay 0.10, hold, 10 GHz
     - ``test_matched_common_response[0.1]``
     - ``[16 -16 15] [3 -2 2] [-6 6 -5] [-12 12 -12]``
     - none, -38.9 dBc
     - fail, taps not zero
   * - matched, residual delay 0.25, hold, 10 GHz
     - ``test_matched_common_response[0.25]``
     - ``[28 -30 29] [7 -7 8] [-9 9 -8] [-26 28 -29]``
     - none, -32.7 dBc
     - fail, taps not zero
   * - matched, residual delay 0.45, hold, 10 GHz
     - ``test_matched_common_response[0.45]``
     - ``[-3 5 -5] [14 -10 11] [30 -28 26] [-42 33 -32]``
     - none, -31.7 dBc
     - fail, taps not zero
   * - gain 1.02, residual delay 0.45
     - ``test_gain_with_residual_delay``
     - ``[21 -26 -30] [-18 48 -7] [-20 17 29] [16 -39 8]``
     - -46.1, -28.2 dBc
     - fail, 17.8 dB worse
   * - DC offset 2% on sub-DAC 0
     - ``test_dc_offset``
     - all zero
     -
     - pass
   * - 0.5 GHz carrier, gain 1.02
     - ``test_single_carrier``
     - ``[-3 -4 -4] [1 1 1] [1 1 1] [1 1 1]``
     - -46.1, -55.4 dBc
     - pass
   * - second adaptation, same DAC
     - ``test_repeat_and_follow``
     - same as the first
     -
     - pass
   * - gain drifted to 1.04, carrier only
     - ``test_repeat_and_follow``
     - ``[-7 -8 -7] [2 3 2] [2 3 2] [2 2 2]``
     - -40.1 uncorrected, -46.2 old taps, -49.7 dBc
     - pass
   * - gains 1.02, 0.99, 1.01, 1.0 at loop delays 200 to 203
     - ``test_loop_delay_residues[gain]``
     - ``[0 -15 0] [0 15 0/1] [0 -5 0] [0 5 0]``
     - spread 0.15 LSB before rounding
     - pass
   * - as above, plus 2 ps skew on sub-DAC 3
     - ``test_loop_delay_residues[gain_skew]``
     - ``[-12 -15 -4] [4/5 15 -4] [3/4 -5 11/12] [4 5 -4]``
     - spread 0.52 LSB before rounding
     - fail, 0.25 LSB allowed
   * - gain 1.02, observation clock 10 ppm off
     - ``test_observation_clock_offset``
     - ``[-14 7 34] [-49 10 -38] [3 -29 -14] [60 12 18]``
     - -46.1, -28.3 dBc
     - expected failure

Every adaptation above met the swap conditions, so every failing case would have swapped its taps
in.
The carrier adaptation leaves 62 bins flagged, which the flag limit allows.
Note that the skew correction lands on the neighbours of the late sub-DAC.
Phase 1 subtracts the phase 0 sample behind it and phase 3 adds the phase 0 sample of the next group
(the wrapped entry read at time -1), and the common quarter of the skew gives the small opposite
taps.

Residual delay and window edges
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification removes the common response so that a residual loop delay gives no taps.
This holds only while the loopback window is a circular response of the transmit window.
With the same windows made circular (the DAC applied to the 512 transmit samples alone) every
matched case above gives taps within one LSB of zero, and the gain case with a 0.45 residual
reaches -71.3 dBc.

In the real loop the first and last loopback samples carry responses to transmit samples outside
the window, and a fractional delay on traffic up to 3.8 GHz spreads each sample over many
neighbours.
The error this adds to ``S_yy`` is not the same for the four phases, because phase 0 sits at the
start of the window and phase 3 at its end.
The loaded solve turns it into a bias that does not average out over pairs (64 pairs give about
the same taps as eight), and ``Cc^-1`` cannot remove it because it is not a common response.
The same effect limits the bandwidth case, whose phase difference behaves like a skew, and makes
the skew taps depend on the residue of the loop delay.

A taper on both windows before the transforms reduces the bias.
In the reference with a Hann window of 512 samples the matched cases gave taps within one LSB of
zero (images at -65 to -66 dBc), the gain case with a 0.45 residual reached -59.3 dBc and the bandwidth
case improved by 4.6 dB.
The taper is not in the specification and is not covered by these tests.

Observation clock offset
^^^^^^^^^^^^^^^^^^^^^^^^

With the observation clock 10 ppm off, pairs 10,000 words apart see residual delays 0.8 sample
apart.
The images end 17.7 dB above the uncorrected DAC.
The integration notes require the observation clock to be frequency-locked to the DAC clock, and
the test is marked as an expected failure for this reason.
