"""Writes the partition testbench's schedules, samples and expected bins into tests/cases/chan/."""

import argparse
import math
import random
import re
import sys
from pathlib import Path

import fft
import pfb
from chan_model import ChanModel

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "common" / "spol_pkg.sv"

WINDOW = 4
HISTORY_FRAMES = WINDOW - 1
SATURATED = 0xFF

# actions inside a frame record
CTRL_WRITE = 0x01
STATUS_READ = 0x02
STATUS_CLEAR = 0x03
COEF_WRITE_REFUSED = 0x04
COEF_READ_REFUSED = 0x05
CORE_RESET = 0x06
RING_RESET = 0x07
BOTH_RESETS = 0x08

# work done during a hold
LOAD = 0x10
REGISTERS = 0x11
REFUSALS = 0x12
DAMAGE = 0x13
RING_SWEEP = 0x14
CORE_SWEEP = 0x15
BOTH_SWEEP = 0x16
CHECK = 0x17

TIMED = {CTRL_WRITE, STATUS_READ, STATUS_CLEAR, COEF_WRITE_REFUSED, COEF_READ_REFUSED, CORE_RESET,
         RING_RESET, BOTH_RESETS}
CORE_RESETS = {CORE_RESET, BOTH_RESETS, CORE_SWEEP, BOTH_SWEEP}
STOPPED_ONLY = {LOAD, CORE_SWEEP, BOTH_SWEEP, CHECK}
RUNNING_ONLY = {REFUSALS, DAMAGE}

# record flags
FLAG_HOLD = 1 << 0
FLAG_RUNNING = 1 << 1
FLAG_VALID = 1 << 2
FLAG_KNOWN = 1 << 3
FLAG_DAMAGED = 1 << 4
FLAG_CUT = 1 << 5

MAGIC = 0x4348414E


def package_length():
    text = PACKAGE.read_text()
    found = re.search(r"FFT_LEN\s*=\s*(\d+)", text)
    if not found:
        sys.exit(f"no FFT_LEN in {PACKAGE}")
    return int(found[1])


def ctrl(run, shift):
    return (shift << 4) | int(run)


# coefficient tables

def coefficient_table(n, rng, highs):
    """Random 12-bit taps whose upper 16 bits take few values, so that COEF_HI is rewritten seldom."""
    table = []
    for _ in range(256):
        high = rng.choice(highs)
        h3 = pfb.signed(high >> 4, 12)
        h2 = pfb.signed(((high & 0xF) << 8) | rng.randrange(256), 12)
        h0 = rng.choice((-2048, 2047)) if rng.random() < 0.1 else rng.randint(-2048, 2047)
        h1 = rng.choice((-2048, 2047)) if rng.random() < 0.1 else rng.randint(-2048, 2047)
        table.append(pfb.pack_coefficients((h0, h1, h2, h3)))
    return table[:n]


def write_order(words):
    """(branch, word) pairs grouped by their upper 16 bits."""
    return sorted(words.items(), key=lambda item: (item[1] >> 32, item[0]))


class Tables:
    def __init__(self, n, seed):
        rng = random.Random(seed)
        self.n = n
        self.a = coefficient_table(n, rng, (0x8008, 0x7FF7, 0x123F, 0xFFF0))
        other = coefficient_table(n, rng, (0x0017, 0xF80C))
        self.b_changes = {p: other[p] for p in range(n) if p % 4 == 2}
        self.b = [self.b_changes.get(p, self.a[p]) for p in range(n)]

    def write(self, folder):
        for name, words in (("coef_a", dict(enumerate(self.a))), ("coef_b", self.b_changes)):
            lines = [f"{len(words):014x}"]
            lines += [f"{p:02x}{word:012x}" for p, word in write_order(words)]
            (folder / f"{name}.hex").write_text("\n".join(lines) + "\n")


# samples

def random_frame(n, rng, level=127):
    return [pfb.join_sample(rng.randint(-level - 1, level), rng.randint(-level - 1, level)) for _ in range(n)]


