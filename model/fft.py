import math

POINTS = 128
BUTTERFLIES = 64
STAGES = 7
TWIDDLE_ONE = 8192
SHIFT_ONE_ABOVE = 13572
SHIFT_TWO_ABOVE = 27144


def twiddle_table():
    """The 64 default (cos, sin) pairs of 2*pi*k/128 as written to the twiddle memory."""
    table = []
    for k in range(BUTTERFLIES):
        angle = 2.0 * math.pi * k / POINTS
        cos = min(math.floor(TWIDDLE_ONE * math.cos(angle) + 0.5), TWIDDLE_ONE - 1)
        sin = min(math.floor(TWIDDLE_ONE * math.sin(angle) + 0.5), TWIDDLE_ONE - 1)
        table.append((cos, sin))
    return table


def twiddle_word(cos, sin):
    """The 28-bit twiddle memory word, cos in bits 13..0 and sin in 27..14."""
    return ((sin & 0x3FFF) << 14) | (cos & 0x3FFF)


def bit_reverse(value, width):
    result = 0
    for bit in range(width):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def saturate16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def frame_shift(frame):
    """Shift chosen before a stage from the peak component magnitude of the frame."""
    peak = max(max(abs(re), abs(im)) for re, im in frame)
    if peak > SHIFT_TWO_ABOVE:
        return 2
    if peak > SHIFT_ONE_ABOVE:
        return 1
    return 0


def rotate(point, twiddle, inverse):
    """Product of a point and W = cos - i*sin (cos + i*sin for the inverse), rounded half up."""
    re, im = point
    cos, sin = twiddle
    if inverse:
        product_re = re * cos - im * sin
        product_im = im * cos + re * sin
    else:
        product_re = re * cos + im * sin
        product_im = im * cos - re * sin
    return ((product_re + 4096) >> 13, (product_im + 4096) >> 13)


def butterfly(top, bottom, twiddle, inverse, shift):
    a_re = round_shift(top[0], shift)
    a_im = round_shift(top[1], shift)
    b = (round_shift(bottom[0], shift), round_shift(bottom[1], shift))
    t_re, t_im = rotate(b, twiddle, inverse)
    upper = (saturate16(a_re + t_re), saturate16(a_im + t_im))
    lower = (saturate16(a_re - t_re), saturate16(a_im - t_im))
    return upper, lower


def twiddle_index(stage, butterfly_index):
    keep = STAGES - 1 - stage
    return (butterfly_index >> keep) << keep


def stage_pass(frame, twiddles, inverse, stage, shift):
    """One constant-geometry stage on a frame held in position order."""
    result = [None] * POINTS
    for j in range(BUTTERFLIES):
        twiddle = twiddles[twiddle_index(stage, j)]
        upper, lower = butterfly(frame[2 * j], frame[2 * j + 1], twiddle, inverse, shift)
        result[j] = upper
        result[j + BUTTERFLIES] = lower
    return result


def transform(points, twiddles, inverse):
    """128 (re, im) points in natural order to 128 (re, im) mantissas in natural order and the exponent."""
    frame = [(int(re), int(im)) for re, im in points]
    frame = [frame[bit_reverse(position, STAGES)] for position in range(POINTS)]
    exponent = 0
    for stage in range(STAGES):
        shift = frame_shift(frame)
        exponent += shift
        frame = stage_pass(frame, twiddles, inverse, stage, shift)
    return frame, exponent


def wrap_bins(frame, twiddles):
    """Bins 0..63 multiplied by W^k, with the extra shift decided on the whole final frame."""
    shift = frame_shift(frame)
    bins = []
    for k in range(BUTTERFLIES):
        b = (round_shift(frame[k][0], shift), round_shift(frame[k][1], shift))
        t_re, t_im = rotate(b, twiddles[k], False)
        bins.append((saturate16(t_re), saturate16(t_im)))
    return bins, shift


def spectrum_word(point, exponent):
    re, im = point
    return ((exponent & 0x3F) << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def spectra_words(points, twiddles, wrap):
    """The 64 spectra words (bins 0..63) of a forward transform as the engine writes them."""
    frame, exponent = transform(points, twiddles, False)
    bins = frame[:BUTTERFLIES]
    if wrap:
        bins, shift = wrap_bins(frame, twiddles)
        exponent += shift
    return [spectrum_word(point, exponent) for point in bins]


def inverse_outputs(points, twiddles):
    """The points at times -1, 0 and +1 of an inverse transform, and the exponent."""
    frame, exponent = transform(points, twiddles, True)
    return [frame[POINTS - 1], frame[0], frame[1]], exponent
