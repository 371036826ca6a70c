#!/usr/bin/env python3
"""Writes tests/cases/solver_vectors.hex, the hand-offs of the solver's unit bench
tests/solver/sdu_solver_tb.sv, with the bit-exact model's update for each.

Each line is one solve, in hex, fields separated by underscores:

    sum_top _ sum_bot _ jac_top_w _ jac_top_i _ jac_bot_w _ jac_bot_i   (37 bits, 10 digits)
    _ m_top _ m_bot                                                    (24 bits, 6 digits)
    _ tw _ ti _ water_max _ iodine_max                                 (16 bits, 4 digits)
    _ new tw _ new ti                                                  (16 bits, 4 digits)
    _ water_clamped _ iodine_clamped _ range flag                      (1 digit each)

The expectations come from sdu_model.solve() of the base stepping
(hold_when_ill=False). The directed cases come first, each after a comment line
that names it. They include Jacobians whose determinant products n00*n11 or
n01*n10 reach 2^35 and more, which the project's coefficient set never gives
(its Jacobian terms stay far below the largest sums) and which need the
zero-extension of the unsigned products in stage 10. The random cases draw sums
of random bit lengths, so that every normalization shift is taken.

With the default seed, 21 of the 82 directed cases have a determinant product
of 2^35 or more (18 with n00*n11, 7 with n01*n10, 4 with both), the largest
(2^18 - 1)^2, and 149 of the 3,000 random cases do. The script prints these
counts and writes them on the file's second line.

The script fails when a directed case with a determinant product of 2^35 or
more is missing, or when any shift value, sign, range flag, saturation or clamp
direction listed in check_coverage() is not reached. Rerun it after a model
change and commit its output with it.
"""

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
import sdu_model as model  # noqa: E402

SUM_BITS = 37
SUM_MAX = (1 << SUM_BITS) - 1
M_MAX = (1 << model.M_BITS) - 1
T_MAX = (1 << model.T_BITS) - 1
N_MAX = (1 << 18) - 1
RANDOM_COUNT = 3000
WIDE_PRODUCT = 1 << 35

# Shift ranges of the specification's stage 16 exponent
JAC_SHIFTS = range(-17, 20)
RES_SHIFTS = range(0, 21)
NUM_SHIFTS = range(0, 20)
DET_SHIFTS = range(0, 17)
EXPONENT_MIN = -62


def random_bits(rng, bits):
    """A value of exactly the given bit length (0 for 0)."""
    if bits == 0:
        return 0
    return (1 << (bits - 1)) | rng.getrandbits(bits - 1)


def trace(case):
    """The solver's intermediate values, through the model's own stage functions."""
    sum_top, sum_bot, j00, j01, j10, j11 = case["sums"]
    res_top = (case["m_top"] << (model.E_FRAC - model.M_BITS)) - sum_top
    res_bot = (case["m_bot"] << (model.E_FRAC - model.M_BITS)) - sum_bot
    (n00, n01, n10, n11), jac_shift = model.normalize_unsigned_group([j00, j01, j10, j11], 18)
    (r_top, r_bot), res_shift = model.normalize_signed_group([res_top, res_bot], 18)
    det_a = n00 * n11
    det_b = n01 * n10
    det = det_a - det_b
    num_w = n11 * r_top - n01 * r_bot
    num_i = n00 * r_bot - n10 * r_top
    negative, rcp, det_shift, out_of_range = model.reciprocal(det)
    (step_w, step_i), num_shift = model.normalize_signed_group([num_w, num_i], 18)
    if negative:
        step_w = -step_w
        step_i = -step_i
    exponent = det_shift + res_shift - jac_shift + num_shift + model.STEP_EXPONENT
    deltas = []
    saturated = []
    for product in (step_w * rcp, step_i * rcp):
        if exponent >= 0:
            value = product << exponent
        else:
            value = product >> min(-exponent, 63)
        deltas.append(model.scale_delta(product, exponent))
        saturated.append(0 if model.DELTA_MIN <= value <= model.DELTA_MAX else (1 if value > 0 else -1))
    return {
        "jac_shift": jac_shift if any((j00, j01, j10, j11)) else None,
        "res_shift": res_shift,
        "det_a": det_a,
        "det_b": det_b,
        "det": det,
        "det_shift": det_shift,
        "range": out_of_range,
        "num_shift": num_shift,
        "exponent": exponent,
        "delta_w": deltas[0],
        "delta_i": deltas[1],
        "saturated_w": saturated[0],
        "saturated_i": saturated[1],
    }


