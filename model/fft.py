"""Bit-accurate model of the partition's FFT, as the specification's FFT section gives it.

Samples and bins are (re, im) pairs of 12-bit two's complement integers.
fft_frame() returns the bins of one frame in the order in which they leave
the hardware, which is bit-reversed.
"""

import math

DATA_BITS = 12
DATA_MAX = (1 << (DATA_BITS - 1)) - 1
DATA_MIN = -(1 << (DATA_BITS - 1))

TWIDDLE_ONE = 1024
TWIDDLE_SHIFT = 10

SIZES = (64, 128, 256)


def log2(n):
    bits = n.bit_length() - 1
    if n < 1 or (1 << bits) != n:
        raise ValueError(f"{n} is not a power of two")
    return bits


def check_size(n):
    if n not in SIZES:
        raise ValueError(f"FFT length {n} is not one of {SIZES}")


def saturate(value):
    return max(DATA_MIN, min(DATA_MAX, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def twiddle(k, n):
    """W_n^k as (re, im), both round(1024 * x) with halves away from zero."""
    angle = 2.0 * math.pi * k / n
    return (round_half_away(TWIDDLE_ONE * math.cos(angle)),
            round_half_away(-TWIDDLE_ONE * math.sin(angle)))


def cosine_table():
    """Quarter-wave table that the RTL holds: round(1024 cos(2 pi i / 256)), i = 0..64."""
    return [round_half_away(TWIDDLE_ONE * math.cos(2.0 * math.pi * i / 256)) for i in range(65)]


def twiddle_from_table(k, n):
    """The same W_n^k as twiddle(), found by quadrant from the quarter-wave table."""
    table = cosine_table()
    index = (k * (256 // n)) % 256
    quadrant = index >> 6
    offset = index & 63
    if quadrant == 0:
        cos, sin = table[offset], table[64 - offset]
    elif quadrant == 1:
        cos, sin = -table[64 - offset], table[offset]
    elif quadrant == 2:
        cos, sin = -table[offset], -table[64 - offset]
    else:
        cos, sin = table[64 - offset], -table[offset]
    return cos, -sin


def scale(value):
    """Second-butterfly output: halve with rounding, then saturate to 12 bits."""
    return saturate((value + 1) >> 1)


def rotate(pair):
    """Multiply by -j."""
    re, im = pair
    return im, -re


def multiply(pair, weight):
    re, im = pair
    weight_re, weight_im = weight
    half = 1 << (TWIDDLE_SHIFT - 1)
    product_re = re * weight_re - im * weight_im
    product_im = re * weight_im + im * weight_re
    return (saturate((product_re + half) >> TWIDDLE_SHIFT),
            saturate((product_im + half) >> TWIDDLE_SHIFT))


def stage_lengths(n):
    """Local lengths of the radix-2^2 stages, then 2 if a radix-2 stage ends the pipeline."""
    check_size(n)
    lengths = []
    length = n
    while length >= 4:
        lengths.append(length)
        length //= 4
    if length == 2:
        lengths.append(2)
    return lengths


def radix4_block(block, n):
    length = len(block)
    half = length // 2
    quarter = length // 4

    # first butterfly, full width
    first = [None] * length
    for i in range(half):
        a, b = block[i], block[i + half]
        first[i] = (a[0] + b[0], a[1] + b[1])
        first[i + half] = (a[0] - b[0], a[1] - b[1])

    # -j on the last quarter
    for i in range(3 * quarter, length):
        first[i] = rotate(first[i])

    # second butterfly, halved and saturated
    second = [None] * length
    for base in (0, half):
        for i in range(quarter):
            a, b = first[base + i], first[base + quarter + i]
            second[base + i] = (scale(a[0] + b[0]), scale(a[1] + b[1]))
            second[base + quarter + i] = (scale(a[0] - b[0]), scale(a[1] - b[1]))

    # twiddle W_L^(n3 (k1 + 2 k2)) before the next stage
    if length > 4:
        for m in range(length):
            k1 = m // half
            k2 = (m // quarter) & 1
            n3 = m % quarter
            exponent = n3 * (k1 + 2 * k2) * (n // length)
            second[m] = multiply(second[m], twiddle(exponent, n))
    return second


def radix2_block(block):
    a, b = block
    return [(scale(a[0] + b[0]), scale(a[1] + b[1])),
            (scale(a[0] - b[0]), scale(a[1] - b[1]))]


def check_samples(samples, n):
    if len(samples) != n:
        raise ValueError(f"a frame holds {n} samples, not {len(samples)}")
    for re, im in samples:
        if not (DATA_MIN <= re <= DATA_MAX and DATA_MIN <= im <= DATA_MAX):
            raise ValueError(f"sample ({re}, {im}) is outside 12 bits")


def fft_frame(samples, n):
    """Bins of one frame of n samples, in bit-reversed order."""
    check_size(n)
    check_samples(samples, n)
    data = [(int(re), int(im)) for re, im in samples]
    for length in stage_lengths(n):
        result = []
        for start in range(0, n, length):
            block = data[start:start + length]
            if length == 2:
                result.extend(radix2_block(block))
            else:
                result.extend(radix4_block(block, n))
        data = result
    return data


def bit_reverse(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def natural_order(bins):
    """Bins from output order to frequency order."""
    n = len(bins)
    bits = log2(n)
    return [bins[bit_reverse(k, bits)] for k in range(n)]


def gain(n):
    """The transform is the DFT multiplied by this factor."""
    return 2.0 ** -len(stage_lengths(n))


def latency(n):
    """Cycles from a frame's sample 0 at the input to its bin 0 at the output."""
    cycles = 0
    for length in stage_lengths(n):
        if length == 2:
            cycles += 1 + 1
            continue
        cycles += length // 2 + 1
        cycles += length // 4 + 1
        if length > 4:
            cycles += 2
    return cycles


def pack(pair):
    re, im = pair
    return ((re & 0xFFF) << 12) | (im & 0xFFF)


def unpack(word):
    def signed(value):
        return value - (1 << 12) if value & 0x800 else value
    return signed((word >> 12) & 0xFFF), signed(word & 0xFFF)


def fft_stream(frames, n):
    """Bins of consecutive frames, one list per frame, in output order."""
    return [fft_frame(frame, n) for frame in frames]
