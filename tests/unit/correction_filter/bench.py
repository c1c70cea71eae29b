import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import filter as model  # noqa: E402

RESET_CYCLES = 64


class Stimulus:
    def __init__(self, taps_count, seed):
        self.taps_count = taps_count
        self.bank_taps = 4 * taps_count
        self.index_bits = max(1, (self.bank_taps - 1).bit_length())
        self.random = random.Random(seed)
        self.cycles = []
        self.valid_rate = 0.8
        self.full_scale = False
        self.quiet = False

    def sample(self):
        if self.quiet:
            return 0
        if self.full_scale:
            return self.random.choice([-32768, 32767, -32768, 32767, self.random.randint(-32768, 32767)])
        return self.random.randint(-32768, 32767)

    def cycle(self, rst_n=1, tap=None, swap=False):
        words = [self.sample() for _ in range(model.LANES)]
        valid = 1 if self.random.random() < self.valid_rate else 0
        self.cycles.append({"rst_n": rst_n, "valid": valid, "words": words, "tap": tap,
                            "swap": 1 if swap else 0})

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def reset(self, length=RESET_CYCLES):
        for _ in range(length):
            self.cycle(rst_n=0)

    def tap_value(self):
        if self.full_scale:
            return self.random.choice([-128, 127, -128, 127, self.random.randint(-128, 127)])
        return self.random.randint(-128, 127)

    def load_taps(self):
        for index in range(self.bank_taps):
            self.cycle(tap=(index, self.tap_value()))

    def encode(self):
        lines = []
        for entry in self.cycles:
            data = 0
            for lane, value in enumerate(entry["words"]):
                data |= (value & 0xFFFF) << (16 * lane)
            word = data
            word |= entry["valid"] << 128
            word |= entry["rst_n"] << 129
            if entry["tap"] is not None:
                index, value = entry["tap"]
                word |= 1 << 130
                word |= (value & 0xFF) << 132
                word |= index << 140
            word |= entry["swap"] << 131
            lines.append("%040x" % word)
        return "\n".join(lines) + "\n"


def reset_sequence(cycles):
    """Core rst per cycle, from the two asynchronous flops and the two-flop pipeline."""
    first = second = 0
    pipe0 = pipe1 = 1
    rst = []
    previous_rst_n = 0
    for t, entry in enumerate(cycles):
        rst_n = entry["rst_n"]
        if t > 0:
            pipe1 = pipe0
            pipe0 = 1 - second
            if previous_rst_n:
                second = first
                first = 1
            else:
                first = second = 0
        if not rst_n:
            first = second = 0
        rst.append(pipe1)
        previous_rst_n = rst_n
    return rst


def expected_trace(stimulus):
    taps_count = stimulus.taps_count
    bank_taps = stimulus.bank_taps
    cycles = stimulus.cycles
    count = len(cycles)
    rst = reset_sequence(cycles)

    word_count = [0] * count
    shadow = [[0] * bank_taps for _ in range(count)]
    active = [[0] * bank_taps for _ in range(count)]
    pending = [0] * count
    swap_word = [0] * count
    waiting = copied = 0
    requests = []

    for t in range(1, count):
        before = t - 1
        if rst[before]:
            word_count[t] = 0
            shadow[t] = [0] * bank_taps
            active[t] = [0] * bank_taps
            waiting = copied = 0
            pending[t] = 0
            swap_word[t] = 0
            continue
        word_count[t] = (word_count[before] + 1) & 0xFFFFFFFF
        shadow[t] = list(shadow[before])
        tap = cycles[before]["tap"]
        if tap is not None and tap[0] < bank_taps:
            shadow[t][tap[0]] = tap[1]
        position = word_count[before] % model.BLOCK_WORDS
        request = cycles[before]["swap"]
        if request:
            requests.append((before, word_count[before]))
        copy = (waiting or request) and position == 58
        active[t] = list(shadow[before]) if copy else list(active[before])
        swap_word[t] = swap_word[before]
        if copied and position == 63:
            swap_word[t] = word_count[t]
        waiting = (waiting or request) and position != 58
        copied = copy or (copied and position != 63)
        pending[t] = 1 if (waiting or copied) else 0

    accepted = [1 if (entry["valid"] and not rst[t]) else 0 for t, entry in enumerate(cycles)]
    banks = [active[min(t + 2, count - 1)] for t in range(count)]
    codes, _ = model.filter_stream([entry["words"] for entry in cycles], accepted, banks, taps_count)

    trace = []
    for t in range(count):
        source = t - model.LATENCY
        valid = 0
        word = [0] * model.LANES
        if source >= 0 and accepted[source] and not any(rst[source + 1:t]):
            valid = 1
            word = codes[source]
        trace.append({"rst": rst[t], "dac_valid": valid, "codes": word, "word_count": word_count[t],
                      "swap_pending": pending[t], "swap_word": swap_word[t],
                      "active": active[t], "shadow": shadow[t]})
    return trace, requests


