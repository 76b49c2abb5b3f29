"""Writes the testbench's scenario parameters and expected Stokes words into tests/cases/spol/."""

import argparse
import math
import re
import sys
from pathlib import Path

import spol_model as model

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "common" / "spol_pkg.sv"

PARAM_WORDS = 32
DUMP_BASE = 16

# ready modes of the readout
READY_HIGH = 0
READY_GAPS = 1
READY_STALL = 2

# variant modes
FIXED_START = 0
LATE_START = 1


def package_length():
    text = PACKAGE.read_text()
    found = re.search(r"FFT_LEN\s*=\s*(\d+)", text)
    if not found:
        sys.exit(f"no FFT_LEN in {PACKAGE}")
    return int(found[1])


def signed12(value):
    return max(-2048, min(2047, value)) & 0xFFF


def prototype(index, n, window):
    x = (index - 2 * n + 0.5) / n
    sinc = math.sin(math.pi * x) / (math.pi * x)
    phase = 2 * math.pi * (index + 0.5) / (4 * n)
    if window == "hann":
        return sinc * (0.5 - 0.5 * math.cos(phase))
    return sinc * (0.54 - 0.46 * math.cos(phase))


def coefficient_table(n, window):
    table = []
    for branch in range(n):
        taps = [round(2047 * prototype(tap * n + branch, n, window)) for tap in range(4)]
        # the oldest tap is coarse so that few COEF_HI values serve all branches
        taps[3] = (taps[3] // 32) * 32
        word = 0
        for tap in range(4):
            word |= signed12(taps[tap]) << (12 * tap)
        table.append(word)
    return table


def leakage_table(n, variant):
    table = {}
    for band in range(2):
        for frequency in range(n):
            step = frequency * 4 // n
            leak_q = (-1200, -400, 400, 1200)[step] + 300 * band
            leak_u = (700, -700)[(frequency * 2 // n + variant) % 2]
            phase = 2 * math.pi * frequency / n
            leak_v = round(900 * math.sin(phase + variant + band))
            gain = 4096 + round(600 * math.cos(3 * phase + variant)) + 50 * band
            table[256 * band + frequency] = ((leak_q & 0xFFFF) << 48 | (leak_u & 0xFFFF) << 32
                                            | (leak_v & 0xFFFF) << 16 | gain)
    return table


def write_order(words, high_shift):
    """(address, word) pairs grouped by their staging half, so that each half is written once."""
    return sorted(words.items(), key=lambda item: (item[1] >> high_shift, item[0]))


class Tables:
    def __init__(self, n):
        self.n = n
        self.coef_a = coefficient_table(n, "hann")
        hamming = coefficient_table(n, "hamming")
        self.coef_b_changes = {p: hamming[p] for p in range(n) if p % 4 == 2 and hamming[p] != self.coef_a[p]}
        self.coef_b = [self.coef_b_changes.get(p, self.coef_a[p]) for p in range(n)]
        self.leak_a = leakage_table(n, 0)
        other = leakage_table(n, 1)
        self.leak_b_changes = {index: other[index] for index in other if index % 4 == 1}
        self.leak_b = dict(self.leak_a)
        self.leak_b.update(self.leak_b_changes)

    def write(self, folder):
        lines = [f"{address:02x}{word:012x}" for address, word in write_order(dict(enumerate(self.coef_a)), 32)]
        (folder / "coef_a.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{address:02x}{word:012x}" for address, word in write_order(self.coef_b_changes, 32)]
        (folder / "coef_b.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{address:04x}{word:016x}" for address, word in write_order(self.leak_a, 32)]
        (folder / "leak_a.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{address:04x}{word:016x}" for address, word in write_order(self.leak_b_changes, 32)]
        (folder / "leak_b.hex").write_text("\n".join(lines) + "\n")


class Step:
    """One integration of a run, as the testbench sets it up."""

    def __init__(self, seed, diode_half=8, blank=4, cycles=1, threshold=0, fe_delay=5, flags=0, missing=None,
                 shifts=(1, 1, 1, 1), ready=READY_HIGH, ready_low=0, ready_length=0, leak_b=False, coef_b=(),
                 stopped=(), variants=FIXED_START, abandoned=False):
        self.seed = seed
        self.diode_half = diode_half
        self.blank = blank
        self.cycles = cycles
        self.threshold = threshold
        self.fe_delay = fe_delay
        self.flags = flags
        self.missing = missing
        self.shifts = shifts
        self.ready = ready
        self.ready_low = ready_low
        self.ready_length = ready_length
        self.leak_b = leak_b
        self.coef_b = coef_b
        self.stopped = stopped
        self.variants = variants
        self.abandoned = abandoned

    def schedule(self):
        return model.Schedule.from_registers(self.diode_half, self.blank, self.cycles)

    def dump(self, tables):
        schedule = self.schedule()
        front_end = model.FrontEnd(tables.n, schedule, self.seed, self.fe_delay, self.flags,
                                   [self.missing] if self.missing else [])
        coefficients = tuple(tables.coef_b if stream in self.coef_b else tables.coef_a for stream in range(4))
        if self.variants == LATE_START:
            first = (tuple(range(schedule.frames + 1)),) * 2
        else:
            first = ((0,), (0,))
        return model.Dump(front_end, self.threshold, self.shifts, coefficients,
                          tables.leak_b if self.leak_b else tables.leak_a, first, self.stopped)

    def params(self):
        schedule = self.schedule()
        missing = 0
        if self.missing:
            stream, frame, sample = self.missing
            missing = 1 << 31 | stream << 28 | frame << 16 | sample
        shifts = sum(shift << (4 * stream) for stream, shift in enumerate(self.shifts))
        ready = self.ready | self.ready_low << 8 | self.ready_length << 16
        return [self.seed, self.diode_half, self.blank, self.cycles, self.threshold, self.fe_delay, self.flags, missing,
                shifts, ready, int(self.leak_b), sum(1 << s for s in self.coef_b), sum(1 << s for s in self.stopped),
                self.variants, schedule.diode_half, schedule.blank, schedule.cycles, int(self.abandoned)]


def runs(n):
    """The testbench's runs and their integrations, in the order in which the testbench performs them."""
    threshold_step = Step(603)
    return {
        "workload": [Step(101, diode_half=8), Step(102, diode_half=8)],
        "ring": [Step(201), Step(202, leak_b=True)],
        "r1": [Step(301), Step(302, coef_b=(0, 1)), Step(303, stopped=(0,)), Step(304, coef_b=(0, 1)),
               Step(305, coef_b=(0, 1), variants=LATE_START), Step(306, coef_b=(0, 1), variants=LATE_START)],
        "r3": [Step(401, diode_half=8, abandoned=True), Step(402), Step(403, diode_half=8, variants=LATE_START),
               Step(404)],
        "r4": [],
        "r5": [Step(501, ready=READY_GAPS, ready_low=50, ready_length=60),
               Step(502, ready=READY_STALL, ready_length=6 * n)],
        "r6": [Step(601, flags=model.PERIODIC_SKY | model.Y_DIODE_OFF),
               Step(602, flags=model.Y_DIODE_OFF),
               threshold_step,
               Step(604, flags=model.FULL_SCALE, shifts=(0, 0, 0, 0)),
               Step(605, diode_half=9, blank=7, cycles=2, fe_delay=3 * n - 1)],
        "cases": [Step(701, diode_half=8, variants=LATE_START),
                  Step(702, diode_half=8, missing=(2, 7, 17)),
                  Step(703, diode_half=6, blank=1, cycles=2, fe_delay=n - 1)],
        "blank": [Step(801, diode_half=9, blank=0, cycles=2), Step(802, diode_half=5, blank=3)],
    }


def median_threshold(step, tables):
    """A threshold near the median mean difference, so that about half the bins fall at or below it."""
    dump = step.dump(tables)
    cache = {stream: model.spectra(dump, stream) for stream in range(4)}
    means = []
    for band in range(2):
        chosen = model.integrated_frames(dump, band, 0)
        sums = model.accumulate(dump, chosen, cache[2 * band], cache[2 * band + 1])
        count_on = sums.counts[model.correlate.ON]
        count_off = sums.counts[model.correlate.OFF]
        for position in range(tables.n):
            on, off = sums.read(position)
            difference = min(on[0] * count_off - off[0] * count_on, on[1] * count_off - off[1] * count_on)
            means.append(difference // (count_on * count_off))
    means.sort()
    return max(means[len(means) // 2], 0)


def word_lines(words):
    return [f"{word:016x}" for word in words]


def write_run(folder, name, steps, tables):
    target = folder / name
    target.mkdir(parents=True, exist_ok=True)
    params = [0] * (DUMP_BASE + PARAM_WORDS * len(steps))
    params[0] = 0x53504F4C
    params[1] = tables.n
    params[2] = len(steps)
    params[3:7] = [len(tables.coef_a), len(tables.coef_b_changes), len(tables.leak_a), len(tables.leak_b_changes)]
    expect = [f"5350{tables.n:04x}{len(steps):04x}0000"]
    for index, step in enumerate(steps):
        block = step.params()
        params[DUMP_BASE + PARAM_WORDS * index:DUMP_BASE + PARAM_WORDS * index + len(block)] = block
        if step.abandoned:
            expect.append(f"00d0{index:04x}00000000")
            continue
        variants = model.dump_variants(step.dump(tables))
        expect.append(f"00d0{index:04x}{len(variants[0]):04x}{len(variants[1]):04x}")
        for band in range(2):
            for count_on, count_off, low, high, words in variants[band]:
                expect.append(f"{count_on:04x}{count_off:04x}{low:04x}{high:04x}")
                expect.extend(word_lines(words))
    (target / "params.hex").write_text("\n".join(f"{word:08x}" for word in params) + "\n")
    (target / "expect.hex").write_text("\n".join(expect) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "spol")
    parser.add_argument("--fft-len", type=int, default=None, help="default: FFT_LEN of spol_pkg")
    parser.add_argument("--only", nargs="*", default=None, help="runs to write")
    arguments = parser.parse_args()
    n = arguments.fft_len or package_length()
    tables = Tables(n)
    arguments.out.mkdir(parents=True, exist_ok=True)
    tables.write(arguments.out)
    plan = runs(n)
    plan["r6"][2].threshold = median_threshold(plan["r6"][2], tables)
    for name, steps in plan.items():
        if arguments.only is None or name in arguments.only:
            write_run(arguments.out, name, steps, tables)
    (arguments.out / "README.rst").write_text(
        "Generated test cases\n====================\n\n"
        "Every file in this folder is written by ``model/gen_cases.py`` (``make cases``) and must not be edited. "
        f"The files hold the testbench's scenario parameters and the expected Stokes words for ``FFT_LEN`` = {n}, "
        "and are regenerated whenever the model, the scenarios or ``FFT_LEN`` change. "
        "Their formats are given in the Verification plan, section Test cases.\n")


if __name__ == "__main__":
    main()