def make_case(note, m_top, m_bot, sums, tw, ti, water_max=T_MAX, iodine_max=T_MAX):
    for value in sums:
        assert 0 <= value <= SUM_MAX, (note, value)
    assert 0 <= m_top <= M_MAX and 0 <= m_bot <= M_MAX, note
    for value in (tw, ti, water_max, iodine_max):
        assert 0 <= value <= T_MAX, (note, value)
    return {"note": note, "m_top": m_top, "m_bot": m_bot, "sums": list(sums),
            "tw": tw, "ti": ti, "water_max": water_max, "iodine_max": iodine_max}


def expect(case):
    """The model's update, checked against the trace's deltas and clamp."""
    new_w, new_i, range_flag, clamped_w, clamped_i, updated = model.solve(
        case["m_top"], case["m_bot"], case["sums"], case["tw"], case["ti"],
        case["water_max"], case["iodine_max"], hold_when_ill=False)
    assert updated
    stages = trace(case)
    assert (new_w, clamped_w) == model.clamp(case["tw"] - stages["delta_w"], case["water_max"])
    assert (new_i, clamped_i) == model.clamp(case["ti"] - stages["delta_i"], case["iodine_max"])
    assert range_flag == stages["range"]
    case["expect"] = (new_w, new_i, int(clamped_w), int(clamped_i), int(range_flag))
    case["trace"] = stages
    return case


def residual_sums(m, residual):
    """A sum that leaves the given residual against the transmission m, or None."""
    value = (m << (model.E_FRAC - model.M_BITS)) - residual
    return value if 0 <= value <= SUM_MAX else None


def jacobian_at(n, shift, rng):
    """Jacobian sums that normalize to n (leading one of the largest at bit 17)
    with the given shift; a right shift fills the dropped bits at random."""
    if shift >= 0:
        return [(v << shift) | (rng.getrandbits(shift) if shift and v else 0) for v in n]
    return [v >> -shift for v in n]


def find_base(rng, want_w, want_i):
    """Sums and transmissions whose deltas have the wanted signs and stay below 2^12."""
    while True:
        n = [random_bits(rng, 18)] + [rng.getrandbits(17) for _ in range(3)]
        rng.shuffle(n)
        jac = jacobian_at(n, rng.randrange(0, 8), rng)
        m_top = rng.getrandbits(24)
        m_bot = rng.getrandbits(24)
        sum_top = residual_sums(m_top, rng.randrange(-(1 << 20), 1 << 20))
        sum_bot = residual_sums(m_bot, rng.randrange(-(1 << 20), 1 << 20))
        if sum_top is None or sum_bot is None:
            continue
        case = make_case("", m_top, m_bot, [sum_top, sum_bot] + jac, 0, 0)
        stages = trace(case)
        if stages["range"]:
            continue
        dw, di = stages["delta_w"], stages["delta_i"]
        if 16 <= want_w * dw < 4096 and 16 <= want_i * di < 4096:
            return case