def pack_taps(taps):
    value = 0
    for k, tap in enumerate(taps):
        value |= (tap & 0xFF) << (8 * k)
    return value


def check(stimulus, trace_path, first_checked=8):
    expected, requests = expected_trace(stimulus)
    lines = open(trace_path).read().split("\n")
    lines = [line for line in lines if line.strip()]
    failures = 0
    checked = 0
    saturated = 0
    swaps_seen = set()

    def fail(t, message):
        nonlocal failures
        failures += 1
        if failures <= 20:
            print("cycle %d: %s" % (t, message))

    if len(lines) != len(expected):
        fail(0, "trace has %d cycles, expected %d" % (len(lines), len(expected)))

    previous_swap_word = None
    for t, line in enumerate(lines[:len(expected)]):
        if t < first_checked:
            continue
        fields = line.split()
        if any("x" in field or "z" in field for field in fields):
            fail(t, "unknown bits in %s" % line)
            continue
        rst, dac_valid, dac_code, sent_word, word_count, pending, swap_word, active, shadow = \
            [int(field, 16) for field in fields]
        want = expected[t]
        codes = [model.from_code_bits((dac_code >> (14 * lane)) & 0x3FFF) for lane in range(model.LANES)]
        sent = [(sent_word >> (16 * lane)) & 0xFFFF for lane in range(model.LANES)]
        sent = [value - 0x10000 if value & 0x8000 else value for value in sent]
        if rst != want["rst"]:
            fail(t, "rst %d, expected %d" % (rst, want["rst"]))
        if dac_valid != want["dac_valid"]:
            fail(t, "dac_valid %d, expected %d" % (dac_valid, want["dac_valid"]))
        if codes != want["codes"]:
            fail(t, "dac_code %s, expected %s" % (codes, want["codes"]))
        if sent != want["codes"]:
            fail(t, "sent_word %s, expected %s" % (sent, want["codes"]))
        if word_count != want["word_count"]:
            fail(t, "word_count %d, expected %d" % (word_count, want["word_count"]))
        if pending != want["swap_pending"]:
            fail(t, "swap_pending %d, expected %d" % (pending, want["swap_pending"]))
        if swap_word != want["swap_word"]:
            fail(t, "swap_word %d, expected %d" % (swap_word, want["swap_word"]))
        if active != pack_taps(want["active"]):
            fail(t, "active_taps %x, expected %x" % (active, pack_taps(want["active"])))
        if shadow != pack_taps(want["shadow"]):
            fail(t, "shadow_taps %x, expected %x" % (shadow, pack_taps(want["shadow"])))
        if want["dac_valid"]:
            checked += 1
            saturated += sum(1 for code in codes if code in (model.CODE_MIN, model.CODE_MAX))
        changed = previous_swap_word is not None and swap_word != previous_swap_word
        previous_swap_word = swap_word
        if changed and not want["rst"]:
            swaps_seen.add(swap_word)
            if swap_word != word_count or swap_word % model.BLOCK_WORDS:
                fail(t, "swap_word %d changed while word %d is on the pins" % (swap_word, word_count))

    # The first request after an idle swap state lands on the block boundary that the model names
    for cycle, count in requests:
        target = model.swap_word_for_request(count)
        arrival = cycle + target - count
        if arrival < len(expected) and not any(expected[c]["rst"] for c in range(cycle, arrival + 1)):
            if target not in swaps_seen:
                fail(cycle, "request at word %d did not swap at word %d" % (count, target))

    return failures, checked, saturated, len(swaps_seen)


