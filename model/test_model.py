"""Tests of the bit-exact model and its double-precision reference."""

import filecmp
import math
import os
import random
import subprocess
import sys

import pytest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(MODEL_DIR, "..", "tests", "cases")
sys.path.insert(0, MODEL_DIR)

import gen_cases  # noqa: E402
import sdu_model as model  # noqa: E402

# Accuracy of the bit-exact model against the three-iteration reference, in LSB
# (2^-10 cm water, 2^-10 mg/cm^2 iodine), over the phantom set below
ACCURACY_SEED = 1
ACCURACY_RAYS = 5000
WATER_BOUND_LSB = 2.5
IODINE_BOUND_LSB = 24.0


@pytest.fixture(scope="module")
def config():
    return gen_cases.make_config()


def reference_path(config, ray, start, iterations, step_scale=1.0):
    """Gauss-Newton in double precision without clamping; step_scale 1 is the model's own step."""
    channel = ray["channel"]
    weights_top = config["weights_top"][channel]
    weights_bot = config["weights_bot"][channel]
    tw, ti = start
    path = [(tw, ti)]
    for _ in range(iterations):
        s_top, s_bot, jac = model.forward(tw, ti, config["mu_w"], config["mu_i"], weights_top, weights_bot)
        r_top = ray["m_top"] * 2.0 ** -24 - s_top
        r_bot = ray["m_bot"] * 2.0 ** -24 - s_bot
        det = jac[0][0] * jac[1][1] - jac[0][1] * jac[1][0]
        d_w = (jac[1][1] * r_top - jac[0][1] * r_bot) / det
        d_i = (jac[0][0] * r_bot - jac[1][0] * r_top) / det
        tw, ti = tw + step_scale * d_w, ti + step_scale * d_i
        path.append((tw, ti))
    return path


def start_estimate(config, ray):
    return config["grid"][model.grid_index(ray["m_top"], ray["m_bot"])]


def distance(a, b):
    return max(abs(a[0] - b[0]), abs(a[1] - b[1]))


# Tables

def test_exp2_table_matches_definition():
    assert len(model.EXP_VALUE) == 32
    for i in range(33):
        assert model.EXP_TABLE[i] == round(2.0 ** 17 * 2.0 ** (-i / 32))
    assert model.EXP_VALUE[0] == 1 << 17
    assert model.EXP_TABLE[32] == 1 << 16
    for i in range(32):
        assert model.EXP_SLOPE[i] == model.EXP_TABLE[i] - model.EXP_TABLE[i + 1]

    # decreasing values, decreasing slopes (2^-x is convex)
    assert all(a > b for a, b in zip(model.EXP_TABLE, model.EXP_TABLE[1:]))
    assert all(s > 0 for s in model.EXP_SLOPE)
    assert all(a > b for a, b in zip(model.EXP_SLOPE, model.EXP_SLOPE[1:]))

    # widths: value U1.17 in 18 bits, slope in 12 bits
    assert max(model.EXP_VALUE).bit_length() == 18
    assert max(model.EXP_SLOPE).bit_length() <= 12


def test_exp2_interpolation_accuracy():
    for fraction in range(1 << 16):
        index = fraction >> 11
        low = fraction & 0x7FF
        mantissa = model.EXP_VALUE[index] - ((model.EXP_SLOPE[index] * low + 1024) >> 11)
        exact = 2.0 ** 17 * 2.0 ** (-fraction / 65536)
        assert abs(mantissa - exact) <= 2.0 ** -14 * exact + 1


def test_lane_bin_follows_forward_model():
    rng = random.Random(11)
    operands = [(rng.randrange(1 << 16), rng.randrange(1 << 16), rng.randrange(1 << 16),
                 rng.randrange(1 << 16), rng.randrange(1 << 16), rng.randrange(1 << 16))
                for _ in range(3000)]
    operands += [(0, 0, 0, 0, 0xFFFF, 0xFFFF), (0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF)]
    for tw, ti, mu_w, mu_i, wt, wb in operands:
        addends = model.lane_bin(tw, ti, mu_w, mu_i, wt, wb)
        weighted_top, weighted_bot, jac_tw, jac_ti, jac_bw, jac_bi = addends
        argument = ((mu_w * tw) >> 9) + ((mu_i * ti) >> 9)
        exponential = 2.0 ** 32 * 2.0 ** (-argument / 65536)

        # every addend fits the 32 bits that stage 7 shifts
        assert all(value < 1 << 32 for value in addends)

        # weighted terms: the table error and one LSB of the U1.17 mantissa
        # (up to 2^-16 of it), then one LSB of the shifted value
        table_error = 2.0 ** -14 + 2.0 ** -16
        for weight, weighted in ((wt, weighted_top), (wb, weighted_bot)):
            exact = weight * 2.0 ** -16 * exponential
            assert abs(weighted - exact) <= table_error * exact + 2

        # Jacobian terms: the same, plus the 14 bits dropped from the weighted
        # product, worth mu / 8 before the shift
        shift = min(argument >> 16, 63)
        for weight, mu, jac in ((wt, mu_w, jac_tw), (wt, mu_i, jac_ti), (wb, mu_w, jac_bw), (wb, mu_i, jac_bi)):
            exact = weight * 2.0 ** -16 * exponential * mu * 2.0 ** -16
            assert abs(jac - exact) <= table_error * exact + mu / 8.0 / 2.0 ** shift + 2


