import numpy as np

PHASES = 4
SAMPLE_RATE = 8e9
FULL_SCALE = 8192           # 14-bit code full scale
OBS_GAIN = 0.25             # 14-bit code to 12-bit observation
OBS_MIN = -2048
OBS_MAX = 2047


def one_pole(frequency, bandwidth):
    if bandwidth is None:
        return np.ones_like(frequency, dtype=complex)
    return 1.0 / (1.0 + 1j * frequency / bandwidth)


class Dac:
    """Four interleaved sub-DACs at 8 GS/s and the observation ADC behind them.

    The stream is treated as periodic, so a test stream must hold whole periods of its traffic.
    The loop delay is counted to the centre of the hold pulse, so the hold adds droop but no delay.
    """

    def __init__(self, gain=(1.0, 1.0, 1.0, 1.0), skew=(0.0, 0.0, 0.0, 0.0),
                 bandwidth=(None, None, None, None), offset=(0.0, 0.0, 0.0, 0.0),
                 loop_delay=0.0, hold=False, common_bandwidth=None):
        self.gain = list(gain)
        self.skew = list(skew)              # seconds, positive is late
        self.bandwidth = list(bandwidth)    # Hz, None for no pole
        self.offset = list(offset)          # fraction of full scale
        self.loop_delay = loop_delay        # samples, integer part and residual fraction
        self.hold = hold
        self.common_bandwidth = common_bandwidth

    def sub_response(self, frequency):
        """Response of each sub-DAC, shape (4, len(frequency))."""
        common = np.exp(-2j * np.pi * frequency * self.loop_delay / SAMPLE_RATE)
        common = common * one_pole(frequency, self.common_bandwidth)
        if self.hold:
            common = common * np.sinc(frequency / SAMPLE_RATE)
        rows = []
        for p in range(PHASES):
            delay = np.exp(-2j * np.pi * frequency * self.skew[p])
            rows.append(self.gain[p] * delay * one_pole(frequency, self.bandwidth[p]) * common)
        return np.array(rows)

    def spectrum(self, codes):
        """One-sided spectrum of the DAC output over one period of the code stream."""
        codes = np.asarray(codes, dtype=float)
        length = codes.shape[-1]
        frequency = np.fft.rfftfreq(length, 1.0 / SAMPLE_RATE)
        response = self.sub_response(frequency)
        phase = np.arange(length) % PHASES
        total = 0
        for p in range(PHASES):
            sub_stream = np.where(phase == p, codes + self.offset[p] * FULL_SCALE, 0.0)
            total = total + np.fft.rfft(sub_stream, axis=-1) * response[p]
        return total

    def output(self, codes):
        """Analog output at the observation point, sample m being the response to code m - delay."""
        codes = np.asarray(codes, dtype=float)
        return np.fft.irfft(self.spectrum(codes), n=codes.shape[-1], axis=-1)

    def observe(self, codes, start, length, ppm=0.0):
        """12-bit observation samples start .. start + length - 1 of a periodic code stream.

        With a clock offset, observation sample m is taken at DAC time m * (1 + ppm * 1e-6).
        """
        codes = np.asarray(codes, dtype=float)
        period = len(codes)
        if ppm == 0.0:
            analog = self.output(codes)[(start + np.arange(length)) % period]
        else:
            analog = interpolate(self.spectrum(codes), period,
                                 (start + np.arange(length)) * (1.0 + ppm * 1e-6))
        return np.clip(np.round(analog * OBS_GAIN), OBS_MIN, OBS_MAX).astype(np.int64)


def interpolate(spectrum, period, times):
    """Band-limited periodic signal of one-sided spectrum at arbitrary sample times."""
    weights = np.full(len(spectrum), 2.0)
    weights[0] = 1.0
    if period % 2 == 0:
        weights[-1] = 1.0
    bins = np.arange(len(spectrum))
    values = np.empty(len(times))
    for first in range(0, len(times), 64):
        chunk = np.asarray(times[first:first + 64], dtype=float) % period
        rotation = np.exp(2j * np.pi * np.outer(chunk, bins) / period)
        values[first:first + 64] = (rotation @ (weights * spectrum)).real / period
    return values