def next_word_count(stimulus):
    """word_count in the cycle that the stimulus adds next."""
    count = 0
    for value in reset_sequence(stimulus.cycles):
        count = 0 if value else count + 1
    return count


def build(taps_count, seed):
    stimulus = Stimulus(taps_count, seed)
    pick = stimulus.random

    # Power-on reset, then a tap set and the first swap
    stimulus.reset(70)
    stimulus.cycle()
    stimulus.load_taps()
    stimulus.cycle(swap=True)
    stimulus.idle(200)

    # A request at every block position from 50 to 63 and 0 to 5, with new taps before each
    for position in list(range(50, 64)) + list(range(0, 6)):
        stimulus.load_taps()
        stimulus.idle(pick.randint(70, 140))
        stimulus.idle((position - next_word_count(stimulus)) % model.BLOCK_WORDS)
        stimulus.cycle(swap=True)

    # Shadow writes in the two cycles before the copy and in the copy cycle
    stimulus.idle(150)
    stimulus.idle((56 - next_word_count(stimulus)) % model.BLOCK_WORDS)
    stimulus.cycle(swap=True)
    stimulus.cycle(tap=(0, stimulus.tap_value()))
    stimulus.cycle(tap=(1, stimulus.tap_value()))
    stimulus.idle(150)

    # Random writes and requests during a swap in flight
    for _ in range(6):
        stimulus.cycle(tap=(pick.randrange(1 << stimulus.index_bits), stimulus.tap_value()),
                       swap=pick.random() < 0.3)
        stimulus.idle(pick.randint(0, 12))

    # Full-scale samples and taps, with and without gaps
    stimulus.full_scale = True
    stimulus.load_taps()
    stimulus.cycle(swap=True)
    stimulus.idle(300)
    stimulus.valid_rate = 1.0
    stimulus.load_taps()
    stimulus.cycle(swap=True)
    stimulus.idle(300)
    stimulus.full_scale = False
    stimulus.valid_rate = 0.5
    stimulus.idle(200)
    stimulus.valid_rate = 0.8

    # Resets in mid-traffic at the minimum length, one with a swap pending
    stimulus.load_taps()
    stimulus.cycle(swap=True)
    stimulus.idle(20)
    stimulus.reset()
    stimulus.valid_rate = 1.0
    stimulus.idle(100)
    stimulus.load_taps()
    stimulus.cycle(swap=True)
    stimulus.valid_rate = 0.8
    stimulus.idle(pick.randint(80, 200))
    stimulus.reset()
    stimulus.load_taps()
    stimulus.cycle(swap=True)
    stimulus.idle(300)

    # A quiet stretch past the carry between the counter halves, then a swap above it
    stimulus.valid_rate = 0.0
    stimulus.quiet = True
    stimulus.idle(65536 - next_word_count(stimulus) + 100)
    stimulus.quiet = False
    stimulus.valid_rate = 0.8
    stimulus.load_taps()
    stimulus.cycle(swap=True)
    stimulus.idle(100)

    # Random traffic with random requests and writes
    for _ in range(1500):
        roll = pick.random()
        if roll < 0.02:
            stimulus.cycle(swap=True)
        elif roll < 0.06:
            stimulus.cycle(tap=(pick.randrange(1 << stimulus.index_bits), stimulus.tap_value()))
        else:
            stimulus.cycle()
    stimulus.idle(20)
    return stimulus


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--trace")
    arguments = parser.parse_args()

    stimulus = build(arguments.taps, arguments.seed)
    if arguments.command == "generate":
        with open(arguments.stimulus, "w") as handle:
            handle.write(stimulus.encode())
        print(len(stimulus.cycles))
        return 0

    failures, checked, saturated, swaps = check(stimulus, arguments.trace)
    print("TAPS=%d seed=%d: %d cycles, %d valid words, %d saturated codes, %d swaps, %d mismatches"
          % (arguments.taps, arguments.seed, len(stimulus.cycles), checked, saturated, swaps, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
