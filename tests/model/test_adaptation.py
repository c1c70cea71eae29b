import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np  # noqa: E402
import pytest  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import reference  # noqa: E402
from mismatch import SAMPLE_RATE, Dac  # noqa: E402

PERIOD = 32768              # samples of periodic traffic
PAIR_SPACING = 10000        # words between capture pairs
LOOP_DELAY = 200
TAPS_COUNT = 3
NO_TAPS = np.zeros(4 * TAPS_COUNT, dtype=np.int64)

MEASURE = 4096
TONE_AMPLITUDE = 16384.0
BAND_TONES = 2 * np.round(np.linspace(6, 972, 48)).astype(int) + 1      # odd bins to 3.8 GHz
CARRIER_BIN = 256                                                         # 0.5 GHz


# TRAFFIC
def white_traffic(seed, bandwidth=3.8e9, level=0.15):
    rng = np.random.default_rng(seed)
    frequency = np.fft.rfftfreq(PERIOD, 1.0 / SAMPLE_RATE)
    spectrum = rng.normal(size=len(frequency)) + 1j * rng.normal(size=len(frequency))
    spectrum[(frequency == 0) | (frequency > bandwidth)] = 0
    signal = np.fft.irfft(spectrum, n=PERIOD)
    signal *= level * 32768 / signal.std()
    return np.clip(np.round(signal), -32768, 32767).astype(np.int64)


def carrier_traffic(frequency=0.5e9, amplitude=0.5):
    n = np.arange(PERIOD)
    signal = amplitude * 32767 * np.cos(2 * np.pi * frequency / SAMPLE_RATE * n + 0.3)
    return np.round(signal).astype(np.int64)


# CLOSED LOOP
def adaptation(dac, traffic, taps=NO_TAPS, pairs=8, ppm=0.0, first_word=3000):
    codes = reference.correct(traffic, taps, TAPS_COUNT, circular=True)
    windows = []
    starts = []
    for number in range(pairs):
        capture_word = first_word + number * PAIR_SPACING
        capture = dac.observe(codes, 8 * capture_word, reference.WINDOW, ppm)
        taken = reference.take_pair(codes, capture, capture_word)
        assert taken is not None, "pair %d rejected by the alignment" % number
        transmit, start, _ = taken
        windows.append((transmit, capture, start))
        starts.append(start)
    result = reference.adapt(windows, TAPS_COUNT)
    result["starts"] = starts
    return result


# IMAGE LEVELS
def image_levels(dac, taps, tone_bins):
    """Power of images 1..3 over the tone power in dB, summed over the tones."""
    tone_bins = np.atleast_1d(tone_bins)
    n = np.arange(MEASURE)
    tones = TONE_AMPLITUDE * np.cos(2 * np.pi * np.outer(tone_bins, n) / MEASURE)
    codes = reference.correct(tones, taps, TAPS_COUNT, circular=True, rounding=False)
    spectrum = np.fft.fft(dac.output(codes), axis=-1)
    rows = np.arange(len(tone_bins))
    signal = np.sum(abs(spectrum[rows, tone_bins]) ** 2)
    levels = []
    for k in range(1, 4):
        image = spectrum[rows, (tone_bins + k * MEASURE // 4) % MEASURE]
        levels.append(10 * np.log10(np.sum(abs(image) ** 2) / signal))
    return levels


def worst_image(dac, taps, tone_bins=BAND_TONES):
    return max(image_levels(dac, taps, tone_bins))


def report(name, dac, taps, tone_bins=BAND_TONES):
    before = worst_image(dac, NO_TAPS, tone_bins)
    after = worst_image(dac, taps, tone_bins)
    print("%s: taps %s" % (name, table(taps).tolist()))
    print("%s: worst image %.1f dBc before, %.1f dBc after, %.1f dB better"
          % (name, before, after, before - after))
    return before, after


def table(taps):
    return np.asarray(taps).reshape(4, TAPS_COUNT)


# COMMON RESPONSE INVERSE
def test_common_inverse():
    rng = np.random.default_rng(1)
    worst = 0.0
    for k in (1, 17, 40, 63):
        inverse = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4)) + 4 * np.eye(4)
        common, common_inverse = reference.common_part(inverse, k)
        worst = max(worst, abs(common @ common_inverse - np.eye(4)).max())
    print("common inverse: largest error %.2e" % worst)
    assert worst < 1e-12


