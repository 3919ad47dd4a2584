#!/usr/bin/env python3
# ============================================================================
# accuracy_sweep.py  Model SNR over families of generated filters
# ============================================================================

import argparse
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lce_model as model  # noqa: E402

ONE = 0x3F80
SAMPLES = 1024
MINIMUM_DB = 40.0


# ----------------------------------------------------------------------------
# Filter families
# ----------------------------------------------------------------------------

# Random weights as a host might load them, and smooth filters in which
# every used hidden unit sees only the constant feature, so that the taps
# follow the decay window alone
def random_filter(rng, decay, count):
    weights = [rng.randint(-128, 127) for _ in range(model.HIDDEN * model.FEATURES)]
    projection = [rng.randint(-128, 127) for _ in range(model.HIDDEN)]
    return weights, model.Descriptor(projection, decay, count)


def smooth_filter(rng, decay, count):
    weights = [0] * (model.HIDDEN * model.FEATURES)
    weights[0] = 32
    projection = [rng.randint(-128, 127)] + [0] * (model.HIDDEN - 1)
    return weights, model.Descriptor(projection, decay, count)


FAMILIES = [
    ('random weights, one tap, decay 32767', random_filter, 32767, 1, 150),
    ('random weights, 512 taps, decay 32700', random_filter, 32700, 512, 150),
    ('smooth, 512 taps, decay 32000', smooth_filter, 32000, 512, 24),
    ('smooth, 512 taps, decay 32440', smooth_filter, 32440, 512, 24),
    ('smooth, 512 taps, decay 32700', smooth_filter, 32700, 512, 24),
]


def channel_snr(job):
    family, seed = job
    _, build, decay, count, _ = FAMILIES[family]
    rng = random.Random(1000 * family + seed)
    weights, descriptor = build(rng, decay, count)
    v = [model.float_to_bf16(rng.gauss(0.0, 1.0)) for _ in range(SAMPLES)]
    ones = [ONE] * SAMPLES
    result = model.run_channel(descriptor, v, ones, ones, weights)
    reference = model.reference_channel(descriptor, v, ones, ones, weights)
    largest = max(abs(tap) for tap in result.taps)
    return family, model.snr_db(result.outputs, reference), largest


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    jobs = [(family, seed) for family, entry in enumerate(FAMILIES)
            for seed in range(entry[4])]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(channel_snr, jobs)

    print(f'{"Filters":40s} {"Channels":>8s} {"Below 40 dB":>11s} '
          f'{"Least":>8s} {"Median":>8s}')
    for family, entry in enumerate(FAMILIES):
        figures = sorted(snr for index, snr, _ in results if index == family)
        below = sum(snr < MINIMUM_DB for snr in figures)
        print(f'{entry[0]:40s} {len(figures):8d} {below:11d} '
              f'{figures[0]:6.1f} dB {figures[len(figures) // 2]:5.1f} dB')


if __name__ == '__main__':
    main()
