"""Bit-accurate model of the correlators and accumulators (doc/calibration.rst)."""

XX_MAX = (1 << 32) - 1
CROSS_MIN = -(1 << 31)
CROSS_MAX = (1 << 31) - 1
COUNT_MAX = 0xFFFF
ON = 1
OFF = 0


def components(word):
    """b_data word to (I, Q), two's complement bytes."""
    real = (word >> 8) & 0xFF
    imag = word & 0xFF
    return (real - 256 if real & 0x80 else real, imag - 256 if imag & 0x80 else imag)


def products(x_word, y_word):
    """(XX, YY, Re XY, Im XY) of one bin pair, XY = X conj(Y)."""
    x_real, x_imag = components(x_word)
    y_real, y_imag = components(y_word)
    return (x_real * x_real + x_imag * x_imag,
            y_real * y_real + y_imag * y_imag,
            x_real * y_real + x_imag * y_imag,
            x_imag * y_real - x_real * y_imag)


def add_checked(sums, bin_products):
    """Saturating sums and whether any of the four saturated."""
    limits = ((0, XX_MAX), (0, XX_MAX), (CROSS_MIN, CROSS_MAX), (CROSS_MIN, CROSS_MAX))
    result = []
    saturated = False
    for total, product, (low, high) in zip(sums, bin_products, limits):
        value = total + product
        if value > high or value < low:
            saturated = True
            value = max(low, min(high, value))
        result.append(value)
    return tuple(result), saturated


def add(sums, bin_products):
    return add_checked(sums, bin_products)[0]


class Accumulator:
    """The accumulators and counts of one sub-band, spectrum by spectrum.

    Positions are output positions (bit-reversed bins). Sums that no spectrum
    has written since reset are None, because the memories power up unknown."""

    def __init__(self, n):
        self.n = n
        self.sums = {ON: [None] * n, OFF: [None] * n}
        self.counts = {ON: 0, OFF: 0}
        self.fresh = {ON: True, OFF: True}
        self.overflows = 0
        self.saturated = []

    def spectrum(self, x_words, y_words, half, valid, integrate=True):
        """One spectrum period. valid is one flag per position (both partitions valid).

        Returns True when the spectrum was whole and counted. The positions whose
        sums saturated are left in self.saturated."""
        accumulated = [integrate and flag for flag in valid]
        overwrite = self.fresh[half]
        self.saturated = []
        for position in range(self.n):
            if not accumulated[position]:
                continue
            bin_products = products(x_words[position], y_words[position])
            if overwrite:
                self.sums[half][position] = bin_products
            else:
                self.sums[half][position], saturated = add_checked(self.sums[half][position], bin_products)
                if saturated:
                    self.overflows += 1
                    self.saturated.append(position)
        whole = all(accumulated)
        if whole:
            self.counts[half] = min(self.counts[half] + 1, COUNT_MAX)
            self.fresh[half] = False
        return whole

    def read(self, position):
        """(on sums, off sums) at one position, as a dump reads them."""
        return self.sums[ON][position], self.sums[OFF][position]

    def clear(self):
        """End of a dump: both halves are overwritten next and the counts restart."""
        self.counts = {ON: 0, OFF: 0}
        self.fresh = {ON: True, OFF: True}
