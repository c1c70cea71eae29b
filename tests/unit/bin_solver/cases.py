import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import solve  # noqa: E402
import refit  # noqa: E402
import engine_standin  # noqa: E402

SOLVES = 5
TAPS = 3


def entries_from(syy, sxy, scale):
    entries = []
    for index in range(10):
        row, col = solve.ENTRY_PAIR[index]
        value = syy[row, col] * scale
        entries.append((int(np.round(value.real)), int(np.round(value.imag))))
    for row in range(4):
        for col in range(4):
            value = sxy[row, col] * scale
            entries.append((int(np.round(value.real)), int(np.round(value.imag))))
    return [(clip(re), clip(im)) for re, im in entries]


def clip(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def mismatch_response(rng, bin_index, gain, skew):
    """Four sub-DACs with gain and skew errors, seen as a 4x4 polyphase response."""
    omega = np.pi * (bin_index + 0.5) / 64
    response = np.diag(gain * np.exp(-1j * omega * skew / 4)).astype(complex)
    for phase in range(4):
        response[phase, (phase + 1) % 4] += 0.5 * skew[phase] * omega / 4
        response[phase, (phase - 1) % 4] -= 0.5 * skew[phase] * omega / 4
    return response * rng.uniform(0.2, 4.0)


def bin_entries(rng, kind, bin_index, gain, skew):
    if kind == "zero":
        return [(0, 0)] * 26
    response = mismatch_response(rng, bin_index, gain, skew)
    if kind in ("carrier", "indefinite"):
        sent = rng.standard_normal((4, 1)) + 1j * rng.standard_normal((4, 1))
        sent = sent @ np.ones((1, 64))
    else:
        sent = rng.standard_normal((4, 64)) + 1j * rng.standard_normal((4, 64))
    seen = response @ sent + 1e-3 * (rng.standard_normal((4, 64)) + 1j * rng.standard_normal((4, 64)))
    syy = seen @ seen.conj().T
    sxy = sent @ seen.conj().T
    if kind == "indefinite":
        # Rounded accumulator entries of a single carrier can leave S_yy with negative eigenvalues
        # larger than the diagonal load, and then a pivot falls to the floor.
        syy = syy - 0.004 * np.trace(syy).real * np.eye(4)
    peak = max(np.abs(syy).max(), np.abs(sxy).max())
    if kind == "small":
        scale = 2.0 ** rng.uniform(4, 10) / peak
    elif kind == "full":
        scale = (2.0 ** 31 - 2.0 ** 20) / peak
    else:
        scale = 2.0 ** rng.uniform(14, 30) / peak
    return entries_from(syy, sxy, scale)


def hermitian_entries(rng):
    """Random positive semidefinite S_yy and random S_xy at a random scale."""
    basis = rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))
    syy = basis @ basis.conj().T
    sxy = rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))
    return entries_from(syy, sxy, 2.0 ** rng.uniform(8, 29) / np.abs(syy).max())


def make_solve(rng, number):
    kinds = []
    for bin_index in range(64):
        if number == 0:
            kind = ["mismatch", "carrier", "zero", "small"][bin_index % 4]
        elif number == 1:
            kind = "mismatch" if bin_index % 8 else "small"
        elif number == 2:
            kind = "indefinite" if bin_index % 16 == 15 else ["carrier", "full", "random", "mismatch"][bin_index % 4]
        else:
            kind = "zero" if bin_index == 40 else "mismatch"
        kinds.append(kind)
    spread = 0.2 if number == 3 else 0.02
    gain = 1 + spread * rng.standard_normal(4)
    skew = spread * rng.standard_normal(4)
    bins = [hermitian_entries(rng) if kind == "random" else bin_entries(rng, kind, index, gain, skew)
            for index, kind in enumerate(kinds)]
    threshold = [1 << 12, 1 << 12, 1 << 12, 0, 0xffffffff][number]
    return bins, threshold


def hex_word(value, bits):
    return "%0*x" % (bits // 4, value & ((1 << bits) - 1))


def main(outdir):
    rng = np.random.default_rng(2024)
    twiddles = engine_standin.twiddles()
    files = {name: open(os.path.join(outdir, name + ".hex"), "w")
             for name in ("twiddles", "solves", "entries", "memory", "taps")}
    for cosine, sine in twiddles:
        files["twiddles"].write(hex_word(((sine & 0x3fff) << 14) | (cosine & 0x3fff), 28) + "\n")
    for number in range(SOLVES):
        bins, threshold = make_solve(rng, number)
        memory, valid, flagged = solve.solve(bins, threshold, [0] * 256, TAPS)
        taps, saturated = refit.refit(memory, valid, TAPS, twiddles, engine_standin.transform)
        files["solves"].write("%s %s %s %s\n" % (hex_word(threshold, 32), hex_word(flagged, 32),
                                                 hex_word(saturated, 32), hex_word(sum(valid), 32)))
        for entries in bins:
            for re, im in entries:
                files["entries"].write(hex_word(im, 32) + hex_word(re, 32) + "\n")
        for address, word in enumerate(memory):
            files["memory"].write(hex_word(word if valid[address // 4] else 0, 64) + "\n")
        for tap in taps:
            files["taps"].write(hex_word(tap, 8) + "\n")
    for handle in files.values():
        handle.close()


if __name__ == "__main__":
    main(sys.argv[1])
