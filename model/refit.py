from solve import saturate, tap_offset, shift_round, unpack, word_bits

def time_slot(phase, index, taps):
    """Output point holding the coefficient: 0, 1, 2 for time -1, 0, +1."""
    position = phase + tap_offset(index, taps)
    if position >= 4:
        return 0
    if position < 0:
        return 2
    return 1


def point_scale(value, taps):
    """Word units (2^-(W+1)) to load-point units (2^-15)."""
    return shift_round(value, word_bits(taps) - 14)


def frame_points(first, second, taps):
    """128 load points of two real frames, each a list of 64 (re, im) entries in word units."""
    points = []
    for k in range(128):
        if k in (0, 1, 64, 127):
            re = im = 0
        elif k < 64:
            re = first[k][0] - second[k][1]
            im = first[k][1] + second[k][0]
        else:
            source = 128 - k
            re = first[source][0] + second[source][1]
            im = second[source][0] - first[source][1]
        points.append((point_scale(re, taps), point_scale(im, taps)))
    return points


def tap_value(mantissa, exponent, count):
    """round(1024 * mantissa * 2^(exponent - 15) / (2 * count)) as an 8-bit tap, and its saturation."""
    if count == 0:
        return 0, False
    value = (mantissa * (1 << (exponent + 1)) + 64 * count) // (128 * count)
    tap = saturate(value, 8)
    return tap, tap != value


def refit(memory, valid, taps, twiddles, transform=None):
    """Taps in index order p * TAPS + i and the saturation flag; bins that are not valid read as zero."""
    if transform is None:
        from fft import transform
    count = sum(valid)
    frames = []
    for phase in range(4):
        words = [unpack(memory[4 * k + phase] if valid[k] else 0, taps) for k in range(64)]
        for index in range(taps):
            frames.append([words[k][index] for k in range(64)])
    result = []
    saturated = False
    for number in range(2 * taps):
        points = frame_points(frames[2 * number], frames[2 * number + 1], taps)
        mantissas, exponent = transform(points, twiddles, True)
        for part in range(2):
            frame = 2 * number + part
            slot = time_slot(frame // taps, frame % taps, taps)
            tap, clipped = tap_value(mantissas[(slot - 1) % 128][part], exponent, count)
            result.append(tap)
            saturated = saturated or clipped
    return result, int(saturated)
