"""Bit-accurate model of the requantizer (Partition datapath, Requantizer)."""

OUTPUT_MIN = -128
OUTPUT_MAX = 127


def requantize(value, shift):
    """One 12-bit component to 8 bits."""
    if not 0 <= shift <= 7:
        raise ValueError(f"shift {shift} is outside 0 to 7")
    rounding = (1 << (shift - 1)) if shift else 0
    result = (value + rounding) >> shift
    return max(OUTPUT_MIN, min(OUTPUT_MAX, result))


def requantize_bin(pair, shift):
    """(re, im) to the b_data word {I[7:0], Q[7:0]}."""
    re, im = pair
    return ((requantize(re, shift) & 0xFF) << 8) | (requantize(im, shift) & 0xFF)