def directed_cases(rng):
    cases = []
    mid = 0x8000

    def add(note, m_top, m_bot, sums, tw=mid, ti=mid, water_max=T_MAX, iodine_max=T_MAX):
        cases.append(make_case(note, m_top, m_bot, sums, tw, ti, water_max, iodine_max))

    # Diagonal Jacobian at the largest sums: n00 = n11 = 2^18 - 1, n00*n11 near 2^36
    add("diagonal Jacobian at the largest sums, residuals of 2^20",
        0x400000, 0x200000, [(0x400000 << 8) - (1 << 20), (0x200000 << 8) + (1 << 20), SUM_MAX, 0, 0, SUM_MAX])
    add("diagonal Jacobian at the largest sums, zero residuals",
        0x123456, 0xFEDCBA, [0x123456 << 8, 0xFEDCBA << 8, SUM_MAX, 0, 0, SUM_MAX], 0x1234, 0xFEDC)
    add("diagonal Jacobian at the largest sums, residuals of 5 and -3: exponent -62",
        0x100000, 0x100000, [(0x100000 << 8) - 5, (0x100000 << 8) + 3, SUM_MAX, 0, 0, SUM_MAX])
    add("diagonal Jacobian at the largest sums, largest negative residuals",
        0, 0, [SUM_MAX, SUM_MAX, SUM_MAX, 0, 0, SUM_MAX])
    add("diagonal Jacobian at the largest sums, largest positive residuals",
        M_MAX, M_MAX, [0, 0, SUM_MAX, 0, 0, SUM_MAX])
    # Mirror: the off-diagonal pair at the largest sums, negative determinant
    add("off-diagonal Jacobian at the largest sums, residuals of 2^20 and -2^21",
        0x400000, 0x200000, [(0x400000 << 8) - (1 << 20), (0x200000 << 8) + (1 << 21), 0, SUM_MAX, SUM_MAX, 0])
    add("off-diagonal Jacobian at the largest sums, largest negative residuals",
        0, 0, [SUM_MAX, SUM_MAX, 0, SUM_MAX, SUM_MAX, 0])
    # Both products at 2^35 and more
    add("all four Jacobian sums at the largest value: determinant 0, range flag",
        0x300000, 0x280000, [(0x300000 << 8) - 777, (0x280000 << 8) + 999, SUM_MAX, SUM_MAX, SUM_MAX, SUM_MAX])
    near = N_MAX << 19
    for n10, note in ((N_MAX - 3, "3 (2^18 - 1), inside the reciprocal's range"),
                      (N_MAX - 2, "2 (2^18 - 1) = 2^19 - 2, below the reciprocal's range")):
        add("both determinant products near 2^36, determinant " + note,
            0x200000, 0x100000, [(0x200000 << 8) - 4096, (0x100000 << 8) + 8192, near, near, n10 << 19, near])
    add("both determinant products near 2^36, determinant -3 (2^18 - 1)",
        0x200000, 0x100000, [(0x200000 << 8) - 4096, (0x100000 << 8) + 8192,
                             (N_MAX - 3) << 19, near, near, near])
    # Determinant products at 2^35: 185364^2 = 2^35 + 74128, 185363^2 = 2^35 - 296599
    for n, note in ((185364, "just above 2^35"), (185363, "just below 2^35")):
        add("diagonal products %s, unscaled sums" % note,
            0x654321, 0x123456, [(0x654321 << 8) - 100000, (0x123456 << 8) + 50000, n, 0, 0, n])
        add("diagonal products %s, sums scaled by 2^19" % note,
            0x654321, 0x123456, [(0x654321 << 8) - 100000, (0x123456 << 8) + 50000,
                                 (n << 19) | 0x5A5A5, 0, 0, (n << 19) | 0x3C3C3])
        add("off-diagonal products %s, sums scaled by 2^19" % note,
            0x654321, 0x123456, [(0x654321 << 8) - 100000, (0x123456 << 8) + 50000,
                                 0, (n << 19) | 0x7FFFF, (n << 19), 0])
    add("diagonal product above 2^35 less an off-diagonal product below it",
        0x0ABCDE, 0x0FEDCB, [(0x0ABCDE << 8) + 12345, (0x0FEDCB << 8) - 54321,
                             N_MAX << 19, 150000 << 19, 200000 << 19, N_MAX << 19])

    # Reciprocal range: |det| = 2^19 is inside, 2^19 - 1 is below
    top = 1 << 17
    for det_n, note in (([top, 0, 0, 4], "2^19, inside the range"),
                        ([top, 1, 1, 4], "2^19 - 1, below the range"),
                        ([0, top, 4, 0], "-2^19, inside the range"),
                        ([1, top, 4, 1], "-(2^19 - 1), below the range"),
                        ([top, 0, 0, 8], "2^20"),
                        ([top, 0, 0, 2], "2^18, below the range")):
        for shift in (0, 19):
            add("determinant %s, Jacobian shift %d" % (note, shift),
                0x345678, 0x456789, [(0x345678 << 8) - 3000, (0x456789 << 8) + 7000]
                + jacobian_at(det_n, shift, rng))
    add("determinant 2^19 with the smallest Jacobian of bit length 18",
        0x111111, 0x222222, [(0x111111 << 8) - 1, (0x222222 << 8) + 1, top, 0, 0, 4])

    # Zero Jacobian
    add("zero Jacobian, residuals of 2^16", 0x200000, 0x200000,
        [(0x200000 << 8) - (1 << 16), (0x200000 << 8) + (1 << 16), 0, 0, 0, 0])
    add("zero Jacobian, zero residuals", 0x200000, 0x200000, [0x200000 << 8, 0x200000 << 8, 0, 0, 0, 0])
    add("zero Jacobian and zero sums, zero transmissions", 0, 0, [0, 0, 0, 0, 0, 0], 0, 0)
    add("zero Jacobian, largest negative residuals", 0, 0, [SUM_MAX, SUM_MAX, 0, 0, 0, 0])
    # Smallest nonzero Jacobian: jac_shift -17
    add("Jacobian sums of 1: shift -17", 0x300000, 0x300000,
        [(0x300000 << 8) - 1000, (0x300000 << 8) + 2000, 1, 0, 0, 1])
    add("Jacobian sums of 1 and 0, determinant 0", 0x300000, 0x300000,
        [(0x300000 << 8) - 1000, (0x300000 << 8) + 2000, 1, 1, 1, 1])
    add("Jacobian sums of 1, largest negative residuals: exponent 27",
        0, 0, [SUM_MAX, SUM_MAX - (1 << 36), 1, 1, 0, 0])

    # Residuals
    base_jac = [0x1F0000000, 0x0C0000000, 0x090000000, 0x1A0000000]
    add("ordinary Jacobian, zero residuals", 0x2468AC, 0x13579B, [0x2468AC << 8, 0x13579B << 8] + base_jac,
        0x0400, 0x0080)
    add("ordinary Jacobian, largest positive residuals", M_MAX, M_MAX, [0, 0] + base_jac)
    add("ordinary Jacobian, largest negative residuals", 0, 0, [SUM_MAX, SUM_MAX] + base_jac)
    add("n01 = n11 = 2^18 - 1, residuals -2^17 and 2^17 - 1: numerator shift 19",
        0x100000, 0x100000, [(0x100000 << 8) + (1 << 17), (0x100000 << 8) - ((1 << 17) - 1),
                             0, N_MAX, 0, N_MAX])
    add("ordinary Jacobian, residuals 2^17 - 1 and -2^17: residual shift 0",
        0x100000, 0x100000, [(0x100000 << 8) - ((1 << 17) - 1), (0x100000 << 8) + (1 << 17)] + base_jac)
    add("ordinary Jacobian, residuals 2^17 and -2^17 - 1: residual shift 1",
        0x100000, 0x100000, [(0x100000 << 8) - (1 << 17), (0x100000 << 8) + (1 << 17) + 1] + base_jac)
    add("ordinary Jacobian, residuals of -1", 0x100000, 0x100000,
        [(0x100000 << 8) + 1, (0x100000 << 8) + 1] + base_jac)

    # Saturated steps
    add("tiny determinant, largest negative residuals: steps saturate",
        0, 0, [SUM_MAX, 0, top, 0, 0, 4], 0xFFFF, 0)
    add("tiny determinant, largest positive residuals: steps saturate",
        M_MAX, M_MAX, [0, SUM_MAX, top, 0, 0, 4], 0, 0xFFFF)

    # Every clamp direction, and the limits themselves
    for sign_w, sign_i in ((1, 1), (-1, -1), (1, -1), (-1, 1)):
        base = find_base(rng, sign_w, sign_i)
        stages = trace(base)
        for target, note in ((-1, "1 below 0"), (0, "exactly 0"), ("max", "exactly at the limit"),
                             ("over", "1 above the limit"), ("zero_max", "at a limit of 0")):
            for which in ("w", "i"):
                delta = stages["delta_" + which]
                case = dict(base, sums=list(base["sums"]))
                limit = rng.randrange(0x4000, 0xC000)
                other = 0x8000
                if target in (-1, 0):
                    if delta + target < 0:
                        continue
                    estimate = delta + target
                elif target == "max":
                    estimate = limit + delta
                elif target == "over":
                    estimate = limit + 1 + delta
                else:
                    limit = 0
                    if delta < 0:
                        continue
                    estimate = delta
                if not 0 <= estimate <= T_MAX:
                    continue
                if which == "w":
                    add("deltas of signs %+d %+d, water %s" % (sign_w, sign_i, note), case["m_top"], case["m_bot"],
                        case["sums"], estimate, other, limit, T_MAX)
                else:
                    add("deltas of signs %+d %+d, iodine %s" % (sign_w, sign_i, note), case["m_top"], case["m_bot"],
                        case["sums"], other, estimate, T_MAX, limit)
    add("saturated steps against estimate 0xFFFF and 0, limits 0xFFFF",
        0, 0, [SUM_MAX, 0, top, 0, 0, 4], 0xFFFF, 0xFFFF)
    add("saturated steps, limits 0", M_MAX, M_MAX, [0, SUM_MAX, top, 0, 0, 4], 0xFFFF, 0xFFFF, 0, 0)

    # Jacobian shift extremes with ordinary values
    for shift in (-17, -1, 0, 1, 19):
        n = [1 << 17, 0x0ABCD, 0x09876, 0x1F00F]
        jac = jacobian_at(n, shift, rng) if shift >= 0 else [v >> -shift for v in n]
        add("Jacobian shift %d" % shift, 0x345678, 0x456789,
            [(0x345678 << 8) - 300000, (0x456789 << 8) + 700000] + jac)
    return [expect(case) for case in cases]


