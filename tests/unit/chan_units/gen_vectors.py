#!/usr/bin/env python3
"""Writes the stimulus and expected output of the partition's unit benches.

pfb: each line of stimulus.hex is one clk cycle, {update, read, first,
branch[7:0], data[15:0]}; update issues the next entry of updates.hex
({addr[7:0], word[47:0]}) on the coefficient port. Each line of expected.hex
belongs to the stimulus line five cycles earlier: {check, first, data[23:0]}.

requant: stimulus.hex holds {shift[2:0], data[23:0]} and expected.hex the
b_data word of the next cycle.

chan: coefficients.hex, stream.hex ({valid, data[15:0]} per sample),
expected.hex and expected_other.hex (b_data per bin at the two shifts) and
expected_valid.hex (b_valid per spectrum) for a tone through a windowed-sinc
filter, frame 0 being the first running frame.

--corrupt flips one expected value, so that a bench can be seen to fail.
"""

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import chan_model  # noqa: E402
import fft  # noqa: E402
import pfb  # noqa: E402
import requant  # noqa: E402

BRANCHES = 256
PORT_LATENCY = 7


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def random_coefficient(rng):
    if rng.random() < 0.1:
        return rng.choice((-2048, 2047))
    return rng.randint(-2048, 2047)


def random_component(rng, bits):
    limit = 1 << (bits - 1)
    if rng.random() < 0.1:
        return rng.choice((-limit, limit - 1))
    return rng.randint(-limit, limit - 1)


def random_sample(rng):
    return pfb.join_sample(random_component(rng, 8), random_component(rng, 8))


def corrupt(values, rng, mask):
    index = rng.randrange(len(values))
    values[index] ^= mask
    return index


def pfb_vectors(args, rng, out):
    n = args.n
    coefficients = [tuple(random_coefficient(rng) for _ in range(pfb.TAPS)) for _ in range(BRANCHES)]
    write_hex(out / "coefficients.hex", [pfb.pack_coefficients(c) for c in coefficients], 12)

    # frame 5 does not run, and the ring rewrites some branches during it
    stopped = {5}
    updated = sorted(rng.sample(range(n), min(16, n - 4)))
    updates = []
    filter_model = pfb.Filter(n, coefficients)
    stimulus = []
    expected = []
    running_frames = 0
    for frame in range(args.frames):
        runs = frame not in stopped
        words = [random_sample(rng) for _ in range(n)]
        if runs:
            output = filter_model.frame(words)
            running_frames += 1
        for p in range(n):
            update = 0
            if not runs and p < len(updated):
                taps = tuple(random_coefficient(rng) for _ in range(pfb.TAPS))
                updates.append((updated[p] << 48) | pfb.pack_coefficients(taps))
                filter_model.coefficients[updated[p]] = taps
                update = 1
            stimulus.append((update << 26) | (int(runs) << 25) | (int(p == 0) << 24) | (p << 16) | words[p])
            check = runs and running_frames > 3
            data = pfb.pack_output(output[p]) if check else 0
            expected.append((int(check) << 25) | (int(p == 0) << 24) | data)
    if args.corrupt:
        checked = [i for i, value in enumerate(expected) if value >> 25]
        index = rng.choice(checked)
        expected[index] ^= 1 << 12
        print(f"corrupted expected line {index}")
    write_hex(out / "updates.hex", updates or [0], 14)
    write_hex(out / "stimulus.hex", stimulus, 7)
    write_hex(out / "expected.hex", expected, 7)
    write_hex(out / "count.hex", [len(stimulus), len(updates)], 8)


def requant_vectors(args, rng, out):
    cycles = args.frames * args.n
    stimulus = []
    expected = []
    shift = 0
    for cycle in range(cycles):
        if rng.random() < 0.1:
            shift = rng.randint(0, 7)
        re = random_component(rng, 12)
        im = random_component(rng, 12)
        stimulus.append((shift << 24) | fft.pack((re, im)))
        expected.append(requant.requantize_bin((re, im), shift))
    if args.corrupt:
        print(f"corrupted expected line {corrupt(expected, rng, 0x0100)}")
    write_hex(out / "stimulus.hex", stimulus, 7)
    write_hex(out / "expected.hex", expected, 4)
    write_hex(out / "count.hex", [cycles], 8)


def prototype(n):
    """Hamming-windowed sinc of 4n taps in Q1.11, peak near 1."""
    length = pfb.TAPS * n
    taps = []
    for index in range(length):
        x = (index - (length - 1) / 2) / n
        sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
        window = 0.54 - 0.46 * math.cos(2 * math.pi * index / (length - 1))
        taps.append(max(-2048, min(2047, round(2047 * sinc * window))))
    return taps


def chan_vectors(args, rng, out):
    n = args.n
    taps = prototype(n)
    # tap t weights frame m - t, so the oldest frame takes the start of the prototype
    coefficients = [tuple(taps[(pfb.TAPS - 1 - t) * n + p] for t in range(pfb.TAPS)) for p in range(n)]
    coefficients += [(0, 0, 0, 0)] * (BRANCHES - n)
    write_hex(out / "coefficients.hex", [pfb.pack_coefficients(c) for c in coefficients[:n]], 12)

    # one tone between bins, and one missing sample in frame 6
    tone_bin = 5.3
    amplitude = 60
    model = chan_model.ChanModel(n, coefficients)
    other = chan_model.ChanModel(n, coefficients)
    stream = []
    spectra = []
    other_bins = []
    for frame in range(args.frames):
        words = []
        valid = []
        for p in range(n):
            phase = 2 * math.pi * tone_bin * (frame * n + p) / n
            value = amplitude * cmath.exp(1j * phase)
            words.append(pfb.join_sample(round(value.real), round(value.imag)))
            valid.append(not (frame == 6 and p == 17))
            stream.append((int(valid[-1]) << 16) | words[-1])
        spectra.append(model.frame(words, valid, True, args.shift))
        other_bins.extend(other.frame(words, valid, True, args.other_shift).bins)
    bins = []
    for spectrum in spectra:
        bins.extend(spectrum.bins)
    if args.corrupt:
        valid_bins = [i for i in range(len(bins)) if spectra[i // n].valid]
        index = rng.choice(valid_bins)
        bins[index] ^= 0x0100
        other_bins[index] ^= 0x0100
        print(f"corrupted expected bin {index}")
    write_hex(out / "stream.hex", stream, 5)
    write_hex(out / "expected.hex", bins, 4)
    write_hex(out / "expected_other.hex", other_bins, 4)
    write_hex(out / "expected_valid.hex", [int(s.valid) for s in spectra], 1)
    parameters = [n, args.frames, args.shift, args.other_shift, fft.latency(n) + PORT_LATENCY, model.damaged]
    write_hex(out / "params.hex", parameters, 8)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("unit", choices=("pfb", "requant", "chan"))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--n", type=int, default=64)
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--shift", type=int, default=3)
    parser.add_argument("--other-shift", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    {"pfb": pfb_vectors, "requant": requant_vectors, "chan": chan_vectors}[args.unit](args, rng, args.out)


if __name__ == "__main__":
    main()
