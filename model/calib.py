"""Bit-accurate model of the dump solve (doc/calibration.rst)."""

INVALID_WORD = 0x8000800080008000

RECIPROCAL_NUMERATOR = (1 << 31) - 1
MANTISSA_BITS = 16
WIDE_MIN = -(1 << 20)
WIDE_MAX = (1 << 20) - 1
FIELD_MAX = 32767
THRESHOLD_LIMIT = (1 << 48) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def normalize(value):
    """(m, e) with m = floor(value / 2**e) holding 16 significant bits beside the sign."""
    folded = value ^ (value >> 80)
    exponent = folded.bit_length() - MANTISSA_BITS
    mantissa = value >> exponent if exponent >= 0 else value << -exponent
    return mantissa, exponent


def normalize_pair(first, second):
    """Both values scaled by the exponent of the larger one."""
    exponent = max(normalize(first)[1], normalize(second)[1])
    if exponent >= 0:
        return first >> exponent, second >> exponent, exponent
    return first << -exponent, second << -exponent, exponent


def renormalize(product):
    """Top 16 bits of a product of two normalized unsigned mantissas."""
    if product >> 31:
        return product >> 16, 16
    return product >> 15, 15


def reciprocal(mantissa):
    return RECIPROCAL_NUMERATOR // mantissa


def to_wide(product, shift):
    """product * 2**shift in units of 2**-12, floored and clamped to 21 bits."""
    value = product << shift if shift >= 0 else product >> -shift
    return max(WIDE_MIN, min(WIDE_MAX, value))


def to_field(wide):
    """Units of 2**-12 to Q8.8, rounded half up and saturated."""
    return max(-FIELD_MAX, min(FIELD_MAX, (wide + 8) >> 4))


def leak_fields(word):
    return (signed(word >> 48, 16), signed(word >> 32, 16), signed(word >> 16, 16), word & 0xFFFF)


def differences(sums_on, sums_off, n_on, n_off):
    """Products with the opposite half's count and their differences, exactly."""
    xx_on, yy_on, xyr_on, xyi_on = sums_on
    xx_off, yy_off, xyr_off, xyi_off = sums_off
    off_products = (xx_off * n_on, yy_off * n_on, xyr_off * n_on, xyi_off * n_on)
    on_products = (xx_on * n_off, yy_on * n_off, xyr_on * n_off, xyi_on * n_off)
    return off_products, tuple(on - off for on, off in zip(on_products, off_products))


def is_valid(sums_on, sums_off, n_on, n_off, threshold):
    if n_on == 0 or n_off == 0:
        return False
    _, (d_xx, d_yy, _, _) = differences(sums_on, sums_off, n_on, n_off)
    limit = min(threshold * n_on * n_off, THRESHOLD_LIMIT)
    return d_xx > limit and d_yy > limit


def solve_fields(sums_on, sums_off, n_on, n_off, leak_word):
    """I, Q, U, V in Q8.8 as signed integers, for a bin that passed the test."""
    (p_xx, p_yy, p_xyr, p_xyi), (d_xx, d_yy, d_xyr, d_xyi) = differences(sums_on, sums_off, n_on, n_off)
    leak_q, leak_u, leak_v, gain = leak_fields(leak_word)

    # mantissas
    m_dxx, e_dxx = normalize(d_xx)
    m_dyy, e_dyy = normalize(d_yy)
    m_pxx, e_pxx = normalize(p_xx)
    m_pyy, e_pyy = normalize(p_yy)
    m_pr, m_pi, e_p = normalize_pair(p_xyr, p_xyi)
    m_dr, m_di, e_d = normalize_pair(d_xyr, d_xyi)
    m_gain, e_gain = normalize(gain)

    # gain over dXX, gain over dYY, gain over dXX dYY
    r_x = reciprocal(m_dxx)
    r_y = reciprocal(m_dyy)
    g_x, s_x = renormalize(m_gain * r_x)
    g_y, s_y = renormalize(m_gain * r_y)
    g_xy, s_xy = renormalize(g_x * r_y)

    # x and y in units of the diode's power, scaled by the gain
    wide_x = to_wide(m_pxx * g_x, e_pxx - e_dxx + e_gain + s_x - 31)
    wide_y = to_wide(m_pyy * g_y, e_pyy - e_dyy + e_gain + s_y - 31)

    # XYoff conj(dXY), then over dXX dYY
    num_r = m_pr * m_dr + m_pi * m_di
    num_i = m_pi * m_dr - m_pr * m_di
    n_r, n_i, e_num = normalize_pair(num_r, num_i)
    shift_c = e_p + e_d + e_num - e_dxx - e_dyy + e_gain + s_x + s_xy - 61
    wide_u = to_wide(n_r * g_xy, shift_c)
    wide_v = to_wide(n_i * g_xy, shift_c)

    # Stokes, leakage of I, rounding to Q8.8
    stokes_i = to_field(wide_x + wide_y)
    stokes_q = to_field(wide_x - wide_y - ((leak_q * stokes_i) >> 11))
    stokes_u = to_field(wide_u - ((leak_u * stokes_i) >> 11))
    stokes_v = to_field(wide_v - ((leak_v * stokes_i) >> 11))
    return stokes_i, stokes_q, stokes_u, stokes_v


def pack(fields):
    word = 0
    for field in fields:
        word = (word << 16) | (field & 0xFFFF)
    return word


def solve(sums_on, sums_off, n_on, n_off, threshold, leak_word):
    """The Stokes word {I, Q, U, V} of one bin.

    sums_on and sums_off are (XX, YY, Re XY, Im XY) with XX and YY unsigned and
    the cross terms signed, as held in the accumulators."""
    if not is_valid(sums_on, sums_off, n_on, n_off, threshold):
        return INVALID_WORD
    return pack(solve_fields(sums_on, sums_off, n_on, n_off, leak_word))


def reference_fields(sums_on, sums_off, n_on, n_off, leak_word):
    """The same quantities in floating point, to bound the rounding error."""
    xx_on, yy_on, xyr_on, xyi_on = sums_on
    xx_off, yy_off, xyr_off, xyi_off = sums_off
    leak_q, leak_u, leak_v, gain = leak_fields(leak_word)
    d_xx = xx_on / n_on - xx_off / n_off
    d_yy = yy_on / n_on - yy_off / n_off
    d_xy = complex(xyr_on, xyi_on) / n_on - complex(xyr_off, xyi_off) / n_off
    x = xx_off / n_off / d_xx
    y = yy_off / n_off / d_yy
    c = complex(xyr_off, xyi_off) / n_off * d_xy.conjugate() / (d_xx * d_yy)
    scale = gain / 4096
    stokes_i = (x + y) * scale
    stokes_q = (x - y) * scale - leak_q / 32768 * stokes_i
    stokes_u = 2 * c.real * scale - leak_u / 32768 * stokes_i
    stokes_v = 2 * c.imag * scale - leak_v / 32768 * stokes_i
    return tuple(value * 256 for value in (stokes_i, stokes_q, stokes_u, stokes_v))