def random_case(rng, index):
    """Sums of random bit lengths; every fourth case is near-singular."""
    kind = index % 4
    jac_length = rng.randrange(0, SUM_BITS + 1)
    jac = [random_bits(rng, rng.randrange(0, jac_length + 1)) for _ in range(4)]
    jac[rng.randrange(4)] = random_bits(rng, jac_length)
    if kind == 3 and jac_length >= 18:
        # n00*n11 close to n01*n10, for small determinants
        shift = jac_length - 18
        n = [random_bits(rng, 18)] + [random_bits(rng, rng.randrange(1, 19)) for _ in range(2)]
        n00, n01, n11 = n
        n10 = (n00 * n11) // n01 + rng.randrange(-3, 4)
        n10 = min(max(n10, 0), N_MAX)
        jac = jacobian_at([n00, n01, n10, n11], shift, rng)
    m_top = random_bits(rng, rng.randrange(0, model.M_BITS + 1))
    m_bot = random_bits(rng, rng.randrange(0, model.M_BITS + 1))
    sums = []
    for m in (m_top, m_bot):
        if kind == 0:
            sums.append(random_bits(rng, rng.randrange(0, SUM_BITS + 1)))
            continue
        while True:
            length = rng.randrange(0, SUM_BITS + 1)
            residual = random_bits(rng, length) * rng.choice((1, -1))
            value = residual_sums(m, residual)
            if value is not None:
                sums.append(value)
                break
    case = make_case("", m_top, m_bot, sums + jac, 0, 0, T_MAX, T_MAX)
    stages = trace(case)
    # Limits random or full; estimates mostly where the update is not clamped
    water_max = rng.choice((T_MAX, rng.getrandbits(16)))
    iodine_max = rng.choice((T_MAX, rng.getrandbits(16)))
    estimates = []
    for delta, limit in ((stages["delta_w"], water_max), (stages["delta_i"], iodine_max)):
        low, high = max(0, delta), min(T_MAX, limit + delta)
        if low <= high and rng.random() < 0.7:
            estimates.append(rng.randint(low, high))
        else:
            estimates.append(random_bits(rng, rng.randrange(0, 17)))
    case.update(tw=estimates[0], ti=estimates[1], water_max=water_max, iodine_max=iodine_max)
    return expect(case)


