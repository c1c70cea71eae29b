import numpy as np

HISTORY_SAMPLES = 2048
CAPTURE_SAMPLES = 512
LAGS = 1536
EDGE_LAGS = 16


def signs(samples, bits):
    values = np.asarray(samples, dtype=np.int64)
    return ((values >> (bits - 1)) & 1).astype(np.int64)


def agreement(capture_samples, history_samples):
    capture = signs(capture_samples, 12)
    history = signs(history_samples, 16)
    counts = np.empty(LAGS, dtype=np.int64)
    for lag in range(LAGS):
        start = HISTORY_SAMPLES - CAPTURE_SAMPLES - lag
        counts[lag] = np.count_nonzero(capture == history[start:start + CAPTURE_SAMPLES])
    return counts


def correlate(capture_samples, history_samples, threshold):
    assert len(capture_samples) == CAPTURE_SAMPLES
    assert len(history_samples) == HISTORY_SAMPLES
    counts = agreement(capture_samples, history_samples)

    # argmax returns the first maximum, which is the lowest lag
    lag = int(np.argmax(counts))
    peak = int(counts[lag])
    ok = lag < LAGS - EDGE_LAGS and peak >= 256 + threshold
    window = {
        "peak": peak,
        "history_start": HISTORY_SAMPLES - CAPTURE_SAMPLES - lag,
    }
    return lag, ok, window


def record(freeze_word, lag):
    window_start = (8 * freeze_word - CAPTURE_SAMPLES - lag) % (1 << 32)
    return {
        "capture_word": freeze_word % (1 << 32),
        "window_start": window_start,
        "delay": lag,
        "offset": window_start % 4,
    }


def transmit_window(history_samples, lag):
    start = HISTORY_SAMPLES - CAPTURE_SAMPLES - lag
    return list(history_samples[start:start + CAPTURE_SAMPLES])


def frame_words(window_samples, q):
    assert len(window_samples) == CAPTURE_SAMPLES
    words = []
    for w in range(64):
        low = int(window_samples[8 * w + q]) & 0xFFFF
        high = int(window_samples[8 * w + q + 4]) & 0xFFFF
        words.append((high << 32) | low)
    return words
