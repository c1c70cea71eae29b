import sys

import numpy as np

import cases
import reference
import solve

LIMIT_WELL = 2.0 ** -13
LIMIT_CARRIER = 2.0 ** -4


def model_entries(entries, bin_index, taps):
    scanned = solve.scan(entries, 0)
    regs = solve.load(entries, scanned) + [(0, 0)] * (solve.ENTRIES - 26)
    regs[solve.MU[1]], regs[solve.QUARTER_TWIDDLE] = solve.bin_constants(bin_index)
    recips = [(0, 0)] * 8
    values = []
    for op in solve.HEADS[taps] + solve.TAILS[taps]:
        result = solve.execute(op, regs, recips, scanned["order"])
        if op[1] == solve.EMIT:
            values.append(complex(*result) / solve.ONE)
    return np.array(values).reshape(4, taps)


def worst(kind, trials, rng, taps=3):
    error = 0.0
    for trial in range(trials):
        bin_index = 2 + trial % 62
        gain = 1 + 0.02 * rng.standard_normal(4)
        skew = 0.02 * rng.standard_normal(4)
        entries = cases.bin_entries(rng, kind, bin_index, gain, skew)
        syy, sxy = (np.array(matrix) for matrix in solve.entry_matrices(entries))
        expected = reference.solve_bin(syy, sxy, bin_index, taps)
        error = max(error, np.abs(model_entries(entries, bin_index, taps) - expected).max())
    return error


def main():
    rng = np.random.default_rng(7)
    well = worst("mismatch", 300, rng)
    carrier = worst("carrier", 100, rng)
    print("E error: well-conditioned 2^%.1f, single carrier 2^%.1f" % (np.log2(well), np.log2(carrier)))
    return 0 if well < LIMIT_WELL and carrier < LIMIT_CARRIER else 1


if __name__ == "__main__":
    sys.exit(main())
