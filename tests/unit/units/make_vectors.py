#!/usr/bin/env python3
# ============================================================================
# make_vectors.py  Model vectors for the frame and output unit testbenches
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))

import lce_model as model  # noqa: E402


# ----------------------------------------------------------------------------
# BF16 operands
# ----------------------------------------------------------------------------

def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def special_operands():
    """One operand of every class, both signs."""
    words = []
    for sign in (0, 1):
        words += [bf16(sign, 0, 0), bf16(sign, 0, 1), bf16(sign, 0, 0x7F),
                  bf16(sign, 255, 0), bf16(sign, 255, 1), bf16(sign, 255, 0x40),
                  bf16(sign, 255, 0x7F), bf16(sign, 1, 0), bf16(sign, 1, 0x7F),
                  bf16(sign, 127, 0), bf16(sign, 127, 0x7F), bf16(sign, 254, 0x7F),
                  bf16(sign, 128, 0x35), bf16(sign, 63, 0x12), bf16(sign, 191, 0x6A)]
    return words


def random_operand(generator):
    choice = generator.random()
    if choice < 0.05:
        return generator.choice(special_operands())
    return generator.getrandbits(16)


def write_lines(path, lines):
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))
        handle.write('\n')


# ----------------------------------------------------------------------------
# Multiplier
# ----------------------------------------------------------------------------

def multiplier_vectors(generator):
    pairs = []
    specials = special_operands()
    for a in specials:
        for b in specials:
            pairs.append((a, b))

    # Every significand pair at a mid-range, an underflow and an overflow
    # exponent pair, so that every rounding case and both borders are hit
    for exponent_a, exponent_b in ((127, 127), (63, 64), (200, 181)):
        for fraction_a in range(128):
            for fraction_b in range(128):
                sign = generator.getrandbits(2)
                pairs.append((bf16(sign & 1, exponent_a, fraction_a),
                              bf16(sign >> 1, exponent_b, fraction_b)))

    # Exponent sums around the range ends
    for _ in range(20000):
        total = generator.choice([generator.randint(120, 130), generator.randint(375, 385)])
        exponent_a = generator.randint(max(1, total - 254), min(254, total - 1))
        pairs.append((bf16(generator.getrandbits(1), exponent_a, generator.getrandbits(7)),
                      bf16(generator.getrandbits(1), total - exponent_a, generator.getrandbits(7))))

    for _ in range(60000):
        pairs.append((random_operand(generator), random_operand(generator)))

    return ['%04x %04x %04x' % (a, b, model.bf16_mul(a, b)) for a, b in pairs]


# ----------------------------------------------------------------------------
# Frame conversion
# ----------------------------------------------------------------------------

def frame_convert_vectors(generator):
    lines = []

    def record(frame_exponent, words, zero):
        samples = [0 if (zero >> s) & 1 else model.convert(words[s], frame_exponent)
                   for s in range(4)]
        lines.append('%02x %s %x %s' % (frame_exponent,
                                        ' '.join('%04x' % w for w in words), zero,
                                        ' '.join('%04x' % (v & 0xFFFF) for v in samples)))

    # Every fraction at every distance up to 20, both signs
    for frame_exponent in (20, 140, 254):
        for distance in range(21):
            exponent = frame_exponent - distance
            if exponent < 1:
                continue
            for fraction in range(0, 128, 4):
                words = [bf16(s & 1, exponent, (fraction + s) & 0x7F) for s in range(4)]
                record(frame_exponent, words, 0)

    for _ in range(30000):
        frame_exponent = generator.randint(1, 254)
        words = []
        for _ in range(4):
            roll = generator.random()
            if roll < 0.05:
                exponent = 0
            elif roll < 0.1:
                exponent = 255
            else:
                exponent = max(1, frame_exponent - generator.choice(
                    [generator.randint(0, 10), generator.randint(0, 40), generator.randint(0, 254)]))
            words.append(bf16(generator.getrandbits(1), exponent, generator.getrandbits(7)))
        zero = generator.getrandbits(4) if generator.random() < 0.2 else 0
        record(frame_exponent, words, zero)
    return lines


