import numpy as np

PHASES = 4
KERNEL = 3          # response taps at sample offsets 0, +1, +2
UNIT = 4096         # kernel scale, 1.0 = 4096
OBS_SHIFT = 14      # 14-bit code times 2^12 kernel down to the 12-bit observation
OBS_MIN = -2048
OBS_MAX = 2047


# DAC MISMATCH CASES
def matched():
    return [[UNIT, 0, 0] for _ in range(PHASES)]


def kernel_gain(gain):
    return [round(UNIT * gain), 0, 0]


def kernel_delay(fraction):
    """A late sub-DAC, its sample spread linearly over the next output sample."""
    late = round(UNIT * fraction)
    return [UNIT - late, late, 0]


def kernel_bandwidth(pole):
    """A one-pole response cut after three samples, with unit gain at DC."""
    first = round(UNIT * pole)
    second = round(UNIT * pole * pole)
    return [UNIT - first - second, first, second]


def mismatch(gain=None, skew=None, bandwidth=None, common=None):
    """Kernels per sub-DAC from (phase, value) pairs, optionally convolved with a common kernel."""
    kernels = matched()
    if gain is not None:
        kernels[gain[0]] = kernel_gain(gain[1])
    if skew is not None:
        kernels[skew[0]] = kernel_delay(skew[1])
    if bandwidth is not None:
        kernels[bandwidth[0]] = kernel_bandwidth(bandwidth[1])
    if common is not None:
        shared = kernel_delay(common)
        for phase in range(PHASES):
            full = np.convolve(kernels[phase], shared)
            kernels[phase] = [int(round(value / UNIT)) for value in full[:KERNEL]]
    return kernels


# LOOP
def respond(codes, kernels):
    """Observation samples from DAC codes: sample n is converted by sub-DAC n mod 4."""
    codes = np.asarray(codes, dtype=np.int64)
    total = np.zeros(len(codes), dtype=np.int64)
    for offset in range(KERNEL):
        source = np.arange(len(codes)) - offset
        inside = source >= 0
        weights = np.array([kernels[s % PHASES][offset] for s in range(PHASES)], dtype=np.int64)
        contribution = np.zeros(len(codes), dtype=np.int64)
        contribution[inside] = codes[source[inside]] * weights[source[inside] % PHASES]
        total += contribution
    observed = (total + (1 << (OBS_SHIFT - 1))) >> OBS_SHIFT
    return np.clip(observed, OBS_MIN, OBS_MAX)


def polyphase_response(kernels, k, points=128):
    """4x4 response of the DAC at sub-stream bin k: output phase a from input phase b."""
    matrix = np.zeros((PHASES, PHASES), dtype=complex)
    for source in range(PHASES):
        for offset in range(KERNEL):
            target = source + offset
            word_shift = target // PHASES
            matrix[target % PHASES][source] += (kernels[source][offset] / UNIT
                                                * np.exp(-2j * np.pi * k * word_shift / points))
    return matrix


def kernel_words(kernels):
    """Twelve 16-bit kernel words for the testbench, sub-DAC major."""
    return [value & 0xFFFF for phase in kernels for value in phase]
