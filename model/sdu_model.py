"""Bit-exact model of the Habu-SDU datapath, and a double-precision reference.

The functions follow the pipeline stages of the lane and the solver, so that each
intermediate value can be compared with the register of the same name in the RTL.
All values are Python integers with the widths that the specification gives.
"""

import math

# Fixed formats
T_BITS = 16           # path lengths, LSB 2^-10 cm (water) or 2^-10 mg/cm^2 (iodine)
M_BITS = 24           # transmissions, U0.24
E_FRAC = 32           # sums and their addends, scale 2^-32
MANTISSA_FRAC = 17    # exponential's mantissa, U1.17, before its shift
JAC_OPERAND_SHIFT = 14  # weighted product bits dropped ahead of the Jacobian multiplies
JAC_SHIFT = 16        # Jacobian terms keep the product's bits above this (at the sums' scale)
NUM_BINS = 16
ITERATIONS = 3

# exp2 table: 32 segments over one octave, value U1.17 and slope
EXP_SEGMENTS = 32
EXP_TABLE = [round((1 << MANTISSA_FRAC) * 2.0 ** (-i / EXP_SEGMENTS)) for i in range(EXP_SEGMENTS + 1)]
EXP_VALUE = EXP_TABLE[:EXP_SEGMENTS]
EXP_SLOPE = [EXP_TABLE[i] - EXP_TABLE[i + 1] for i in range(EXP_SEGMENTS)]

# Reciprocal table: log2(e)/m for m in [1, 2), U1.17, with ln 2 of the Jacobian folded in
RCP_FRAC = 17
RCP_SEGMENTS = 32
RCP_TABLE = [round((1 << RCP_FRAC) / (math.log(2.0) * (1.0 + i / RCP_SEGMENTS)))
             for i in range(RCP_SEGMENTS + 1)]
RCP_VALUE = RCP_TABLE[:RCP_SEGMENTS]
RCP_SLOPE = [RCP_TABLE[i] - RCP_TABLE[i + 1] for i in range(RCP_SEGMENTS)]

# Reciprocal range: |det'| must have its leading one at bit 35 - DET_SHIFT_MAX or above
DET_SHIFT_MAX = 16
DELTA_MAX = (1 << 17) - 1

# Step scale: delta = num' / (ln2 det') * 2^(res_shift - jac_shift + 25 - JAC_SHIFT); with the
# reciprocal's U1.17 and the determinant's leading one at bit 35 this gives the constant below.
STEP_EXPONENT = 25 - JAC_SHIFT - RCP_FRAC - 35
DELTA_MIN = -(1 << 17)