# ----------------------------------------------------------------------------
# Output conversion
# ----------------------------------------------------------------------------

def random_result(generator):
    roll = generator.random()
    if roll < 0.1:
        return generator.choice([0, 1, -1, 32767, -32768, 255, 256, -256, 384, 383, 385, -129])
    if roll < 0.3:
        top = generator.randint(8, 15)
        # Ties and near ties of the rounding at the eighth bit
        value = (1 << top) | (generator.getrandbits(7) << (top - 7)) | (1 << (top - 8))
        value |= generator.choice([0, 0, 1]) * generator.getrandbits(top - 8)
        value = min(value, 32767)
        return -value if generator.getrandbits(1) else value
    if roll < 0.5:
        return model.to_signed(generator.getrandbits(16), 16)
    magnitude = generator.getrandbits(generator.randint(1, 15))
    return -magnitude if generator.getrandbits(1) else magnitude


def random_output_exponent(generator):
    roll = generator.random()
    if roll < 0.2:
        return generator.randint(-145, -125)
    if roll < 0.4:
        return generator.randint(105, 130)
    return generator.randint(-512, 511)


def converted(value, exponent, flagged):
    return model.NAN if flagged else model.to_bf16(value, exponent)


def output_convert_vectors(generator):
    lines = []
    for _ in range(40000):
        exponent = random_output_exponent(generator)
        flagged = 1 if generator.random() < 0.05 else 0
        values = [random_result(generator) for _ in range(4)]
        words = [converted(v, exponent, flagged) for v in values]
        overflow = int(not flagged and any(not model.bf16_is_finite(w) for w in words))
        lines.append('%03x %x %s %s %x' % (exponent & 0x3FF, flagged,
                                           ' '.join('%04x' % (v & 0xFFFF) for v in values),
                                           ' '.join('%04x' % w for w in words), overflow))
    return lines


# ----------------------------------------------------------------------------
# Frame unit
# ----------------------------------------------------------------------------

def sample_word(generator):
    roll = generator.random()
    if roll < 0.002:
        return generator.choice(special_operands())
    if roll < 0.004:
        return bf16(generator.getrandbits(1), generator.randint(200, 254), generator.getrandbits(7))
    return bf16(generator.getrandbits(1), generator.randint(100, 150), generator.getrandbits(7))


def frame_unit_vectors(generator):
    lengths = [1, 127, 128, 129, 300, 256, 2, 400, 128, 511, 3]
    descriptors = []
    for index in range(len(lengths)):
        projection = [generator.randint(-128, 127) for _ in range(16)]
        decay = generator.randint(-32768, 32767)
        count = generator.choice([1, 7, 200, 512, 0, 513, 1023, 300])
        reserved = generator.getrandbits(102) if index % 4 == 3 else 0
        descriptors.append(model.Descriptor(projection, decay, count, reserved))

    # Pairs run one channel ahead of the samples
    beats = []
    channels = []
    descriptor_last = 0

    def add_pair(index):
        nonlocal descriptor_last
        beat_0, beat_1 = descriptors[index].beats()
        flags = (index % 5 == 2, index % 7 == 4)
        descriptor_last += sum(flags)
        beats.append((1, int(flags[0]), beat_0))
        beats.append((1, int(flags[1]), beat_1))

    add_pair(0)
    for index, length in enumerate(lengths):
        if index + 1 < len(lengths):
            add_pair(index + 1)
        channel = []
        for beat in range(length):
            v = [sample_word(generator) for _ in range(4)]
            x1 = [sample_word(generator) for _ in range(4)]
            data = model.pack_samples(v) | (model.pack_samples(x1) << 64)
            beats.append((0, int(beat == length - 1), data))
            channel.append([model.bf16_mul(a, b) for a, b in zip(v, x1)])
        channels.append(channel)

    # Expected descriptors, writes and half records
    descriptor_lines = []
    for descriptor in descriptors:
        beat_0, beat_1 = descriptor.beats()
        decoded = model.Descriptor.from_beats(beat_0, beat_1)
        errors = decoded.errors()
        descriptor_lines.append('%032x %04x %03x %x %x' % (
            beat_0, decoded.decay & 0xFFFF, decoded.used_count(),
            int('TAPS' in errors), int('RESERVED' in errors)))

    write_lines_out = []
    half_lines = []
    ring = 0
    nonfinite = 0
    for channel in channels:
        halves = [channel[start:start + 128] for start in range(0, len(channel), 128)]
        for number, half in enumerate(halves):
            for beat, products in enumerate(half):
                write_lines_out.append('%02x %016x' % (128 * ring + beat, model.pack_samples(products)))
                if any(not model.bf16_is_finite(p) for p in products):
                    nonfinite += 1
            largest, flagged = model.half_summary([p for products in half for p in products])
            half_lines.append('%02x %x %02x %x %x %x' % (
                largest, int(flagged), len(half), int(number == 0),
                int(number == len(halves) - 1), ring))
            ring ^= 1

    stream_lines = ['%x %x %032x' % beat for beat in beats]
    counts = ['%d %d' % (descriptor_last, nonfinite)]
    return stream_lines, descriptor_lines, write_lines_out, half_lines, counts