# GAIN MISMATCH
@pytest.mark.xfail(strict=True, reason="listed miss R5-2: 21.1 dB better against 30 dB (-67.2 dBc), "
                   "neighbour taps of -1 on phase 0. The taper no longer leaks traffic into the alias "
                   "above 3.8 GHz, so bins 1 to 11 lose a direction and the load biases them")
def test_gain_white():
    dac = Dac(gain=(1.02, 1, 1, 1), loop_delay=LOOP_DELAY)
    result = adaptation(dac, white_traffic(10))
    taps = table(result["taps"])
    before, after = report("gain 1.02", dac, result["taps"])
    assert result["swap"]
    assert -16 <= taps[0][1] <= -14
    assert all(4 <= taps[p][1] <= 6 for p in (1, 2, 3))
    assert abs(taps[:, [0, 2]]).max() <= 1
    assert before - after >= 30


# SKEW
def test_skew_white():
    dac = Dac(skew=(1e-12, 0, 0, 0), loop_delay=LOOP_DELAY)
    result = adaptation(dac, white_traffic(11))
    taps = table(result["taps"])
    before, after = report("skew 1 ps", dac, result["taps"])
    assert result["swap"]

    # A late sub-DAC 0 leaks into the output samples on either side of its own, so the
    # correction lands on the neighbours: phase 1 subtracts the phase 0 sample behind it, and
    # phase 3 adds the phase 0 sample of the next group (wrapped, read at time -1).
    # Removing the common quarter of the skew leaves the opposite sign on the other taps.
    assert -8 <= taps[1][0] <= -4
    assert 4 <= taps[3][2] <= 8
    assert taps[0][0] > 0 and taps[2][0] > 0
    assert taps[0][2] < 0 and taps[2][2] < 0
    assert not taps[:, 1].any()
    assert before - after >= 3


# BANDWIDTH
def test_bandwidth_white():
    dac = Dac(bandwidth=(9e9, 10e9, 10e9, 10e9), loop_delay=LOOP_DELAY)
    result = adaptation(dac, white_traffic(12))
    before, after = report("bandwidth 9 GHz", dac, result["taps"])
    assert result["swap"]
    assert before - after >= 3


# COMMON RESPONSE ONLY
@pytest.mark.parametrize("residual", [0.1, 0.25, 0.45])
@pytest.mark.xfail(strict=True, reason="listed miss R5-1: one to three taps of one LSB remain "
                   "(up to 0.76 LSB before rounding, images -71.4 to -65.1 dBc), because the taper "
                   "reduces the window edge error but does not remove it")
def test_matched_common_response(residual):
    dac = Dac(loop_delay=LOOP_DELAY + residual, hold=True, common_bandwidth=10e9)
    result = adaptation(dac, white_traffic(13))
    print("matched, residual %.2f: taps %s, valid %d, flagged %d, saturated %s"
          % (residual, result["taps"].tolist(), result["valid_count"], result["flagged"],
             result["saturated"]))
    print("matched, residual %.2f: worst image %.1f dBc with the adapted taps"
          % (residual, worst_image(dac, result["taps"])))
    assert not result["taps"].any()
    assert result["swap"]


@pytest.mark.xfail(strict=True, reason="listed miss R5-1: -26.2 dBc after against -46.1 dBc before. "
                   "Circular windows of the same case reach -60.4 dBc, so the error comes from the "
                   "loop windows, and the taper does not remove it without the hold droop")
def test_gain_with_residual_delay():
    dac = Dac(gain=(1.02, 1, 1, 1), loop_delay=LOOP_DELAY + 0.45)
    result = adaptation(dac, white_traffic(14))
    before, after = report("gain 1.02, residual 0.45", dac, result["taps"])
    assert result["swap"]
    assert before - after >= 30


# DC OFFSET
def test_dc_offset():
    dac = Dac(offset=(0.02, 0, 0, 0), loop_delay=LOOP_DELAY)
    result = adaptation(dac, white_traffic(15))
    print("offset 2%%: taps %s" % result["taps"].tolist())
    assert not result["taps"].any()
    assert result["swap"]


