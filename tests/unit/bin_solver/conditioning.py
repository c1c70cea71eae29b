import sys

import numpy as np

import cases
import reference
import solve
from accuracy import model_entries

WHITE_LEVELS = (10, 3, 1, 0.3, 0.1, 0.03, 0.01, 0.003, 0.001, 0)
TRIALS = 150
PIVOT_EDGES = (0.5, 0.2, 0.1, 0.05, 0.02, 0.01, 0.005, 0.002, 0.001, 0.0)


# BLENDED TRAFFIC
# A single carrier with white traffic at a relative level, from white-dominated to a pure carrier.
def blended_entries(rng, bin_index, gain, skew, white):
    response = cases.mismatch_response(rng, bin_index, gain, skew)
    carrier = (rng.standard_normal((4, 1)) + 1j * rng.standard_normal((4, 1))) @ np.ones((1, 64))
    noise = rng.standard_normal((4, 64)) + 1j * rng.standard_normal((4, 64))
    sent = carrier + white * noise
    seen = response @ sent + 1e-3 * (rng.standard_normal((4, 64)) + 1j * rng.standard_normal((4, 64)))
    syy = seen @ seen.conj().T
    sxy = sent @ seen.conj().T
    peak = max(np.abs(syy).max(), np.abs(sxy).max())
    return cases.entries_from(syy, sxy, 2.0 ** rng.uniform(14, 30) / peak)


# SMALLEST NORMALISED PIVOT
# The pivots of LDL^H of the loaded S_yy, in the loader's order and in units of its largest part.
def smallest_pivot(entries):
    scanned = solve.scan(entries, 0)
    values = solve.load(entries, scanned)
    matrix = np.zeros((4, 4), complex)
    for (row, col), address in solve.A_INDEX.items():
        re, im = values[address]
        matrix[row, col] = complex(re, im) / solve.ONE
        matrix[col, row] = np.conj(matrix[row, col])
    for k in range(4):
        matrix[k, k] = matrix[k, k].real
    pivots = []
    for k in range(4):
        pivot = matrix[k, k].real
        pivots.append(pivot)
        if pivot <= 0:
            break
        for i in range(k + 1, 4):
            for j in range(k + 1, 4):
                matrix[i, j] -= matrix[i, k] * np.conj(matrix[j, k]) / pivot
    return min(pivots)


def main():
    rng = np.random.default_rng(11)
    rows = []
    for white in WHITE_LEVELS:
        for trial in range(TRIALS):
            bin_index = 2 + trial % 62
            gain = 1 + 0.02 * rng.standard_normal(4)
            skew = 0.02 * rng.standard_normal(4)
            entries = blended_entries(rng, bin_index, gain, skew, white)
            syy, sxy = (np.array(matrix) for matrix in solve.entry_matrices(entries))
            expected = reference.solve_bin(syy, sxy, bin_index, 3)
            error = np.abs(model_entries(entries, bin_index, 3) - expected).max()
            rows.append((smallest_pivot(entries), error, white))
    rows = np.array(rows)

    print("smallest pivot      bins  worst E error")
    upper = np.inf
    for lower in PIVOT_EDGES:
        chosen = (rows[:, 0] < upper) & (rows[:, 0] >= lower)
        if chosen.any():
            print("%-8g to %-8g %5d  2^%.1f" % (lower, upper, chosen.sum(), np.log2(rows[chosen, 1].max())))
        upper = lower
    positive = rows[:, 0] > 0
    print("worst E error times smallest pivot: 2^%.2f" % np.log2((rows[positive, 1] * rows[positive, 0]).max()))
    print("pure carrier (%d bins): worst E error 2^%.1f" % ((rows[:, 2] == 0).sum(),
                                                           np.log2(rows[rows[:, 2] == 0, 1].max())))

    white_pivots = []
    for trial in range(300):
        bin_index = 2 + trial % 62
        gain = 1 + 0.02 * rng.standard_normal(4)
        skew = 0.02 * rng.standard_normal(4)
        white_pivots.append(smallest_pivot(cases.bin_entries(rng, "mismatch", bin_index, gain, skew)))
    print("white traffic (300 bins): smallest pivot %.3f, median %.3f" % (min(white_pivots), np.median(white_pivots)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
