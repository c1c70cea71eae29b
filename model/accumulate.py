BINS = 64
PHASES = 4
ENTRIES = 26
SCALE = 13          # S, the common scale of every entry
EXP_SUM_LIMIT = 28  # largest exponent sum that is shifted exactly

WORD_MIN = -(1 << 31)
WORD_MAX = (1 << 31) - 1

YY_PAIRS = [(a, b) for a in range(PHASES) for b in range(a, PHASES)]


def entry_index(kind, a, b):
    if kind == "yy":
        if a > b:
            raise ValueError("S_yy keeps only the upper triangle")
        return YY_PAIRS.index((a, b))
    if kind == "xy":
        return 10 + 4 * a + b
    raise ValueError("kind must be 'yy' or 'xy'")


def entry_operands(entry):
    """Return (source of the left operand, a, b); the right operand is always Y_b."""
    if entry < 10:
        a, b = YY_PAIRS[entry]
        return "y", a, b
    return "x", (entry - 10) // 4, (entry - 10) % 4


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack(word):
    re = signed(word, 16)
    im = signed(word >> 16, 16)
    exp = (word >> 32) & 0x3F
    return re, im, exp


def clamp(value, low, high):
    return max(low, min(high, value))


def align(product, exp_sum):
    """One component of a product aligned to the common scale, round half up."""
    if exp_sum > EXP_SUM_LIMIT:
        if product > 0:
            return WORD_MAX
        if product < 0:
            return WORD_MIN
        return 0
    scaled = product << exp_sum
    rounded = (scaled + (1 << (SCALE - 1))) >> SCALE
    return clamp(rounded, WORD_MIN, WORD_MAX)


def product(left, right):
    """left * conj(right) on mantissas, with the exponent sum."""
    lr, li, le = left
    rr, ri, re_ = right
    return lr * rr + li * ri, li * rr - lr * ri, le + re_


def update(old, left, right):
    p_re, p_im, exp_sum = product(left, right)
    new_re = clamp(old[0] + align(p_re, exp_sum), WORD_MIN, WORD_MAX)
    new_im = clamp(old[1] + align(p_im, exp_sum), WORD_MIN, WORD_MAX)
    return new_re, new_im


def empty_state():
    return [[(0, 0)] * ENTRIES for _ in range(BINS)]


def accumulate(state, tx_words, loop_words, first):
    """Add one capture pair into the accumulators and return the new state."""
    new_state = []
    for k in range(BINS):
        x = [unpack(tx_words[4 * k + p]) for p in range(PHASES)]
        y = [unpack(loop_words[4 * k + p]) for p in range(PHASES)]
        row = []
        for entry in range(ENTRIES):
            source, a, b = entry_operands(entry)
            left = y[a] if source == "y" else x[a]
            old = (0, 0) if first else state[k][entry]
            row.append(update(old, left, y[b]))
        new_state.append(row)
    return new_state


def pack_entry(value):
    re, im = value
    return ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)
