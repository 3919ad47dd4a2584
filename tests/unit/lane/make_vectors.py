# ============================================================================
# make_vectors.py  Lane testbench vectors from the reference model
# ============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import lce_model as model

SHIFTS = (-1, 0, 3, 13)
MODES = (0, 1, 2)
POINTS = model.POINTS


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def limits(shift):
    """Component range that the shift leaves inside 16 bits."""
    if shift <= 0:
        return -32768, 32767
    return -(1 << (15 - shift)), (1 << (15 - shift)) - 1


def line_samples(rng, shift, inverse):
    low, high = limits(shift)
    kind = rng.choice(['complex', 'complex', 'complex', 'real', 'real',
                       'extreme', 'constant', 'impulse', 'zero', 'turn',
                       'aligned'])
    if kind == 'complex':
        bound = (1 << 14) >> max(shift, 0)
        return [(rng.randint(-bound, bound), rng.randint(-bound, bound))
                for _ in range(POINTS)]
    if kind == 'real':
        bound = min(32640, high)
        return [(rng.randint(-bound, bound), 0) for _ in range(POINTS)]
    if kind == 'extreme':
        return [(rng.choice((low, high)), rng.choice((low, high)))
                for _ in range(POINTS)]
    if kind == 'constant':
        # Multiples of 2^13 after the shift, where the twiddle products
        # meet their rounding ties
        def unshift(target):
            return target * 2 if shift < 0 else target >> shift
        choices = [unshift(target) for target in (-16384, -8192, 8192, 16384)
                   if low <= unshift(target) <= high]
        value = (rng.choice(choices), rng.choice(choices + [0]))
        return [value] * POINTS
    if kind == 'turn' and shift == 0:
        return turn_probe(inverse)
    if kind == 'aligned' and shift <= 0:
        return aligned_line(rng, inverse)
    samples = [(0, 0)] * POINTS
    if kind == 'impulse':
        samples[rng.randrange(POINTS)] = (rng.choice((low, high)),
                                          rng.choice((low, high)))
    return samples


def fits(data):
    return all(-32768 <= part <= 32767 for value in data for part in value)


def representable(samples, inverse):
    """True when no butterfly of the model leaves 16 bits.

    The model halves without a clamp, so 32767 - (-32768) gives 32768. Such
    lines lie outside the lane's input range and are not used.
    """
    data = list(samples)
    for span, block in ((16, 32), (4, 8)):
        first = list(data)
        model.butterfly(first, span)
        second = list(data)
        model.stage_pair(second, span, block, inverse, False)
        if not (fits(first) and fits(second)):
            return False
        model.stage_pair(data, span, block, inverse, True)
    model.butterfly(data, 1)
    return fits(data)


def turn_probe(inverse):
    """Differences of -32768 in the first pair's quarter turn."""
    samples = [(0, 0)] * POINTS
    for position in range(8, 16):
        if inverse:
            samples[position] = (0, -32768)
            samples[position + 16] = (0, 32767)
        else:
            samples[position] = (-32768, 0)
            samples[position + 16] = (32767, 0)
    return samples


def w8_inputs(samples, inverse):
    data = list(samples)
    model.stage_pair(data, 16, 32, inverse, True)
    model.stage_pair(data, 4, 8, inverse, False)
    return data


def aligned_line(rng, inverse):
    """Full-scale parts signed so that one W8 product saturates.

    The signs follow the impulse responses at a position whose W8 exponent
    is odd, where the product is 23170 times the sum or the difference of
    the parts.
    """
    target = rng.choice([p for p in range(POINTS) if p % 8 in (5, 7)])
    sense = rng.choice((1, -1))
    samples = []
    for position in range(POINTS):
        parts = []
        for unit in ((32767, 0), (0, 32767)):
            impulse = [(0, 0)] * POINTS
            impulse[position] = unit
            real, imag = w8_inputs(impulse, inverse)[target]
            parts.append(32767 if (real + sense * imag) >= 0 else -32767)
        samples.append(tuple(parts))
    return samples


def adversarial_weights(results):
    """Full-scale weights that push each real part towards saturation.

    A positive real part is driven up and a negative one down.
    """
    weights = []
    for real, imag in results:
        if real >= 0:
            weights.append((32767, -32768 if imag >= 0 else 32767))
        else:
            weights.append((32767, 32767 if imag >= 0 else -32768))
    return weights


def random_weight(rng):
    edges = (-32768, -32767, -1, 0, 1, 32767)
    if rng.random() < 0.1:
        return rng.choice(edges), rng.choice(edges)
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------

