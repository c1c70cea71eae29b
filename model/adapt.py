import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import accumulate  # noqa: E402
import capture  # noqa: E402
import dac  # noqa: E402
import fft  # noqa: E402
import filter as correction  # noqa: E402
import reference  # noqa: E402
import refit  # noqa: E402
import solve  # noqa: E402

PHASES = 4
BINS = 64
WINDOW = capture.CAPTURE_SAMPLES


# ONE CAPTURE PAIR
def windows(codes, observed, start, capture_start):
    """The transmit window from the history and the loopback window as captured."""
    transmit = [int(value) for value in codes[start:start + WINDOW]]
    loopback = [int(value) for value in observed[capture_start:capture_start + WINDOW]]
    return transmit, loopback


def pair_spectra(transmit, loopback, offset, twiddles):
    """Spectra words of both windows in DAC-phase order, {bin, phase} addressed."""
    spectra = []
    for window in (transmit, loopback):
        words = [0] * (BINS * PHASES)
        for q in range(PHASES):
            points = []
            for word in capture.frame_words(window, q):
                for half in range(2):
                    value = (word >> (32 * half)) & 0xFFFFFFFF
                    points.append((accumulate.signed(value, 16), accumulate.signed(value >> 16, 16)))
            phase = (q + offset) % PHASES
            wrap = q + offset >= PHASES
            for k, spectrum in enumerate(fft.spectra_words(points, twiddles, wrap)):
                words[PHASES * k + phase] = spectrum
        spectra.append(words)
    return spectra


# ADAPTATION
class Adaptation:
    """The fixed-point chain of the unit models, with the solution memory kept between runs."""

    def __init__(self, taps_count=3, twiddles=None):
        self.taps_count = taps_count
        self.twiddles = twiddles or fft.twiddle_table()
        self.memory = [0] * (BINS * PHASES)

    def run(self, codes, observed, starts, captures, excite_threshold, flag_limit):
        state = accumulate.empty_state()
        for number, (start, capture_start) in enumerate(zip(starts, captures)):
            transmit, loopback = windows(codes, observed, start, capture_start)
            tx_words, loop_words = pair_spectra(transmit, loopback, start % PHASES, self.twiddles)
            state = accumulate.accumulate(state, tx_words, loop_words, number == 0)
        self.memory, valid, flagged = solve.solve(state, excite_threshold, self.memory,
                                                  self.taps_count)
        taps, saturated = refit.refit(self.memory, valid, self.taps_count, self.twiddles,
                                      fft.transform)
        swapped = not saturated and flagged <= flag_limit and any(valid)
        return {
            "taps": taps,
            "valid": valid,
            "flagged": flagged,
            "saturated": saturated,
            "swapped": swapped,
            "traces": [sum(state[k][index][0] for index in solve.DIAG_YY) for k in range(BINS)],
        }


# FLOATING-POINT REFERENCE
def reference_taps(codes, observed, starts, captures, valid, taps_count=3):
    """The specification's adaptation in floating point over the same windows and valid bins."""
    pairs = []
    for start, capture_start in zip(starts, captures):
        transmit, loopback = windows(codes, observed, start, capture_start)
        pairs.append((transmit, loopback, start))
    s_yy, s_xy = reference.accumulate(pairs)
    valid = np.asarray(valid, dtype=bool)
    entries = np.zeros((BINS, PHASES, taps_count), dtype=complex)
    for k in np.flatnonzero(valid):
        entries[k] = reference.solve_bin(s_yy[k], s_xy[k], k, taps_count)
    return reference.refit_values(entries, valid, taps_count)


def ideal_taps(kernels, taps_count=3, bins=range(2, BINS)):
    """Taps of the specification's solve and refit from the exact inverse of the DAC model."""
    valid = np.zeros(BINS, dtype=bool)
    valid[list(bins)] = True
    entries = np.zeros((BINS, PHASES, taps_count), dtype=complex)
    for k in bins:
        inverse = np.linalg.inv(dac.polyphase_response(kernels, k))
        _, common_inverse = reference.common_part(inverse, k)
        mismatch = inverse @ common_inverse
        for p in range(PHASES):
            for i, offset in enumerate(reference.offsets(taps_count)):
                entries[k][p][i] = mismatch[p][(p + offset) % PHASES] - (offset == 0)
    return reference.refit_values(entries, valid, taps_count)


# CODE STREAM
def code_stream(words, valids, banks, taps_count=3):
    """Stream of 14-bit codes per sample for per-word tap banks."""
    codes, flags = correction.filter_stream(words, valids, banks, taps_count)
    stream = np.zeros(len(words) * 8, dtype=np.int64)
    for w, (word, valid) in enumerate(zip(codes, flags)):
        if valid:
            stream[8 * w:8 * w + 8] = word
    return stream


def image_power(observed, tone_bin, length=WINDOW):
    """Power at the interleaving images of a tone relative to the tone, in dB."""
    spectrum = np.fft.fft(np.asarray(observed[:length], dtype=float))
    signal = abs(spectrum[tone_bin]) ** 2
    images = sum(abs(spectrum[(tone_bin + m * length // 4) % length]) ** 2 for m in (1, 2, 3))
    return 10 * np.log10(images / signal)