def check_coverage(directed, randoms):
    """Fails on any listed corner that the cases do not reach."""
    everything = directed + randoms
    missing = []

    def seen(name, values, wanted):
        for value in wanted:
            if value not in values:
                missing.append("%s %s" % (name, value))

    stages = [case["trace"] for case in everything]
    random_stages = [case["trace"] for case in randoms]
    seen("random Jacobian shift", {s["jac_shift"] for s in random_stages}, list(JAC_SHIFTS) + [None])
    seen("random residual shift", {s["res_shift"] for s in random_stages}, RES_SHIFTS)
    seen("numerator shift", {s["num_shift"] for s in stages}, NUM_SHIFTS)
    seen("random determinant shift", {s["det_shift"] for s in random_stages if not s["range"]}, DET_SHIFTS)
    seen("range flag", {s["range"] for s in stages}, (False, True))
    seen("determinant sign", {s["det"] < 0 for s in stages if s["det"]}, (False, True))
    seen("water saturation", {s["saturated_w"] for s in stages}, (-1, 0, 1))
    seen("iodine saturation", {s["saturated_i"] for s in stages}, (-1, 0, 1))
    seen("exponent", {s["exponent"] for s in stages}, (EXPONENT_MIN,))
    outcomes = set()
    for case in everything:
        new_w, new_i, clamped_w, clamped_i, _ = case["expect"]
        outcomes.add(("water", "none" if not clamped_w else ("low" if new_w == 0 else "high")))
        outcomes.add(("iodine", "none" if not clamped_i else ("low" if new_i == 0 else "high")))
    seen("clamp", outcomes, [(name, way) for name in ("water", "iodine") for way in ("none", "low", "high")])
    wide = [case for case in directed
            if case["trace"]["det_a"] >= WIDE_PRODUCT or case["trace"]["det_b"] >= WIDE_PRODUCT]
    if not wide:
        missing.append("a directed case with a determinant product of 2^35 or more")
    return missing, wide


