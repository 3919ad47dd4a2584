# ============================================================================
# make_vectors.py  Stream vectors for the lce smoke test
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import lce_model as model

# ----------------------------------------------------------------------------
# Channels: beats, tap count, decay
# ----------------------------------------------------------------------------

# Three full frames, one frame, then three frames with a partial last half.
# The switch after the first channel finds the next filter ready, and the
# third channel reuses the first channel's spectrum bank.
CHANNELS = [
    (384, 512, 32440),
    (128, 7, -20000),
    (326, 200, 32767),
]


def random_bf16(rng, scale):
    return model.float_to_bf16(rng.gauss(0.0, scale))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    hidden = [rng.randint(-128, 127) for _ in range(model.HIDDEN * model.FEATURES)]
    registers = model.registers_from_hidden(hidden)

    descriptors = []
    samples = []
    gates = []
    for beats, taps, decay in CHANNELS:
        projection = [rng.randint(-128, 127) for _ in range(model.HIDDEN)]
        descriptors.append(model.Descriptor(projection, decay, taps))
        channel = []
        for beat in range(beats):
            v = [random_bf16(rng, 1.0) for _ in range(4)]
            x1 = [random_bf16(rng, 4.0) for _ in range(4)]
            channel.append(model.pack_samples(v) | (model.pack_samples(x1) << 64))
        samples.append(channel)
        for beat in range(beats):
            gate = [random_bf16(rng, 1.0) for _ in range(4)]
            gates.append((1 if beat == beats - 1 else 0, model.pack_samples(gate)))

    # Pairs run one channel ahead of the samples: D0 D1 S0 D2 S1 S2
    def pair(index):
        beat_0, beat_1 = descriptors[index].beats()
        return [(1, 0, beat_0), (1, 0, beat_1)]

    stream = pair(0)
    for index in range(len(CHANNELS)):
        if index + 1 < len(CHANNELS):
            stream += pair(index + 1)
        for beat, data in enumerate(samples[index]):
            stream.append((0, 1 if beat == len(samples[index]) - 1 else 0, data))

    outputs, errors, results = model.run_stream(stream, gates, hidden)

    with open(os.path.join(args.out, 'registers.hex'), 'w') as handle:
        for value in registers:
            handle.write(f'{value:08x}\n')
    with open(os.path.join(args.out, 'input.hex'), 'w') as handle:
        for tuser, tlast, data in stream:
            handle.write(f'{(tuser << 129) | (tlast << 128) | data:033x}\n')
    with open(os.path.join(args.out, 'x2.hex'), 'w') as handle:
        for tlast, data in gates:
            handle.write(f'{(tlast << 64) | data:017x}\n')
    with open(os.path.join(args.out, 'output.hex'), 'w') as handle:
        for tlast, data in outputs:
            handle.write(f'{(tlast << 64) | data:017x}\n')
    with open(os.path.join(args.out, 'sizes.hex'), 'w') as handle:
        handle.write(f'{len(stream):08x}\n{len(gates):08x}\n{len(outputs):08x}\n')
        handle.write(f'{model.error_word(errors):08x}\n{len(CHANNELS):08x}\n')
        handle.write(f'{sum(len(result.frames) for result in results):08x}\n')

    for index, result in enumerate(results):
        shifts = [frame.shifts for frame in result.frames]
        print(f'channel {index}: {len(result.frames)} frames, spectrum exponent '
              f'{result.spectrum.exponent}, read shift {result.spectrum.read_shift}, '
              f'frame exponents {[frame.exponent for frame in result.frames]}, shifts {shifts}')
    print(f'{len(stream)} input beats, {len(outputs)} output beats, errors {sorted(errors)}')


if __name__ == '__main__':
    main()
