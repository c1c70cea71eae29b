import math


def twiddles():
    table = []
    for k in range(64):
        cosine = min(8191, round(8192 * math.cos(2 * math.pi * k / 128)))
        sine = min(8191, round(8192 * math.sin(2 * math.pi * k / 128)))
        table.append((cosine, sine))
    return table


def transform(points, table, inverse):
    """Exact transform with the 14-bit twiddles, one block exponent, rounded half up."""
    sign = 1 if inverse else -1
    sums = []
    for time in range(128):
        total_re = 0
        total_im = 0
        for k, (re, im) in enumerate(points):
            angle = (k * time) % 128
            cosine, sine = table[angle % 64]
            if angle >= 64:
                cosine, sine = -cosine, -sine
            sine *= sign
            total_re += re * cosine - im * sine
            total_im += re * sine + im * cosine
        sums.append((total_re, total_im))
    exponent = 0
    while True:
        shift = 13 + exponent
        rounded = [((re + (1 << (shift - 1))) >> shift, (im + (1 << (shift - 1))) >> shift) for re, im in sums]
        if all(-32768 <= part <= 32767 for pair in rounded for part in pair):
            return rounded, exponent
        exponent += 1
