LANES = 8
PHASES = 4
LATENCY = 7
BLOCK_WORDS = 64
MULTIPLY_AHEAD = 5
CODE_MIN = -8192
CODE_MAX = 8191


def offsets(taps_count):
    """Sample offset j(i) of each tap i."""
    first = -((taps_count - 1) // 2)
    return [first + i for i in range(taps_count)]


def saturate14(value):
    return max(CODE_MIN, min(CODE_MAX, value))


def correct_sample(stream, n, taps, taps_count):
    """Code of stream sample n, with samples outside the stream taken as zero."""
    phase = n % PHASES
    total = 1024 * stream[n]
    for i, offset in enumerate(offsets(taps_count)):
        position = n + offset
        if 0 <= position < len(stream):
            total += taps[phase * taps_count + i] * stream[position]
    return saturate14((total + 2048) >> 12)


def filter_stream(words, valids, banks, taps_count):
    """Codes and valid flags per word, with bank number w used for every sample of word w."""
    stream = []
    for word, valid in zip(words, valids):
        stream.extend(word if valid else [0] * LANES)
    codes = []
    for w, valid in enumerate(valids):
        if valid:
            base = LANES * w
            codes.append([correct_sample(stream, base + lane, banks[w], taps_count)
                          for lane in range(LANES)])
        else:
            codes.append([0] * LANES)
    return codes, [bool(valid) for valid in valids]


def filter_words(words, valids, taps, taps_count):
    """Codes and dac_valid per word for one fixed tap set."""
    return filter_stream(words, valids, [taps] * len(words), taps_count)


def filter_words_swapped(words, valids, taps, new_taps, swap_at, taps_count):
    """As filter_words, with new_taps used from word swap_at on, neighbour samples included."""
    banks = [taps if w < swap_at else new_taps for w in range(len(words))]
    return filter_stream(words, valids, banks, taps_count)


def swap_word_for_request(count):
    """Swap word of a request made in a cycle with word_count = count."""
    earliest = count + MULTIPLY_AHEAD + 1
    return -(-earliest // BLOCK_WORDS) * BLOCK_WORDS


def to_code_bits(code):
    return code & 0x3FFF


def from_code_bits(bits):
    return bits - 0x4000 if bits & 0x2000 else bits
