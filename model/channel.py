import numpy as np

TARGET = (1, 2, 2, 1)

# pulse of the read-back spot, bit spaced, index 0 lines up with the first target tap
PULSE = {-2: 0.05, -1: 0.25, 0: 1.15, 1: 1.80, 2: 2.00, 3: 1.15, 4: 0.45, 5: 0.15}

DC = 122
AMPLITUDE = 12.0
GAIN = 43
SIGMA = 3.0
TAPS = 9
IDLE_SAMPLE = 0x80


def design_equalizer(pulse=PULSE, amplitude=AMPLITUDE, gain=GAIN, taps=TAPS):
    # least squares fit of the sampled response to 8 * PR(1,2,2,1), taps 2T apart
    scale = amplitude * gain / 64.0
    centre = taps // 2
    lags = range(-2 * taps - 8, 2 * taps + 10)
    rows = []
    goal = []
    for n in lags:
        row = []
        for i in range(taps):
            row.append(scale * pulse.get(n - 2 * i + 2 * centre, 0.0))
        rows.append(row)
        goal.append(8.0 * TARGET[n] if 0 <= n < len(TARGET) else 0.0)
    solution, *_ = np.linalg.lstsq(np.array(rows), np.array(goal), rcond=None)
    return [int(round(64 * c)) for c in solution]


def random_runs(rng, n_bits, first_level=0, shortest=2, longest=11):
    weights = np.array([1.0 / (k - shortest + 1.5) for k in range(shortest, longest + 1)])
    weights /= weights.sum()
    bits = np.empty(n_bits, dtype=np.uint8)
    level = first_level
    pos = 0
    while pos < n_bits:
        run = int(rng.choice(np.arange(shortest, longest + 1), p=weights))
        bits[pos:pos + run] = level
        pos += run
        level ^= 1
    return bits


class Channel:
    """Read-back of the recorded bits, sampled once per bit, two samples per cycle."""

    def __init__(self, delay_bits, phase=0, sigma=SIGMA, seed=1, pulse=PULSE, dc=DC,
                 amplitude=AMPLITUDE, steps=()):
        self.delay_bits = delay_bits
        self.steps = tuple(steps)
        self.phase = phase
        self.sigma = sigma
        self.seed = seed
        self.pulse = pulse
        self.dc = dc
        self.amplitude = amplitude

    def samples(self, written, cycles, sigma_per_cycle=None, overrides=None):
        """written: physical bits per channel bit index from cycle 0 (0 = space)."""
        rng = np.random.default_rng(self.seed)
        n = 2 * cycles
        level = np.zeros(n + 64, dtype=np.float64)
        shifted = np.zeros(n + 64, dtype=np.float64) - 1.0
        src = 2.0 * written.astype(np.float64) - 1.0

        # read-back delay, which steps to a new value from the given cycles on
        spans = [(0, self.delay_bits)] + [(2 * cycle, bits) for cycle, bits in self.steps]
        for k, (first, lag) in enumerate(spans):
            last = spans[k + 1][0] if k + 1 < len(spans) else n + 64
            index = np.arange(first, last)
            source = index - lag
            inside = (source >= 0) & (source < len(src))
            shifted[index[inside]] = src[source[inside]]

        for lag, weight in self.pulse.items():
            if lag >= 0:
                level[lag:] += weight * shifted[:len(shifted) - lag]
            else:
                level[:lag] += weight * shifted[-lag:]
        level = level[:n]
        sigma = np.full(cycles, float(self.sigma)) if sigma_per_cycle is None else sigma_per_cycle
        noise = rng.standard_normal(n) * np.repeat(sigma, 2)
        analog = self.dc + self.amplitude * level + noise
        adc = np.clip(np.rint(analog), 0, 255).astype(np.int64)
        # the sample between write pulses is corrupted
        junk = rng.integers(0, 256, n)
        good = np.arange(n) % 2 == self.phase
        adc = np.where(good, adc, junk)
        if overrides is not None:
            for first, last, kind in overrides:
                span = slice(2 * first, 2 * last)
                if kind == "random":
                    adc[span] = rng.integers(0, 256, 2 * (last - first))
                else:
                    adc[span] = kind
        return adc[0::2].copy(), adc[1::2].copy()


def offset_for(delay, phase, delay_bits):
    # detected bit m is read-back bit m - 59 + phase, recorded bit (m - 59 + phase - delay_bits)
    return 59 - phase + delay_bits - delay


def delay_bits_for(delay, phase, offset):
    return offset + delay - 59 + phase