def test_reciprocal_table_matches_definition():
    assert len(model.RCP_VALUE) == 32
    for i in range(33):
        assert model.RCP_TABLE[i] == round(2.0 ** 17 * math.log2(math.e) / (1.0 + i / 32))
    for i in range(32):
        assert model.RCP_SLOPE[i] == model.RCP_TABLE[i] - model.RCP_TABLE[i + 1]
    assert all(a > b for a, b in zip(model.RCP_TABLE, model.RCP_TABLE[1:]))
    assert all(a > b for a, b in zip(model.RCP_SLOPE, model.RCP_SLOPE[1:]))

    # U1.17 in 18 bits
    assert max(model.RCP_VALUE).bit_length() == 18


def test_reciprocal_accuracy_and_range():
    for top in range(1 << 16):
        for low_bits in (0, (1 << 19) - 1):
            det = (1 << 35) | (top << 19) | low_bits
            negative, rcp, shift, out_of_range = model.reciprocal(det)
            exact = 2.0 ** 17 * math.log2(math.e) / (det / 2.0 ** 35)
            assert not negative and shift == 0 and not out_of_range
            assert abs(rcp - exact) <= 2.6e-4 * exact

    # range ends with the leading one at bit 19
    assert model.reciprocal(1 << 19)[2:] == (16, False)
    assert model.reciprocal(-(1 << 19))[0]
    for det in (0, 1, (1 << 19) - 1, -((1 << 19) - 1)):
        negative, rcp, shift, out_of_range = model.reciprocal(det)
        assert out_of_range and shift == 16 and rcp == model.RCP_VALUE[0]


# Start estimate

def test_coarse_log2_saturates():
    assert model.coarse_log2(0) == 15
    assert model.coarse_log2(1) == 15
    assert model.coarse_log2(1 << 8) == 15
    assert model.coarse_log2((1 << 9) - 1) == 15
    assert model.coarse_log2(1 << 9) == 14
    assert model.coarse_log2(0x7FFFFF) == 1
    assert model.coarse_log2(0x800000) == 0
    assert model.coarse_log2(0xFFFFFF) == 0
    previous = 0
    for bit in range(23, -1, -1):
        value = model.coarse_log2(1 << bit)
        assert value >= previous and value <= 15
        previous = value
    assert model.grid_index(0, 0) == 0xFF
    assert model.grid_index(0xFFFFFF, 0xFFFFFF) == 0x00
    assert model.grid_index(0, 0xFFFFFF) == 0xF0
    assert model.grid_index(0x3A0000, 0x001234) == 0x2B


# Step scale

def test_step_scale_matches_gauss_newton(config):
    assert model.STEP_EXPONENT == 9 - model.RCP_FRAC - 35
    rays = gen_cases.phantom_rays(config, 200, random.Random(4))
    largest = 0.0
    for ray in rays:
        channel = ray["channel"]
        tw, ti = start_estimate(config, ray)
        for _ in range(model.ITERATIONS):
            sums = model.lane_window(tw, ti, config["mu_w"], config["mu_i"],
                                     config["weights_top"][channel], config["weights_bot"][channel])
            new_w, new_i, ill, clamped_w, clamped_i, _ = model.solve(
                ray["m_top"], ray["m_bot"], sums, tw, ti, 0xFFFF, 0xFFFF)
            assert not ill

            # the same step in floating point from the same sums
            s_top, s_bot, g00, g01, g10, g11 = sums
            r_top = (ray["m_top"] << 8) - s_top
            r_bot = (ray["m_bot"] << 8) - s_bot
            det = g00 * g11 - g01 * g10
            step_w = 2.0 ** 9 * (g11 * r_top - g01 * r_bot) / (math.log(2.0) * det)
            step_i = 2.0 ** 9 * (g00 * r_bot - g10 * r_top) / (math.log(2.0) * det)
            for old, new, step, clamped in ((tw, new_w, step_w, clamped_w), (ti, new_i, step_i, clamped_i)):
                if clamped or abs(step) >= model.DELTA_MAX:
                    continue
                assert abs((old - new) - step) <= 2.0 ** -10 * abs(step) + 3
                largest = max(largest, abs(step))
            tw, ti = new_w, new_i
    assert largest > 1000


