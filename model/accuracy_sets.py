"""Largest differences of the bit-exact model from the double-precision reference
over sets of 5,000 phantom rays, one set a seed (the accuracy test uses seed 1).

Usage: python3 model/accuracy_sets.py [SEED ...]   (default: 1 2 5 8 13)
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import sdu_model as model  # noqa: E402

RAYS = 5000


def worst_differences(config, seed):
    upper = (float(config["water_max"]), float(config["iodine_max"]))
    worst_w = worst_i = 0.0
    for ray in gen_cases.phantom_rays(config, RAYS, random.Random(seed)):
        result = model.process_ray(ray, config)
        tw, ti = config["grid"][model.grid_index(ray["m_top"], ray["m_bot"])]
        channel = ray["channel"]
        ref_w, ref_i = model.reference_ray(
            ray["m_top"], ray["m_bot"], tw, ti, config["mu_w"], config["mu_i"],
            config["weights_top"][channel], config["weights_bot"][channel], upper=upper)[-1]
        worst_w = max(worst_w, abs(result["tw"] - ref_w))
        worst_i = max(worst_i, abs(result["ti"] - ref_i))
    return worst_w, worst_i


def main():
    seeds = [int(word) for word in sys.argv[1:]] or [1, 2, 5, 8, 13]
    config = gen_cases.make_config()
    for seed in seeds:
        worst_w, worst_i = worst_differences(config, seed)
        print("seed %d: water %.2f LSB, iodine %.2f LSB" % (seed, worst_w, worst_i), flush=True)


if __name__ == "__main__":
    main()
