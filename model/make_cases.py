#!/usr/bin/env python3
# ============================================================================
# make_cases.py  Testbench cases and expected results from the model
# ============================================================================

import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lce_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')

ONE = 0x3F80
FRAME_BEATS = model.HALF // 4
HIDDEN_BASE = 0x0100
WHITE_SNR_DB = 40.0
PEAK_SNR_DB = 34.0


def bf16(value):
    return model.float_to_bf16(value)


# ============================================================================
# Channels, segments and cases
# ============================================================================

class Channel:
    """One channel as the host sends it, with its expected results."""

    def __init__(self, label, descriptor, v, x1, x2, weights,
                 descriptor_last=(0, 0), x2_last=None, minimum_snr=None):
        if not len(v) == len(x1) == len(x2) or len(v) % 4 or not v:
            raise ValueError(f'{label}: sample lists of unequal or odd length')
        self.label = label
        self.descriptor = descriptor
        self.v = list(v)
        self.x1 = list(x1)
        self.x2 = list(x2)
        self.weights = list(weights)
        self.descriptor_last = descriptor_last
        self.beats = len(v) // 4
        self.x2_last = x2_last or [int(beat == self.beats - 1)
                                   for beat in range(self.beats)]
        self.minimum_snr = minimum_snr
        self.snr = None
        self.evaluate()

    def input_pair(self):
        beat_0, beat_1 = self.descriptor.beats()
        return [(1, self.descriptor_last[0], beat_0),
                (1, self.descriptor_last[1], beat_1)]

    def input_samples(self):
        beats = []
        for beat in range(self.beats):
            window = slice(4 * beat, 4 * beat + 4)
            data = (model.pack_samples(self.v[window])
                    | model.pack_samples(self.x1[window]) << 64)
            beats.append((0, int(beat == self.beats - 1), data))
        return beats

    def x2_beats(self):
        return [(self.x2_last[beat],
                 model.pack_samples(self.x2[4 * beat:4 * beat + 4]))
                for beat in range(self.beats)]

    def frames(self):
        return (self.beats + FRAME_BEATS - 1) // FRAME_BEATS

    def evaluate(self):
        outputs, errors, results = model.run_stream(
            self.input_pair() + self.input_samples(), self.x2_beats(),
            self.weights)
        if len(outputs) != self.beats:
            raise AssertionError(f'{self.label}: model returned '
                                 f'{len(outputs)} beats')
        self.outputs = outputs
        self.errors = errors
        self.result = results[0]
        if self.minimum_snr is None:
            return
        reference = model.reference_channel(self.descriptor, self.v, self.x1,
                                            self.x2, self.weights)
        self.snr = model.snr_db(self.result.outputs, reference)
        if self.snr < self.minimum_snr:
            sys.exit(f'make_cases: {self.label}: model SNR {self.snr:.1f} dB '
                     f'is below {self.minimum_snr:.0f} dB')


def segment_inputs(channels):
    """Input beats with every descriptor pair one channel ahead."""
    beats = channels[0].input_pair()
    for index, channel in enumerate(channels):
        if index + 1 < len(channels):
            beats += channels[index + 1].input_pair()
        beats += channel.input_samples()
    return beats