# Double-precision reference (DR-3)

def test_reference_converges_quadratically(config):
    rays = gen_cases.phantom_rays(config, 40, random.Random(3))
    for ray in rays:
        start = start_estimate(config, ray)
        solution = reference_path(config, ray, start, 20)[-1]
        path = reference_path(config, ray, start, 6)
        assert path[:4] == model.reference_ray(
            ray["m_top"], ray["m_bot"], start[0], start[1], config["mu_w"], config["mu_i"],
            config["weights_top"][ray["channel"]], config["weights_bot"][ray["channel"]])
        errors = [distance(point, solution) for point in path]
        checked = 0
        for before, after in zip(errors, errors[1:]):
            if 1e-2 <= before <= 1000.0:
                assert after <= 0.01 * before ** 2
                checked += 1
        assert checked >= 1


def test_ln2_factor_needed(config):
    rays = gen_cases.phantom_rays(config, 100, random.Random(3))
    worst_with = 0.0
    best_without = math.inf
    for ray in rays:
        solution = reference_path(config, ray, start_estimate(config, ray), 20)[-1]
        start = (solution[0] + 512.0, solution[1] + 2048.0)
        with_ln2 = reference_path(config, ray, start, 3)[-1]
        without_ln2 = reference_path(config, ray, start, 3, step_scale=math.log(2.0))[-1]
        worst_with = max(worst_with, distance(with_ln2, solution))
        best_without = min(best_without, distance(without_ln2, solution))
    assert worst_with < 0.1
    assert best_without > 5.0


# Bit-exact model against the reference

def test_accuracy_against_reference(config):
    rays = gen_cases.phantom_rays(config, ACCURACY_RAYS, random.Random(ACCURACY_SEED))
    upper = (float(config["water_max"]), float(config["iodine_max"]))
    worst_w = worst_i = 0.0
    for ray in rays:
        result = model.process_ray(ray, config)
        assert not result["ill_raw"]
        tw, ti = start_estimate(config, ray)
        channel = ray["channel"]
        ref_w, ref_i = model.reference_ray(
            ray["m_top"], ray["m_bot"], tw, ti, config["mu_w"], config["mu_i"],
            config["weights_top"][channel], config["weights_bot"][channel], upper=upper)[-1]
        worst_w = max(worst_w, abs(result["tw"] - ref_w))
        worst_i = max(worst_i, abs(result["ti"] - ref_i))
    print("worst difference: water %.2f LSB, iodine %.2f LSB" % (worst_w, worst_i))
    assert worst_w <= WATER_BOUND_LSB
    assert worst_i <= IODINE_BOUND_LSB


# Ill-conditioned rays (channel 511 has equal spectra)

def test_ill_rays_base(config):
    for ray in gen_cases.ill_rays(config, random.Random(9), 24):
        result = model.process_ray(ray, config)
        assert result["ill_raw"]
        assert not result["ill"]
        assert (model.result_word(result) >> 32) & 1 == 0

        # the saturated step is applied and clamps
        assert (result["tw"], result["ti"]) != start_estimate(config, ray)
        assert result["water_clamped"] or result["iodine_clamped"]


def test_ill_rays_stepping_b(config):
    for ray in gen_cases.ill_rays(config, random.Random(9), 24):
        result = model.process_ray(ray, config, stepping_b=True)
        assert result["ill_raw"] and result["ill"]
        assert (result["tw"], result["ti"]) == start_estimate(config, ray)
        assert not result["water_clamped"]
        assert not result["iodine_clamped"]
        word = model.result_word(result)
        assert (word >> 32) & 0x7 == 0x1


# Generated cases

def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, os.path.join(MODEL_DIR, "gen_cases.py"), "--out", str(tmp_path)],
                   check=True)
    generated = sorted(os.listdir(tmp_path))
    assert generated
    committed = []
    for name in sorted(os.listdir(CASES_DIR)):
        with open(os.path.join(CASES_DIR, name), errors="replace") as handle:
            if "generated by model/gen_cases.py" in handle.readline():
                committed.append(name)
    assert committed == generated
    for name in generated:
        assert filecmp.cmp(os.path.join(tmp_path, name), os.path.join(CASES_DIR, name), shallow=False), name
