#!/usr/bin/env python3
"""Stimulus and expected results of the top datapath's unit benches, from the model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import calib  # noqa: E402
import correlate  # noqa: E402

MASK32 = 0xFFFFFFFF

# accumulator bench records: op in [287:280]
OP_DRIVE = 1
OP_POKE = 2
OP_DUMP = 3
OP_CLEAR = 4
OP_CHECK = 5
OP_END = 6

RESULT_DELAY = 4


def bit_reverse(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def pack_sums(sums_on, sums_off):
    """Eight 32-bit words in the order of dump_sums, XX on first."""
    value = 0
    for on, off in zip(sums_on, sums_off):
        value = (value << 64) | ((on & MASK32) << 32) | (off & MASK32)
    return value


def record(op, payload):
    return f"{(op << 280) | payload:072x}"


def bin_word(rng, full_scale=False):
    if full_scale:
        return rng.choice([0x8080, 0x807F, 0x7F80, 0x7F7F, 0x8000, 0x0080])
    return rng.getrandbits(16)


class AccumBench:
    """Cycle-level stimulus of xcorr and accum with the expected pulses."""

    def __init__(self, n, rng):
        self.n = n
        self.rng = rng
        self.model = correlate.Accumulator(n)
        self.cycles = []   # [flags, x, y, expected pulses]
        self.records = []

    def flush(self):
        for flags, x_word, y_word, expected in self.cycles:
            payload = (expected << 48) | (flags << 32) | (x_word << 16) | y_word
            self.records.append(record(OP_DRIVE, payload))
        self.cycles = []

    def expect(self, offset, bit):
        while len(self.cycles) <= offset:
            self.cycles.append([0, 0, 0, 0])
        self.cycles[offset][3] |= bit

    def spectrum(self, half, integrate, last, x_valid=None, y_valid=None, y_first=True, full_scale=False):
        n = self.n
        x_valid = x_valid if x_valid is not None else [True] * n
        y_valid = y_valid if y_valid is not None else [True] * n
        x_words = [bin_word(self.rng, full_scale) for _ in range(n)]
        y_words = [bin_word(self.rng, full_scale) for _ in range(n)]
        start = len(self.cycles)
        valid = [xv and yv for xv, yv in zip(x_valid, y_valid)]
        whole = self.model.spectrum(x_words, y_words, half, valid, integrate)
        for position in range(n):
            first = position == 0
            flags = (int(x_valid[position]) | int(first) << 1 | int(y_valid[position]) << 2
                     | int(first and y_first) << 3 | int(half) << 4 | int(integrate) << 5 | int(last) << 6)
            cycle = start + position
            while len(self.cycles) <= cycle:
                self.cycles.append([0, 0, 0, 0])
            self.cycles[cycle][0] = flags
            self.cycles[cycle][1] = x_words[position]
            self.cycles[cycle][2] = y_words[position]
            if x_valid[position] != y_valid[position] or (first and not y_first):
                self.expect(cycle + 1, 1)
        for position in self.model.saturated:
            self.expect(start + position + RESULT_DELAY, 2)
        if whole:
            self.expect(start + n, 4)
        if last:
            self.expect(start + n - 1 + RESULT_DELAY, 8)
        return whole

    def idle(self, count):
        for _ in range(count):
            self.cycles.append([0, 0, 0, 0])

    def settle(self):
        """Let the last writes reach the memories."""
        self.idle(RESULT_DELAY + 2)

    def poke(self, half, position, sums):
        self.flush()
        xx, yy, xyr, xyi = sums
        payload = (int(half) << 136) | (position << 128) | ((xx & MASK32) << 96) | ((yy & MASK32) << 64)
        payload |= ((xyr & MASK32) << 32) | (xyi & MASK32)
        self.records.append(record(OP_POKE, payload))
        self.model.sums[half][position] = sums

    def dump(self):
        self.idle(RESULT_DELAY + 2)
        self.flush()
        for position in range(self.n):
            on, off = self.model.read(position)
            mask = (0 if on is None else 0xAA) | (0 if off is None else 0x55)
            on = on or (0, 0, 0, 0)
            off = off or (0, 0, 0, 0)
            payload = (position << 264) | (mask << 256) | pack_sums(on, off)
            self.records.append(record(OP_DUMP, payload))

    def check(self):
        self.flush()
        payload = (self.model.counts[1] << 16) | self.model.counts[0]
        self.records.append(record(OP_CHECK, payload))

    def clear(self):
        self.flush()
        self.records.append(record(OP_CLEAR, 0))
        self.model.clear()

    def write(self, path):
        self.idle(RESULT_DELAY + 2)
        self.flush()
        self.records.append(record(OP_END, 0))
        with open(path, "w") as handle:
            handle.write("\n".join(self.records) + "\n")


def accum_vectors(n, rng, path):
    bench = AccumBench(n, rng)
    bench.idle(3)

    # first integration: overwrite, then adds, a blanked spectrum and a broken one
    bench.spectrum(1, True, False)
    bench.spectrum(1, True, False)
    bench.spectrum(0, False, False)
    bench.spectrum(0, True, False)
    broken = [True] * n
    broken[n // 3] = False
    bench.spectrum(0, True, False, x_valid=broken)
    bench.spectrum(0, True, False, y_valid=broken)
    bench.spectrum(1, True, False, y_first=False)
    bench.spectrum(0, True, False)
    bench.spectrum(1, True, False, full_scale=True)
    bench.spectrum(0, True, True)
    bench.check()
    bench.dump()
    bench.clear()
    bench.check()

    # second integration: saturation from sums loaded near every limit
    bench.spectrum(1, True, False, full_scale=True)
    bench.spectrum(0, True, False, full_scale=True)
    bench.settle()
    for half in (0, 1):
        for position in range(n):
            choice = position % 4
            if choice == 0:
                sums = (MASK32 - 20000, MASK32 - 10, (1 << 31) - 20000, -(1 << 31) + 20000)
            elif choice == 1:
                sums = (MASK32 - 40000, 5, -(1 << 31) + 100, (1 << 31) - 100)
            elif choice == 2:
                sums = (rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(31), -rng.getrandbits(31))
            else:
                sums = (MASK32, MASK32, (1 << 31) - 1, -(1 << 31))
            bench.poke(half, position, sums)
    bench.spectrum(1, True, False, full_scale=True)
    bench.spectrum(0, True, False, full_scale=True)
    bench.spectrum(1, True, False, full_scale=True)
    bench.spectrum(0, False, True)
    bench.check()
    bench.dump()
    bench.clear()

    # third integration: only the off half, then a second dump
    bench.spectrum(0, True, False)
    bench.spectrum(0, True, True)
    bench.check()
    bench.dump()
    bench.write(path)


def leak_word(rng, kind=None):
    gain = rng.choice([4096, 4096, rng.randint(1024, 16384), rng.randint(0, 65535)])
    if kind == "extreme":
        gain = rng.choice([0, 65535, 1, 4096])
        terms = [rng.choice([-32768, 32767, 0, rng.randint(-32768, 32767)]) for _ in range(3)]
    else:
        terms = [rng.randint(-2000, 2000) for _ in range(3)]
    value = 0
    for term in terms:
        value = (value << 16) | (term & 0xFFFF)
    return (value << 16) | gain


def realistic(rng, n_on, n_off, strength=1.0):
    """Sums of a sky and a correlated diode with its own gain and phase."""
    sky_x = rng.uniform(50, 30000) * strength
    sky_y = sky_x * rng.uniform(0.3, 3)
    diode_x = sky_x * rng.uniform(0.01, 1.0)
    diode_y = diode_x * rng.uniform(0.3, 3)
    phase = complex(rng.uniform(-1, 1), rng.uniform(-1, 1))
    phase /= abs(phase)
    cross = (diode_x * diode_y) ** 0.5 * phase
    sky_cross = complex(rng.uniform(-0.2, 0.2), rng.uniform(-0.2, 0.2)) * (sky_x * sky_y) ** 0.5

    def clamp(value, low, high):
        return max(low, min(high, int(round(value))))

    on = (clamp((sky_x + diode_x) * n_on, 0, MASK32), clamp((sky_y + diode_y) * n_on, 0, MASK32),
          clamp((sky_cross + cross).real * n_on, -(1 << 31), (1 << 31) - 1),
          clamp((sky_cross + cross).imag * n_on, -(1 << 31), (1 << 31) - 1))
    off = (clamp(sky_x * n_off, 0, MASK32), clamp(sky_y * n_off, 0, MASK32),
           clamp(sky_cross.real * n_off, -(1 << 31), (1 << 31) - 1),
           clamp(sky_cross.imag * n_off, -(1 << 31), (1 << 31) - 1))
    return on, off


def raw(rng):
    return ((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32) - (1 << 31), rng.getrandbits(32) - (1 << 31)),
            (rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32) - (1 << 31), rng.getrandbits(32) - (1 << 31)))


def edge(rng, n_on, n_off, threshold, position):
    """dXX and dYY at, just above or just below THRESHOLD * n_on * n_off (equal counts)."""
    offsets = ((0, 1), (1, 0), (1, 1), (0, 0), (-1, 1), (1, -1))[position % 6]
    xx_off = rng.randint(0, 1 << 24)
    yy_off = rng.randint(0, 1 << 24)
    step = threshold * n_on
    on = (xx_off + step + offsets[0], yy_off + step + offsets[1], rng.randint(-1 << 20, 1 << 20), rng.randint(-1 << 20, 1 << 20))
    off = (xx_off, yy_off, rng.randint(-1 << 20, 1 << 20), rng.randint(-1 << 20, 1 << 20))
    return on, off


def calib_case(n, rng, kind):
    counts = [rng.randint(1, 400)] * 2
    counts = counts + counts
    threshold = 0
    bins = []
    leak_kind = None
    if kind == "unequal":
        counts = [rng.randint(1, 65535) for _ in range(4)]
        threshold = rng.randint(0, 50)
    elif kind == "edge":
        counts = [1, 1, 7, 7]
        threshold = rng.randint(1000, 100000)
    elif kind == "limits":
        counts = [0, rng.randint(1, 100), 65535, 65535]
    elif kind == "extreme":
        leak_kind = "extreme"
        counts = [rng.randint(1, 1000) for _ in range(4)]
    elif kind == "threshold_large":
        threshold = MASK32
        counts = [65535, 65535, 1, 1]
    for band in range(2):
        n_on, n_off = counts[2 * band], counts[2 * band + 1]
        for position in range(n):
            if kind == "edge":
                bins.append(edge(rng, n_on, n_off, threshold, position))
            elif kind == "limits" and band == 1:
                choice = position % 4
                full = ((MASK32, MASK32, (1 << 31) - 1, -(1 << 31)), (0, 0, -(1 << 31), (1 << 31) - 1))
                if choice == 0:
                    bins.append(full)
                elif choice == 1:
                    bins.append(((MASK32, MASK32, -(1 << 31), (1 << 31) - 1), (MASK32 - 1, MASK32 - 1, (1 << 31) - 1, -(1 << 31))))
                else:
                    bins.append(realistic(rng, n_on, n_off))
            elif kind in ("random", "threshold_large"):
                bins.append(raw(rng))
            elif kind == "extreme":
                bins.append(realistic(rng, n_on, n_off, strength=rng.choice([1.0, 0.01])) if position % 3 else raw(rng))
            else:
                on, off = realistic(rng, n_on, n_off)
                if position % 7 == 3:
                    off, on = on, off
                elif position % 7 == 5:
                    on = off
                bins.append((on, off))
    leak = [leak_word(rng, leak_kind) for _ in range(2 * n)]
    return counts, threshold, bins, leak


def calib_vectors(n, rng, directory):
    kinds = ("realistic", "unequal", "edge", "limits", "extreme", "random", "threshold_large")
    bits = n.bit_length() - 1
    params, sums, leaks, expected = [], [], [], []
    invalid = 0
    for kind in kinds:
        counts, threshold, bins, leak = calib_case(n, rng, kind)
        params.append(f"{(threshold << 64) | (counts[0] << 48) | (counts[1] << 32) | (counts[2] << 16) | counts[3]:024x}")
        for on, off in bins:
            sums.append(f"{pack_sums(on, off):064x}")
        leaks.extend(f"{value:016x}" for value in leak)
        for band in range(2):
            n_on, n_off = counts[2 * band], counts[2 * band + 1]
            for frequency in range(n):
                on, off = bins[band * n + bit_reverse(frequency, bits)]
                result = calib.solve(on, off, n_on, n_off, threshold, leak[band * n + frequency])
                invalid += result == calib.INVALID_WORD
                expected.append(f"{result:016x}")
    for name, lines in (("calib_params.hex", params), ("calib_sums.hex", sums), ("calib_leak.hex", leaks),
                        ("calib_expected.hex", expected)):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return len(kinds), invalid


# a LEAK read just after dump_done must leave the last bin's terms alone
LATE_READ_WORD = 5
LATE_COUNTS = (120, 120, 120, 120)


def late_read_vectors(n, rng, directory):
    """One dump whose last bin has zero leakage terms and every other word large ones."""
    bits = n.bit_length() - 1
    last = 256 + n - 1
    leak = {}
    for band in range(2):
        for frequency in range(n):
            word = 256 * band + frequency
            leak[word] = 0x1000 if word == last else (0x2000 << 32) | (0x4000 << 16) | 0x1000
    bins = [realistic(rng, LATE_COUNTS[2 * band], LATE_COUNTS[2 * band + 1]) for band in range(2) for _ in range(n)]
    expected = []
    for band in range(2):
        n_on, n_off = LATE_COUNTS[2 * band], LATE_COUNTS[2 * band + 1]
        for frequency in range(n):
            on, off = bins[band * n + bit_reverse(frequency, bits)]
            expected.append(calib.solve(on, off, n_on, n_off, 0, leak[256 * band + frequency]))

    # the words that a read in the first two cycles after dump_done would give must differ
    on, off = bins[n + bit_reverse(n - 1, bits)]
    read = leak[LATE_READ_WORD]
    own = leak[last]
    mask_uv = 0xFFFFFFFF << 16
    mask_v = 0xFFFF << 16
    for mask in (mask_uv, mask_v):
        spoiled = calib.solve(on, off, LATE_COUNTS[2], LATE_COUNTS[3], 0, (own & ~mask) | (read & mask))
        if spoiled == expected[-1] or expected[-1] == calib.INVALID_WORD:
            raise SystemExit("late read vectors: the last word cannot show a spoiled leakage term")

    params = (LATE_COUNTS[0] << 48) | (LATE_COUNTS[1] << 32) | (LATE_COUNTS[2] << 16) | LATE_COUNTS[3]
    files = (("calib_late_params.hex", [f"{params:024x}"]),
             ("calib_late_sums.hex", [f"{pack_sums(on, off):064x}" for on, off in bins]),
             ("calib_late_leak.hex", [f"{leak[256 * band + f]:016x}" for band in range(2) for f in range(n)]),
             ("calib_late_expected.hex", [f"{value:016x}" for value in expected]))
    for name, lines in files:
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--n", type=int, default=64, help="FFT_LEN of the benches")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)
    accum_vectors(arguments.n, rng, os.path.join(arguments.out, "accum_program.hex"))
    cases, invalid = calib_vectors(arguments.n, rng, arguments.out)
    late_read_vectors(arguments.n, rng, arguments.out)
    print(f"vectors: N {arguments.n}, {cases} dumps, {invalid} of {cases * 2 * arguments.n} words invalid")


if __name__ == "__main__":
    main()