class Case:
    def __init__(self, name, weights):
        self.name = name
        self.weights = list(weights)
        self.writes = [(HIDDEN_BASE + 4 * index, value) for index, value
                       in enumerate(model.registers_from_hidden(weights))]
        self.spare_writes = []
        self.segments = []
        self.notes = []

    def add_segment(self, channels):
        self.segments.append(channels)
        if all(channel.weights == channels[0].weights for channel in channels):
            outputs, errors, _ = model.run_stream(
                segment_inputs(channels),
                [beat for channel in channels for beat in channel.x2_beats()],
                channels[0].weights)
            joined = [beat for channel in channels for beat in channel.outputs]
            if outputs != joined:
                raise AssertionError(f'{self.name}: segment outputs differ '
                                     'from its channels')

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        inputs = []
        x2 = []
        outputs = []
        for channels in self.segments:
            inputs += segment_inputs(channels)
            x2 += [beat for channel in channels for beat in channel.x2_beats()]
            outputs += [beat for channel in channels
                        for beat in channel.outputs]

        def emit(file_name, title, lines):
            with open(os.path.join(folder, file_name), 'w') as handle:
                handle.write(f'// Generated by model/make_cases.py: '
                             f'{self.name} {title}\n')
                for line in lines:
                    handle.write(line + '\n')

        emit('input.hex', 'input beats {tuser, tlast, data[127:0]}',
             [f'{tuser << 129 | tlast << 128 | data:033x}'
              for tuser, tlast, data in inputs])
        emit('x2.hex', 'x2 beats {tlast, data[63:0]}',
             [f'{tlast << 64 | data:017x}' for tlast, data in x2])
        emit('output.hex', 'expected output beats {tlast, data[63:0]}',
             [f'{tlast << 64 | data:017x}' for tlast, data in outputs])
        emit('registers.hex', 'register writes {address[15:0], data[31:0]}',
             [f'{address:04x}{value:08x}'
              for address, value in self.writes + self.spare_writes])
        emit('meta.hex', 'counts and expected flags', self.meta(
            len(inputs), len(x2), len(outputs)))

    def meta(self, input_count, x2_count, output_count):
        lines = ['// input beats, x2 beats, output beats',
                 f'{input_count:08x}', f'{x2_count:08x}',
                 f'{output_count:08x}',
                 '// register writes, then writes the run keeps for itself',
                 f'{len(self.writes):08x}', f'{len(self.spare_writes):08x}',
                 '// segments', f'{len(self.segments):08x}']
        input_end = x2_end = output_end = channel_end = frame_end = 0
        for index, channels in enumerate(self.segments):
            errors = set()
            for channel in channels:
                errors |= channel.errors
                input_end += 2 + channel.beats
                x2_end += channel.beats
                output_end += channel.beats
                frame_end += channel.frames()
            channel_end += len(channels)
            lines += [f'// segment {index}: input end, x2 end, output end, '
                      f'ERROR, channels, frames',
                      f'{input_end:08x}', f'{x2_end:08x}',
                      f'{output_end:08x}',
                      f'{model.error_word(errors):08x}',
                      f'{channel_end:08x}', f'{frame_end:08x}']
        lines.append('// channels')
        number = 0
        for index, channels in enumerate(self.segments):
            for channel in channels:
                line = (f'// {number:2d}  segment {index}  {channel.beats:4d} '
                        f'beats  {channel.descriptor.used_count():3d} taps  '
                        f'{channel.label}')
                if channel.snr is not None:
                    line += (f'  model {channel.snr:.1f} dB against the '
                             f'floating-point convolution, minimum '
                             f'{channel.minimum_snr:.0f} dB')
                lines.append(line)
                number += 1
        lines += [f'// {note}' for note in self.notes]
        return lines


# ============================================================================
# Stimulus
# ============================================================================

def random_weights(rng, spread=127):
    return [rng.randint(-spread, spread) for _ in range(model.HIDDEN
                                                        * model.FEATURES)]


def random_projection(rng):
    return [rng.randint(-127, 127) for _ in range(model.HIDDEN)]


def white(rng, count, scale=1.0):
    return [bf16(rng.gauss(0.0, scale)) for _ in range(count)]


def uniform(rng, count, low, high):
    return [bf16(rng.uniform(low, high)) for _ in range(count)]


def gates(rng, count):
    return [bf16(rng.choice((-1.0, 1.0)) * rng.uniform(0.25, 2.0))
            for _ in range(count)]


def plain_channel(rng, label, weights, count, beats, decay=32600, scale=1.0):
    samples = 4 * beats
    descriptor = model.Descriptor(random_projection(rng), decay, count)
    return Channel(label, descriptor, white(rng, samples, scale),
                   uniform(rng, samples, 0.25, 4.0), gates(rng, samples),
                   weights)


def spectrum_weights():
    """Hidden weights whose tap 0 is near full scale for any projection."""
    rng = random.Random(7)
    weights = []
    for _ in range(model.HIDDEN):
        split = rng.randint(-8, 8)
        weights += [16 + split, rng.randint(-24, 24), rng.randint(-24, 24),
                    16 - split, rng.randint(-24, 24)]
    return weights


# ============================================================================
# Workload and back-pressure
# ============================================================================

def workload():
    rng = random.Random(101)
    weights = random_weights(rng)
    case = Case('workload', weights)
    channels = [plain_channel(rng, 'white, 512 taps', weights, 512,
                              4 * FRAME_BEATS, decay, scale)
                for decay, scale in ((32767, 1.0), (32500, 1.0e3),
                                     (31000, 1.0e-3))]
    case.add_segment(channels)
    return case