def tone_frame(n, rng, amplitude=127):
    step = rng.randrange(n)
    phase = rng.random() * 2 * math.pi
    words = []
    for index in range(n):
        angle = 2 * math.pi * step * index / n + phase
        words.append(pfb.join_sample(round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return words


def corner_frame(n, rng):
    value = rng.choice((-128, 127))
    return [pfb.join_sample(value, -1 - value if rng.random() < 0.5 else value) for _ in range(n)]


def mixed_frame(n, rng):
    kind = rng.random()
    if kind < 0.5:
        return random_frame(n, rng)
    if kind < 0.7:
        return random_frame(n, rng, level=4)
    if kind < 0.9:
        return tone_frame(n, rng, rng.choice((40, 127)))
    return corner_frame(n, rng)


# runs

class Record:
    def __init__(self, hold, action=0, arg=0, words=None, valid=None):
        self.hold = hold
        self.action = action
        self.arg = arg
        self.arg2 = 0
        self.words = words
        self.valid = valid
        self.flags = 0
        self.stream_index = 0
        self.expect_index = 0
        self.bins = None


class Run:
    def __init__(self, name, tables, seed):
        self.name = name
        self.tables = tables
        self.n = tables.n
        self.seed = seed
        self.rng = random.Random(seed)
        self.records = []

    def frame(self, action=0, arg=0, missing=(), words=None):
        words = words or mixed_frame(self.n, self.rng)
        valid = [index not in missing for index in range(self.n)]
        self.records.append(Record(False, action, arg, words, valid))

    def frames(self, count):
        for _ in range(count):
            self.frame()

    def hold(self, action, arg=0):
        self.records.append(Record(True, action, arg))


class Expectation:
    """Follows a run record by record as the specification defines the partition."""

    def __init__(self, run):
        self.run = run
        self.n = run.n
        self.table = None
        self.coef_hi_reset = True
        self.restart_segment()

    def taps(self):
        return [pfb.unpack_coefficients(word) for word in self.table or [0] * self.n]

    def restart_segment(self):
        self.model = ChanModel(self.n, self.taps())
        self.known_history = 0
        self.ctrl_run = False
        self.ctrl_shift = 0
        self.running = False
        self.shift = 0
        self.refused = 0
        self.damaged = 0
        self.coef_hi_reset = True

    def status(self):
        return int(self.running) | self.refused << 8 | self.damaged << 16

    def set_table(self, table):
        self.table = list(table)
        self.model.filter.coefficients = self.taps()

    def sample_ctrl(self):
        # CTRL is sampled at every s_sync, so a write applies from the next frame on
        self.running = self.ctrl_run
        self.shift = self.ctrl_shift

    def hold(self, record):
        action = record.action
        if action in STOPPED_ONLY and self.running:
            raise SystemExit(f"{self.run.name}: hold {action:#x} needs a stopped partition")
        if action in RUNNING_ONLY and not self.running:
            raise SystemExit(f"{self.run.name}: hold {action:#x} needs a running partition")
        damaged = action == DAMAGE
        record.flags |= FLAG_HOLD
        if self.running:
            record.flags |= FLAG_RUNNING
            if damaged:
                record.flags |= FLAG_DAMAGED
            elif all(self.model.earlier_good):
                record.flags |= FLAG_VALID
            else:
                raise SystemExit(f"{self.run.name}: a running hold needs three good frames before it")
        if action == LOAD:
            if record.arg == 1 and self.table is None:
                raise SystemExit(f"{self.run.name}: table B changes table A, which is not loaded")
            self.set_table(self.run.tables.a if record.arg == 0 else self.run.tables.b)
        elif action == REGISTERS:
            record.arg = ctrl(self.ctrl_run, self.ctrl_shift) | (1 << 31 if self.coef_hi_reset else 0)
            record.arg2 = self.status()
            self.refused = 0
            self.damaged = 0
        elif action == REFUSALS:
            self.refused = SATURATED
            record.arg2 = self.status()
        elif action == DAMAGE:
            self.damaged = SATURATED
            record.arg2 = self.status()
        elif action in (CHECK, CORE_SWEEP, BOTH_SWEEP):
            if self.table is None:
                raise SystemExit(f"{self.run.name}: hold {action:#x} reads coefficients that are not loaded")
        if action not in (REFUSALS, DAMAGE):
            self.coef_hi_reset = False
        if action in (CORE_SWEEP, BOTH_SWEEP):
            # the sweep ends in a core reset and leaves COEF_HI written after it
            self.restart_segment()
            self.coef_hi_reset = False
            return
        if self.running:
            # fillers hold samples that the model does not know
            self.model.earlier_good = [not damaged] * HISTORY_FRAMES
            self.known_history = 0
        else:
            self.model.earlier_good = [False] * HISTORY_FRAMES
        self.sample_ctrl()

    def frame(self, record):
        action = record.action
        running = self.running
        if action == CTRL_WRITE:
            self.ctrl_run = bool(record.arg & 1)
            self.ctrl_shift = (record.arg >> 4) & 7
        if action in (COEF_WRITE_REFUSED, COEF_READ_REFUSED):
            if not running:
                raise SystemExit(f"{self.run.name}: a refused coefficient access needs a running partition")
            self.refused = min(SATURATED, self.refused + 1)
        if action == STATUS_READ:
            record.arg2 = self.status()
        if action == STATUS_CLEAR:
            self.refused = 0
            self.damaged = 0
        if action in (CORE_RESET, BOTH_RESETS):
            # the reset also cuts the spectra of the two frames before, which are leaving the partition
            record.flags |= FLAG_CUT | (FLAG_RUNNING if running else 0)
            for earlier in self.previous:
                earlier.flags &= ~FLAG_KNOWN
                earlier.bins = None
            self.restart_segment()
            return
        known = running and self.table is not None and self.known_history >= HISTORY_FRAMES
        spectrum = self.model.frame(record.words, record.valid, running, self.shift)
        if running:
            record.flags |= FLAG_RUNNING
            self.known_history += 1
            if not all(record.valid):
                self.damaged = min(SATURATED, self.damaged + 1)
        if spectrum.valid:
            record.flags |= FLAG_VALID
        if known:
            record.flags |= FLAG_KNOWN
            record.bins = spectrum.bins
        self.sample_ctrl()

    def check_spacing(self):
        last_timed = -10
        after_reset = False
        for index, record in enumerate(self.run.records):
            if index == 0 and not record.hold:
                raise SystemExit(f"{self.run.name}: a run starts with a hold")
            if not record.hold and record.action in TIMED:
                if index - last_timed < 2:
                    raise SystemExit(f"{self.run.name}: record {index} has an access one frame after another")
                if after_reset:
                    raise SystemExit(f"{self.run.name}: record {index} has an access in the first frame after a reset")
                last_timed = index
            after_reset = not record.hold and record.action in (CORE_RESET, BOTH_RESETS)
            if record.hold:
                last_timed = -10

    def follow(self):
        self.check_spacing()
        self.previous = []
        for record in self.run.records:
            if record.hold:
                self.hold(record)
            else:
                self.frame(record)
            self.previous = [record] + self.previous[:1]


def record_line(record):
    word = record.arg2 << 96 | record.arg << 64 | record.action << 56 | record.expect_index << 40
    word |= record.stream_index << 24 | record.flags
    return f"{word:032x}"


def write_run(folder, run):
    Expectation(run).follow()
    target = folder / run.name
    target.mkdir(parents=True, exist_ok=True)
    stream = []
    expect = []
    for record in run.records:
        record.stream_index = len(stream) // run.n
        record.expect_index = len(expect) // run.n
        if not record.hold:
            stream += [(int(valid) << 16) | word for word, valid in zip(record.words, record.valid)]
        if record.bins is not None:
            expect += record.bins
    header = f"{MAGIC:08x}{run.n:08x}{len(run.records):08x}{run.seed:08x}"
    lines = [header] + [record_line(record) for record in run.records]
    (target / "records.hex").write_text("\n".join(lines) + "\n")
    (target / "stream.hex").write_text("".join(f"{value:05x}\n" for value in stream) or "00000\n")
    (target / "expect.hex").write_text("".join(f"{value:04x}\n" for value in expect) or "0000\n")


def workload(tables):
    run = Run("workload", tables, 11)
    n = run.n
    run.hold(LOAD, 0)
    run.frame(CTRL_WRITE, ctrl(True, 3))
    for _ in range(10):
        run.frame(words=random_frame(n, run.rng))
    run.frame(CTRL_WRITE, ctrl(True, 1))
    run.frames(7)
    run.frame(CTRL_WRITE, ctrl(True, 6))
    run.frame(words=tone_frame(n, run.rng))
    run.frame(words=corner_frame(n, run.rng))
    run.frames(5)
    run.frame(CTRL_WRITE, ctrl(True, 0))
    for _ in range(6):
        run.frame(words=random_frame(n, run.rng))
    run.frame(CTRL_WRITE, ctrl(True, 7))
    run.frames(4)
    run.frame(STATUS_READ)
    run.frames(3)
    return run


def runstop(tables):
    run = Run("runstop", tables, 12)
    run.hold(LOAD, 0)
    run.frame(CTRL_WRITE, ctrl(True, 2))
    run.frames(6)
    run.frame(CTRL_WRITE, ctrl(False, 2))
    run.frame()
    run.frame(CTRL_WRITE, ctrl(True, 2))
    run.frames(6)
    run.frame(STATUS_READ)
    run.frame()
    run.frame(CTRL_WRITE, ctrl(False, 4))
    run.frame()
    run.frame(STATUS_READ)
    run.hold(LOAD, 1)
    run.frame(CTRL_WRITE, ctrl(True, 4))
    run.frames(8)
    run.frame(CTRL_WRITE, ctrl(False, 4))
    run.frame()
    run.frame(CTRL_WRITE, ctrl(True, 3))
    run.frames(5)
    return run


def missing(tables):
    run = Run("missing", tables, 13)
    n = run.n
    run.hold(LOAD, 0)
    run.frame(CTRL_WRITE, ctrl(True, 2))
    run.frames(5)
    run.frame(missing=(0,))
    run.frames(2)
    run.frame(missing=(5, n - 1))
    run.frames(5)
    run.frame(STATUS_READ)
    run.frame()
    run.frame(STATUS_CLEAR)
    run.frame(missing=(n // 2,))
    run.frame(STATUS_READ)
    run.frame()
    run.frame(CTRL_WRITE, ctrl(False, 2))
    run.frame(missing=(3,))
    run.frame(CTRL_WRITE, ctrl(True, 2), missing=(7,))
    run.frame(missing=(n - 1,))
    run.frames(7)
    run.frame(STATUS_READ)
    run.frames(2)
    run.hold(DAMAGE)
    run.frame(STATUS_READ)
    run.frames(5)
    run.frame(STATUS_CLEAR)
    run.frame()
    run.frame(STATUS_READ)
    run.frames(2)
    return run


def registers(tables):
    run = Run("registers", tables, 14)
    run.hold(REGISTERS)
    run.hold(LOAD, 0)
    run.frame(CTRL_WRITE, ctrl(True, 5))
    run.frames(6)
    run.hold(REGISTERS)
    run.frames(6)
    run.frame(CTRL_WRITE, ctrl(False, 5))
    run.frames(2)
    run.hold(REGISTERS)
    run.frame(CTRL_WRITE, ctrl(True, 5))
    run.frames(6)
    return run


def refused(tables):
    run = Run("refused", tables, 15)
    run.hold(LOAD, 0)
    run.frame(CTRL_WRITE, ctrl(True, 3))
    run.frames(4)
    run.frame(COEF_WRITE_REFUSED, 5)
    run.frame()
    run.frame(COEF_READ_REFUSED, 9)
    run.frame()
    run.frame(STATUS_READ)
    run.frames(3)
    run.hold(REFUSALS)
    run.frames(4)
    run.frame(STATUS_CLEAR)
    run.frame()
    run.frame(STATUS_READ)
    run.frame()
    run.frame(CTRL_WRITE, ctrl(False, 3))
    run.frames(2)
    run.hold(CHECK)
    run.frame(CTRL_WRITE, ctrl(True, 3))
    run.frames(6)
    return run


def core_reset(tables):
    run = Run("core_reset", tables, 16)
    run.hold(LOAD, 0)
    run.frame(CTRL_WRITE, ctrl(True, 2))
    run.frames(6)
    run.frame(CORE_RESET, 6)
    run.frame()
    run.hold(REGISTERS)
    run.frame(CTRL_WRITE, ctrl(True, 2))
    run.frames(6)
    run.frame(CTRL_WRITE, ctrl(False, 2))
    run.frames(2)
    run.hold(CORE_SWEEP, run.n - 1)
    run.frame()
    run.frame(CTRL_WRITE, ctrl(True, 6))
    run.frames(6)
    return run


def ring_reset(tables):
    run = Run("ring_reset", tables, 17)
    run.hold(LOAD, 0)
    run.frame(CTRL_WRITE, ctrl(True, 2))
    run.frames(5)
    run.frame(RING_RESET, 10)
    run.frames(4)
    run.hold(RING_SWEEP)
    run.frames(5)
    run.frame(STATUS_READ)
    run.frames(2)
    return run


def both_resets(tables):
    run = Run("both_resets", tables, 18)
    run.hold(LOAD, 0)
    run.frame(CTRL_WRITE, ctrl(True, 1))
    run.frames(5)
    run.frame(BOTH_RESETS, 14)
    run.frame()
    run.hold(REGISTERS)
    run.frame(CTRL_WRITE, ctrl(True, 1))
    run.frames(6)
    run.frame(CTRL_WRITE, ctrl(False, 1))
    run.frames(2)
    run.hold(BOTH_SWEEP, run.n - 1)
    run.frame()
    run.frame(CTRL_WRITE, ctrl(True, 4))
    run.frames(6)
    return run


RUNS = (workload, runstop, missing, registers, refused, core_reset, ring_reset, both_resets)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "chan")
    parser.add_argument("--fft-len", type=int, default=None, help="default: FFT_LEN of spol_pkg")
    arguments = parser.parse_args()
    n = arguments.fft_len or package_length()
    fft.check_size(n)
    arguments.out.mkdir(parents=True, exist_ok=True)
    tables = Tables(n, 7)
    tables.write(arguments.out)
    for make in RUNS:
        write_run(arguments.out, make(tables))
    (arguments.out / "README.rst").write_text(
        "Partition test cases\n====================\n\n"
        "Every file in this folder is written by ``model/gen_chan_cases.py`` (``make chan-cases``) and must not be "
        f"edited. The files hold the partition testbench's schedules, samples and expected bins for ``FFT_LEN`` = {n}, "
        "and are regenerated whenever the model, the schedules or ``FFT_LEN`` change. "
        "The formats are described in :doc:`/verification` under Partition testbench and project checks.\n")


if __name__ == "__main__":
    main()