# ----------------------------------------------------------------------------
# Output unit
# ----------------------------------------------------------------------------

def output_unit_vectors(generator):
    channel_frames = [[128, 40], [128], [5], [128, 128, 128], [1], [128, 128, 77]]
    frame_lines = []
    bank_lines = []
    x2_lines = []
    out_lines = []
    overflow_beats = 0
    x2_errors = 0
    for frames in channel_frames:
        total = sum(frames)
        position = 0
        for number, beats in enumerate(frames):
            last = number == len(frames) - 1
            exponent = random_output_exponent(generator)
            flagged = 1 if generator.random() < 0.1 else 0
            frame_lines.append('%03x %02x %x %x' % (exponent & 0x3FF, beats, int(last), flagged))
            for beat in range(128):
                values = [random_result(generator) for _ in range(4)]
                bank_lines.append('%016x' % model.pack_samples(values))
                if beat >= beats:
                    continue
                gates = [random_operand(generator) for _ in range(4)]
                channel_end = position == total - 1
                tlast = int(channel_end)
                if generator.random() < 0.02:
                    tlast ^= 1
                    x2_errors += 1
                x2_lines.append('%x %016x' % (tlast, model.pack_samples(gates)))
                kept = [converted(v, exponent, flagged) for v in values]
                if not flagged and any(not model.bf16_is_finite(w) for w in kept):
                    overflow_beats += 1
                result = [model.bf16_mul(g, w) for g, w in zip(gates, kept)]
                out_lines.append('%x %016x' % (int(channel_end), model.pack_samples(result)))
                position += 1
    counts = ['%d %d %d %d' % (len(frame_lines), len(channel_frames), overflow_beats, x2_errors)]
    return frame_lines, bank_lines, x2_lines, out_lines, counts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('directory')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    generator = random.Random(arguments.seed)

    def path(name):
        return os.path.join(arguments.directory, name)

    write_lines(path('bf16_mul.txt'), multiplier_vectors(generator))
    write_lines(path('frame_convert.txt'), frame_convert_vectors(generator))
    write_lines(path('output_convert.txt'), output_convert_vectors(generator))

    stream, descriptors, writes, halves, counts = frame_unit_vectors(generator)
    write_lines(path('frame_stream.txt'), stream)
    write_lines(path('frame_descriptors.txt'), descriptors)
    write_lines(path('frame_writes.txt'), writes)
    write_lines(path('frame_halves.txt'), halves)
    write_lines(path('frame_counts.txt'), counts)

    frames, banks, gates, outputs, counts = output_unit_vectors(generator)
    write_lines(path('output_frames.txt'), frames)
    write_lines(path('output_banks.txt'), banks)
    write_lines(path('output_x2.txt'), gates)
    write_lines(path('output_beats.txt'), outputs)
    write_lines(path('output_counts.txt'), counts)


if __name__ == '__main__':
    main()