def line(case):
    sums = "_".join("%010x" % value for value in case["sums"])
    new_w, new_i, clamped_w, clamped_i, range_flag = case["expect"]
    return "%s_%06x_%06x_%04x_%04x_%04x_%04x_%04x_%04x_%x_%x_%x" % (
        sums, case["m_top"], case["m_bot"], case["tw"], case["ti"], case["water_max"], case["iodine_max"],
        new_w, new_i, clamped_w, clamped_i, range_flag)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "solver_vectors.hex"))
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    directed = directed_cases(rng)
    randoms = [random_case(rng, index) for index in range(RANDOM_COUNT)]
    missing, wide = check_coverage(directed, randoms)
    if missing:
        for item in missing:
            print("gen_solver_cases: not reached: %s" % item, file=sys.stderr)
        sys.exit(1)

    everything = directed + randoms
    largest = max(max(case["trace"]["det_a"], case["trace"]["det_b"]) for case in everything)
    random_wide = sum(1 for case in randoms
                      if max(case["trace"]["det_a"], case["trace"]["det_b"]) >= WIDE_PRODUCT)
    exponents = [case["trace"]["exponent"] for case in everything]
    summary = ("%d directed and %d random solves; %d directed and %d random with a determinant product "
               "of 2^35 or more, the largest %d; %d with the range flag; exponents %d to %d"
               % (len(directed), len(randoms), len(wide), random_wide, largest,
                  sum(case["expect"][4] for case in everything), min(exponents), max(exponents)))
    with open(args.out, "w") as out:
        out.write("// generated by tests/gen_solver_cases.py from model/sdu_model.py; do not edit\n")
        out.write("// %s\n" % summary)
        for index, case in enumerate(directed):
            out.write("// %d: %s\n" % (index, case["note"]))
            out.write(line(case) + "\n")
        out.write("// %d to %d: random\n" % (len(directed), len(everything) - 1))
        for case in randoms:
            out.write(line(case) + "\n")
    print(summary)


if __name__ == "__main__":
    main()
