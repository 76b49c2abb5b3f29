"""Frame-level model of spol: the testbench's front end, the four partitions,
correlation, accumulation and the dump, bit for bit (doc/interface.rst)."""

from dataclasses import dataclass, field

import calib
import correlate
from chan_model import ChanModel
from pfb import join_sample, unpack_coefficients

MASK32 = 0xFFFFFFFF

STREAMS = 4
BLANK_MIN = 6

# stimulus flags, the same in the testbench
FULL_SCALE = 1
X_DIODE_OFF = 2
Y_DIODE_OFF = 4
PERIODIC_SKY = 8


def mix(a, b, c, d):
    value = (a * 0x9E3779B1 + b * 0x85EBCA77 + c * 0xC2B2AE3D + d * 0x27D4EB2F) & MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK32
    value ^= value >> 15
    return value


def saturate8(value):
    return max(-128, min(127, value))


def bit_reverse(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


@dataclass
class Schedule:
    """Integration registers as the design uses them, not as written."""

    diode_half: int
    blank: int
    cycles: int

    @classmethod
    def from_registers(cls, diode_half, blank, cycles):
        return cls(max(diode_half, 1), max(blank & 0xFF, BLANK_MIN), max(cycles, 1))

    @property
    def frames(self):
        return 2 * self.diode_half * self.cycles

    def diode_on(self, frame):
        return 0 <= frame < self.frames and frame % (2 * self.diode_half) < self.diode_half

    def blanked(self, frame):
        return frame % self.diode_half < self.blank

    def integrated(self, frame):
        return 0 <= frame < self.frames and not self.blanked(frame)


@dataclass
class FrontEnd:
    """Samples of one integration as a function of (seed, stream, frame, sample)."""

    n: int
    schedule: Schedule
    seed: int
    fe_delay: int = 0
    flags: int = 0
    missing: list = field(default_factory=list)  # (stream, frame, sample)

    def diode(self, frame, sample):
        position = frame * self.n + sample - self.fe_delay
        return position >= 0 and self.schedule.diode_on(position // self.n)

    def sky(self, stream, frame, sample):
        key = frame % self.schedule.diode_half if self.flags & PERIODIC_SKY else frame
        value = mix(self.seed, stream, key & MASK32, sample)
        if self.flags & FULL_SCALE:
            return (127 if value & 1 else -128, 127 if value & 2 else -128)
        return ((value & 31) - 16, ((value >> 8) & 31) - 16)

    def diode_signal(self, band, frame, sample):
        value = mix(self.seed, 4 + band, frame & MASK32, sample)
        return (((value >> 16) & 63) - 32, ((value >> 24) & 63) - 32)

    def sample(self, stream, frame, sample):
        band = stream // 2
        real, imag = self.sky(stream, frame, sample)
        if self.diode(frame, sample):
            now = self.diode_signal(band, frame, sample)
            if sample > 0:
                before = self.diode_signal(band, frame, sample - 1)
            else:
                before = self.diode_signal(band, frame - 1, self.n - 1)
            if stream % 2 == 0:
                if not self.flags & X_DIODE_OFF:
                    real += now[0]
                    imag += now[1]
            elif not self.flags & Y_DIODE_OFF:
                # (3 + j) d(t) + (1 - j) d(t - 1), over 4, gives each bin its own gain and phase
                real += (3 * now[0] - now[1] + before[0] + before[1]) >> 2
                imag += (3 * now[1] + now[0] + before[1] - before[0]) >> 2
        return (saturate8(real), saturate8(imag))

    def frame(self, stream, frame):
        return [self.sample(stream, frame, index) for index in range(self.n)]

    def frame_good(self, stream, frame):
        return not any(entry[0] == stream and entry[1] == frame for entry in self.missing)


@dataclass
class Dump:
    """One integration and its dump, with everything the design is given for it."""

    front_end: FrontEnd
    threshold: int
    shifts: tuple          # requantizer shift per stream
    coefficients: tuple    # coefficient table per stream, lists of N 48-bit words
    leakage: dict          # word index 256 * band + f -> 64-bit word
    first_spectrum: tuple = ((0,), (0,))  # per band, candidate first frames that may be valid
    stopped: tuple = ()    # streams whose partition never runs in this integration


def spectra(dump, stream):
    """b_data words of one stream's spectra for every integrated frame of the integration, in output order."""
    front_end = dump.front_end
    schedule = front_end.schedule
    wanted = [index for index in range(schedule.frames) if schedule.integrated(index)]
    result = {}
    if not wanted:
        return result
    partition = ChanModel(front_end.n, [unpack_coefficients(word) for word in dump.coefficients[stream]])
    for index in range(wanted[0] - 3, wanted[-1] + 1):
        words = [join_sample(*pair) for pair in front_end.frame(stream, index)]
        spectrum = partition.frame(words, shift=dump.shifts[stream])
        if index in wanted:
            result[index] = spectrum.bins
    return result


def window_good(dump, stream, index):
    if stream in dump.stopped:
        return False
    return all(dump.front_end.frame_good(stream, back) for back in range(index - 3, index + 1))


def integrated_frames(dump, band, first):
    schedule = dump.front_end.schedule
    chosen = []
    for index in range(first, schedule.frames):
        if not schedule.integrated(index):
            continue
        if window_good(dump, 2 * band, index) and window_good(dump, 2 * band + 1, index):
            chosen.append(index)
    return chosen


def accumulate(dump, chosen, x_spectra, y_spectra):
    """Sums and counts of one sub-band after the chosen spectra, from a reset or a dump."""
    n = dump.front_end.n
    schedule = dump.front_end.schedule
    sums = correlate.Accumulator(n)
    for index in chosen:
        half = correlate.ON if schedule.diode_on(index) else correlate.OFF
        sums.spectrum(x_spectra[index], y_spectra[index], half, [True] * n)
    return sums


def solve_band(dump, band, sums):
    n = dump.front_end.n
    bits = n.bit_length() - 1
    count_on = sums.counts[correlate.ON]
    count_off = sums.counts[correlate.OFF]
    words = []
    for frequency in range(n):
        on, off = sums.read(bit_reverse(frequency, bits))
        words.append(calib.solve(on, off, count_on, count_off, dump.threshold, dump.leakage[256 * band + frequency]))
    return words


def band_variants(dump, band, spectra_cache):
    """Distinct outcomes of a band over its candidate first frames: (n_on, n_off, first_low, first_high, words)."""
    x_spectra = spectra_cache[2 * band]
    y_spectra = spectra_cache[2 * band + 1]
    outcomes = []
    for first in sorted(dump.first_spectrum[band]):
        chosen = integrated_frames(dump, band, first)
        if outcomes and outcomes[-1][0] == chosen:
            outcomes[-1][2] = first
            continue
        outcomes.append([chosen, first, first])
    variants = []
    for chosen, low, high in outcomes:
        sums = accumulate(dump, chosen, x_spectra, y_spectra)
        variants.append((sums.counts[correlate.ON], sums.counts[correlate.OFF], low, high,
                         solve_band(dump, band, sums)))
    return variants


def dump_variants(dump):
    cache = {stream: spectra(dump, stream) for stream in range(STREAMS) if stream not in dump.stopped}
    for stream in dump.stopped:
        cache[stream] = {}
    return [band_variants(dump, band, cache) for band in range(2)]
