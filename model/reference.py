import numpy as np

PHASES = 4
POINTS = 128
BINS = 64
WINDOW = 512
HISTORY = 2048
LAGS = 1536
LAST_LAG = 1519
FREEZE_WORDS = 3            # capture end to history freeze, in words
LAMBDA = 2.0 ** -8
TAP_SCALE = 1024
TAP_MIN = -128
TAP_MAX = 127
CODE_MIN = -8192
CODE_MAX = 8191
FLAG_LIMIT = 62
EXCITE_THRESHOLD = 2.0 ** 17    # trace of S_yy in observation LSB^2, raw 128-point sums
# The small guard rounds the exact half at m = 128 up, as the capture unit's table does.
TAPER = np.floor(32767 * np.sin(np.pi * np.arange(WINDOW) / WINDOW) ** 2 + 0.5 + 1e-6) / 32768


def offsets(taps_count):
    first = -((taps_count - 1) // 2)
    return [first + i for i in range(taps_count)]


# CORRECTION FILTER
def correct(stream, taps, taps_count=3, circular=False, rounding=True):
    """Codes of the correction filter for a stream of 16-bit samples (last axis).

    Without rounding the result is v[n] / 4096 in floating point, which keeps quantisation
    spurs out of image measurements.
    """
    stream = np.asarray(stream)
    taps = np.asarray(taps).reshape(PHASES, taps_count)
    length = stream.shape[-1]
    phase = np.arange(length) % PHASES
    total = TAP_SCALE * stream.astype(np.int64 if rounding else float)

    for i, offset in enumerate(offsets(taps_count)):
        if circular:
            neighbour = np.roll(stream, -offset, axis=-1)
        else:
            neighbour = np.zeros_like(stream)
            if offset >= 0:
                neighbour[..., :length - offset] = stream[..., offset:]
            else:
                neighbour[..., -offset:] = stream[..., :length + offset]
        total = total + taps[phase, i] * neighbour

    if not rounding:
        return total / 4096.0
    return np.clip((total + 2048) >> 12, CODE_MIN, CODE_MAX)


# ALIGNMENT
def align(history, capture, threshold=0):
    """Peak lag of the sign correlation, or None for a rejected pair."""
    history_sign = np.where(np.asarray(history) < 0, -1, 1)
    capture_sign = np.where(np.asarray(capture) < 0, -1, 1)
    product = np.correlate(history_sign, capture_sign, mode="valid")
    lags = np.arange(LAGS)
    agreement = (WINDOW + product[HISTORY - WINDOW - lags]) // 2
    lag = int(np.argmax(agreement))
    if lag > LAST_LAG or agreement[lag] < WINDOW // 2 + threshold:
        return None
    return lag


def take_pair(codes, capture, capture_word, threshold=0):
    """Transmit window and its start s0 for a capture that began at capture_word.

    codes is one period of the stream as sent, so history words wrap around it.
    """
    freeze_word = capture_word + WINDOW // 8 + FREEZE_WORDS
    first = 8 * (freeze_word - 256)
    history = np.asarray(codes)[(first + np.arange(HISTORY)) % len(codes)]
    lag = align(history, capture, threshold)
    if lag is None:
        return None
    start = 8 * freeze_word - WINDOW - lag
    return history[HISTORY - WINDOW - lag:HISTORY - lag], start, lag


# PHASE SPECTRA
def phase_spectra(window, start):
    """Spectra of bins 0..63 of the four tapered window phases, in DAC-phase order."""
    window = TAPER * np.asarray(window, dtype=float)
    residue = start % PHASES
    wrap = np.exp(-2j * np.pi * np.arange(BINS) / POINTS)
    spectra = np.zeros((PHASES, BINS), dtype=complex)
    for q in range(PHASES):
        spectrum = np.fft.fft(window[q::PHASES])[:BINS]
        if q + residue >= PHASES:
            spectrum = spectrum * wrap
        spectra[(q + residue) % PHASES] = spectrum
    return spectra


# CROSS-SPECTRA
def accumulate(pairs):
    """S_yy and S_xy per bin from (transmit, loopback, start) pairs, shape (64, 4, 4)."""
    s_yy = np.zeros((BINS, PHASES, PHASES), dtype=complex)
    s_xy = np.zeros((BINS, PHASES, PHASES), dtype=complex)
    for transmit, loopback, start in pairs:
        x = phase_spectra(transmit, start).T
        y = phase_spectra(loopback, start).T
        s_yy += y[:, :, None] * y[:, None, :].conj()
        s_xy += x[:, :, None] * y[:, None, :].conj()
    return s_yy, s_xy


# COMMON RESPONSE
def wrap_factor(p, d, k):
    return np.exp(2j * np.pi * k * ((p + d) // PHASES) / POINTS)


def common_part(inverse, k):
    """Cc and its inverse through the four-point transform of the wrapped diagonals."""
    c = [np.mean([inverse[p][(p + d) % PHASES] * np.conj(wrap_factor(p, d, k))
                  for p in range(PHASES)]) for d in range(PHASES)]
    mu = np.exp(2j * np.pi * (k + POINTS * np.arange(PHASES)) / (PHASES * POINTS))
    eigen = [sum(c[d] * mu[m] ** d for d in range(PHASES)) for m in range(PHASES)]
    e = [np.mean([mu[m] ** -d / eigen[m] for m in range(PHASES)]) for d in range(PHASES)]

    common = np.zeros((PHASES, PHASES), dtype=complex)
    common_inverse = np.zeros((PHASES, PHASES), dtype=complex)
    for p in range(PHASES):
        for d in range(PHASES):
            common[p][(p + d) % PHASES] = c[d] * wrap_factor(p, d, k)
            common_inverse[p][(p + d) % PHASES] = e[d] * wrap_factor(p, d, k)
    return common, common_inverse


# SOLVER
def solve_bin(s_yy, s_xy, k, taps_count=3):
    """E[p][i] of one bin from its cross-spectra."""
    load_a = LAMBDA / 4 * np.trace(s_yy).real
    load_b = LAMBDA / 4 * np.trace(s_xy)
    a = s_yy + load_a * np.eye(PHASES)
    b = s_xy + load_b * np.eye(PHASES)
    inverse = np.linalg.solve(a.T, b.T).T

    _, common_inverse = common_part(inverse, k)
    mismatch = inverse @ common_inverse
    entries = np.zeros((PHASES, taps_count), dtype=complex)
    for p in range(PHASES):
        for i, offset in enumerate(offsets(taps_count)):
            entries[p][i] = mismatch[p][(p + offset) % PHASES] - (offset == 0)
    return entries


def solve(s_yy, s_xy, excite_threshold=EXCITE_THRESHOLD, taps_count=3):
    """E of every bin, valid bits and the flagged count; bins 0 and 1 are never solved."""
    entries = np.zeros((BINS, PHASES, taps_count), dtype=complex)
    valid = np.zeros(BINS, dtype=bool)
    flagged = 0
    for k in range(2, BINS):
        if np.trace(s_yy[k]).real < excite_threshold:
            flagged += 1
            continue
        entries[k] = solve_bin(s_yy[k], s_xy[k], k, taps_count)
        valid[k] = True
    return entries, valid, flagged


# REFIT
def refit_values(entries, valid, taps_count=3):
    """Taps before rounding, in tap units, from inverse transforms of the Hermitian frames."""
    count = int(valid.sum())
    values = np.zeros(PHASES * taps_count)
    if count == 0:
        return values
    for p in range(PHASES):
        for i, offset in enumerate(offsets(taps_count)):
            frame = np.zeros(POINTS, dtype=complex)
            frame[1:BINS] = np.where(valid[1:], entries[1:, p, i], 0)
            frame[POINTS - BINS + 1:] = np.conj(frame[1:BINS][::-1])
            series = np.fft.ifft(frame) * POINTS

            position = p + offset
            time = -1 if position >= PHASES else (1 if position < 0 else 0)
            values[p * taps_count + i] = TAP_SCALE * series[time % POINTS].real / (2 * count)
    return values


def refit(entries, valid, taps_count=3):
    """Taps in index order p * TAPS + i and the saturation flag."""
    rounded = np.floor(refit_values(entries, valid, taps_count) + 0.5).astype(np.int64)
    taps = np.clip(rounded, TAP_MIN, TAP_MAX)
    return taps, bool((taps != rounded).any())


# ADAPTATION
def adapt(pairs, taps_count=3, excite_threshold=EXCITE_THRESHOLD, flag_limit=FLAG_LIMIT):
    """One adaptation from its capture pairs, with the swap decision."""
    s_yy, s_xy = accumulate(pairs)
    entries, valid, flagged = solve(s_yy, s_xy, excite_threshold, taps_count)
    taps, saturated = refit(entries, valid, taps_count)
    values = refit_values(entries, valid, taps_count)
    valid_count = int(valid.sum())
    swap = flagged <= flag_limit and valid_count > 0 and not saturated
    return {
        "taps": taps,
        "values": values,
        "valid_count": valid_count,
        "flagged": flagged,
        "saturated": saturated,
        "swap": swap,
    }