def stalls():
    rng = random.Random(202)
    weights = random_weights(rng)
    case = Case('stalls', weights)
    case.add_segment([
        plain_channel(rng, 'partial last frame', weights, 300, 200),
        plain_channel(rng, 'one beat', weights, 64, 1),
        plain_channel(rng, 'partial last frame', weights, 512, 260, 32000),
        plain_channel(rng, 'short', weights, 17, 96, -30000)])
    return case


# ============================================================================
# Resets
# ============================================================================

def core_reset():
    rng = random.Random(303)
    weights = random_weights(rng)
    case = Case('core_reset', weights)

    # Every restart begins with this filter, and its pass-1 maximum of a few
    # units sets the shift s1. A valid flag that a reset leaves in a lane
    # would bring its output into that maximum and change s1.
    quiet = plain_channel(rng, 'two frames, quiet filter', weights, 128,
                          2 * FRAME_BEATS)
    quiet.descriptor.projection = [1, -1] * (model.HIDDEN // 2)
    quiet.evaluate()
    case.add_segment([
        quiet,
        plain_channel(rng, 'partial last frame', weights, 96, 200)])
    return case


def cfg_reset():
    rng = random.Random(404)
    weights = random_weights(rng)
    case = Case('cfg_reset', weights)
    case.add_segment([
        plain_channel(rng, 'three frames', weights, 128, 3 * FRAME_BEATS),
        plain_channel(rng, 'two frames', weights, 512, 2 * FRAME_BEATS),
        plain_channel(rng, 'half frame', weights, 64, 64)])

    # The write held during filter 1 is abandoned by cfg_rst_n, so the
    # expected results keep the programmed weights.
    register = 3
    address, value = case.writes[register]
    case.spare_writes.append((address, value ^ 0x5A5A5A5A))
    case.notes.append(f'spare write to HIDDEN_W[{register}] is dropped by '
                      'cfg_rst_n and never applies')
    return case


# ============================================================================
# Edges and registers
# ============================================================================

def edges():
    rng = random.Random(505)
    weights = random_weights(rng)
    case = Case('edges', weights)

    reserved = plain_channel(rng, 'one beat, reserved bits', weights, 1, 1)
    reserved.descriptor.reserved = 0x2A5
    reserved.evaluate()
    # The partial last frame is louder, so its drain command differs from
    # that of frame 0 in exponent, beat count and last flag.
    look_ahead = plain_channel(rng, 'partial last frame 36 dB louder, '
                               'look-ahead', weights, 512, FRAME_BEATS + 37)
    for position in range(4 * FRAME_BEATS, 4 * look_ahead.beats):
        look_ahead.v[position] = bf16(64.0 * model.bf16_to_float(
            look_ahead.v[position]))
    look_ahead.evaluate()
    case.add_segment([look_ahead, reserved])

    no_taps = plain_channel(rng, 'tap count 0', weights, 0, 40)
    case.add_segment([no_taps])

    many_taps = plain_channel(rng, 'tap count 600', weights, 600,
                              FRAME_BEATS + 12, 32200)
    case.add_segment([many_taps])

    descriptor_last = plain_channel(rng, 'in_tlast on descriptor beat 1',
                                    weights, 200, 24)
    descriptor_last.descriptor_last = (0, 1)
    descriptor_last.evaluate()
    case.add_segment([descriptor_last])

    x2_last = plain_channel(rng, 'x2_tlast early and missing', weights, 33, 50)
    x2_last.x2_last = [int(beat == 3) for beat in range(x2_last.beats)]
    x2_last.evaluate()
    case.add_segment([x2_last])

    expected = [{'RESERVED'}, {'TAPS'}, {'TAPS'}, {'DESC_LAST'}, {'X2_LAST'}]
    for channels, flags in zip(case.segments, expected):
        found = set().union(*(channel.errors for channel in channels))
        if found != flags:
            raise AssertionError(f'edges: flags {found}, wanted {flags}')
    frames = look_ahead.result.frames
    if frames[0].exponent == frames[1].exponent:
        raise AssertionError('edges: both frames of the look-ahead channel '
                             'have one exponent')
    if no_taps.result.taps[1:] != [0] * (model.MAX_TAPS - 1):
        raise AssertionError('edges: tap count 0 is not clamped to one tap')
    if many_taps.descriptor.used_count() != model.MAX_TAPS:
        raise AssertionError('edges: tap count 600 is not clamped')
    return case


def registers():
    rng = random.Random(606)
    weights = random_weights(rng)
    case = Case('registers', weights)

    # Filter 0 is generated while the spare write is held, and filter 1
    # starts after it applies, so only channel 1 sees the new weights.
    register = 5
    address, value = case.writes[register]
    changed = value ^ 0x00370055
    case.spare_writes.append((address, changed))
    registers_after = model.registers_from_hidden(weights)
    registers_after[register] = changed
    weights_after = model.hidden_from_registers(registers_after)

    first = plain_channel(rng, 'programmed weights', weights, 512,
                          2 * FRAME_BEATS)
    second = plain_channel(rng, 'weights after the held write, tap count 0',
                           weights_after, 0, FRAME_BEATS + 2)
    case.add_segment([first, second])

    for channel in (first, second):
        other = weights_after if channel is first else weights
        descriptor = channel.descriptor
        taps = model.generate_taps(other, descriptor.projection,
                                   descriptor.decay, descriptor.used_count())
        if taps == channel.result.taps:
            raise AssertionError('registers: the held write changes no tap')
    case.notes.append(f'spare write to HIDDEN_W[{register}] is held during '
                      'filter 0 and applies from filter 1')
    return case


# ============================================================================
# Special values
# ============================================================================

def special_weights():
    """Four hidden units see only the constant feature, for a DC filter."""
    rng = random.Random(707)
    weights = random_weights(rng, 60)
    for unit in range(4):
        weights[model.FEATURES * unit:model.FEATURES * (unit + 1)] = \
            [32, 0, 0, 0, 0]
    return weights


def special():
    rng = random.Random(808)
    weights = special_weights()
    case = Case('special', weights)

    nan = plain_channel(rng, 'NaN input in the second half', weights, 24,
                        3 * FRAME_BEATS)
    nan.v[4 * 150 + 2] = 0x7FC1
    nan.evaluate()
    case.add_segment([nan])

    infinite = plain_channel(rng, 'infinite products, inf times zero',
                             weights, 40, 2 * FRAME_BEATS)
    infinite.v[41] = infinite.x1[41] = 0x5F80
    infinite.v[300] = 0xFF80
    infinite.x1[300] = 0x0000
    infinite.x1[301] = 0xFFC0
    infinite.evaluate()
    case.add_segment([infinite])

    # Products rising from 2**120 to 2**127 through a DC gain of about 16
    # pass the largest finite BF16 part way, and large gates overflow some
    # of the finite results.
    samples = 4 * FRAME_BEATS
    projection = [127, 127, 127, 127] + [0] * 12
    rising = [(184 + 7 * position // samples) << 7 | rng.randint(0, 0x7F)
              for position in range(samples)]
    large = [0x5F00 | rng.randint(0, 0x7F) for _ in range(samples)]
    x2 = gates(rng, samples)
    for position in range(0, samples, 9):
        x2[position] = 0x7E00
    overflow = Channel('output overflow, large gates',
                       model.Descriptor(projection, 32767, 64),
                       rising, large, x2, weights)
    case.add_segment([overflow])

    # Subnormal inputs and gates flush to zero, tiny products underflow.
    tiny = plain_channel(rng, 'subnormal inputs, underflow, signed zeros',
                         weights, 48, FRAME_BEATS)
    for position in range(0, tiny.beats * 4, 5):
        tiny.v[position] = rng.choice((0x0001, 0x007F, 0x8040, 0x0000, 0x8000))
    for position in range(2, tiny.beats * 4, 7):
        tiny.x1[position] = rng.choice((0x0035, 0x807F))
    for position in range(3, tiny.beats * 4, 11):
        tiny.v[position] = 0x0180
        tiny.x1[position] = 0x0200
    for position in range(1, tiny.beats * 4, 13):
        tiny.x2[position] = rng.choice((0x0011, 0x8000))
    tiny.evaluate()
    silent = plain_channel(rng, 'all-zero products', weights, 20, FRAME_BEATS)
    silent.v = [rng.choice((0x0000, 0x8000)) for _ in silent.v]
    silent.evaluate()
    case.add_segment([tiny, silent])

    # Products near 2**-124 through a gain of one half convert below the
    # smallest normal BF16 and flush to zero.
    samples = 4 * FRAME_BEATS
    small = [rng.randint(0, 1) << 15 | rng.randint(62, 70) << 7
             | rng.randint(0, 0x7F) for _ in range(samples)]
    underflow = Channel('output underflow',
                        model.Descriptor([127] + [0] * 15, 32767, 8),
                        small, [0x2100] * samples, [ONE] * samples, weights)

    # Sparse products of the smallest normal exponent through one small tap
    # put the whole frame below the BF16 range.
    sparse = [0] * samples
    for position in range(0, samples, 37):
        sparse[position] = 1 << 7 | rng.randint(0, 0x7F)
    vanishing = Channel('whole frame below the BF16 range',
                        model.Descriptor([4] + [0] * 15, 32767, 1),
                        sparse, [ONE] * samples, [ONE] * samples, weights)
    if vanishing.result.frames[0].exponent > -142:
        raise AssertionError('special: the sparse frame stays in range')
    case.add_segment([underflow, vanishing])

    expected = [{'NONFINITE'}, {'NONFINITE'}, {'OVERFLOW'}, set(), set()]
    for channels, flags in zip(case.segments, expected):
        found = set().union(*(channel.errors for channel in channels))
        if found != flags:
            raise AssertionError(f'special: flags {found}, wanted {flags}')
    kept = [word for beat in nan.outputs[FRAME_BEATS:]
            for word in model.unpack_samples(beat[1])]
    if set(kept) != {model.NAN}:
        raise AssertionError('special: flagged frames are not all NaN')
    infinities = [word for _, data in overflow.outputs
                  for word in model.unpack_samples(data)
                  if word & 0x7FFF == 0x7F80]
    if not infinities:
        raise AssertionError('special: no output overflows')
    if any(word & 0x7FFF for _, data in silent.outputs
           for word in model.unpack_samples(data)):
        raise AssertionError('special: all-zero products give a result')
    flushed = [word for channel in (underflow, vanishing)
               for _, data in channel.outputs
               for word in model.unpack_samples(data) if not word & 0x7FFF]
    if not flushed:
        raise AssertionError('special: no output underflows')
    case.notes.append(f'{len(infinities)} infinite outputs in segment 2, '
                      f'{len(flushed)} zero outputs in segment 4')
    return case


# ============================================================================
# Signal-to-noise checks
# ============================================================================

def impulse(length, position):
    products = [0] * length
    products[position] = bf16(0.75)
    return products


def peak_frame(rng, length):
    """A peak with samples 20, 30 and 40 dB below it."""
    values = [0.0] * length
    values[37] = 1.0
    for level in (20.0, 30.0, 40.0):
        for _ in range(12):
            position = rng.randrange(length)
            if position != 37:
                values[position] = rng.choice((-1.0, 1.0)) * 10.0 ** (-level
                                                                     / 20.0)
    return [bf16(value) for value in values]


def tonal_filter(weights):
    """Projection, taps and the bin whose component ratio is largest."""
    rng = random.Random(909)
    best = None
    for _ in range(40):
        projection = random_projection(rng)
        taps = model.generate_taps(weights, projection, 32500, 96)
        spectrum = numpy.fft.fft(numpy.array(taps, dtype=float), model.FRAME)
        largest = max(numpy.max(numpy.abs(spectrum.real)),
                      numpy.max(numpy.abs(spectrum.imag)))
        bins = numpy.abs(spectrum[1:model.HALF])
        k = int(numpy.argmax(bins)) + 1
        ratio = bins[k - 1] / largest
        if best is None or ratio > best[0]:
            best = (ratio, projection, k, float(numpy.angle(spectrum[k])))
    return best


def tone(k, phase, length, amplitude=32000.0):
    return [bf16(amplitude * math.cos(2.0 * math.pi * k * n / model.FRAME
                                      + phase)) for n in range(length)]


def direct_tone_check():
    """Bin 5 at -45 degrees meets a full-scale tone at +45 degrees."""
    taps = [int(round(32767 * math.cos(2.0 * math.pi * 5 * t / model.FRAME
                                       - math.pi / 4)))
            for t in range(model.MAX_TAPS)]
    products = tone(5, math.pi / 4, model.FRAME)
    spectrum = model.filter_transform(taps)
    retained = [0] * model.HALF
    outputs = []
    for frame in range(2):
        arriving = products[model.HALF * frame:model.HALF * (frame + 1)]
        outputs += model.transform_frame(retained + arriving, spectrum).kept
        retained = arriving
    reference = numpy.convolve(
        numpy.array([model.bf16_to_float(word) for word in products]),
        numpy.array(taps, dtype=float) / 32768.0)[:model.FRAME]
    snr = model.snr_db(outputs, reference)
    if snr < WHITE_SNR_DB:
        sys.exit(f'make_cases: full-scale tone at bin 5 gives {snr:.1f} dB')
    return snr


def snr():
    rng = random.Random(1010)
    weights = spectrum_weights()
    case = Case('snr', weights)
    full = [127] * model.HIDDEN
    scaled = [37] * model.HIDDEN
    samples = 4 * FRAME_BEATS

    def channel(label, projection, count, v, minimum, decay=32440):
        length = len(v)
        return Channel(label, model.Descriptor(projection, decay, count), v,
                       uniform(rng, length, 0.5, 2.0), gates(rng, length),
                       weights, minimum_snr=minimum)

    ratio, projection, k, phase = tonal_filter(weights)
    channels = [
        channel('single full-scale tap, white', full, 1,
                white(rng, samples), WHITE_SNR_DB),
        channel('single full-scale tap, one sample', full, 1,
                impulse(samples, 300), WHITE_SNR_DB),
        channel('single scaled tap, white', scaled, 1,
                white(rng, samples, 40.0), WHITE_SNR_DB),
        channel('decaying 512 taps, white', full, 512,
                white(rng, 2 * samples), WHITE_SNR_DB),
        channel('single full-scale tap, peak and 20 to 40 dB below',
                full, 1, peak_frame(rng, samples), PEAK_SNR_DB),
        channel('decaying 512 taps, peak and 20 to 40 dB below', full, 512,
                peak_frame(rng, 2 * samples), PEAK_SNR_DB),
    ]
    ones = [ONE] * (2 * samples)
    constant = Channel('single full-scale tap, constant full-scale input',
                       model.Descriptor(full, 32440, 1),
                       [0x3FF0] * (2 * samples), ones, ones, weights,
                       minimum_snr=WHITE_SNR_DB)
    if -1 not in constant.result.frames[1].shifts:
        raise AssertionError('snr: the constant frame needs no right shift')
    channels.append(constant)
    tonal = Channel(f'full-scale tone on bin {k} against the filter phase',
                    model.Descriptor(projection, 32500, 96),
                    tone(k, -phase, 2 * samples), [ONE] * (2 * samples),
                    [ONE] * (2 * samples), weights, minimum_snr=WHITE_SNR_DB)
    channels.append(tonal)
    case.add_segment(channels)

    first = channels[0].result.taps[0]
    if first < 30000:
        raise AssertionError(f'snr: tap 0 is {first}, not near full scale')
    direct = direct_tone_check()
    case.notes.append(f'tap 0 of the full-scale filter {first}, of the scaled '
                      f'filter {channels[2].result.taps[0]}')
    case.notes.append(f'tone filter: bin {k} at {math.degrees(phase):.0f} '
                      f'degrees, bin magnitude {ratio:.2f} of the largest '
                      'component')
    case.notes.append(f'model only, taps at bin 5 and -45 degrees against a '
                      f'tone at +45 degrees: {direct:.1f} dB')
    return case


# ============================================================================
# Pass maxima on the last result
# ============================================================================

# Lines are taken in rising order, LANES at a time, and a line ends with
# X[31], so the last cycle of a pass writes position 31 of lines 30 and 31
# at LANES = 2 and of lines 28 to 31 at LANES = 4.
LAST_ROWS = {(30, 31), (31, 31)}
LAST_COLUMNS = {(31, 30), (31, 31)}


def peak_places(matrix):
    """Elements holding a component with the top bit of the pass maximum."""
    largest = model.largest_component(matrix)
    floor = 1 << (largest.bit_length() - 1)
    places = set()
    others = 0
    for row, values in enumerate(matrix):
        for column, (real, imag) in enumerate(values):
            size = max(model.magnitude(real), model.magnitude(imag))
            if size >= floor:
                places.add((row, column))
            else:
                others = max(others, size)
    return largest, places, others


def first_pass(products):
    """Pass-1 result of one frame, retained half first."""
    exponent = max(model.half_summary(products[:model.HALF])[0],
                   model.half_summary(products[model.HALF:])[0])
    samples = [model.convert(word, exponent) for word in products]
    matrix = [[(samples[model.POINTS * row + column], 0)
               for column in range(model.POINTS)]
              for row in range(model.POINTS)]
    return model.pass_columns(matrix, False, True)


def peak_last():
    weights = [(37 * index + 11) % 256 - 128
               for index in range(model.HIDDEN * model.FEATURES)]
    projection = [(53 * unit + 7) % 256 - 128 for unit in range(model.HIDDEN)]
    case = Case('peak_last', weights)

    # One product per row of column 30 in frame 1, a tone on k1 = 31 whose
    # phase cancels the pass-1 twiddle of element (31, 30)
    samples = 4 * 2 * FRAME_BEATS
    v = [0] * samples
    for row in range(model.POINTS):
        v[30 + model.POINTS * row] = bf16(0.52 * math.cos(
            2.0 * math.pi * (31 * row / model.POINTS + 930 / model.FRAME)))
    ones = [ONE] * samples
    channel = Channel('tone in column 30, pass-1 peak on its last result',
                      model.Descriptor(projection, 0x7FFF, 512), v, ones,
                      ones, weights)
    case.add_segment([channel])

    products = [model.bf16_mul(a, b) for a, b in zip(v, ones)]
    largest, places, others = peak_places(first_pass(products))
    if not places <= LAST_COLUMNS:
        raise AssertionError(f'peak_last: pass-1 peak of frame 1 at {places}')
    case.notes.append(f'frame 1 pass 1: largest component {largest} at '
                      f'(k1, n2) {sorted(places)}, next {others}')
    case.notes.append(f'output beat 0 {channel.outputs[0][1]:016x}')
    return case


def peak_bins():
    weights = [
        -123, 101, -14, 90, -109, 23, 23, -97, 108, 82, -81, -17, -30, -68,
        -118, -108, 76, 119, -32, -96, 46, -78, 85, -127, -106, 21, 121, 75,
        -55, -127, -49, 82, -45, -124, 12, -110, -16, -34, -13, 11, -103, -24,
        51, 60, 31, -74, -20, 120, -83, 73, -34, -127, -96, 0, 77, -89, 64, 3,
        -99, 86, -115, -128, 59, -31, 10, -116, 102, -12, -52, 101, 82, 43,
        -2, -102, 43, -83, 46, -19, -40, -73]
    projection = [66, -105, 114, 34, -123, -92, -91, -104, -23, 28, 34, 96,
                  53, -69, 48, 124]
    rng = random.Random(2323)
    case = Case('peak_bins', weights)
    samples = 4 * 2 * FRAME_BEATS
    ones = [ONE] * samples

    # Decay 32654 puts the largest bin, +4096, on element (30, 31) alone,
    # because its conjugate at (2, 0) is -4096, one's-complement 4095.
    channels = [Channel(f'white, {count} taps, decay {decay}',
                        model.Descriptor(projection, decay, count),
                        white(rng, samples), ones, ones, weights,
                        minimum_snr=WHITE_SNR_DB)
                for decay, count in ((0x7FFF, 500), (32654, 500))]
    case.add_segment(channels)

    for index, channel in enumerate(channels):
        spectrum = channel.result.spectrum
        largest, places, others = peak_places(spectrum.bins)
        case.notes.append(f'channel {index} stored bins: largest {largest} at '
                          f'(k1, k2) {sorted(places)}, next {others}, '
                          f'read shift {spectrum.read_shift}')
    largest, places, _ = peak_places(channels[1].result.spectrum.bins)
    if not places <= LAST_ROWS:
        raise AssertionError(f'peak_bins: largest bin at {places}')
    return case


# ============================================================================
# Small taps
# ============================================================================

def small_taps():
    weights = [32] + [0] * (model.HIDDEN * model.FEATURES - 1)
    rng = random.Random(2424)
    case = Case('small_taps', weights)
    samples = 4 * 2 * FRAME_BEATS
    ones = [ONE] * samples

    channels = [Channel(label,
                        model.Descriptor([gain] + [0] * (model.HIDDEN - 1),
                                         decay, count),
                        white(rng, samples), ones, ones, weights,
                        minimum_snr=WHITE_SNR_DB)
                for label, gain, decay, count in (
                    ('white, one tap of 16', 1, 0x7FFF, 1),
                    ('white, 512 decaying taps up to 960', 60, 32500, 512))]
    case.add_segment(channels)

    if channels[0].result.taps[0] != 16:
        raise AssertionError('small_taps: tap 0 is not 16')
    for index, channel in enumerate(channels):
        taps = channel.result.taps[:channel.descriptor.used_count()]
        case.notes.append(f'channel {index}: largest tap '
                          f'{max(model.magnitude(tap) for tap in taps)}, '
                          f'last tap {taps[-1]}, tap shift '
                          f'{channel.result.spectrum.shifts[0]}')
    return case


# ============================================================================
# Taps of -1
# ============================================================================

def minus_one_taps():
    # Unit 0 sees only the constant feature: its activation is about 1,407,
    # and a projection of -1 gives h[0] = RHE(-1,407 x 32,767 / 2^26) = -1.
    weights = [1] + [0] * (model.HIDDEN * model.FEATURES - 1)
    rng = random.Random(2525)
    case = Case('minus_one_taps', weights)
    samples = 4 * 2 * FRAME_BEATS
    ones = [ONE] * samples

    # The one's-complement magnitude of -1 is 0, so only the sign tells this
    # filter from one of zeros (Cagayan-LCE Specification, section 3.6).
    channel = Channel('white, one tap of -1',
                      model.Descriptor([-1] + [0] * (model.HIDDEN - 1),
                                       0x7FFF, 1),
                      white(rng, samples), ones, ones, weights,
                      minimum_snr=WHITE_SNR_DB)
    case.add_segment([channel])

    taps = channel.result.taps[:channel.descriptor.used_count()]
    if taps != [-1]:
        raise AssertionError(f'minus_one_taps: taps are {taps}, not [-1]')
    spectrum = channel.result.spectrum
    if spectrum.shifts[0] != 15:
        raise AssertionError(f'minus_one_taps: tap shift is '
                             f'{spectrum.shifts[0]}, not 15')
    shift_0, shift_1 = spectrum.shifts
    case.notes.append(f'channel 0: taps {taps}, tap shift {shift_0}, pass-1 '
                      f'shift {shift_1}, read shift {spectrum.read_shift}, '
                      f'spectrum exponent {spectrum.exponent}')
    return case


# ============================================================================
# Pass of -1
# ============================================================================

def minus_one_pass():
    weights = [32] + [0] * (model.HIDDEN * model.FEATURES - 1)
    case = Case('minus_one_pass', weights)
    samples = 4 * 2 * FRAME_BEATS
    pattern = [bf16(value) for value in (1.0, -2.0 ** -10, -1.0, 0.0)]
    ones = [ONE] * samples

    # Four taps of 16 null bins 256, 512 and 768, which hold all of the
    # period-4 samples but a DC of -2^-12. Pass 2 of frame 1 then writes a
    # lone -1, so its block shift decides every output of that frame.
    channel = Channel('period-4 samples on the nulls of four taps of 16',
                      model.Descriptor([1] + [0] * (model.HIDDEN - 1),
                                       0x7FFF, 4),
                      pattern * (samples // len(pattern)), ones, ones,
                      weights)
    case.add_segment([channel])

    frames = channel.result.frames
    shift, largest = frames[1].shifts[1], frames[1].maxima[1]
    if (shift, largest) != (14, 0):
        raise AssertionError(f'minus_one_pass: frame 1 pass-2 shift {shift} '
                             f'and maximum {largest}, not 14 and 0')

    # No SNR floor, because most of frame 0 falls in the nulls
    reference = model.reference_channel(channel.descriptor, channel.v,
                                        channel.x1, channel.x2, weights)
    outputs = channel.result.outputs
    words = outputs[model.HALF:]
    values = [model.bf16_to_float(word) for word in words]
    if values != list(reference[model.HALF:]):
        raise AssertionError('minus_one_pass: frame 1 outputs differ from '
                             'the floating-point convolution')
    first = model.snr_db(outputs[:model.HALF], reference[:model.HALF])

    for index, frame in enumerate(frames):
        case.notes.append(f'frame {index}: shifts {frame.shifts}, pass '
                          f'maxima {frame.maxima}, output exponent '
                          f'{frame.exponent}')
    case.notes.append(f'frame 0 outputs {first:.1f} dB against the '
                      'floating-point convolution')
    found = ' '.join(f'{word:04x}' for word in sorted(set(words)))
    case.notes.append(f'frame 1 outputs all {found}, equal to the '
                      'floating-point convolution')
    return case


# ============================================================================
# Main
# ============================================================================

def main():
    builders = [workload, stalls, core_reset, cfg_reset, edges, registers,
                special, snr, peak_last, peak_bins, small_taps,
                minus_one_taps, minus_one_pass]
    wanted = set(sys.argv[1:])
    for builder in builders:
        if wanted and builder.__name__ not in wanted:
            continue
        case = builder()
        case.write()
        print(f'{case.name:12s} {len(case.segments)} segments')


if __name__ == '__main__':
    main()
