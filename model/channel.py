import math
from dataclasses import dataclass

import numpy as np

SPAN = 8
SAMPLE_MIN = -32
SAMPLE_MAX = 31


@dataclass(frozen=True)
class Reader:
    delay: float = 0.0      # samples, later than the bit clock
    gain: float = 1.0
    noise: float = 1.5      # rms, in sample LSB after scaling


@dataclass(frozen=True)
class Channel:
    t50: float = 1.6        # transition width, in bits
    scale: float = 26.0     # sample value of a long run at unit gain
    reader_a: Reader = Reader()
    reader_b: Reader = Reader(delay=0.3)

    def symbol_response(self, t):
        # Erf transitions half a bit either side of the bit centre give a
        # positive bit response whose samples are close to (1, 2, 1).
        k = 2.0 * math.sqrt(math.log(2.0)) / self.t50
        return 0.5 * (math.erf(k * (t + 0.5)) - math.erf(k * (t - 0.5)))

    def taps(self, reader):
        offsets = range(-SPAN, SPAN + 1)
        return np.array([self.symbol_response(j - reader.delay) for j in offsets])

    def read(self, bits, rng):
        """Quantized samples of both readers for bits of 0 and 1."""
        symbols = 2.0 * np.asarray(bits, dtype=float) - 1.0
        samples = []
        for reader in (self.reader_a, self.reader_b):
            response = np.convolve(symbols, self.taps(reader))[SPAN:SPAN + len(symbols)]
            analog = self.scale * reader.gain * response + rng.normal(0.0, reader.noise, len(symbols))
            samples.append(np.clip(np.rint(analog), SAMPLE_MIN, SAMPLE_MAX).astype(int))
        return samples[0], samples[1]


@dataclass(frozen=True)
class Decoder:
    """Extrinsic LLRs drawn from the known bits, not from the equalized samples."""

    mean: float = 5.0
    spread: float = 1.5

    def llrs(self, bits, rng):
        symbols = 2.0 * np.asarray(bits, dtype=float) - 1.0
        values = symbols * self.mean + rng.normal(0.0, self.spread, len(symbols))
        return np.clip(np.rint(values), -8, 7).astype(int)


def random_bits(length, rng):
    return rng.integers(0, 2, length)
