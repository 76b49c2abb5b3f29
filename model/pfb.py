"""Bit-accurate model of the polyphase filter (Partition datapath, Polyphase filter)."""

TAPS = 4
COEF_BITS = 12
SAMPLE_BITS = 8
OUTPUT_BITS = 12
ROUND_SHIFT = 10


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_sample(word):
    """s_data word to (I, Q)."""
    return signed(word >> 8, SAMPLE_BITS), signed(word, SAMPLE_BITS)


def join_sample(i, q):
    return ((i & 0xFF) << 8) | (q & 0xFF)


def pack_coefficients(taps):
    """(h0, h1, h2, h3) to the 48-bit memory word, h0 in [11:0]."""
    word = 0
    for index, value in enumerate(taps):
        if not -(1 << (COEF_BITS - 1)) <= value < (1 << (COEF_BITS - 1)):
            raise ValueError(f"coefficient {value} is outside 12 bits")
        word |= (value & 0xFFF) << (COEF_BITS * index)
    return word


def unpack_coefficients(word):
    return tuple(signed(word >> (COEF_BITS * index), COEF_BITS) for index in range(TAPS))


def branch(samples, taps):
    """One filter output component from the samples x_m .. x_m-3 of one branch."""
    total = sum(h * x for h, x in zip(taps, samples))
    result = (total + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT
    # the range of the sum keeps every result inside 12 bits
    assert -(1 << (OUTPUT_BITS - 1)) <= result < (1 << (OUTPUT_BITS - 1))
    return result


class Filter:
    """Filter with its history, one frame at a time.

    coefficients holds one (h0, h1, h2, h3) tuple per branch. The history
    starts at zero, where the memories of the design start unknown.
    """

    def __init__(self, n, coefficients):
        if len(coefficients) < n:
            raise ValueError(f"{n} branches need {n} coefficient sets")
        self.n = n
        self.coefficients = [tuple(taps) for taps in coefficients[:n]]
        self.history = [[0] * n for _ in range(TAPS - 1)]

    def frame(self, words):
        """Filter one running frame of s_data words; returns (re, im) pairs."""
        if len(words) != self.n:
            raise ValueError(f"a frame holds {self.n} samples, not {len(words)}")
        output = []
        for p, word in enumerate(words):
            window = [word] + [older[p] for older in self.history]
            samples = [split_sample(value) for value in window]
            taps = self.coefficients[p]
            output.append((branch([s[0] for s in samples], taps),
                           branch([s[1] for s in samples], taps)))
        self.history = [list(words)] + self.history[:-1]
        return output


def pack_output(pair):
    """(re, im) to the 24-bit word {re[11:0], im[11:0]}."""
    re, im = pair
    return ((re & 0xFFF) << 12) | (im & 0xFFF)