def line_results(samples, line, weights, settings):
    inverse, mode, shift = settings
    shifted = [model.apply_shift(value, shift) for value in samples]
    for real, imag in shifted:
        assert -32768 <= real <= 32767 and -32768 <= imag <= 32767
    spectrum = model.kernel(shifted, bool(inverse))
    results = []
    for position in range(POINTS):
        value = spectrum[position]
        index = model.bitrev5(position)
        if mode == 1:
            value = model.cmul(value, model.twiddle(line * index, model.FRAME,
                                                    bool(inverse)))
        elif mode == 2:
            value = model.cmul(value, weights[position])
        results.append(value)
    return results


def pack(value):
    real, imag = value
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def pass_word(settings, line_count, outputs, clear_at):
    """Word of a pass: inverse (bit 0), mode (2:1), shift (7:3), line count
    (15:8), expected peak (30:16) and peak_negative (31), second clear (41:32).

    Both flags cover the outputs from the clear on: peak is the largest
    one's-complement magnitude and peak_negative tells whether a real or
    imaginary component is negative.
    """
    inverse, mode, shift = settings
    kept = outputs[clear_at:]
    peak = max(max(model.magnitude(real), model.magnitude(imag))
               for real, imag in kept)
    negative = any(real < 0 or imag < 0 for real, imag in kept)
    word = inverse | (mode << 1) | ((shift & 0x1F) << 3)
    word |= line_count << 8 | peak << 16 | int(negative) << 31
    return word | clear_at << 32


# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

def pass_list(rng):
    settings = [(inverse, mode, shift) for inverse in (0, 1)
                for mode in MODES for shift in SHIFTS]
    rng.shuffle(settings)
    passes = [(setting, rng.randint(1, 5)) for setting in settings]
    passes.append(((0, 1, 0), 32))
    passes.append(((1, 2, -1), 32))
    return passes


# ----------------------------------------------------------------------------
# Passes of only 0 and -1
# ----------------------------------------------------------------------------

# The one's-complement magnitude of -1 is 0, so a pass that writes only 0
# and -1 has the peak of a pass of zeros, and only peak_negative tells them
# apart (Cagayan-LCE Specification, section 3.6).

MINUS_ONES = ((-1, 0), (0, -1), (-1, -1))


def complex_line(rng, inverse):
    while True:
        samples = [(rng.randint(-(1 << 14), 1 << 14),
                    rng.randint(-(1 << 14), 1 << 14)) for _ in range(POINTS)]
        if representable(samples, inverse):
            return samples


def weight_for(rng, value, target):
    """A small weight whose product with value rounds to target, or None."""
    found = [(real, imag) for real in range(-64, 65)
             for imag in range(-64, 65)
             if model.cmul(value, (real, imag)) == target]
    return rng.choice(found) if found else None


def marked_rows(rng, settings, line_count, marks):
    """Lines whose weighted outputs are 0 except the marked ones.

    marks maps an output of the pass to the value that it must take.
    """
    inverse, mode, shift = settings
    assert mode == 2 and shift == 0
    rows = []
    for row in range(line_count):
        line = rng.randrange(POINTS)
        while True:
            samples = complex_line(rng, bool(inverse))
            spectrum = model.kernel(samples, bool(inverse))
            weights = [(0, 0)] * POINTS
            for position in range(POINTS):
                target = marks.get(POINTS * row + position)
                if target is not None:
                    weights[position] = weight_for(rng, spectrum[position],
                                                   target)
            if None not in weights:
                break
        rows.append((line, samples, weights))
    return rows


