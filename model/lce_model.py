# ============================================================================
# lce_model.py  Bit-exact reference model of Cagayan-LCE
# ============================================================================

import math
import struct

# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

NAN = 0x7FC0
POINTS = 32
FRAME = 1024
HALF = 512
MAX_TAPS = 512


def rhe_shift(value, shift):
    """Divide by 2**shift, rounding half to even (shift >= 0)."""
    if shift <= 0:
        return value << (-shift)
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and (floor & 1)):
        floor += 1
    return floor


def sat16(value):
    return max(-32768, min(32767, value))


def magnitude(value):
    """One's-complement magnitude, as the pass maximum records it."""
    return ~value if value < 0 else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# BF16
# ----------------------------------------------------------------------------

def bf16_fields(word):
    return (word >> 15) & 1, (word >> 7) & 0xFF, word & 0x7F


def bf16_is_finite(word):
    return ((word >> 7) & 0xFF) != 0xFF


def bf16_pack(sign, exponent, significand):
    """Round-free packing of a normalized 8-bit significand."""
    if exponent >= 255:
        return (sign << 15) | 0x7F80
    if exponent <= 0:
        return sign << 15
    return (sign << 15) | (exponent << 7) | (significand & 0x7F)


def bf16_mul(a, b):
    sign_a, exp_a, frac_a = bf16_fields(a)
    sign_b, exp_b, frac_b = bf16_fields(b)
    sign = sign_a ^ sign_b
    nan_a = exp_a == 255 and frac_a != 0
    nan_b = exp_b == 255 and frac_b != 0
    inf_a = exp_a == 255 and frac_a == 0
    inf_b = exp_b == 255 and frac_b == 0
    zero_a = exp_a == 0
    zero_b = exp_b == 0
    if nan_a or nan_b:
        return NAN
    if (inf_a and zero_b) or (inf_b and zero_a):
        return NAN
    if inf_a or inf_b:
        return (sign << 15) | 0x7F80
    if zero_a or zero_b:
        return sign << 15
    product = (128 + frac_a) * (128 + frac_b)
    exponent = exp_a + exp_b - 127
    if product >> 15:
        significand = rhe_shift(product, 8)
        exponent += 1
    else:
        significand = rhe_shift(product, 7)
    if significand == 256:
        significand = 128
        exponent += 1
    return bf16_pack(sign, exponent, significand)


def bf16_to_float(word):
    sign, exponent, fraction = bf16_fields(word)
    if exponent == 255:
        return math.nan if fraction else (-math.inf if sign else math.inf)
    if exponent == 0:
        return 0.0
    value = (128 + fraction) * 2.0 ** (exponent - 134)
    return -value if sign else value


def float_to_bf16(value):
    """Nearest BF16 of a float through float32, flushed, for test inputs."""
    if math.isnan(value):
        return NAN
    bits = struct.unpack('<I', struct.pack('<f', value))[0]
    if (bits >> 23) & 0xFF == 0xFF:
        return bits >> 16
    bits += 0x7FFF + ((bits >> 16) & 1)
    word = (bits >> 16) & 0xFFFF
    if (word >> 7) & 0xFF == 0:
        return word & 0x8000
    return word


# ----------------------------------------------------------------------------
# Twiddles and sine
# ----------------------------------------------------------------------------

QUARTER = [min(32767, round(32768.0 * math.cos(2.0 * math.pi * i / 1024.0)))
           for i in range(257)]


def cos_sin(index):
    """Q1.15 cosine and sine of 2*pi*index/1024, folded from one quarter."""
    index &= 1023
    quadrant = index >> 8
    rest = index & 255
    if quadrant == 0:
        return QUARTER[rest], QUARTER[256 - rest]
    if quadrant == 1:
        return -QUARTER[256 - rest], QUARTER[rest]
    if quadrant == 2:
        return -QUARTER[rest], -QUARTER[256 - rest]
    return QUARTER[256 - rest], -QUARTER[rest]


def sine(index):
    return cos_sin(index)[1]


