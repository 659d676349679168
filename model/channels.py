"""Synthetic SRS channels for the test cases."""

import cmath
import math
import random

from cpe_model import ANTENNAS

ARRAY_SIDE = 8


def steering(azimuth, elevation):
    """Unit-modulus response of the 8 x 8 planar array, antenna n = 8 row + column."""
    u = math.pi * math.sin(elevation) * math.cos(azimuth)
    v = math.pi * math.sin(elevation) * math.sin(azimuth)
    return [cmath.exp(1j * (u * (n % ARRAY_SIDE) + v * (n // ARRAY_SIDE))) for n in range(ANTENNAS)]


def gaussian(rng):
    # Box-Muller on random(), whose sequence is fixed for a seed across Python versions
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    angle = 2.0 * math.pi * rng.random()
    return complex(radius * math.cos(angle), radius * math.sin(angle)) / math.sqrt(2.0)


def quantize(h, lowest=-32767):
    out = []
    for v in h:
        re = max(lowest, min(32767, int(math.floor(v.real + 0.5))))
        im = max(lowest, min(32767, int(math.floor(v.imag + 0.5))))
        out.append((re, im))
    return out


class Channel:
    """A few plane-wave paths with slow Doppler and per-group phases, plus noise.

    amplitude is the RMS magnitude of one antenna's sample. taper scales each
    antenna's response (for unequal power across slices)."""

    def __init__(self, seed, rank, amplitude, noise_db=-25.0, doppler=0.02, powers=None, taper=None):
        rng = random.Random(seed)
        self.rng = rng
        self.rank = rank
        self.amplitude = amplitude
        self.noise = amplitude * 10.0 ** (noise_db / 20.0) if noise_db is not None else 0.0
        powers = powers or [1.0, 0.5, 0.3, 0.2][:rank]
        total = sum(powers)
        self.gains = [math.sqrt(p / total) for p in powers]
        self.paths = []
        for _ in range(rank):
            response = steering(rng.uniform(0.0, 2.0 * math.pi), rng.uniform(0.1, 1.4))
            if taper is not None:
                response = [a * t for a, t in zip(response, taper)]
            self.paths.append(response)
        self.doppler = [rng.uniform(-doppler, doppler) for _ in range(rank)]
        self.phases = [[rng.uniform(0.0, 2.0 * math.pi) for _ in range(8)] for _ in range(rank)]

    def clean(self, time, group):
        h = [0j] * ANTENNAS
        for i in range(self.rank):
            weight = self.amplitude * self.gains[i] * cmath.exp(
                1j * (2.0 * math.pi * self.doppler[i] * time + self.phases[i][group]))
            path = self.paths[i]
            for n in range(ANTENNAS):
                h[n] += weight * path[n]
        return h

    def sample(self, time, group, lowest=-32767):
        h = self.clean(time, group)
        if self.noise:
            h = [v + self.noise * gaussian(self.rng) for v in h]
        return quantize(h, lowest)

    def subspace(self):
        return self.paths
