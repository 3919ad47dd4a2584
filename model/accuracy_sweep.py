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


# A peak with 12 samples each at 20, 30 and 40 dB below it, as in the
# testbench's peak frames
def white_samples(rng):
    return [model.float_to_bf16(rng.gauss(0.0, 1.0)) for _ in range(SAMPLES)]


def peak_samples(rng):
    values = [0.0] * SAMPLES
    values[37] = 1.0
    for level in (20.0, 30.0, 40.0):
        for _ in range(12):
            position = rng.randrange(SAMPLES)
            if position != 37:
                values[position] = rng.choice((-1.0, 1.0)) * 10.0 ** (-level / 20.0)
    return [model.float_to_bf16(value) for value in values]


FAMILIES = [
    ('random weights, one tap, decay 32767',  random_filter, 32767, 1,   white_samples, 40.0, 150),
    ('random weights, 512 taps, decay 32700', random_filter, 32700, 512, white_samples, 40.0, 300),
    ('smooth, 512 taps, decay 32000',         smooth_filter, 32000, 512, white_samples, 40.0, 100),
    ('smooth, 512 taps, decay 32440',         smooth_filter, 32440, 512, white_samples, 40.0, 100),
    ('smooth, 512 taps, decay 32700',         smooth_filter, 32700, 512, white_samples, 40.0, 100),
    ('smooth, 512 taps, decay 32767',         smooth_filter, 32767, 512, white_samples, 40.0, 100),
    ('smooth, 512 taps, decay 32700, peak',   smooth_filter, 32700, 512, peak_samples,  34.0, 100),
]


def channel_snr(job):
    family, seed = job
    _, build, decay, count, samples, _, _ = FAMILIES[family]
    rng = random.Random(1000 * family + seed)
    weights, descriptor = build(rng, decay, count)
    v = samples(rng)
    ones = [ONE] * SAMPLES
    result = model.run_channel(descriptor, v, ones, ones, weights)
    reference = model.reference_channel(descriptor, v, ones, ones, weights)
    pass_2 = max(frame.shifts[1] for frame in result.frames)
    return family, model.snr_db(result.outputs, reference), pass_2


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    jobs = [(family, seed) for family, entry in enumerate(FAMILIES)
            for seed in range(entry[6])]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(channel_snr, jobs)

    print(f'{"Filters":40s} {"Channels":>8s} {"Minimum":>8s} {"Below":>6s} '
          f'{"Least":>8s} {"Median":>8s} {"s2":>6s}')
    for family, entry in enumerate(FAMILIES):
        minimum = entry[5]
        figures = sorted(snr for index, snr, _ in results if index == family)
        shifts = [shift for index, _, shift in results if index == family]
        below = sum(snr < minimum for snr in figures)
        print(f'{entry[0]:40s} {len(figures):8d} {minimum:5.0f} dB {below:6d} '
              f'{figures[0]:6.1f} dB {figures[len(figures) // 2]:5.1f} dB '
              f'{min(shifts):2d} to {max(shifts):2d}')


if __name__ == '__main__':
    main()