def mask(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = mask(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def magnitude_bits(value):
    """Bits of a two's-complement value below its sign bit (0 for 0 and -1)."""
    return (value if value >= 0 else ~value).bit_length()


def leading_zeros(value, bits):
    """Leading zeros of an unsigned value of the given width."""
    return bits - value.bit_length()


def coarse_log2(signal):
    """Leading-zero count of a 24-bit transmission, saturated at 15."""
    return min(leading_zeros(mask(signal, M_BITS), M_BITS), 15)


def grid_index(m_top, m_bot):
    return (coarse_log2(m_top) << 4) | coarse_log2(m_bot)


# Lane stages for one bin

def lane_bin(tw, ti, mu_w, mu_i, wt, wb):
    """One bin through lane stages 0 to 7. Returns the six addends of the sums.

    The exponential stays a U1.17 mantissa through the multiplies; its integer
    shift is applied to each addend at the sums."""
    # stage 0: argument multiplies, truncated to 23 bits
    product_w = (mu_w * tw) >> 9
    product_i = (mu_i * ti) >> 9

    # stage 1: attenuation sum (U8.16 log2 units), integer and fraction; the
    # shift saturates at 63, where every addend is 0
    argument = product_w + product_i
    shift = min(argument >> 16, 63)
    fraction = argument & 0xFFFF

    # stage 2: table read
    index = fraction >> 11
    low = fraction & 0x7FF
    value = EXP_VALUE[index]
    slope = EXP_SLOPE[index]

    # stage 3: interpolation multiply, rounded
    correction = (slope * low + (1 << 10)) >> 11

    # stage 4: subtract
    mantissa = value - correction

    # stage 5: weight multiplies, wt * mantissa at 2^-(16 + 17)
    product_top = wt * mantissa
    product_bot = wb * mantissa

    # stage 6: Jacobian multiplies on the top 19 bits of the weighted products
    jac_operand_top = product_top >> JAC_OPERAND_SHIFT
    jac_operand_bot = product_bot >> JAC_OPERAND_SHIFT
    jac_drop = MANTISSA_FRAC - JAC_OPERAND_SHIFT
    weighted_drop = 16 + MANTISSA_FRAC - E_FRAC
    unshifted = [product_top >> weighted_drop,
                 product_bot >> weighted_drop,
                 (jac_operand_top * mu_w) >> jac_drop,
                 (jac_operand_top * mu_i) >> jac_drop,
                 (jac_operand_bot * mu_w) >> jac_drop,
                 (jac_operand_bot * mu_i) >> jac_drop]

    # stage 7: the exponential's shift, ahead of the accumulators
    return tuple(value >> shift for value in unshifted)


def lane_window(tw, ti, mu_w, mu_i, weights_top, weights_bot):
    """Stage 7 over the 16 bins of one window: the six sums (37 bits each)."""
    sums = [0] * 6
    for k in range(NUM_BINS):
        addends = lane_bin(tw, ti, mu_w[k], mu_i[k], weights_top[k], weights_bot[k])
        sums = [s + a for s, a in zip(sums, addends)]
    return sums


# Solver stages

def normalize_unsigned_group(values, keep_bits):
    """Common shift that puts the leading one of the largest value at bit keep_bits - 1.

    A positive shift is to the right, a negative one to the left. All zeros: shift 0."""
    length = max(v.bit_length() for v in values)
    if length == 0:
        return list(values), 0
    shift = length - keep_bits
    if shift >= 0:
        return [v >> shift for v in values], shift
    return [v << -shift for v in values], shift


def normalize_signed_group(values, keep_bits):
    """Common arithmetic right shift so every value fits keep_bits (signed)."""
    length = max(magnitude_bits(v) for v in values)
    shift = max(0, length - (keep_bits - 1))
    return [v >> shift for v in values], shift


def reciprocal(det):
    """Stages 11-14: sign, normalization, table, interpolation, saturation.

    Returns (negative, rcp, det_shift, out_of_range)."""
    negative = det < 0
    magnitude = -det if negative else det

    # stage 11: normalize to bit 35
    zeros = leading_zeros(magnitude, 36) if magnitude else 36
    out_of_range = zeros > DET_SHIFT_MAX
    if out_of_range:
        zeros = DET_SHIFT_MAX
        normalized = 1 << 35
    else:
        normalized = mask(magnitude << zeros, 36)

    # stage 12: table read
    index = (normalized >> 30) & 0x1F
    low = (normalized >> 19) & 0x7FF
    value = RCP_VALUE[index]
    slope = RCP_SLOPE[index]

    # stage 13: interpolation multiply
    correction = (slope * low) >> 11

    # stage 14: subtract
    rcp = value - correction
    return negative, rcp, zeros, out_of_range


def solve(m_top, m_bot, sums, tw, ti, water_max, iodine_max, hold_when_ill=False):
    """One solve, stages 8 to 16. Returns (tw, ti, ill, water_clamped, iodine_clamped, updated)."""
    sum_top, sum_bot, j00, j01, j10, j11 = sums

    # stage 8: residuals (at the sums' 2^-32 scale) and Jacobian normalization
    res_top = (m_top << (E_FRAC - M_BITS)) - sum_top
    res_bot = (m_bot << (E_FRAC - M_BITS)) - sum_bot
    (n00, n01, n10, n11), jac_shift = normalize_unsigned_group([j00, j01, j10, j11], 18)
    (r_top, r_bot), res_shift = normalize_signed_group([res_top, res_bot], 18)

    # stage 9: determinant and adjugate products
    det_a = n00 * n11
    det_b = n01 * n10
    num_w_a = n11 * r_top
    num_w_b = n01 * r_bot
    num_i_a = n00 * r_bot
    num_i_b = n10 * r_top

    # stage 10: determinant and numerators
    det = det_a - det_b
    num_w = num_w_a - num_w_b
    num_i = num_i_a - num_i_b

    # stages 11-14: reciprocal; numerators normalized to 18 bits alongside
    negative, rcp, det_shift, out_of_range = reciprocal(det)
    (step_w, step_i), num_shift = normalize_signed_group([num_w, num_i], 18)
    if negative:
        step_w = -step_w
        step_i = -step_i

    # stage 15: step multiplies
    product_w = step_w * rcp
    product_i = step_i * rcp

    # stage 16: denormalize, subtract, clamp
    exponent = det_shift + res_shift - jac_shift + num_shift + STEP_EXPONENT
    delta_w = scale_delta(product_w, exponent)
    delta_i = scale_delta(product_i, exponent)
    new_w, water_clamped = clamp(tw - delta_w, water_max)
    new_i, iodine_clamped = clamp(ti - delta_i, iodine_max)

    if out_of_range and hold_when_ill:
        return tw, ti, True, None, None, False
    return new_w, new_i, out_of_range, water_clamped, iodine_clamped, True


def scale_delta(product, exponent):
    """product * 2^exponent, floored, saturated to 18-bit signed."""
    if exponent >= 0:
        value = product << exponent
    else:
        value = product >> min(-exponent, 63)
    return max(DELTA_MIN, min(DELTA_MAX, value))


def clamp(value, upper):
    if value < 0:
        return 0, True
    if value > upper:
        return upper, True
    return value, False


def process_ray(ray, config, stepping_b=False):
    """A whole ray: start estimate, three iterations, result fields.

    ray: dict with m_top, m_bot, channel, tag.
    config: dict with mu_w[16], mu_i[16], weights_top[512][16], weights_bot[512][16],
    grid[256] as (tw, ti), water_max, iodine_max.
    """
    tw, ti = config["grid"][grid_index(ray["m_top"], ray["m_bot"])]
    channel = ray["channel"]
    ill = False
    water_clamped = False
    iodine_clamped = False
    for _ in range(ITERATIONS):
        sums = lane_window(tw, ti, config["mu_w"], config["mu_i"],
                           config["weights_top"][channel], config["weights_bot"][channel])
        new_w, new_i, range_flag, clamp_w, clamp_i, updated = solve(
            ray["m_top"], ray["m_bot"], sums, tw, ti,
            config["water_max"], config["iodine_max"], hold_when_ill=stepping_b)
        ill = ill or range_flag
        if updated:
            tw, ti = new_w, new_i
            water_clamped, iodine_clamped = clamp_w, clamp_i
    return {
        "tw": tw,
        "ti": ti,
        "ill": ill if stepping_b else False,
        "ill_raw": ill,
        "water_clamped": water_clamped,
        "iodine_clamped": iodine_clamped,
        "tag": ray["tag"],
    }


def result_word(result):
    return (result["tw"]
            | result["ti"] << 16
            | int(result["ill"]) << 32
            | int(result["water_clamped"]) << 33
            | int(result["iodine_clamped"]) << 34
            | result["tag"] << 41)


def ray_word(ray):
    return ray["m_top"] | ray["m_bot"] << 24 | ray["channel"] << 48 | ray["tag"] << 57


# Double-precision reference

def forward(tw, ti, mu_w, mu_i, weights_top, weights_bot):
    """Model signals and Jacobian sums in real units.

    tw, ti in LSB units; mu values raw (log2 attenuation per LSB is mu * 2^-25);
    weights raw U0.16. Returns S_top, S_bot and the 2x2 derivative dS/dt per LSB."""
    s_top = s_bot = 0.0
    jac = [[0.0, 0.0], [0.0, 0.0]]
    for k in range(NUM_BINS):
        a_w = mu_w[k] * 2.0 ** -25
        a_i = mu_i[k] * 2.0 ** -25
        e = 2.0 ** -(a_w * tw + a_i * ti)
        w_t = weights_top[k] * 2.0 ** -16
        w_b = weights_bot[k] * 2.0 ** -16
        s_top += w_t * e
        s_bot += w_b * e
        jac[0][0] -= math.log(2.0) * w_t * e * a_w
        jac[0][1] -= math.log(2.0) * w_t * e * a_i
        jac[1][0] -= math.log(2.0) * w_b * e * a_w
        jac[1][1] -= math.log(2.0) * w_b * e * a_i
    return s_top, s_bot, jac


def reference_ray(m_top, m_bot, tw, ti, mu_w, mu_i, weights_top, weights_bot, iterations=ITERATIONS,
                  upper=None):
    """Gauss-Newton in double precision from the same start. With upper = (water, iodine)
    each estimate is clamped to [0, upper] after each step. Returns the path."""
    path = [(tw, ti)]
    for _ in range(iterations):
        s_top, s_bot, jac = forward(tw, ti, mu_w, mu_i, weights_top, weights_bot)
        r_top = m_top * 2.0 ** -24 - s_top
        r_bot = m_bot * 2.0 ** -24 - s_bot
        det = jac[0][0] * jac[1][1] - jac[0][1] * jac[1][0]
        if det == 0.0:
            break
        d_w = (jac[1][1] * r_top - jac[0][1] * r_bot) / det
        d_i = (jac[0][0] * r_bot - jac[1][0] * r_top) / det
        tw, ti = tw + d_w, ti + d_i
        if upper is not None:
            tw = min(max(tw, 0.0), upper[0])
            ti = min(max(ti, 0.0), upper[1])
        path.append((tw, ti))
    return path
