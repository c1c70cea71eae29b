import math

WIDTH = 20
FRAC = 16
ONE = 1 << FRAC
LOAD_SHIFT = 10
FLOOR = 1 << (2 * FRAC - 12)
RECIP_BITS = 18

DIAG_YY = (0, 4, 7, 9)
DIAG_XY = (10, 15, 20, 25)

# REGISTER FILE
A_INDEX = {}
for row in range(4):
    for col in range(row, 4):
        A_INDEX[(row, col)] = len(A_INDEX)
ENTRY_PAIR = {index: pair for pair, index in A_INDEX.items()}
L_INDEX = {(1, 0): 26, (2, 0): 27, (3, 0): 28, (2, 1): 29, (3, 1): 30, (3, 2): 31}
MU = (None, 32, 33, 34)      # mu^d for d = 1..3
TWIDDLE = 35                 # w = exp(2*pi*i*k/128)
QUARTER_TWIDDLE = 36         # w / 4
DIAGONAL = (37, 38, 39, 40)  # c[d], then lambda[m], 1/(4 lambda[m]) and e[d]
WRAPPED = (None, 41, 42, 43) # e[d] * w for d = 1..3
TEMPORARY = (44, 45, 46, 47)
ENTRIES = 48
EMIT = 63

# operand codes
B_FILE = 0
B_RECIP = 18
B_ONE = 26
B_QUARTER = 27
B_IMAG = 28
C_ENTRY = 0
C_ZERO = 1
C_MINUS_ONE = 2
OP_CMAC = 0
OP_RECIP = 1

CMAC_LATENCY = 7
RECIP_LATENCY = 18
RECIP_INTERVAL = 11
X_ARRIVAL = 25
FIRST_BIN = 2


def x_index(phase, column):
    return 10 + 4 * phase + column