def sign_passes(rng):
    """Passes of 0 and -1, of zeros, and of no negative component.

    Each is settings, (line, samples, weights) for each line, and the
    place of the second clear (0 for none).
    """
    passes = []

    # Constant lines of -1 give -1 at X[0] and 0 elsewhere, with no weight
    # and with the twiddles of line * 0
    for settings in ((0, 0, 0), (1, 1, 0)):
        rows = []
        for value in MINUS_ONES + ((0, 0),):
            rows.append((rng.randrange(POINTS), [value] * POINTS,
                         [random_weight(rng) for _ in range(POINTS)]))
        rng.shuffle(rows)
        passes.append((settings, rows, 0))

    # Zeros only, after a pass whose flag is set
    rows = [(rng.randrange(POINTS), [(0, 0)] * POINTS,
             [random_weight(rng) for _ in range(POINTS)]) for _ in range(3)]
    passes.append(((1, 1, 0), rows, 0))

    # A -1 on the pass's last output alone, which the flag read in the
    # cycle after it holds only through the output's registered sign
    last = 3 * POINTS - 1
    passes.append(((0, 2, 0), marked_rows(rng, (0, 2, 0), 3,
                                          {last: rng.choice(MINUS_ONES)}), 0))

    # A -1 on the output before the second clear, which the clear drops,
    # then one on the output that carries the clear, which counts
    clear_at = rng.randrange(1, 3 * POINTS)
    passes.append(((1, 2, 0), marked_rows(rng, (1, 2, 0), 3,
                                          {clear_at - 1: (0, -1)}), clear_at))
    clear_at = rng.randrange(1, 2 * POINTS)
    passes.append(((0, 2, 0), marked_rows(rng, (0, 2, 0), 2,
                                          {clear_at: (-1, 0)}), clear_at))

    # A peak above 0 with no negative component: each weight is the
    # conjugate of the kernel output, which leaves |X|^2 / 2^15 and 0
    rows = []
    for _ in range(3):
        samples = complex_line(rng, True)
        spectrum = model.kernel(samples, True)
        weights = [(real, -imag) for real, imag in spectrum]
        rows.append((rng.randrange(POINTS), samples, weights))
    passes.append(((1, 2, 0), rows, 0))

    # Each pass must hold what its comment says
    expected = [(True, True), (True, True), (False, True), (True, True),
                (False, True), (True, True), (False, False)]
    for (settings, rows, clear_at), (negative, small) in zip(passes, expected):
        outputs = [value for line, samples, weights in rows
                   for value in line_results(samples, line, weights, settings)]
        kept = [part for value in outputs[clear_at:] for part in value]
        parts = {part for value in outputs for part in value}
        if any(part < 0 for part in kept) != negative:
            raise AssertionError(f'sign pass {settings}: negative is not '
                                 f'{negative}')
        if small and not parts <= {0, -1}:
            raise AssertionError(f'sign pass {settings}: parts {parts}')
        if not small and min(parts) < 0:
            raise AssertionError(f'sign pass {settings}: negative part')
    return passes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default='build/unit_lane')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    pass_words = []
    line_words = []
    sample_words = []
    weight_words = []
    expected_words = []
    for settings, count in pass_list(rng):
        inverse, mode, shift = settings
        if count == POINTS:
            lines = list(range(POINTS))
        else:
            lines = [rng.randrange(POINTS) for _ in range(count)]
        outputs = []
        for line in lines:
            samples = line_samples(rng, shift, bool(inverse))
            while not representable([model.apply_shift(value, shift)
                                     for value in samples], bool(inverse)):
                samples = line_samples(rng, shift, bool(inverse))
            weights = [random_weight(rng) for _ in range(POINTS)]
            if mode == 2 and rng.random() < 0.3:
                plain = line_results(samples, line, weights, (inverse, 0, shift))
                weights = adversarial_weights(plain)
            results = line_results(samples, line, weights, settings)
            line_words.append(line)
            sample_words.extend(pack(value) for value in samples)
            weight_words.extend(pack(value) for value in weights)
            expected_words.extend(pack(value) for value in results)
            outputs.extend(results)

        # A second clear lands on a random output of the pass, or on the one
        # after its largest, which a clear taken a cycle late would keep
        sizes = [max(model.magnitude(real), model.magnitude(imag))
                 for real, imag in outputs]
        clear_at = 0
        if rng.random() < 0.5:
            clear_at = rng.randrange(len(outputs))
        elif sizes.index(max(sizes)) + 1 < len(outputs):
            clear_at = sizes.index(max(sizes)) + 1
        pass_words.append(pass_word(settings, len(lines), outputs, clear_at))

    for settings, rows, clear_at in sign_passes(rng):
        outputs = []
        for line, samples, weights in rows:
            results = line_results(samples, line, weights, settings)
            line_words.append(line)
            sample_words.extend(pack(value) for value in samples)
            weight_words.extend(pack(value) for value in weights)
            expected_words.extend(pack(value) for value in results)
            outputs.extend(results)
        pass_words.append(pass_word(settings, len(rows), outputs, clear_at))

    files = {
        'sizes.hex': [len(pass_words), len(line_words)],
        'passes.hex': pass_words,
        'lines.hex': line_words,
        'samples.hex': sample_words,
        'weights.hex': weight_words,
        'expected.hex': expected_words,
    }
    for name, words in files.items():
        with open(os.path.join(arguments.out, name), 'w') as handle:
            handle.write(''.join(f'{word:x}\n' for word in words))
    print(f'{len(pass_words)} passes, {len(line_words)} lines '
          f'in {arguments.out}')


if __name__ == '__main__':
    main()
