# ============================================================================
# make_vectors.py  Generator testbench vectors from the reference model
# ============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import lce_model as model

COUNTS = (1, 2, 7, 8, 9, 200, 511, 512)
WORDS = model.MAX_TAPS // 8
WEIGHTS = model.HIDDEN * model.FEATURES


# ----------------------------------------------------------------------------
# Filters
# ----------------------------------------------------------------------------

def random_decay(rng):
    return rng.choice((rng.randint(-32768, -1), rng.randint(1, 32766)))


def slow_decay(rng):
    """A decay near 1 or -1, so that long filters keep nonzero taps."""
    return rng.choice((rng.randint(32000, 32766), rng.randint(-32768, -32000)))


def filter_list(rng):
    """Hidden weights, projection, decay and count of every filter."""
    filters = []
    decays = [32767, 0, -32768, -1, 1, 32767, -32767, 32767]
    for count in COUNTS:
        chosen = [decays.pop(0), random_decay(rng)]
        if count >= 200:
            chosen += [slow_decay(rng), slow_decay(rng)]
        for decay in chosen:
            hidden = [rng.randint(-128, 127) for _ in range(WEIGHTS)]
            projection = [rng.randint(-128, 127) for _ in range(model.HIDDEN)]
            filters.append((hidden, projection, decay, count))

    # Exact halves in both roundings. Decay +-0.5 gives windows of
    # +-2^(15 - t), and w1 = RHE(-16383.5) = -16384 is a tie. Unit 0 alone
    # has activation 19520 = 305 * 2^6, so P = -128 gives a tap of -152.5 at
    # t = 3, which rounds up, and P = 64 one of 152.5 at t = 2, which rounds
    # down to the even 152.
    for weight, decay in ((-128, 16384), (64, -16384)):
        hidden = [0] * WEIGHTS
        hidden[0] = -115
        projection = [0] * model.HIDDEN
        projection[0] = weight
        filters.append((hidden, projection, decay, 16))

    # Decays whose windows meet an even-floor tie early (at t = 52 and
    # t = 190), after which most windows of a half-up rounding differ
    for decay in (32684, -32568):
        hidden = [rng.choice((-128, 127)) for _ in range(WEIGHTS)]
        projection = [rng.choice((-128, 127)) for _ in range(model.HIDDEN)]
        filters.append((hidden, projection, decay, 512))

    # Taps of only 0 and -1, whose largest one's-complement magnitude is 0
    # like that of a filter of zeros, and their neighbours. Unit 0 alone
    # sees the constant feature (activation 1,407) or the tap index
    # (activation 201 at tap 1), so P = -1 gives taps of -1 and P = -6 the
    # taps 0 and -1, the -1 on the last tap, which meets done.
    for weights, weight, count in (((1, 0, 0, 0, 0), -1, 1),
                                   ((1, 0, 0, 0, 0), -1, 9),
                                   ((0, 64, 0, 0, 0), -6, 2),
                                   ((0, 64, 0, 0, 0), 6, 2),
                                   ((1, 0, 0, 0, 0), 0, 8)):
        hidden = [0] * WEIGHTS
        hidden[:model.FEATURES] = weights
        projection = [0] * model.HIDDEN
        projection[0] = weight
        filters.append((hidden, projection, 32767, count))

    # Largest weights, for the widest sums and projection
    for value in (-128, 127):
        hidden = [value] * WEIGHTS
        projection = [value] * model.HIDDEN
        filters.append((hidden, projection, 32767, 512))
    projection = [rng.choice((-128, 127)) for _ in range(model.HIDDEN)]
    hidden = [rng.choice((-128, 127)) for _ in range(WEIGHTS)]
    filters.append((hidden, projection, -32768, 512))
    return filters


def rounding_ties(hidden, projection, decay, count):
    """Tap and window roundings of a filter at an exact half with an even
    floor, where rounding half up would give another result. Windows count
    only where a later tap uses them."""
    taps = 0
    windows = 0
    window = 32767
    for tap in range(count):
        feature = model.features(tap)
        total = 0
        for unit in range(model.HIDDEN):
            weights = hidden[model.FEATURES * unit:model.FEATURES * (unit + 1)]
            hidden_sum = sum(w * f for w, f in zip(weights, feature))
            index = (hidden_sum >> model.ACTIVATION_SHIFT) & 1023
            total += projection[unit] * model.sine(index)
        product = total * window
        taps += product % (1 << 26) == 1 << 25 and (product >> 26) % 2 == 0
        product = window * decay
        windows += (product % (1 << 15) == 1 << 14 and (product >> 15) % 2 == 0
                    and tap < count - 1)
        window = model.rhe_shift(window * decay, 15)
    return taps, windows


def settings_word(hidden, projection, decay, count):
    word = 0
    for index, weight in enumerate(hidden):
        word |= (weight & 0xFF) << (8 * index)
    for index, weight in enumerate(projection):
        word |= (weight & 0xFF) << (640 + 8 * index)
    word |= (decay & 0xFFFF) << 768
    word |= count << 784
    return word


def flags_word(taps, count):
    """Whether a tap is negative (bit 15) and the largest one's-complement
    tap magnitude (bits 14:0), as tap_negative and tap_peak give them."""
    used = taps[:count]
    negative = any(tap < 0 for tap in used)
    return int(negative) << 15 | max(model.magnitude(tap) for tap in used)


def tap_words(taps):
    words = []
    for word in range(WORDS):
        value = 0
        for slot in range(8):
            value |= (taps[8 * word + slot] & 0xFFFF) << (16 * slot)
        words.append(value)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default='build/unit_generator')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    settings = []
    expected = []
    flags = []
    tap_ties = 0
    window_ties = 0
    for hidden, projection, decay, count in filter_list(rng):
        taps = model.generate_taps(hidden, projection, decay, count)
        ties = rounding_ties(hidden, projection, decay, count)
        tap_ties += ties[0]
        window_ties += ties[1]
        settings.append(settings_word(hidden, projection, decay, count))
        expected.extend(tap_words(taps))
        flags.append(flags_word(taps, count))

    files = {
        'sizes.hex': [len(settings)],
        'settings.hex': settings,
        'expected.hex': expected,
        'flags.hex': flags,
    }
    for name, words in files.items():
        with open(os.path.join(arguments.out, name), 'w') as handle:
            handle.write(''.join(f'{word:x}\n' for word in words))
    print(f'{len(settings)} filters in {arguments.out}, rounding ties: '
          f'{tap_ties} taps, {window_ties} windows')
    if tap_ties == 0 or window_ties == 0:
        sys.exit('the filters hold no tie in one of the roundings')
    if not {0x8000, 0x0000, 0x0001} <= set(flags):
        sys.exit('no filter of only 0 and -1, of zeros or of 0 and 1')


if __name__ == '__main__':
    main()
