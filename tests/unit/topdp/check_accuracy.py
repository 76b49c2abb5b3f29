#!/usr/bin/env python3
"""Error of the fixed-point solve against the same formulas in double precision."""

import argparse
import cmath
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import calib  # noqa: E402

MASK32 = 0xFFFFFFFF
FIELD_LIMIT = 32000


def clamp(value, low, high):
    return max(low, min(high, int(value)))


def random_bin(rng):
    """Sums of a sky and a correlated diode over a wide range of powers and counts."""
    n_on = rng.randint(1, 65535) if rng.random() < 0.5 else rng.randint(1, 300)
    n_off = n_on if rng.random() < 0.6 else rng.randint(1, 65535)
    sky_x = rng.uniform(0.1, 1) * 2 ** rng.randint(0, 15) * rng.choice([1, 30, 1000])
    sky_y = sky_x * rng.uniform(0.2, 5)
    fraction = rng.uniform(0.005, 1.5)
    diode_x = sky_x * fraction
    diode_y = sky_y * fraction * rng.uniform(0.3, 3)
    sky_cross = complex(rng.uniform(-0.3, 0.3), rng.uniform(-0.3, 0.3)) * (sky_x * sky_y) ** 0.5
    diode_cross = (diode_x * diode_y) ** 0.5 * cmath.exp(1j * rng.uniform(0, 2 * cmath.pi))
    off = (clamp(sky_x * n_off, 0, MASK32), clamp(sky_y * n_off, 0, MASK32),
           clamp(sky_cross.real * n_off, -(1 << 31), (1 << 31) - 1),
           clamp(sky_cross.imag * n_off, -(1 << 31), (1 << 31) - 1))
    on = (clamp((sky_x + diode_x) * n_on, 0, MASK32), clamp((sky_y + diode_y) * n_on, 0, MASK32),
          clamp((sky_cross + diode_cross).real * n_on, -(1 << 31), (1 << 31) - 1),
          clamp((sky_cross + diode_cross).imag * n_on, -(1 << 31), (1 << 31) - 1))
    gain = rng.randint(1, 65535) if rng.random() < 0.3 else rng.randint(2048, 8192)
    terms = [rng.randint(-3000, 3000) for _ in range(3)]
    leak = 0
    for term in terms:
        leak = (leak << 16) | (term & 0xFFFF)
    return on, off, n_on, n_off, (leak << 16) | gain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bins", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=float, default=2.5, help="largest error allowed, in Q8.8 steps")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    worst = [0.0] * 4
    total = [0.0] * 4
    checked = 0
    for _ in range(arguments.bins):
        on, off, n_on, n_off, leak = random_bin(rng)
        if not calib.is_valid(on, off, n_on, n_off, 0):
            continue
        reference = calib.reference_fields(on, off, n_on, n_off, leak)
        if any(abs(value) > FIELD_LIMIT for value in reference):
            continue
        fields = calib.solve_fields(on, off, n_on, n_off, leak)
        checked += 1
        for index in range(4):
            error = abs(fields[index] - reference[index])
            worst[index] = max(worst[index], error)
            total[index] += error
    names = "IQUV"
    for index in range(4):
        print(f"{names[index]}: largest error {worst[index]:.3f}, mean {total[index] / checked:.3f} steps of 2^-8")
    failed = sum(error > arguments.limit for error in worst)
    print(f"{4 - failed} passed, {failed} failed ({checked} bins, limit {arguments.limit} steps)")
    return 1 if failed or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
