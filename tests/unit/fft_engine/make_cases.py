import math
import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "model"))
import fft  # noqa: E402

GAP_NONE_WITH_START = 0
GAP_NONE_AFTER_START = 1
GAP_LIGHT = 2
GAP_HEAVY = 3


def random_frame(rng, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(fft.POINTS)]


def tone(bin_index, amplitude, real_only=False):
    frame = []
    for m in range(fft.POINTS):
        angle = 2.0 * math.pi * bin_index * m / fft.POINTS
        re = int(round(amplitude * math.cos(angle)))
        im = 0 if real_only else int(round(amplitude * math.sin(angle)))
        frame.append((re, im))
    return frame


def impulse(position, value):
    frame = [(0, 0)] * fft.POINTS
    frame[position] = value
    return frame


def random_twiddles(rng):
    table = [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(fft.BUTTERFLIES)]
    table[rng.randrange(fft.BUTTERFLIES)] = (-8192, -8192)
    table[0] = (-8192, 8191)
    return table


def build_cases():
    rng = random.Random(20240611)
    default = fft.twiddle_table()
    cases = []

    def add(name, points, inverse, wrap, twiddles=default, gaps=None, noise=0):
        cases.append({
            "name": name,
            "points": points,
            "twiddles": twiddles,
            "inverse": inverse,
            "wrap": wrap,
            "sel": rng.randint(0, 1),
            "phase": rng.randint(0, 3),
            "gaps": rng.randint(0, 3) if gaps is None else gaps,
            "noise": noise,
        })

    # DIRECTED FRAMES
    add("impulse at 0", impulse(0, (32767, 0)), 0, 0, gaps=GAP_NONE_WITH_START)
    add("impulse at 37", impulse(37, (-32768, 12345)), 0, 1)
    add("impulse at 127 inverse", impulse(127, (20000, -32768)), 1, 0)
    add("full-scale DC", [(32767, -32768)] * fft.POINTS, 0, 0)
    add("full-scale DC wrap", [(-32768, -32768)] * fft.POINTS, 0, 1)
    add("full-scale alternating", [((-1) ** m * 32767, -((-1) ** m) * 32767) for m in range(fft.POINTS)], 0, 1)
    add("full-scale random signs", [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
                                    for _ in range(fft.POINTS)], 0, 0)
    add("full-scale random signs inverse", [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
                                            for _ in range(fft.POINTS)], 1, 0)
    add("complex tone bin 5", tone(5, 32000), 0, 0)
    add("complex tone bin 5 inverse", tone(5, 32000), 1, 0)
    add("real tone bin 17 wrap", tone(17, 30000, real_only=True), 0, 1)
    add("tone between bins", tone(10.5, 25000), 0, 1)
    add("tone bin 63 wrap", tone(63, 13000), 0, 1)
    add("small random", random_frame(rng, 50), 0, 1)
    add("small random inverse", random_frame(rng, 50), 1, 0)
    add("peak 13572", [(13572, -13572)] + random_frame(rng, 13572)[1:], 0, 0)
    add("peak 13573", random_frame(rng, 13572)[:77] + [(-13573, 0)] + random_frame(rng, 13572)[78:], 0, 0)
    add("peak 27144", [(-27144, 27144)] + random_frame(rng, 27144)[1:], 0, 1)
    add("peak 27145", random_frame(rng, 27144)[:5] + [(0, 27145)] + random_frame(rng, 27144)[6:], 1, 0)
    add("zero frame", [(0, 0)] * fft.POINTS, 0, 1)

    # RANDOM FRAMES
    for index in range(24):
        limit = rng.choice((32767, 32767, 16000, 4000, 500))
        add("random %d" % index, random_frame(rng, limit), index % 3 == 2, index % 2, noise=index % 4 == 3)

    # LOADED TWIDDLES
    # Arbitrary tables drive the products past 16 bits, so the saturation is exercised.
    for index in range(6):
        add("random twiddles %d" % index, random_frame(rng, 32767), index % 3 == 2, index % 2,
            twiddles=random_twiddles(rng))

    # Every twiddle at -8192 - 8192i doubles the rotated vector past the shift rule
    worst = [(-8192, -8192)] * fft.BUTTERFLIES
    add("saturating twiddles", [(13572, 13572)] * fft.POINTS, 0, 1, twiddles=worst)
    add("saturating twiddles negative", [(-13572, -13572)] * fft.POINTS, 0, 0, twiddles=worst)
    add("saturating twiddles inverse", random_frame(rng, 13572), 1, 0, twiddles=worst)
    add("saturating twiddles random", random_frame(rng, 13572), 0, 0, twiddles=worst)

    return cases


def expected_words(case):
    if case["inverse"]:
        outputs, exponent = fft.inverse_outputs(case["points"], case["twiddles"])
        words = [fft.spectrum_word(point, exponent) for point in outputs]
        return words + [0] * (fft.BUTTERFLIES - len(words))
    return fft.spectra_words(case["points"], case["twiddles"], case["wrap"])


def main():
    out = sys.argv[1]
    cases = build_cases()

    saturations = [0]
    plain_saturate = fft.saturate16

    def counting_saturate(value):
        if value != plain_saturate(value):
            saturations[0] += 1
        return plain_saturate(value)

    fft.saturate16 = counting_saturate

    with open(os.path.join(out, "commands.hex"), "w") as commands, \
            open(os.path.join(out, "load.hex"), "w") as load, \
            open(os.path.join(out, "twiddles.hex"), "w") as twiddles, \
            open(os.path.join(out, "expect.hex"), "w") as expect, \
            open(os.path.join(out, "cases.txt"), "w") as names:
        for case in cases:
            command = (case["noise"] << 8) | (case["gaps"] << 6) | (case["inverse"] << 5) | \
                      (case["wrap"] << 4) | (case["sel"] << 3) | (case["phase"] << 1)
            commands.write("%03x\n" % command)
            points = case["points"]
            for w in range(fft.BUTTERFLIES):
                low = ((points[2 * w][1] & 0xFFFF) << 16) | (points[2 * w][0] & 0xFFFF)
                high = ((points[2 * w + 1][1] & 0xFFFF) << 16) | (points[2 * w + 1][0] & 0xFFFF)
                load.write("%016x\n" % ((high << 32) | low))
            for cos, sin in case["twiddles"]:
                twiddles.write("%07x\n" % fft.twiddle_word(cos, sin))
            before = saturations[0]
            for word in expected_words(case):
                expect.write("%016x\n" % word)
            names.write("%s, saturations %d\n" % (case["name"], saturations[0] - before))

    print("cases %d, saturated results %d" % (len(cases), saturations[0]))


if __name__ == "__main__":
    main()