def twiddle(exponent, points, inverse):
    """W_points^exponent in Q1.15: (cos, -sin) forward, (cos, +sin) inverse."""
    cosine, sine_value = cos_sin(exponent * (FRAME // points))
    return (cosine, sine_value) if inverse else (cosine, -sine_value)


def cmul(value, weight):
    """Complex product with a Q1.15 weight, rounded half to even, saturated."""
    a, b = value
    c, d = weight
    real = rhe_shift(a * c - b * d, 15)
    imag = rhe_shift(a * d + b * c, 15)
    return sat16(real), sat16(imag)


def halve(value):
    return rhe_shift(value, 1)


def rotate_quarter(value, inverse):
    """Multiply by -j (forward) or +j (inverse)."""
    a, b = value
    if inverse:
        return sat16(-b), a
    return b, sat16(-a)


# ----------------------------------------------------------------------------
# 32-point radix-2^2 kernel
# ----------------------------------------------------------------------------

def butterfly(data, span):
    for base in range(0, POINTS, 2 * span):
        for offset in range(span):
            top = data[base + offset]
            bottom = data[base + offset + span]
            data[base + offset] = (halve(top[0] + bottom[0]),
                                   halve(top[1] + bottom[1]))
            data[base + offset + span] = (halve(top[0] - bottom[0]),
                                          halve(top[1] - bottom[1]))


def stage_pair(data, span, points, inverse, twiddle_after):
    """One radix-2^2 stage pair on blocks of 2*span (= 4*span/2) points."""
    block = 2 * span
    butterfly(data, span)
    for base in range(0, POINTS, block):
        for offset in range(block // 4):
            position = base + 3 * block // 4 + offset
            data[position] = rotate_quarter(data[position], inverse)
    butterfly(data, span // 2)
    if not twiddle_after:
        return
    quarter = block // 4
    for position in range(POINTS):
        local = position % block
        n3 = local % quarter
        group = local // quarter
        k1 = group >> 1
        k2 = group & 1
        exponent = n3 * (k1 + 2 * k2)
        data[position] = cmul(data[position], twiddle(exponent, block, inverse))


def bitrev5(value):
    return int(format(value, '05b')[::-1], 2)


def kernel(samples, inverse=False):
    """32-point transform, every radix-2 stage halved.

    Returns the results in output (time) order: position p holds X[bitrev5(p)].
    """
    data = [tuple(sample) for sample in samples]
    stage_pair(data, 16, 32, inverse, True)
    stage_pair(data, 4, 8, inverse, True)
    butterfly(data, 1)
    return data


def kernel_natural(samples, inverse=False):
    ordered = kernel(samples, inverse)
    result = [None] * POINTS
    for position, value in enumerate(ordered):
        result[bitrev5(position)] = value
    return result


# ----------------------------------------------------------------------------
# Block floating point
# ----------------------------------------------------------------------------

def headroom_shift(largest, target, negative):
    """Shift that brings the largest magnitude to [2**target, 2**(target+1)).

    largest is the largest one's-complement magnitude of the block and
    negative tells whether any of its values is negative. With largest = 0
    the block holds only 0 and -1: a -1 is shifted to -2**(target+1), whose
    one's-complement magnitude lies in the range, and a block of zeros is
    not shifted.
    """
    if largest <= 0:
        return target + 1 if negative else 0
    return target - (largest.bit_length() - 1)


def apply_shift(value, shift):
    real, imag = value
    if shift >= 0:
        return real << shift, imag << shift
    return rhe_shift(real, -shift), rhe_shift(imag, -shift)


def largest_component(matrix):
    largest = 0
    for row in matrix:
        for real, imag in row:
            largest = max(largest, magnitude(real), magnitude(imag))
    return largest


def any_negative(matrix):
    """Whether any real or imaginary component of the block is negative."""
    return any(real < 0 or imag < 0 for row in matrix for real, imag in row)


def block_shift(matrix, target):
    """Normalizing shift of a block of complex values (section 3.6)."""
    return headroom_shift(largest_component(matrix), target,
                          any_negative(matrix))


# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

def pass_columns(matrix, inverse, twiddled):
    """Transform every column over the row index; returns a new matrix."""
    result = [[None] * POINTS for _ in range(POINTS)]
    for column in range(POINTS):
        vector = [matrix[row][column] for row in range(POINTS)]
        spectrum = kernel_natural(vector, inverse)
        for row in range(POINTS):
            value = spectrum[row]
            if twiddled:
                value = cmul(value, twiddle(column * row, FRAME, inverse))
            result[row][column] = value
    return result


def pass_rows(matrix, inverse, weights):
    """Transform every row over the column index, then multiply."""
    result = [[None] * POINTS for _ in range(POINTS)]
    for row in range(POINTS):
        vector = list(matrix[row])
        spectrum = kernel_natural(vector, inverse)
        for column in range(POINTS):
            value = spectrum[column]
            if weights is not None:
                value = cmul(value, weights(row, column))
            result[row][column] = value
    return result


def shifted(matrix, shift):
    return [[apply_shift(value, shift) for value in row] for row in matrix]


class Spectrum:
    """Stored bins of one filter, with the read-path normalizing shift."""

    def __init__(self, bins, exponent, read_shift, shifts):
        self.bins = bins
        self.exponent = exponent
        self.read_shift = read_shift
        self.shifts = shifts

    def bin(self, row, column):
        real, imag = self.bins[row][column]
        return real << self.read_shift, imag << self.read_shift


def filter_transform(taps):
    """Taps (INT16, Q1.15) to a stored spectrum and its exponent."""
    padded = list(taps) + [0] * (FRAME - len(taps))
    shift_0 = headroom_shift(max(magnitude(tap) for tap in padded), 14,
                             any(tap < 0 for tap in padded))
    matrix = [[(padded[POINTS * row + column] << shift_0, 0)
               for column in range(POINTS)] for row in range(POINTS)]
    exponent = -15 - shift_0
    first = pass_columns(matrix, False, True)
    exponent += 5
    shift_1 = block_shift(first, 13)
    exponent -= shift_1
    second = pass_rows(shifted(first, shift_1), False, None)
    exponent += 5
    read_shift = block_shift(second, 14)
    if read_shift < 0:
        raise AssertionError('stored bins exceed the read range')
    exponent -= read_shift
    return Spectrum(second, exponent, read_shift, (shift_0, shift_1))


# ----------------------------------------------------------------------------
# Frame conversion
# ----------------------------------------------------------------------------

def half_summary(products):
    """Largest exponent field of finite non-zero products, and the flag."""
    largest = 0
    flagged = False
    for word in products:
        _, exponent, _ = bf16_fields(word)
        if exponent == 255:
            flagged = True
        elif exponent > largest:
            largest = exponent
    return largest, flagged


def convert(word, frame_exponent):
    sign, exponent, fraction = bf16_fields(word)
    if exponent == 0 or exponent == 255:
        return 0
    significand = 128 + fraction
    distance = frame_exponent - exponent
    if distance <= 7:
        value = significand << (7 - distance)
    else:
        value = rhe_shift(significand, distance - 7)
    return -value if sign else value


def to_bf16(value, exponent):
    """16-bit result with its exponent to BF16 (value * 2**exponent)."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    size = abs(value)
    top = size.bit_length() - 1
    if top >= 7:
        significand = rhe_shift(size, top - 7)
    else:
        significand = size << (7 - top)
    if significand == 256:
        significand = 128
        top += 1
    return bf16_pack(sign, exponent + top + 127, significand)


# ----------------------------------------------------------------------------
# One frame
# ----------------------------------------------------------------------------

class FrameResult:
    def __init__(self, kept, exponent, shifts, flagged, maxima):
        self.kept = kept
        self.exponent = exponent
        self.shifts = shifts
        self.flagged = flagged
        self.maxima = maxima


def transform_frame(products, spectrum):
    """1024 BF16 products (retained half first) to 512 kept BF16 results."""
    retained_exp, retained_flag = half_summary(products[:HALF])
    new_exp, new_flag = half_summary(products[HALF:])
    frame_exponent = max(retained_exp, new_exp)
    flagged = retained_flag or new_flag
    samples = [convert(word, frame_exponent) for word in products]
    matrix = [[(samples[POINTS * row + column], 0) for column in range(POINTS)]
              for row in range(POINTS)]
    exponent = frame_exponent - 141

    first = pass_columns(matrix, False, True)
    exponent += 5
    largest_1 = largest_component(first)
    shift_1 = headroom_shift(largest_1, 13, any_negative(first))
    exponent -= shift_1

    second = pass_rows(shifted(first, shift_1), False, spectrum.bin)
    exponent += 5 + spectrum.exponent + 15
    largest_2 = largest_component(second)
    shift_2 = headroom_shift(largest_2, 13, any_negative(second))
    exponent -= shift_2

    third = pass_rows(shifted(second, shift_2), True,
                      lambda row, column: twiddle(column * row, FRAME, True))
    exponent += 5
    largest_3 = largest_component(third)
    shift_3 = headroom_shift(largest_3, 13, any_negative(third))
    exponent -= shift_3

    fourth = pass_columns(shifted(third, shift_3), True, False)
    exponent += 5
    output_exponent = exponent - 10

    kept = []
    for row in range(POINTS // 2, POINTS):
        for column in range(POINTS):
            if flagged:
                kept.append(NAN)
            else:
                kept.append(to_bf16(fourth[row][column][0], output_exponent))
    return FrameResult(kept, output_exponent, (shift_1, shift_2, shift_3),
                       flagged, (largest_1, largest_2, largest_3))


# ----------------------------------------------------------------------------
# Filter generator
# ----------------------------------------------------------------------------

HIDDEN = 16
FEATURES = 5
ACTIVATION_SHIFT = 12
TAP_SHIFT = 26


def features(tap):
    """Five positional features of a tap, INT16."""
    cosine, _ = cos_sin(tap << 1)
    return [32767, tap << 6, sine(tap << 1), cosine, sine(tap << 4)]


def generate_taps(hidden_weights, projection, decay, count):
    """Taps h[0..511] (INT16, Q1.15) of one filter."""
    taps = []
    window = 32767
    for tap in range(count):
        feature = features(tap)
        total = 0
        for unit in range(HIDDEN):
            weights = hidden_weights[FEATURES * unit:FEATURES * (unit + 1)]
            hidden_sum = sum(w * f for w, f in zip(weights, feature))
            activation = sine((hidden_sum >> ACTIVATION_SHIFT) & 1023)
            total += projection[unit] * activation
        taps.append(sat16(rhe_shift(total * window, TAP_SHIFT)))
        window = rhe_shift(window * decay, 15)
    return taps + [0] * (MAX_TAPS - count)


# ----------------------------------------------------------------------------
# Descriptors and channels
# ----------------------------------------------------------------------------

class Descriptor:
    """A descriptor pair as it arrives on the input stream."""

    def __init__(self, projection, decay, count, reserved=0):
        self.projection = list(projection)
        self.decay = decay
        self.count = count
        self.reserved = reserved

    def beats(self):
        beat_0 = 0
        for unit, weight in enumerate(self.projection):
            beat_0 |= (weight & 0xFF) << (8 * unit)
        beat_1 = (self.decay & 0xFFFF) | ((self.count & 0x3FF) << 16)
        beat_1 |= self.reserved << 26
        return beat_0, beat_1

    @staticmethod
    def from_beats(beat_0, beat_1):
        projection = [to_signed(beat_0 >> (8 * unit), 8) for unit in range(HIDDEN)]
        decay = to_signed(beat_1, 16)
        count = (beat_1 >> 16) & 0x3FF
        reserved = beat_1 >> 26
        return Descriptor(projection, decay, count, reserved)

    def used_count(self):
        return min(max(self.count, 1), MAX_TAPS)

    def errors(self):
        flags = set()
        if self.count == 0 or self.count > MAX_TAPS:
            flags.add('TAPS')
        if self.reserved:
            flags.add('RESERVED')
        return flags


class ChannelResult:
    def __init__(self, outputs, frames, errors, taps, spectrum):
        self.outputs = outputs
        self.frames = frames
        self.errors = errors
        self.taps = taps
        self.spectrum = spectrum


def run_channel(descriptor, v, x1, x2, hidden_weights):
    """One channel: BF16 sample lists of equal length (a multiple of four)."""
    taps = generate_taps(hidden_weights, descriptor.projection,
                         descriptor.decay, descriptor.used_count())
    spectrum = filter_transform(taps)
    products = [bf16_mul(a, b) for a, b in zip(v, x1)]
    errors = set(descriptor.errors())
    if any(not bf16_is_finite(word) for word in products):
        errors.add('NONFINITE')
    length = len(products)
    frame_count = (length + HALF - 1) // HALF
    padded = products + [0] * (frame_count * HALF - length)
    retained = [0] * HALF
    results = []
    frames = []
    for frame in range(frame_count):
        arriving = padded[HALF * frame:HALF * (frame + 1)]
        result = transform_frame(retained + arriving, spectrum)
        frames.append(result)
        results.extend(result.kept)
        retained = arriving
    results = results[:length]
    outputs = []
    for gate, value in zip(x2, results):
        out = bf16_mul(gate, value)
        outputs.append(out)
        if value != NAN and not bf16_is_finite(value):
            errors.add('OVERFLOW')
    return ChannelResult(outputs, frames, errors, taps, spectrum)


# ----------------------------------------------------------------------------
# Floating-point reference
# ----------------------------------------------------------------------------

def reference_channel(descriptor, v, x1, x2, hidden_weights):
    """Double-precision convolution of the same products and taps."""
    import numpy
    taps = generate_taps(hidden_weights, descriptor.projection,
                         descriptor.decay, descriptor.used_count())
    products = numpy.array([bf16_to_float(bf16_mul(a, b)) for a, b in zip(v, x1)])
    filter_taps = numpy.array(taps, dtype=float) / 32768.0
    full = numpy.convolve(products, filter_taps)[:len(products)]
    gates = numpy.array([bf16_to_float(word) for word in x2])
    return full * gates


def snr_db(outputs, reference):
    import numpy
    got = numpy.array([bf16_to_float(word) for word in outputs])
    signal = float(numpy.sum(reference ** 2))
    noise = float(numpy.sum((got - reference) ** 2))
    if noise == 0.0:
        return math.inf
    return 10.0 * math.log10(signal / noise)


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

ERROR_BITS = {'TAPS': 0, 'RESERVED': 1, 'DESC_LAST': 2, 'X2_LAST': 3,
              'NONFINITE': 4, 'OVERFLOW': 5, 'ADDRESS': 6}


def unpack_samples(word, count=4, offset=0):
    return [(word >> (offset + 16 * sample)) & 0xFFFF for sample in range(count)]


def pack_samples(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0xFFFF) << (16 * index)
    return word


def hidden_from_registers(registers):
    """Hidden weights from the 20 HIDDEN_W register values."""
    weights = []
    for index in range(HIDDEN * FEATURES):
        weights.append(to_signed(registers[index // 4] >> (8 * (index % 4)), 8))
    return weights


def registers_from_hidden(weights):
    registers = [0] * 20
    for index, weight in enumerate(weights):
        registers[index // 4] |= (weight & 0xFF) << (8 * (index % 4))
    return registers


def run_stream(input_beats, x2_beats, hidden_weights):
    """Input beats (tuser, tlast, data) and x2 beats (tlast, data).

    Returns the output beats (tlast, data), the error flags and per-channel
    results. Channels whose samples are incomplete are left out.
    """
    descriptors = []
    pending = None
    channels = []
    samples = []
    errors = set()
    for tuser, tlast, data in input_beats:
        if tuser:
            if tlast:
                errors.add('DESC_LAST')
            if pending is None:
                pending = data
            else:
                descriptors.append(Descriptor.from_beats(pending, data))
                pending = None
            continue
        samples.append(data)
        if tlast:
            channels.append(samples)
            samples = []
    outputs = []
    results = []
    x2_position = 0
    for index, channel in enumerate(channels):
        descriptor = descriptors[index]
        v = []
        x1 = []
        for data in channel:
            v.extend(unpack_samples(data))
            x1.extend(unpack_samples(data, offset=64))
        gates = []
        for beat in range(len(channel)):
            tlast, data = x2_beats[x2_position + beat]
            if tlast != (beat == len(channel) - 1):
                errors.add('X2_LAST')
            gates.extend(unpack_samples(data))
        x2_position += len(channel)
        result = run_channel(descriptor, v, x1, gates, hidden_weights)
        errors |= result.errors
        results.append(result)
        for beat in range(len(channel)):
            word = pack_samples(result.outputs[4 * beat:4 * beat + 4])
            outputs.append((1 if beat == len(channel) - 1 else 0, word))
    return outputs, errors, results


def error_word(errors):
    word = 0
    for name in errors:
        word |= 1 << ERROR_BITS[name]
    return word
