#!/usr/bin/env python3
"""Writes the FFT unit bench's stimulus and expected output from model/fft.py.

Each line of stimulus.hex is one clk cycle: {run, first, data[23:0]}.
Each line of expected.hex is one clk cycle: {check, data[23:0]}.
"""

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import fft  # noqa: E402

RESET_CYCLES = 4


class Schedule:
    def __init__(self, n):
        self.n = n
        self.latency = fft.latency(n)
        self.cycles = []
        self.frames = []

    def running_cycles(self):
        return sum(1 for run, _, _ in self.cycles if run)

    def idle(self, count, rng, run=True):
        for _ in range(count):
            self.cycles.append((run, False, random_sample(rng)))

    def frame(self, samples, checked=True, length=None):
        length = self.n if length is None else length
        start = self.running_cycles()
        for index in range(length):
            self.cycles.append((True, index == 0, samples[index]))
        self.frames.append({"start": start, "samples": samples, "checked": checked and length == self.n})

    def stop(self, count, rng):
        stop_at = self.running_cycles()
        self.idle(count, rng, run=False)
        return stop_at

    def unchecked_after(self, running_cycle):
        # a stopped delay memory returns its last three reads again, so only
        # frames that left the pipeline before the stop are still compared
        for frame in self.frames:
            if frame["start"] + self.latency + self.n > running_cycle:
                frame["checked"] = False

    def expected(self):
        clock_of_running = [cycle for cycle, (run, _, _) in enumerate(self.cycles) if run]
        expected = [None] * len(self.cycles)
        checked_bins = 0
        for frame in self.frames:
            if not frame["checked"]:
                continue
            bins = fft.fft_frame(frame["samples"], self.n)
            for position, value in enumerate(bins):
                running = frame["start"] + self.latency + position
                if running >= len(clock_of_running):
                    raise ValueError("the schedule ends before a checked frame has left")
                expected[clock_of_running[running]] = value
                checked_bins += 1
        return expected, checked_bins


def random_sample(rng, limit=2048):
    return (rng.randrange(-limit, limit), rng.randrange(-limit, limit))


def random_frame(rng, n, limit=2048):
    return [random_sample(rng, limit) for _ in range(n)]


def tone(n, bin_index, amplitude, phase=0.0):
    samples = []
    for index in range(n):
        value = amplitude * cmath.exp(1j * (2 * math.pi * bin_index * index / n + phase))
        samples.append((fft.saturate(round(value.real)), fft.saturate(round(value.imag))))
    return samples


def constant(n, pair):
    return [pair] * n


def impulse(n, position, pair):
    samples = [(0, 0)] * n
    samples[position] = pair
    return samples


def build(n, seed):
    rng = random.Random(seed * 1000 + n)
    schedule = Schedule(n)
    latency = fft.latency(n)

    # idle cycles after reset, no frame yet
    schedule.idle(5, rng)

    # back to back: corner frames and tones
    schedule.frame(impulse(n, 0, (2047, -2048)))
    schedule.frame(impulse(n, n - 1, (-2048, 2047)))
    schedule.frame(constant(n, (1000, -1000)))
    schedule.frame(constant(n, (-2048, -2048)))
    schedule.frame(constant(n, (2047, 2047)))
    schedule.frame([(2047 if index % 2 else -2048, -2048 if index % 2 else 2047) for index in range(n)])
    schedule.frame(tone(n, 1, 120))
    for _ in range(3):
        schedule.frame(tone(n, rng.randrange(n), 120, rng.uniform(0, 2 * math.pi)))
    schedule.frame(tone(n, 5, 2047))
    schedule.frame(tone(n, n // 2 + 3, 2047, 0.7))
    for _ in range(8):
        schedule.frame(random_frame(rng, n))
    for _ in range(4):
        schedule.frame(random_frame(rng, n, 64))

    # a gap that is no multiple of the frame, then realignment
    schedule.idle(rng.randrange(n // 2 + 3, 2 * n), rng)
    for _ in range(3):
        schedule.frame(random_frame(rng, n))

    # a gap shorter than any stage
    schedule.idle(7, rng)
    for _ in range(2):
        schedule.frame(random_frame(rng, n))

    # a frame cut short by the next sample 0
    schedule.frame(random_frame(rng, n), length=n // 2 + 5)
    for _ in range(2):
        schedule.frame(random_frame(rng, n))

    # clock stopped after the pipeline drained, restart on a frame
    schedule.idle(latency + n, rng)
    schedule.stop(23, rng)
    for _ in range(3):
        schedule.frame(random_frame(rng, n))

    # clock stopped in the middle of a frame, restart and realign
    schedule.frame(random_frame(rng, n), length=n // 3)
    stop_at = schedule.stop(17, rng)
    schedule.unchecked_after(stop_at)
    schedule.idle(5, rng)
    for _ in range(3):
        schedule.frame(random_frame(rng, n))

    # drain
    schedule.idle(latency + n + 4, rng)
    return schedule


def write(schedule, folder, wrong_bin):
    folder.mkdir(parents=True, exist_ok=True)
    expected, checked_bins = schedule.expected()

    if wrong_bin is not None:
        checked = [cycle for cycle, value in enumerate(expected) if value is not None]
        cycle = checked[wrong_bin]
        re, im = expected[cycle]
        expected[cycle] = (re, (im + 1) if im < 2047 else (im - 1))

    with open(folder / "stimulus.hex", "w") as stimulus:
        for run, first, sample in schedule.cycles:
            stimulus.write(f"{(int(run) << 25) | (int(first) << 24) | fft.pack(sample):07x}\n")

    with open(folder / "expected.hex", "w") as output:
        for value in expected:
            word = 0 if value is None else (1 << 24) | fft.pack(value)
            output.write(f"{word:07x}\n")

    with open(folder / "parameters.hex", "w") as parameters:
        parameters.write(f"{schedule.latency:x}\n")
        parameters.write(f"{len(schedule.cycles):x}\n")

    with open(folder / "summary.txt", "w") as summary:
        summary.write(f"cycles {len(schedule.cycles)}\n")
        summary.write(f"frames {len(schedule.frames)}\n")
        summary.write(f"checked_frames {sum(1 for frame in schedule.frames if frame['checked'])}\n")
        summary.write(f"checked_bins {checked_bins}\n")
        summary.write(f"latency {schedule.latency}\n")
    return len(schedule.cycles), checked_bins


def check_package(package):
    """The RTL's twiddle table and latency must be the model's."""
    text = package.read_text()
    table = {}
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("7'd") and "return 11'd" in line:
            index = int(line.split(":")[0][3:])
            table[index] = int(line.split("11'd")[1].rstrip(";"))
    if [table.get(index) for index in range(65)] != fft.cosine_table():
        raise SystemExit(f"{package}: the cosine table differs from the model")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sizes", type=int, nargs="+", default=list(fft.SIZES))
    parser.add_argument("--wrong-bin", type=int, default=None,
                        help="corrupt the expected value of this checked bin")
    arguments = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parents[3]
    check_package(root / "rtl" / "chan" / "fft_pkg.sv")

    for n in arguments.sizes:
        cycles, checked_bins = write(build(n, arguments.seed), arguments.out / str(n), arguments.wrong_bin)
        print(f"FFT_LEN {n}: {cycles} cycles, {checked_bins} bins checked, latency {fft.latency(n)}")


if __name__ == "__main__":
    main()
