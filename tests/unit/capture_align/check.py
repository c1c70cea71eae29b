import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import capture

NORMAL, NOISE, FLAT = 0, 1, 2
MASK = (1 << 32) - 1


def code_of(n):
    x = (n * 0x9E3779B1) & MASK
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK
    x ^= x >> 12
    code = x & 0x3FFF
    return code - 0x4000 if code & 0x2000 else code


def stream_code(n, stream):
    if stream == 1:
        return 291
    if stream == 2:
        return code_of(n % 24)
    if stream == 3:
        return -291 if (0xCBD3F5 >> (n % 24)) & 1 else 291
    return code_of(n)


def loop_sample(n, mode, stream):
    if mode == FLAT:
        return 0
    if mode == NOISE:
        return code_of(n ^ 0x6A09E667) >> 2
    return stream_code(n, stream) >> 2


def taper_failures():
    failures = 0
    for m in range(capture.CAPTURE_SAMPLES):
        exact = 32767 * math.sin(math.pi * m / 512) ** 2
        mirror = capture.TAPER[-m % capture.CAPTURE_SAMPLES]
        if abs(capture.TAPER[m] - exact) > 0.5 + 1e-6 or capture.TAPER[m] != mirror:
            print(f"MISMATCH taper m {m}: table {capture.TAPER[m]}, formula {exact:.6f}, mirror {mirror}")
            failures += 1
    return failures


def main(log_path):
    failures = taper_failures()
    pairs = 0
    frames = 0
    windows = None
    for line in open(log_path):
        fields = line.split()
        if fields[0] == "PAIR":
            freeze, start, delay, offset, ok, base, mode, threshold, _, stream = map(int, fields[1:])
            history = [stream_code((8 * (freeze - 256) + j) & MASK, stream) for j in range(2048)]
            captured = [loop_sample((base + i) & MASK, mode, stream) for i in range(512)]
            lag, model_ok, window = capture.correlate(captured, history, threshold)
            expected = capture.record(freeze, lag)
            got = {"capture_word": freeze, "window_start": start, "delay": delay, "offset": offset}
            if lag != delay or model_ok != bool(ok) or expected != got:
                print(f"MISMATCH pair {pairs}: model lag {lag} ok {model_ok} {expected}, rtl {got} ok {ok}")
                failures += 1
            windows = (capture.transmit_window(history, lag), captured)
            pairs += 1
        elif fields[0] == "FRAME":
            src, q, w = int(fields[1]), int(fields[2]), int(fields[3])
            word = int(fields[4], 16)
            expected = capture.frame_words(windows[src], q)[w]
            if word != expected:
                print(f"MISMATCH frame src {src} q {q} word {w}: rtl {word:016x} model {expected:016x}")
                failures += 1
            frames += 1
    print(f"model check: {pairs} pairs, {frames} frame words, {failures} mismatches")
    return 1 if failures or pairs == 0 else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
