#!/usr/bin/env python3
"""Writes the bench's cases to tests/cases/ from the bit-exact model.

The files are generated: rerun this script (make cases) after a model change and
commit its output with it. Spectra and attenuation coefficients are synthetic: a
photoelectric term falling as E^-3, a constant scattering term, and for iodine a
K-edge at 33.2 keV. They resemble, but are not, tabulated data.
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdu_model as model  # noqa: E402

CHANNELS = 512
BIN_CENTRES_KEV = [24.0 + 7.0 * k for k in range(model.NUM_BINS)]
IODINE_K_EDGE_KEV = 33.2

# mu raw = attenuation (1/LSB of path) * log2(e) * 2^25
RAW_PER_WATER_CM = math.log2(math.e) * 2.0 ** 25 * 2.0 ** -10
RAW_PER_IODINE_MG = math.log2(math.e) * 2.0 ** 25 * 2.0 ** -10 * 1e-3

# Channels with special spectra
ILL_CHANNEL = 511          # equal top and bottom weights: singular Jacobian


def water_attenuation(energy):
    """Linear attenuation of water in 1/cm (synthetic)."""
    return 0.16 + 0.62 * (20.0 / energy) ** 3


def iodine_attenuation(energy):
    """Mass attenuation of iodine in cm^2/g (synthetic)."""
    if energy < IODINE_K_EDGE_KEV:
        return 0.3 + 6.4 * (IODINE_K_EDGE_KEV / energy) ** 2.8
    return 0.3 + 36.0 * (IODINE_K_EDGE_KEV / energy) ** 2.8


def coefficients():
    mu_w = [round(water_attenuation(e) * RAW_PER_WATER_CM) for e in BIN_CENTRES_KEV]
    mu_i = [round(iodine_attenuation(e) * RAW_PER_IODINE_MG) for e in BIN_CENTRES_KEV]
    return mu_w, mu_i


def spectra(channel):
    """Top and bottom layer weights (U0.16) of one channel."""
    gain = 1.0 + 0.04 * math.sin(2.0 * math.pi * channel / CHANNELS)
    shift = 1.0 + 0.03 * (channel / CHANNELS - 0.5)
    top = []
    bottom = []
    for energy in BIN_CENTRES_KEV:
        tube = max(0.0, 120.0 - energy * shift) * math.exp(-2.0 * (20.0 / energy) ** 3)
        absorbed_top = 1.0 - math.exp(-(30.0 / energy) ** 2)
        top.append(tube * absorbed_top)
        bottom.append(tube * (1.0 - absorbed_top) * 0.9)
    scale_top = 0.95 * gain / sum(top)
    scale_bot = 0.95 * gain / sum(bottom)
    weights_top = [round(w * scale_top * 65536) for w in top]
    weights_bot = [round(w * scale_bot * 65536) for w in bottom]
    if channel == ILL_CHANNEL:
        weights_bot = list(weights_top)
    return weights_top, weights_bot


def water_only(m_bot, mu_w, weights_bot):
    """Water path that gives the bottom signal alone, by bisection (double precision)."""
    low, high = 0.0, 65535.0
    for _ in range(40):
        middle = (low + high) / 2
        s_bot = model.forward(middle, 0.0, mu_w, mu_w, weights_bot, weights_bot)[1]
        if s_bot * 2 ** 24 > m_bot:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def start_grid(mu_w, mu_i, weights_top, weights_bot):
    """Start estimates for each pair of coarse log2 values: the double-precision solution
    for signals in the middle of the two octaves, or the water-only path where that
    solution falls outside the range."""
    grid = []
    for index in range(256):
        lz_top = index >> 4
        lz_bot = index & 15
        m_top = round(2.0 ** (24 - lz_top - 0.5))
        m_bot = round(2.0 ** (24 - lz_bot - 0.5))
        tw = water_only(m_bot, mu_w, weights_bot)
        path = model.reference_ray(m_top, m_bot, tw, 0.0, mu_w, mu_i, weights_top, weights_bot,
                                   iterations=30, upper=(65535.0, 65535.0))
        solved_w, solved_i = path[-1]
        if 0.0 < solved_w < 65535.0 and 0.0 <= solved_i < 65535.0:
            tw, ti = solved_w, solved_i
        else:
            ti = 0.0
        grid.append((min(max(round(tw), 0), 0xFFFF), min(max(round(ti), 0), 0xFFFF)))
    return grid


def make_config():
    mu_w, mu_i = coefficients()
    weights = [spectra(c) for c in range(CHANNELS)]
    weights_top = [w[0] for w in weights]
    weights_bot = [w[1] for w in weights]
    grid = start_grid(mu_w, mu_i, weights_top[0], weights_bot[0])
    return {
        "mu_w": mu_w,
        "mu_i": mu_i,
        "weights_top": weights_top,
        "weights_bot": weights_bot,
        "grid": grid,
        "water_max": 0xFFFF,
        "iodine_max": 0xFFFF,
    }


def signals(config, channel, tw, ti):
    """Measured signals of a phantom path (tw, ti in LSB), with the model's own forward
    model in double precision, rounded to 24 bits."""
    s_top, s_bot, _ = model.forward(tw, ti, config["mu_w"], config["mu_i"],
                                    config["weights_top"][channel], config["weights_bot"][channel])
    m_top = min(max(round(s_top * 2 ** 24), 0), 0xFFFFFF)
    m_bot = min(max(round(s_bot * 2 ** 24), 0), 0xFFFFFF)
    return m_top, m_bot


def phantom_rays(config, count, rng, tag_base=0):
    rays = []
    for n in range(count):
        channel = rng.randrange(CHANNELS - 1)
        tw = rng.uniform(0.0, 40.0) * 1024.0
        ti = rng.choice([0.0, rng.uniform(0.0, 40.0)]) * 1024.0
        m_top, m_bot = signals(config, channel, tw, ti)
        rays.append({"m_top": m_top, "m_bot": m_bot, "channel": channel,
                     "tag": (tag_base + n) & 0x7F, "tw": tw, "ti": ti})
    return rays


def edge_rays(rng):
    """Signals of 0 and full scale, on a few channels."""
    rays = []
    values = [0, 1, 0xFFFFFF, 0x800000, 0x000100]
    for m_top in values:
        for m_bot in values:
            rays.append({"m_top": m_top, "m_bot": m_bot, "channel": rng.randrange(CHANNELS - 1),
                         "tag": len(rays) & 0x7F})
    return rays


def ill_rays(config, rng, count):
    rays = []
    for n in range(count):
        m_top, _ = signals(config, ILL_CHANNEL, rng.uniform(5.0, 30.0) * 1024.0, 0.0)
        # equal spectra with unequal signals: no solution, and a saturated step in the base
        m_bot = min(round(m_top * rng.uniform(1.02, 1.1)), 0xFFFFFF)
        rays.append({"m_top": m_top, "m_bot": m_bot, "channel": ILL_CHANNEL, "tag": (0x40 + n) & 0x7F})
    return rays


def write_config(path, config):
    """One word a line, in hex: mu_w[16], mu_i[16], water_max, iodine_max, grid[256] as
    {ti, tw}, then for each channel the eight bank words {wb1, wt1, wb0, wt0} of banks 0..7."""
    with open(path, "w") as out:
        out.write("// generated by model/gen_cases.py; do not edit\n")
        for value in config["mu_w"] + config["mu_i"]:
            out.write("%016x\n" % value)
        out.write("%016x\n%016x\n" % (config["water_max"], config["iodine_max"]))
        for tw, ti in config["grid"]:
            out.write("%016x\n" % (ti << 16 | tw))
        for channel in range(CHANNELS):
            top = config["weights_top"][channel]
            bot = config["weights_bot"][channel]
            for bank in range(8):
                word = (top[2 * bank] | bot[2 * bank] << 16
                        | top[2 * bank + 1] << 32 | bot[2 * bank + 1] << 48)
                out.write("%016x\n" % word)


def write_rays(path, rays, config, stepping_b):
    """Each line: ray word (16 hex digits), result word (12 hex digits), and the ray's
    ungated ill-conditioned flag (1 hex digit), which the base's result word reports as 0."""
    with open(path, "w") as out:
        out.write("// generated by model/gen_cases.py; do not edit\n")
        for ray in rays:
            result = model.process_ray(ray, config, stepping_b=stepping_b)
            out.write("%016x_%012x_%x\n" % (model.ray_word(ray), model.result_word(result),
                                             int(result["ill_raw"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    config = make_config()
    write_config(os.path.join(args.out, "config.hex"), config)

    clamped = dict(config, water_max=20 * 1024, iodine_max=10 * 1024)
    write_config(os.path.join(args.out, "config_clamp.hex"), clamped)

    sets = {
        "rays_phantom": (phantom_rays(config, 400, rng), config),
        "rays_edge": (edge_rays(rng), config),
        "rays_ill": (ill_rays(config, rng, 8), config),
        "rays_clamp": (phantom_rays(clamped, 60, rng, tag_base=0x20), clamped),
    }
    for name, (rays, cfg) in sets.items():
        for stepping, suffix in ((False, "a"), (True, "b")):
            write_rays(os.path.join(args.out, "%s_%s.hex" % (name, suffix)), rays, cfg, stepping)


if __name__ == "__main__":
    main()