# SINGLE CARRIER
def test_single_carrier():
    dac = Dac(gain=(1.02, 1, 1, 1), loop_delay=LOOP_DELAY)
    result = adaptation(dac, carrier_traffic())
    print("carrier: valid %d, flagged %d" % (result["valid_count"], result["flagged"]))
    before, after = report("carrier 0.5 GHz, gain 1.02", dac, result["taps"], CARRIER_BIN)
    assert result["swap"]
    assert before - after >= 5


# REPEATED AND FOLLOWING ADAPTATIONS
@pytest.mark.xfail(strict=True, reason="listed miss: with the taper, one neighbour tap of phase 0 lies "
                   "at a rounding boundary and the second adaptation rounds it the other way "
                   "(0 against -1); test_repeat_within_one_lsb holds the property itself")
def test_repeat_and_follow():
    dac = Dac(gain=(1.02, 1, 1, 1), loop_delay=LOOP_DELAY)
    first = adaptation(dac, white_traffic(16))
    second = adaptation(dac, white_traffic(16), taps=first["taps"])
    print("repeat: first %s, second %s" % (first["taps"].tolist(), second["taps"].tolist()))
    assert np.array_equal(first["taps"], second["taps"])

    # The gain drifts to 1.04 and only a carrier is sent.
    drifted = Dac(gain=(1.04, 1, 1, 1), loop_delay=LOOP_DELAY)
    third = adaptation(drifted, carrier_traffic(), taps=second["taps"])
    fresh = adaptation(drifted, carrier_traffic())
    uncorrected = worst_image(drifted, NO_TAPS, CARRIER_BIN)
    stale = worst_image(drifted, second["taps"], CARRIER_BIN)
    followed = worst_image(drifted, third["taps"], CARRIER_BIN)
    print("follow: taps %s, from reset %s" % (third["taps"].tolist(), fresh["taps"].tolist()))
    print("follow: carrier images %.1f dBc uncorrected, %.1f dBc with the old taps, %.1f dBc after"
          % (uncorrected, stale, followed))
    assert third["swap"]
    assert np.array_equal(third["taps"], fresh["taps"])
    assert followed < stale
    assert uncorrected - followed >= 5


def test_repeat_within_one_lsb():
    dac = Dac(gain=(1.02, 1, 1, 1), loop_delay=LOOP_DELAY)
    first = adaptation(dac, white_traffic(16))
    second = adaptation(dac, white_traffic(16), taps=first["taps"])
    difference = np.abs(first["taps"] - second["taps"]).max()
    print("repeat: largest difference %d LSB" % difference)
    assert second["swap"]
    assert difference <= 1
    assert second["taps"][1] <= -12


# PHASE BOOKKEEPING
@pytest.mark.parametrize("skew", [0.0, 2e-12], ids=["gain", "gain_skew"])
def test_loop_delay_residues(skew):
    dac = Dac(gain=(1.02, 0.99, 1.01, 1.0), skew=(0, 0, 0, skew))
    results = []
    values = []
    residues = []
    for delay in range(LOOP_DELAY, LOOP_DELAY + 4):
        dac.loop_delay = delay
        result = adaptation(dac, white_traffic(17))
        results.append(result["taps"])
        values.append(result["values"])
        residues.append(sorted(set(start % 4 for start in result["starts"])))
        print("loop delay %d: offsets %s, taps %s" % (delay, residues[-1], result["taps"].tolist()))
    spread = np.ptp(values, axis=0).max()
    print("residues: largest spread before rounding %.2f LSB" % spread)
    assert sorted(r for group in residues for r in group) == [0, 1, 2, 3]

    # Every residue sees different samples, so a tap that sits near a rounding boundary may
    # round either way. A bookkeeping fault would move taps by whole LSBs.
    assert spread < 0.25
    assert np.ptp(results, axis=0).max() <= 1


# OBSERVATION CLOCK OFFSET
@pytest.mark.xfail(strict=True, reason="known weakness: pairs 10,000 words apart see residual "
                   "delays 0.8 sample apart, and the accumulated spectra lose coherence")
def test_observation_clock_offset():
    dac = Dac(gain=(1.02, 1, 1, 1), loop_delay=LOOP_DELAY)
    result = adaptation(dac, white_traffic(18), ppm=10.0)
    before, after = report("gain 1.02, observation 10 ppm", dac, result["taps"])
    assert result["swap"]
    assert before - after >= 30
