#!/usr/bin/env python3
# ============================================================================
# frame_pass_trial.py  One smooth filter with floating-point frame passes
# ============================================================================

import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lce_model as model  # noqa: E402

ONE = 0x3F80


def main():
    rng = random.Random(3)
    weights = [0] * (model.HIDDEN * model.FEATURES)
    weights[0] = 32
    descriptor = model.Descriptor([100] + [0] * (model.HIDDEN - 1), 32700, 512)
    v = [model.float_to_bf16(rng.gauss(0.0, 1.0)) for _ in range(2 * model.HALF)]
    ones = [ONE] * len(v)
    reference = model.reference_channel(descriptor, v, ones, ones, weights)
    result = model.run_channel(descriptor, v, ones, ones, weights)
    print(f'model passes                 {model.snr_db(result.outputs, reference):5.1f} dB')

    # Stored bins as the frames read them, H(k1 + 32 k2)
    spectrum = result.spectrum
    gain = 2.0 ** (spectrum.read_shift + spectrum.exponent)
    stored = numpy.zeros(model.FRAME, complex)
    for k1 in range(model.POINTS):
        for k2 in range(model.POINTS):
            real, imag = spectrum.bins[k1][k2]
            stored[k1 + model.POINTS * k2] = complex(real, imag) * gain

    # Overlap-save in floating point on the same products
    products = numpy.array([model.bf16_to_float(model.bf16_mul(a, b))
                            for a, b in zip(v, ones)])
    retained = numpy.zeros(model.HALF)
    outputs = []
    for frame in range(len(products) // model.HALF):
        arriving = products[model.HALF * frame:model.HALF * (frame + 1)]
        block = numpy.concatenate([retained, arriving])
        outputs.extend(numpy.fft.ifft(numpy.fft.fft(block) * stored).real[model.HALF:])
        retained = arriving
    error = numpy.array(outputs) - reference
    snr = 10.0 * numpy.log10(numpy.sum(reference ** 2) / numpy.sum(error ** 2))
    print(f'floating-point frame passes  {snr:5.1f} dB')


if __name__ == '__main__':
    main()
