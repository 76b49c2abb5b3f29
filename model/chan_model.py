"""Frame-level model of the partition chan (Partition datapath)."""

from typing import List, NamedTuple, Optional

from fft import fft_frame
from pfb import Filter
from requant import requantize_bin

WINDOW = 4


class Spectrum(NamedTuple):
    valid: bool
    bins: Optional[List[int]]


class ChanModel:
    """One partition from core reset on.

    Each call of frame() takes the next input frame and returns the spectrum
    of that frame as b_data words in output (bit-reversed) order. A frame that
    does not run leaves the filter history alone and has no bins.
    """

    def __init__(self, n, coefficients):
        self.n = n
        self.filter = Filter(n, coefficients)
        self.earlier_good = [False] * (WINDOW - 1)
        self.damaged = 0

    def frame(self, words, valid=None, running=True, shift=0):
        if valid is None:
            valid = [True] * self.n
        if len(valid) != self.n:
            raise ValueError(f"a frame holds {self.n} valid flags, not {len(valid)}")
        good = running and all(valid)
        if running and not good:
            self.damaged += 1
        spectrum_valid = good and all(self.earlier_good)
        self.earlier_good = [good] + self.earlier_good[:-1]
        if not running:
            return Spectrum(False, None)
        filtered = self.filter.frame(words)
        bins = [requantize_bin(pair, shift) for pair in fft_frame(filtered, self.n)]
        return Spectrum(spectrum_valid, bins)


def chan_spectra(n, coefficients, frames):
    """Spectra of a list of (words, valid, running, shift) frames."""
    model = ChanModel(n, coefficients)
    return [model.frame(*frame) for frame in frames]