def b_file(entry):
    return B_FILE + entry - 26


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def shift_round(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def magnitude(value):
    return value if value >= 0 else ~value


def msb(value):
    return value.bit_length() - 1 if value > 0 else 0


def pivot_key(value):
    """Five-bit exponent and four-bit mantissa of a diagonal entry, zero if not positive."""
    if value <= 0:
        return 0
    lead = msb(value)
    fraction = value << (4 - lead) if lead < 4 else value >> (lead - 4)
    return ((lead + 1) << 4) | (fraction & 15)


# BLOCK NORMALISATION
def scan(entries, threshold):
    """First pass over the 26 accumulator entries of one bin."""
    mask_yy = 0
    mask_xy = 0
    for index, (re, im) in enumerate(entries):
        if index < 10:
            mask_yy |= magnitude(re) | magnitude(im)
        else:
            mask_xy |= magnitude(re) | magnitude(im)
    shift_yy = FRAC - 1 - msb(mask_yy)
    shift_xy = FRAC - 1 - msb(mask_xy)
    trace_yy = sum(entries[index][0] for index in DIAG_YY)
    trace_xy_re = sum(entries[index][0] for index in DIAG_XY)
    trace_xy_im = sum(entries[index][1] for index in DIAG_XY)
    keys = [pivot_key(entries[index][0]) for index in DIAG_YY]
    order = [sum(1 for other in range(4) if keys[other] > keys[index]
                 or (keys[other] == keys[index] and other < index)) for index in range(4)]
    return {
        "order": order,
        "shift_yy": shift_yy,
        "shift_xy": shift_xy,
        "load_yy": shift_round(trace_yy, LOAD_SHIFT - shift_yy),
        "load_xy": (shift_round(trace_xy_re, LOAD_SHIFT - shift_xy),
                    shift_round(trace_xy_im, LOAD_SHIFT - shift_xy)),
        "flagged": trace_yy < threshold,
    }


def load(entries, scanned):
    """Second pass: normalised and loaded entries 0..25 in pivot order."""
    order = scanned["order"]
    values = [None] * 26
    for index, (re, im) in enumerate(entries):
        shift = scanned["shift_yy"] if index < 10 else scanned["shift_xy"]
        re = shift_round(re, -shift)
        im = shift_round(im, -shift)
        if index in DIAG_YY:
            re = re + scanned["load_yy"]
            im = 0
        if index in DIAG_XY:
            re = re + scanned["load_xy"][0]
            im = im + scanned["load_xy"][1]
        if index < 10:
            row, col = ENTRY_PAIR[index]
            row, col = order[row], order[col]
            if row > col:
                row, col, im = col, row, -im
            address = A_INDEX[(row, col)]
        else:
            address = x_index((index - 10) // 4, order[(index - 10) % 4])
        values[address] = (saturate(re, WIDTH), saturate(im, WIDTH))
    return values


# RECIPROCAL
def reciprocal(product, quarter=False):
    """Mantissa and right shift of 1/x (or 1/4x) for a product x in units of 2^-32."""
    if product < FLOOR:
        product = FLOOR
    lead = msb(product)
    mantissa = product >> (lead - (RECIP_BITS - 1))
    quotient = ((1 << (2 * RECIP_BITS - 1)) - 1) // mantissa
    return quotient, lead + RECIP_BITS - 2 * FRAC + (2 if quarter else 0)


# PROGRAMS
def cmac(dest, a, b, c=C_ZERO, c_addr=0, conj_a=0, conj_b=0, subtract=0, remap=0):
    return (OP_CMAC, dest, a, b, c, c_addr, conj_a, conj_b, subtract, remap)


def update(dest, a, b, conj_a=0, conj_b=0, subtract=0, remap=0):
    """dest = dest +- a * b"""
    return cmac(dest, a, b, C_ENTRY, dest, conj_a, conj_b, subtract, remap)


def recip(dest, a, b, conj_b=0, quarter=0):
    return (OP_RECIP, dest, a, b, C_ZERO, 0, 0, conj_b, quarter, 0)


def head_natural():
    """Factorisation, forward and back substitution in dependence order."""
    ops = []
    for k in range(4):
        ops.append(recip(k, A_INDEX[(k, k)], B_ONE))
        for i in range(k + 1, 4):
            ops.append(cmac(L_INDEX[(i, k)], A_INDEX[(k, i)], B_RECIP + k, conj_a=1))
        for i in range(k + 1, 4):
            for j in range(i, 4):
                ops.append(update(A_INDEX[(i, j)], A_INDEX[(k, i)], b_file(L_INDEX[(j, k)]),
                                  conj_a=1, conj_b=1, subtract=1))
        for phase in range(4):
            for i in range(k + 1, 4):
                ops.append(update(x_index(phase, i), x_index(phase, k), b_file(L_INDEX[(i, k)]),
                                  conj_b=1, subtract=1))
            ops.append(cmac(x_index(phase, k), x_index(phase, k), B_RECIP + k))
    for k in range(3, 0, -1):
        for phase in range(4):
            for i in range(k):
                ops.append(update(x_index(phase, i), x_index(phase, k), b_file(L_INDEX[(k, i)]),
                                  subtract=1))
    return ops


def tap_offset(index, taps):
    return index - (taps - 1) // 2


def four_point(ops, inverse):
    """Four-point transform of DIAGONAL in place, through TEMPORARY; inverse uses i^-md."""
    g0, g1, g2, g3 = DIAGONAL
    t0, t1, t2, t3 = TEMPORARY
    ops.append(cmac(t0, g2, B_ONE, C_ENTRY, g0))
    ops.append(cmac(t1, g2, B_ONE, C_ENTRY, g0, subtract=1))
    ops.append(cmac(t2, g3, B_ONE, C_ENTRY, g1))
    ops.append(cmac(t3, g3, B_ONE, C_ENTRY, g1, subtract=1))
    ops.append(cmac(g0, t2, B_ONE, C_ENTRY, t0))
    ops.append(cmac(g2, t2, B_ONE, C_ENTRY, t0, subtract=1))
    ops.append(cmac(g1, t3, B_IMAG, C_ENTRY, t1, subtract=inverse))
    ops.append(cmac(g3, t3, B_IMAG, C_ENTRY, t1, subtract=1 - inverse))


def tail_natural(taps):
    """Common part of C, its inverse and the 4 * TAPS entries of E, in dependence order."""
    ops = [cmac(MU[2], MU[1], b_file(MU[1])),
           cmac(MU[3], MU[2], b_file(MU[1])),
           cmac(TWIDDLE, MU[2], b_file(MU[2]))]

    # mean of each wrapped diagonal
    for d in range(4):
        for p in range(4):
            wrapped = p + d >= 4
            b = b_file(QUARTER_TWIDDLE) if wrapped else B_QUARTER
            c = C_ZERO if p == 0 else C_ENTRY
            ops.append(cmac(DIAGONAL[d], x_index(p, (p + d) % 4), b, c, DIAGONAL[d],
                            conj_b=int(wrapped), remap=1))
    for d in range(1, 4):
        ops.append(cmac(DIAGONAL[d], DIAGONAL[d], b_file(MU[d])))

    # eigenvalues and their reciprocals
    four_point(ops, 0)
    for m in range(4):
        ops.append(recip(4 + m, DIAGONAL[m], b_file(DIAGONAL[m]), conj_b=1, quarter=1))
    for m in range(4):
        ops.append(cmac(DIAGONAL[m], DIAGONAL[m], B_RECIP + 4 + m, conj_a=1))

    # diagonals of the inverse common part
    four_point(ops, 1)
    for d in range(1, 4):
        ops.append(cmac(DIAGONAL[d], DIAGONAL[d], b_file(MU[d]), conj_b=1))
    for d in range(1, 4):
        ops.append(cmac(WRAPPED[d], DIAGONAL[d], b_file(TWIDDLE)))

    # entries of E, accumulated in the free temporaries
    accumulators = list(TEMPORARY) + [MU[2], MU[3], TWIDDLE]
    number = 0
    for p in range(4):
        for i in range(taps):
            offset = tap_offset(i, taps)
            q = (p + offset) % 4
            target = accumulators[number % len(accumulators)]
            number += 1
            for r in range(4):
                d = (q - r) % 4
                b = b_file(WRAPPED[d]) if r + d >= 4 else b_file(DIAGONAL[d])
                dest = EMIT if r == 3 else target
                if r == 0:
                    ops.append(cmac(dest, x_index(p, r), b, C_MINUS_ONE if offset == 0 else C_ZERO,
                                    remap=1))
                else:
                    ops.append(cmac(dest, x_index(p, r), b, C_ENTRY, target, remap=1))
    return ops


def operands(op, part=0):
    """Resources read and written by one operation; the X bank of each part is its own."""
    kind, dest, a, b, c, c_addr = op[:6]

    def register(address):
        return ("x" if 10 <= address < 26 else "f", part if 10 <= address < 26 else 0, address)

    reads = [register(a)]
    if op[9]:
        reads = [register(x_index((a - 10) // 4, column)) for column in range(4)]
    if B_FILE <= b < B_RECIP:
        reads.append(register(26 + b))
    elif B_RECIP <= b < B_ONE:
        reads.append(("r", 0, b - B_RECIP))
    if c == C_ENTRY:
        reads.append(register(c_addr))
    if kind == OP_RECIP:
        write = ("r", 0, dest)
    elif dest == EMIT:
        write = ("emit", 0, 0)
    else:
        write = register(dest)
    return reads, write


def schedule(ops, parts, available):
    """Greedy in-order list schedule, longest path first, keeping every dependence of the order.

    available gives the cycle from which a register holds its input.
    """
    count = len(ops)
    info = [operands(op, part) for op, part in zip(ops, parts)]
    before = [set() for _ in range(count)]
    for later in range(count):
        reads, write = info[later]
        for earlier in range(later):
            earlier_reads, earlier_write = info[earlier]
            if earlier_write in reads or earlier_write == write or write in earlier_reads:
                before[later].add(earlier)
    latency = [RECIP_LATENCY if op[0] == OP_RECIP else CMAC_LATENCY for op in ops]
    path = [0] * count
    for index in reversed(range(count)):
        path[index] += latency[index]
        for earlier in before[index]:
            path[earlier] = max(path[earlier], path[index])
    done_at = {}
    issued = []
    divider_free = 0
    cycle = 0
    while len(issued) < count:
        best = None
        for index in range(count):
            if index in done_at:
                continue
            reads, write = info[index]
            ready = all(available.get(entry, 0) <= cycle for entry in reads + [write])
            for earlier in before[index]:
                earlier_write = info[earlier][1]
                if earlier not in done_at:
                    ready = False
                elif write == ("emit", 0, 0) and earlier_write == write:
                    continue
                elif (earlier_write in reads or earlier_write == write) and done_at[earlier] > cycle:
                    ready = False
            if ops[index][0] == OP_RECIP and divider_free > cycle:
                ready = False
            if ready and (best is None or path[index] > path[best]):
                best = index
        if best is not None:
            done_at[best] = cycle + latency[best]
            if ops[best][0] == OP_RECIP:
                divider_free = cycle + RECIP_INTERVAL
            issued.append(best)
        cycle += 1
    return issued, max(done_at.values())


def merged(taps):
    """One period: the head of one bin and the tail of the bin before, interleaved, with part tags."""
    head = head_natural()
    tail = tail_natural(taps)
    ops = head + tail
    parts = [0] * len(head) + [1] * len(tail)
    available = {("x", 0, address): X_ARRIVAL + address - 10 for address in range(10, 26)}
    order, cycles = schedule(ops, parts, available)
    return [(ops[index], parts[index]) for index in order], cycles


PROGRAMS = {taps: merged(taps)[0] for taps in (2, 3, 4)}
HEADS = {taps: [op for op, part in PROGRAMS[taps] if part == 0] for taps in (2, 3, 4)}
TAILS = {taps: [op for op, part in PROGRAMS[taps] if part == 1] for taps in (2, 3, 4)}


# CONSTANTS
def round_half_up(value):
    return int(math.floor(value + 0.5))


def bin_constants(bin_index):
    """mu = exp(2*pi*i*k/512) and w/4 = exp(2*pi*i*k/128)/4 of bin k, as register values."""
    mu = (round_half_up(ONE * math.cos(2 * math.pi * bin_index / 512)),
          round_half_up(ONE * math.sin(2 * math.pi * bin_index / 512)))
    quarter = (round_half_up(ONE / 4 * math.cos(2 * math.pi * bin_index / 128)),
               round_half_up(ONE / 4 * math.sin(2 * math.pi * bin_index / 128)))
    return mu, quarter


# EXECUTION
def operand_b(code, conj, regs, recips):
    if code == B_ONE:
        return (ONE, 0), FRAC
    if code == B_QUARTER:
        return (ONE >> 2, 0), FRAC
    if code == B_IMAG:
        return (0, ONE), FRAC
    if code >= B_RECIP:
        quotient, shift = recips[code - B_RECIP]
        return (quotient, 0), shift
    re, im = regs[26 + code]
    return (re, -im if conj else im), FRAC


def execute(op, regs, recips, order):
    """One operation on the register file.

    Returns the result of a CMAC operation, or for a reciprocal whether its input was floored.
    """
    kind, dest, a, b, c, c_addr, conj_a, conj_b, subtract, remap = op
    if remap:
        phase, column = divmod(a - 10, 4)
        a = x_index(phase, order[column])
    ar, ai = regs[a]
    if conj_a:
        ai = -ai
    (br, bi), shift = operand_b(b, conj_b, regs, recips)
    pr = ar * br - ai * bi
    pi = ar * bi + ai * br
    if kind == OP_RECIP:
        recips[dest] = reciprocal(pr, subtract)
        return pr < FLOOR
    rr = shift_round(pr, shift)
    ri = shift_round(pi, shift)
    if c == C_ENTRY:
        cr, ci = regs[c_addr]
    elif c == C_MINUS_ONE:
        cr, ci = -ONE, 0
    else:
        cr, ci = 0, 0
    if subtract:
        rr, ri = -rr, -ri
    result = (saturate(cr + rr, WIDTH), saturate(ci + ri, WIDTH))
    if dest != EMIT:
        regs[dest] = result
    return result


# SOLUTION WORDS
def word_bits(taps):
    return 64 // (2 * taps)


def quantise(value, taps):
    bits = word_bits(taps)
    return saturate(shift_round(value, FRAC - 1 - bits), bits)


def pack(entries, taps):
    bits = word_bits(taps)
    mask = (1 << bits) - 1
    word = 0
    for index, (re, im) in enumerate(entries):
        word |= (re & mask) << (2 * bits * index)
        word |= (im & mask) << (2 * bits * index + bits)
    return word


def unpack(word, taps):
    bits = word_bits(taps)
    entries = []
    for index in range(taps):
        fields = []
        for part in range(2):
            field = (word >> (2 * bits * index + bits * part)) & ((1 << bits) - 1)
            if field >> (bits - 1):
                field -= 1 << bits
            fields.append(field)
        entries.append(tuple(fields))
    return entries


def solve_bin(entries, bin_index, taps):
    """Solution words of one bin for phases 0..3, whether a pivot was floored, and the registers."""
    scanned = scan(entries, 0)
    order = scanned["order"]
    mu, quarter = bin_constants(bin_index)
    regs = load(entries, scanned) + [(0, 0)] * (ENTRIES - 26)
    regs[MU[1]] = mu
    regs[QUARTER_TWIDDLE] = quarter
    recips = [(0, 0)] * 8
    floored = False
    for op in HEADS[taps]:
        if execute(op, regs, recips, order) is True:
            floored = True
    values = []
    for op in TAILS[taps]:
        result = execute(op, regs, recips, order)
        if op[1] == EMIT:
            values.append(result)
    words = []
    for phase in range(4):
        entries_out = [(quantise(re, taps), quantise(im, taps))
                       for re, im in values[phase * taps:(phase + 1) * taps]]
        words.append(pack(entries_out, taps))
    return words, floored, regs


def solve(bins, threshold, memory, taps=3):
    """One solve of all bins: memory words, valid bits and the flagged count.

    Bins 0 and 1 are never solved. A flagged bin is not valid and its words are not written.
    A bin is flagged when its trace is below the threshold or a pivot falls to the floor.
    """
    flagged = 0
    memory = list(memory)
    valid = [False] * 64
    for bin_index in range(FIRST_BIN, 64):
        entries = bins[bin_index]
        if scan(entries, threshold)["flagged"]:
            flagged += 1
            continue
        words, floored, _ = solve_bin(entries, bin_index, taps)
        if floored:
            flagged += 1
            continue
        for phase in range(4):
            memory[4 * bin_index + phase] = words[phase]
        valid[bin_index] = True
    return memory, valid, flagged


def entry_matrices(entries):
    """S_yy and S_xy as complex 4x4 lists from the 26 entries."""
    syy = [[0j] * 4 for _ in range(4)]
    for (row, col), index in A_INDEX.items():
        value = complex(*entries[index])
        syy[row][col] = value
        syy[col][row] = value.conjugate()
    sxy = [[complex(*entries[10 + 4 * row + col]) for col in range(4)] for row in range(4)]
    return syy, sxy


def rom_lines(program, width):
    lines = []
    for address, (op, part) in enumerate(program):
        kind, dest, a, b, c, c_addr, conj_a, conj_b, subtract, remap = op
        if dest == EMIT:
            kind, dest = 2, 0
        lines.append("      %d'd%d: instruction = {1'b%d, 2'd%d, 6'd%d, 6'd%d, 5'd%d, 2'd%d, 6'd%d, 1'b%d, 1'b%d, 1'b%d, 1'b%d};"
                     % (width, address, part, kind, dest, a, b, c, c_addr, conj_a, conj_b, subtract, remap))
    return lines


if __name__ == "__main__":
    for taps in (2, 3, 4):
        program, cycles = merged(taps)
        print("TAPS = %d: %d operations, %d cycles per period" % (taps, len(program), cycles))
