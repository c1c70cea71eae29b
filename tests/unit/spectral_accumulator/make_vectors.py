import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import accumulate as model

BOUND = 1 << 22  # largest spectrum component of a 128-point transform of 16-bit samples


def word(re, im, exp):
    return (exp << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def random_word(rng, exp_low, exp_high):
    exp = rng.randint(exp_low, exp_high)
    return word(rng.randint(-32768, 32767), rng.randint(-32768, 32767), exp)


def wide_word(rng):
    if rng.randrange(8) == 0:
        return word(0, 0, rng.randint(0, 63))
    return random_word(rng, 0, 63)


def bounded_word(rng):
    # Mixed exponents, mantissas limited so that the value stays inside BOUND
    exp = rng.randint(0, 14)
    limit = min(32767, BOUND >> exp)
    return word(rng.randint(-limit, limit), rng.randint(-limit, limit), exp)


# The largest components the engine can write: tapered 14-bit codes reach 8192 * 64 = 2^19 in a
# 128-point transform (exponent 4), tapered 12-bit loopback samples 2^17 (exponent 2).
def full_scale_word(rng, bin_index, exp):
    if bin_index % 2 == 0:
        return word(-32768, -32768, exp)
    choices = [-32768, 32767]
    return word(rng.choice(choices), rng.choice(choices), exp)


def pairs(rng):
    # (label, first, check, tx_words, loop_words)
    yield ("random, first", 1, 1, [random_word(rng, 0, 14) for _ in range(256)], [random_word(rng, 0, 14) for _ in range(256)])
    yield ("random, added", 0, 1, [random_word(rng, 0, 14) for _ in range(256)], [random_word(rng, 0, 14) for _ in range(256)])
    yield ("out of range exponents", 0, 1, [wide_word(rng) for _ in range(256)], [wide_word(rng) for _ in range(256)])
    yield ("bounded, first over data", 1, 1, [bounded_word(rng) for _ in range(256)], [bounded_word(rng) for _ in range(256)])
    yield ("bounded, added", 0, 1, [bounded_word(rng) for _ in range(256)], [bounded_word(rng) for _ in range(256)])
    for count in range(64):
        tx = [full_scale_word(rng, address // 4, 4) for address in range(256)]
        loop = [full_scale_word(rng, address // 4, 2) for address in range(256)]
        yield ("full scale %d" % (count + 1), 1 if count == 0 else 0, 1 if count == 63 else 0, tx, loop)


def saturates(state):
    return any(value in (model.WORD_MIN, model.WORD_MAX) for row in state for entry in row for value in entry)


def exact_sum(pairs_list):
    # Unclamped sums, to show that 64 full-scale pairs never reach the limit
    total = [[[0, 0] for _ in range(model.ENTRIES)] for _ in range(model.BINS)]
    for tx, loop in pairs_list:
        for k in range(model.BINS):
            x = [model.unpack(tx[4 * k + p]) for p in range(4)]
            y = [model.unpack(loop[4 * k + p]) for p in range(4)]
            for entry in range(model.ENTRIES):
                source, a, b = model.entry_operands(entry)
                left = y[a] if source == "y" else x[a]
                p_re, p_im, exp_sum = model.product(left, y[b])
                total[k][entry][0] += (p_re << exp_sum) / (1 << model.SCALE)
                total[k][entry][1] += (p_im << exp_sum) / (1 << model.SCALE)
    return max(abs(v) for row in total for entry in row for v in entry)


def main():
    out = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    state = model.empty_state()
    spectra = []
    control = []
    expected = []
    full_scale = []
    for label, first, check, tx, loop in pairs(rng):
        state = model.accumulate(state, tx, loop, first)
        spectra.extend(tx)
        spectra.extend(loop)
        control.append((first << 1) | check)
        if label.startswith("full scale"):
            full_scale.append((tx, loop))
        if check:
            for k in range(model.BINS):
                for entry in range(model.ENTRIES):
                    expected.append(model.pack_entry(state[k][entry]))
            print("%-26s largest |entry| %10d  saturated %s" % (label, max(abs(v) for row in state for e in row for v in e), saturates(state)))
    if saturates(state):
        sys.exit("full-scale pairs saturated an entry")
    peak = exact_sum(full_scale)
    print("64 full-scale pairs: unclamped peak %.0f, limit %d" % (peak, model.WORD_MAX))
    if peak >= model.WORD_MAX:
        sys.exit("full-scale pairs exceed 32 bits")
    (out / "spectra.hex").write_text("".join("%016x\n" % w for w in spectra))
    (out / "control.hex").write_text("".join("%x\n" % c for c in control))
    (out / "expected.hex").write_text("".join("%016x\n" % w for w in expected))
    (out / "counts.vh").write_text("localparam PAIRS = %d;\nlocalparam CHECKS = %d;\n" % (len(control), len(expected) // 1664))


if __name__ == "__main__":
    main()
