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
        peak = 0
        for real, imag in outputs[clear_at:]:
            peak = max(peak, model.magnitude(real), model.magnitude(imag))
        word = inverse | (mode << 1) | ((shift & 0x1F) << 3)
        word |= len(lines) << 8 | peak << 16 | clear_at << 32
        pass_words.append(word)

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
