#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py    Testbench case files from the DRE model
# ==============================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dre_model as dm

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
GENERATOR = "model/gen_cases.py"

STIM_DEPTH = 16384
EXP_DEPTH = 8192

OP_BEAT = 0
OP_IDLE = 1
OP_RESET = 2
OP_WAIT = 3

RESET_AFTER_DRAIN = 0
RESET_ON_OUTPUT = 1
RESET_ON_INPUT = 2

KIND_BEAT = 0
KIND_SEGMENT_END = 1

CYCLES_PER_COLUMN_LIMIT = 80
PROGRESS_LIMIT = 40000


# ==============================================================================
# Packets
# ==============================================================================

def geometry_packet(beats, rows, frame_start, extra=(), ignored_bits=0):
    header = (dm.TAG_GEOMETRY << 56) | ((frame_start & 1) << 32) | ((rows & 0x3FFF) << 16) | (beats & 0x1F)
    header |= ignored_bits
    packet = [header] + list(extra)
    return [(word, int(i == len(packet) - 1)) for i, word in enumerate(packet)]


def scales_packet(words):
    packet = [dm.TAG_SCALES << 56] + list(words)
    return [(word, int(i == len(packet) - 1)) for i, word in enumerate(packet)]


def weights_packet(words, start=0):
    packet = [(dm.TAG_WEIGHTS << 56) | (start & 0xFF)] + list(words)
    return [(word, int(i == len(packet) - 1)) for i, word in enumerate(packet)]


def raw_packet(words):
    return [(word, int(i == len(words) - 1)) for i, word in enumerate(words)]


def row_packet(rng, pixels, beat_count=None):
    """ROW packet with junk in every ignored bit. beat_count shortens or lengthens the payload."""
    width = len(pixels)
    full = math.ceil(width / 6)
    if beat_count is None:
        beat_count = full
    header = (dm.TAG_ROW << 56) | int(rng.integers(0, 1 << 56))
    words = [header]
    for j in range(beat_count):
        slots = []
        for k in range(6):
            column = 6 * j + k
            if column < width:
                slots.append(int(pixels[column]))
            else:
                slots.append(int(rng.integers(1, 1024)))
        words.append(dm.pack_pixels(slots) | (int(rng.integers(1, 16)) << 60))
    return raw_packet(words)


# ==============================================================================
# Images and weight sets
# ==============================================================================

def make_luma(rng, rows, width, flat_share=0.06):
    """Smooth texture over the full 10-bit range, with some black and white patches."""
    y = np.arange(rows)[:, None]
    x = np.arange(width)[None, :]
    phase = rng.uniform(0, 2 * np.pi, 3)
    image = (512
             + 330 * np.sin(x / rng.uniform(5, 11) + phase[0]) * np.cos(y / rng.uniform(4, 9) + phase[1])
             + 160 * np.sin((x + y) / rng.uniform(2, 4) + phase[2])
             + rng.normal(0, 70, (rows, width)))
    mask = rng.random((rows, width))
    image[mask < flat_share / 2] = 0
    image[mask > 1 - flat_share / 2] = 1023
    return np.clip(np.rint(image), 0, 1023).astype(np.int64)


def convolve_plane(plane, kernel):
    height, width = plane.shape[0] - 2, plane.shape[1] - 2
    acc = np.zeros((height, width, kernel.shape[3]), dtype=np.int64)
    for ky in range(3):
        for kx in range(3):
            acc += plane[ky:ky + height, kx:kx + width, :] @ kernel[ky, kx]
    return acc


def fit_scale(rng, acc, centre, spread, relu_bit):
    """Requantization word that maps the accumulators to centre + spread per deviation.
    The shift is drawn from the range that keeps the multiplier at 16 or more, so every shift bit toggles."""
    mean = float(acc.mean())
    deviation = max(float(acc.std()), 1.0)
    gain = spread / deviation
    longest = int(np.clip(math.floor(math.log2(65535 / gain)), 0, 31))
    shortest = int(np.clip(math.ceil(math.log2(16 / gain)), 0, longest))
    shift = int(rng.integers(shortest, longest + 1))
    multiplier = int(np.clip(round(gain * (1 << shift)), 1, 65535))
    bias = int(round(centre / (multiplier / (1 << shift)) - mean))
    bias = int(np.clip(bias, -(1 << 23), (1 << 23) - 1))
    return scale_word(bias, multiplier, shift, relu_bit)


def scale_word(bias, multiplier, shift, relu_bit):
    return (((relu_bit & 1) << 48) | ((shift & 0x1F) << 40)
            | ((multiplier & 0xFFFF) << 24) | (bias & 0xFFFFFF))


def random_weights(rng):
    return [int.from_bytes(rng.integers(0, 256, 8, dtype=np.uint8).tobytes(), "little")
            for _ in range(dm.WEIGHT_WORDS)]


def make_set(rng, luma, residual_relu=0, extremes=False, weights=None):
    """Random weights (unless given) with scales fitted to the luma, so activations spread over 0..127."""
    if weights is None:
        weights = random_weights(rng)
    kernels = dm.layer_kernels(weights)
    scales = []
    plane = luma[:, :, None].astype(np.int64)
    for layer in range(4):
        acc = convolve_plane(plane, kernels[layer])
        words = []
        for channel in range(acc.shape[2]):
            if layer < 3:
                word = fit_scale(rng, acc[:, :, channel], 40, 32, int(rng.integers(0, 2)))
            else:
                word = fit_scale(rng, acc[:, :, channel], 0, 55, residual_relu)
            words.append(word)
        if extremes and layer == 0:
            words[7] = scale_word(int(rng.integers(-40, 40)), 1, 0, 0)
        if extremes and layer == 1:
            words[6] = scale_word(int(rng.integers(-(1 << 23), 1 << 23)), 65535, 31, 1)
        scales.extend(words)
        fields = [dm.scale_fields(word) for word in words]
        plane = np.stack([dm.requantize(acc[:, :, c], fields[c][0], fields[c][1], fields[c][2],
                                        1 if layer < 3 else residual_relu)
                          for c in range(acc.shape[2])], axis=2)
    return weights, scales


def activation_report(luma, weights, scales):
    """Shares of zero, saturated and spread activations per layer, for the workload check."""
    kernels = dm.layer_kernels(weights)
    fields = dm.layer_scales(scales)
    plane = luma[:, :, None].astype(np.int64)
    report = []
    for layer in range(4):
        acc = convolve_plane(plane, kernels[layer])
        plane = np.stack([dm.requantize(acc[:, :, c], *fields[layer][c]) for c in range(acc.shape[2])], axis=2)
        report.append((float((plane == 0).mean()), float((plane >= 127).mean()), float((plane <= -128).mean()),
                       int(plane.min()), int(plane.max())))
    return report


# ==============================================================================
# Case builder
# ==============================================================================

class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.rng = np.random.default_rng(seed)
        self.model = dm.Dre()
        self.stim = []
        self.expected = []
        self.flushed = 0
        self.geometry_index = None
        self.pending_check = None
        self.pending_stall = 0
        self.pending_mark = False
        self.marks = []
        self.mark_pixels = []
        self.settings = {"in_gap_pct": 0, "in_gap_max": 0, "out_gap_pct": 0, "out_gap_max": 0}
        self.budget = 20000
        self.segment_start = 0

    # outputs of the model into expected lines
    def _flush(self):
        outputs = self.model.outputs
        while self.flushed < len(outputs):
            data, last, user = outputs[self.flushed]
            mark = 1 if self.pending_mark else 0
            if mark:
                self.marks.append(len(self.expected))
            self.expected.append((KIND_BEAT, mark, self.pending_stall, user, last, data))
            self.budget += self.pending_stall
            self.pending_mark = False
            self.pending_stall = 0
            self.flushed += 1

    def packet(self, beats):
        for data, last in beats:
            check = 0
            aux = 0
            if self.pending_check is not None:
                check = 1
                aux = self.pending_check
                self.pending_check = None
            self.stim.append((OP_BEAT, check, aux, last, data))
            log_length = len(self.model.geometry_log)
            rows_before = self.model.row_count
            self.model.beat(data, last)
            if len(self.model.geometry_log) > log_length and self.model.geometry_log[-1][1]:
                self.geometry_index = len(self.expected)
            if last and self.model.row_count > rows_before:
                self.budget += CYCLES_PER_COLUMN_LIMIT * (6 * self.model.geometry[0] + 8)
            self._flush()
            if last and self.geometry_index is not None:
                self.pending_check = self.geometry_index
                self.geometry_index = None
        self.budget += 2 * len(beats)

    def rows(self, luma, start=0, stop=None):
        stop = luma.shape[0] if stop is None else stop
        for y in range(start, stop):
            self.packet(row_packet(self.rng, luma[y]))

    def load_set(self, weights, scales):
        self.packet(weights_packet(weights))
        self.packet(scales_packet(scales))

    def idle(self, cycles):
        self.stim.append((OP_IDLE, 0, 0, 0, cycles))
        self.budget += cycles

    def wait_outputs(self):
        self.stim.append((OP_WAIT, 0, len(self.expected), 0, 0))

    def stall_next_output(self, cycles):
        self.pending_stall = cycles

    def mark_next_output(self):
        self.pending_mark = True

    def output_index(self, row, beat, beats):
        """Expected-line index of one beat of an output row of the current segment's stripe."""
        return self.stripe_start + row * beats + beat

    def start_stripe_count(self):
        self.stripe_start = len(self.expected)

    def reset(self, mode, low_cycles, delay=0, trigger=None):
        if trigger is None:
            trigger = len(self.expected)
        if mode == RESET_ON_INPUT:
            assert trigger < len(self.stim), "reset trigger beyond the segment"
        else:
            assert self.segment_start <= trigger <= len(self.expected), "reset trigger beyond the segment"
        self.stim.append((OP_RESET, mode, trigger, 0, (delay << 32) | low_cycles))
        self.expected.append((KIND_SEGMENT_END, 0, 0, 0, 0, 0))
        self.model.reset(keep_banks=False)
        self.pending_check = None
        self.geometry_index = None
        self.segment_start = len(self.expected)
        self.budget += low_cycles + delay + 100

    # case files
    def finish(self):
        self.packet(geometry_packet(1, 9, 0))
        self.packet(raw_packet([0xFF << 56]))
        assert self.pending_stall == 0 and not self.pending_mark
        for index, line in enumerate(self.stim):
            if line[0] == OP_RESET:
                assert self.stim[index + 1][0] == OP_BEAT, "a segment must start with a beat"
        assert len(self.stim) <= STIM_DEPTH and len(self.expected) <= EXP_DEPTH
        return self

    def write(self, directory):
        banner = "// Generated by %s (seed %d): %s. Do not edit." % (GENERATOR, self.seed, self.summary)
        pairs = len(self.marks) // 2
        header = [len(self.stim), len(self.expected), self.budget,
                  self.settings["in_gap_pct"], self.settings["in_gap_max"],
                  self.settings["out_gap_pct"], self.settings["out_gap_max"],
                  pairs] + (self.mark_pixels + [0, 0])[:2] + [PROGRESS_LIMIT]
        with open(os.path.join(directory, self.name + ".hdr"), "w") as handle:
            handle.write(banner + "\n")
            for value in header:
                handle.write("%08x\n" % value)
        with open(os.path.join(directory, self.name + ".stim"), "w") as handle:
            handle.write(banner + "\n")
            for op, check, aux, last, data in self.stim:
                handle.write("%x%x%05x%x%016x\n" % (op, check, aux, last, data))
        with open(os.path.join(directory, self.name + ".exp"), "w") as handle:
            handle.write(banner + "\n")
            for kind, mark, stall, user, last, data in self.expected:
                handle.write("%x%x%05x%x%016x\n" % (kind, mark, stall, (user << 1) | last, data))


# ==============================================================================
# Model self-test
# ==============================================================================

def self_test():
    # requantization by hand
    assert dm.requantize([5], 0, 1, 1, 0)[0] == 3
    assert dm.requantize([-5], 0, 1, 1, 0)[0] == -2
    assert dm.requantize([-6], 0, 1, 1, 0)[0] == -3
    assert dm.requantize([-6], 0, 1, 1, 1)[0] == 0
    assert dm.requantize([1000], 24, 3, 4, 0)[0] == 127
    assert dm.requantize([-1000], 0, 1, 0, 0)[0] == -128
    assert dm.requantize([100], -40, 2, 0, 0)[0] == 120
    assert dm.requantize([7], 0, 65535, 16, 0)[0] == 7
    assert dm.scale_fields(scale_word(-3, 513, 9, 1)) == (-3, 513, 9, 1)

    # centre taps at weight 1 and unit scales pass the luma through every layer
    weights = [0] * dm.WEIGHT_WORDS
    weights[dm.L1_BASE + 4] = 0x01
    weights[dm.L2_BASE + 4] = 0x01
    weights[dm.L3_BASE + 4] = 0x01
    weights[dm.L4_BASE + 4] = 0x01
    scales = [scale_word(0, 1, 0, 0)] * dm.SCALE_WORDS
    rng = np.random.default_rng(1)
    luma = rng.integers(0, 128, (12, 14))
    beats = weights_packet(weights) + scales_packet(scales) + geometry_packet(1, 12, 1)
    for y in range(12):
        beats += row_packet(rng, luma[y])
    outputs = dm.run([("beat", data, last) for data, last in beats])
    assert len(outputs) == 4
    for y, (data, last, user) in enumerate(outputs):
        assert dm.unpack_pixels(data) == [2 * int(p) for p in luma[y + 4, 4:10]]
        assert last == 1 and user == (1 if y == 0 else 0)
        assert data >> 60 == 0

    # clamp at white and black
    scales[24] = scale_word(0, 8, 0, 0)
    high = np.full((9, 14), 1000)
    assert dm.restore_frame(high, weights, scales)[0, 0] == 1023
    scales[24] = scale_word(-127, 1, 0, 0)
    low = np.full((9, 14), 5)
    assert dm.restore_frame(low, weights, scales)[0, 0] == 0

    # incremental model against the whole-stripe reference
    luma = make_luma(rng, 13, 32)
    weights, scales = make_set(rng, luma)
    model = dm.Dre()
    for data, last in weights_packet(weights) + scales_packet(scales) + geometry_packet(4, 13, 1):
        model.beat(data, last)
    for y in range(13):
        for data, last in row_packet(rng, luma[y]):
            model.beat(data, last)
    reference = dm.restore_frame(luma, weights, scales)
    got = [dm.unpack_pixels(data) for data, _, _ in model.outputs]
    assert np.array_equal(np.array(got).reshape(5, 24), reference)


# ==============================================================================
# Cases
# ==============================================================================

def case_workload():
    case = Case("workload", 101, "two full-width stripes at full rate, throughput marks")
    heights = (19, 28)
    windows = ((2, 10), (2, 18))
    frame = make_luma(case.rng, sum(heights), 128)
    weights, scales = make_set(case.rng, frame)
    report = activation_report(frame, weights, scales)
    for layer, (zero, high, low, smallest, largest) in enumerate(report):
        assert zero < 0.6 and high < 0.2 and low < 0.2, (layer, report[layer])
        assert largest >= 100 and (smallest <= -100 if layer == 3 else smallest == 0), (layer, report[layer])

    case.load_set(weights, scales)
    top = 0
    for stripe, height in enumerate(heights):
        case.packet(geometry_packet(20, height, 1 if stripe == 0 else 0))
        luma = frame[top:top + height]
        first, last = windows[stripe]
        for y in range(height):
            if y == first + 8:
                case.mark_next_output()
            if y == last + 8:
                case.mark_next_output()
            case.packet(row_packet(case.rng, luma[y]))
        case.mark_pixels.append((last - first) * 120)
        top += height
    return case.finish()


def case_stall():
    case = Case("stall", 102, "random and long output stalls")
    case.settings.update(out_gap_pct=12, out_gap_max=60)
    luma = make_luma(case.rng, 14, 56)
    weights, scales = make_set(case.rng, luma)
    case.load_set(weights, scales)
    case.packet(geometry_packet(8, 14, 1))
    for y in range(14):
        if y == 10:
            case.stall_next_output(6000)
        if y == 13:
            case.stall_next_output(9000)
        case.packet(row_packet(case.rng, luma[y]))

    wide = make_luma(case.rng, 11, 128)
    case.packet(geometry_packet(20, 11, 0))
    for y in range(11):
        if y == 8:
            case.stall_next_output(5000)
        case.packet(row_packet(case.rng, wide[y]))
    case.packet(geometry_packet(1, 9, 0))
    case.stall_next_output(7000)
    case.rows(make_luma(case.rng, 9, 14))
    return case.finish()


def case_gaps():
    case = Case("gaps", 103, "random input gaps inside packets")
    case.settings.update(in_gap_pct=25, in_gap_max=40)
    luma = make_luma(case.rng, 12, 86)
    weights, scales = make_set(case.rng, luma, extremes=True)
    case.load_set(weights, scales)
    case.packet(geometry_packet(13, 12, 1))
    case.rows(luma, 0, 9)
    row = row_packet(case.rng, luma[9])
    case.packet(row[:7])
    case.idle(2500)
    case.packet(row[7:])
    case.rows(luma, 10, 12)
    case.packet(geometry_packet(2, 10, 0))
    case.rows(make_luma(case.rng, 10, 20))
    return case.finish()


def case_stripes():
    case = Case("stripes", 104, "two-stripe frame without gaps, narrow and minimum stripes, late last beats")
    frame = make_luma(case.rng, 15, 128 + 32)
    weights, scales = make_set(case.rng, frame)
    case.load_set(weights, scales)
    case.packet(geometry_packet(20, 15, 1))
    case.rows(frame[:, 0:128])
    case.packet(geometry_packet(4, 14, 0))
    narrow = np.concatenate([frame, make_luma(case.rng, 1, 160)])[:, 128:160]
    case.rows(narrow)
    case.packet(geometry_packet(1, 9, 1))
    case.rows(make_luma(case.rng, 9, 14))
    case.packet(geometry_packet(1, 9, 0))
    case.rows(make_luma(case.rng, 9, 14))

    # Each row holds back its last beat one cycle longer than the row before,
    # so that in one row the write of column 25 meets the L1 read of that
    # column and waits. At 26 columns that read is a fetch of its own. Where
    # the last column shares a fetch with the one before, the write of that
    # one waits instead.
    case.packet(geometry_packet(3, 24, 0))
    luma = make_luma(case.rng, 24, 26)
    for y in range(24):
        row = row_packet(case.rng, luma[y])
        case.packet(row[:-1])
        case.idle(16 + y)
        case.packet(row[-1:])
    return case.finish()


def case_frames():
    case = Case("frames", 105, "weight sets, bank swaps and frame starts")
    rng = case.rng
    sample = make_luma(rng, 24, 40)
    set_a = make_set(rng, sample)
    set_b = make_set(rng, sample, extremes=True)
    set_d = make_set(rng, sample)

    # set C is set A with new L2 and L4 words and a residual ReLU
    weights_c = list(set_a[0])
    changed = random_weights(rng)
    weights_c[dm.L2_BASE:dm.L3_BASE] = changed[dm.L2_BASE:dm.L3_BASE]
    weights_c[dm.L4_BASE:] = changed[dm.L4_BASE:]
    scales_c = make_set(rng, sample, residual_relu=1, weights=weights_c)[1]

    # first frame on set A, set B written while it runs
    case.load_set(*set_a)
    case.packet(geometry_packet(2, 12, 1))
    luma = make_luma(rng, 12, 20)
    case.rows(luma, 0, 9)
    case.wait_outputs()
    case.packet(weights_packet(set_b[0]))
    case.rows(luma, 9, 11)
    case.packet(scales_packet(set_b[1]))
    case.rows(luma, 11, 12)

    # complete set B waits for a frame start
    case.packet(geometry_packet(3, 9, 0))
    luma = make_luma(rng, 9, 26)
    case.rows(luma, 0, 8)
    case.stall_next_output(3000)
    case.rows(luma, 8, 9)

    # frame start swaps to B, while set C follows at once into the old bank of A
    case.packet(geometry_packet(2, 10, 1))
    case.packet(weights_packet(weights_c[dm.L2_BASE:dm.L3_BASE], dm.L2_BASE))
    case.packet(weights_packet(weights_c[dm.L4_BASE:], dm.L4_BASE))
    case.packet(scales_packet(scales_c))
    case.rows(make_luma(rng, 10, 20))

    # set C, then a frame start without a new set keeps it
    case.packet(geometry_packet(4, 10, 1))
    case.rows(make_luma(rng, 10, 32))
    case.packet(geometry_packet(2, 9, 1))
    case.rows(make_luma(rng, 9, 20))

    # short SCALES leaves set D incomplete, so the frame start keeps C
    case.packet(weights_packet(set_d[0]))
    case.packet(scales_packet(set_d[1][:10]))
    case.packet(geometry_packet(1, 9, 1))
    case.rows(make_luma(rng, 9, 14))

    # full SCALES completes D
    case.packet(scales_packet(set_d[1]))
    case.packet(geometry_packet(3, 9, 1))
    case.rows(make_luma(rng, 9, 26))
    return case.finish()


def case_reset():
    case = Case("reset", 106, "resets in mid-traffic, while stalled and after a swap")
    rng = case.rng
    case.settings.update(out_gap_pct=8, out_gap_max=20)

    # reset while rows stream in and out
    luma = make_luma(rng, 16, 44)
    case.load_set(*make_set(rng, luma))
    case.packet(geometry_packet(6, 16, 1))
    case.start_stripe_count()
    case.rows(luma)
    case.reset(RESET_ON_OUTPUT, 6, delay=7, trigger=case.output_index(2, 3, 6))

    # reset while the output is held with a beat waiting
    luma = make_luma(rng, 12, 26)
    case.load_set(*make_set(rng, luma))
    case.packet(geometry_packet(3, 12, 1))
    case.start_stripe_count()
    for y in range(12):
        if y == 9:
            case.stall_next_output(4000)
        case.packet(row_packet(rng, luma[y]))
    case.reset(RESET_ON_OUTPUT, 20, delay=2000, trigger=case.output_index(1, 0, 3))

    # a swap with the input idle, then a reset
    luma = make_luma(rng, 9, 20)
    case.load_set(*make_set(rng, luma))
    case.packet(geometry_packet(2, 9, 1))
    case.rows(luma)
    case.packet(geometry_packet(2, 9, 1))
    case.reset(RESET_AFTER_DRAIN, 9, delay=60)

    # no set is active after the reset, so the rows are dropped
    case.packet(geometry_packet(2, 9, 1))
    case.rows(make_luma(rng, 9, 20))
    case.packet(geometry_packet(2, 9, 0))
    case.rows(make_luma(rng, 9, 20))

    # a new set brings the output back
    luma = make_luma(rng, 10, 20)
    case.load_set(*make_set(rng, luma))
    case.packet(geometry_packet(2, 10, 1))
    case.rows(luma)
    return case.finish()


def case_resets():
    case = Case("resets", 108, "resets swept over a row, inside SCALES and behind GEOMETRY")
    rng = case.rng
    sample = make_luma(rng, 12, 44)
    sets = [make_set(rng, sample, residual_relu=index % 2) for index in range(3)]

    # one reset a stripe, at a later point of the row schedule each time
    for index in range(10):
        luma = make_luma(rng, 12, 44)
        case.load_set(*sets[index % 3])
        case.packet(geometry_packet(6, 12, 1))
        case.start_stripe_count()
        case.rows(luma)
        delay = 130 * index + int(rng.integers(0, 130))
        case.reset(RESET_ON_OUTPUT, int(rng.integers(5, 30)), delay=delay, trigger=case.output_index(1, 0, 6))

    # a reset inside SCALES leaves no set to swap in
    case.packet(weights_packet(sets[0][0]))
    start = len(case.stim)
    case.packet(scales_packet(sets[0][1]))
    case.reset(RESET_ON_INPUT, 8, delay=3, trigger=start + 10)
    case.packet(geometry_packet(6, 9, 1))
    case.rows(make_luma(rng, 9, 44))

    # a reset while GEOMETRY waits for the held output
    luma = make_luma(rng, 10, 44)
    case.load_set(*sets[1])
    case.packet(geometry_packet(6, 10, 1))
    case.start_stripe_count()
    case.rows(luma, 0, 9)
    case.stall_next_output(4000)
    case.rows(luma, 9, 10)
    case.packet(geometry_packet(2, 9, 0))
    case.reset(RESET_ON_OUTPUT, 12, delay=1500, trigger=case.output_index(1, 0, 6))

    luma = make_luma(rng, 10, 44)
    case.load_set(*sets[2])
    case.packet(geometry_packet(6, 10, 1))
    case.rows(luma)
    return case.finish()


def case_malformed():
    case = Case("malformed", 107, "malformed packets and dropped rows")
    rng = case.rng
    sample = make_luma(rng, 20, 32)
    weights, scales = make_set(rng, sample)
    other_weights, other_scales = make_set(rng, sample)

    # rows before any configuration
    case.rows(make_luma(rng, 2, 32))
    case.packet(geometry_packet(4, 9, 1))
    case.rows(make_luma(rng, 9, 32))

    # short SCALES does not complete the set
    case.packet(weights_packet(weights))
    case.packet(scales_packet(scales[:24]))
    case.packet(geometry_packet(4, 9, 1))
    case.rows(make_luma(rng, 9, 32))

    # unknown tags, with payloads that look like headers
    case.packet(raw_packet([0x00 << 56, dm.TAG_ROW << 56, dm.TAG_GEOMETRY << 56 | 0x10009_0004]))
    case.packet(raw_packet([0x05 << 56 | 0x1234]))
    case.packet(raw_packet([0xFF << 56, dm.TAG_SCALES << 56, 0, 0]))

    # overlong SCALES completes the set, then WEIGHTS past the end of the map
    junk = [int(v) for v in rng.integers(0, 1 << 62, 40, dtype=np.int64)]
    case.packet(scales_packet(scales + junk[:6]))
    case.packet(weights_packet(junk[:30], 150))
    case.packet(weights_packet(weights[100:] + junk * 4, 100))
    case.packet(weights_packet(junk[:3], 200))

    # GEOMETRY with extra beats and junk in ignored bits
    ignored = (0x3F << 50) | (0x7F << 33) | (0x3 << 30) | (0x7FF << 5)
    case.packet(geometry_packet(4, 10, 1, extra=junk[:3], ignored_bits=ignored))
    luma = make_luma(rng, 10, 32)
    case.rows(luma, 0, 2)

    # short, long and header-only rows
    case.packet(row_packet(rng, luma[2], beat_count=3))
    case.packet(row_packet(rng, luma[3], beat_count=9))
    case.packet(raw_packet([dm.TAG_ROW << 56]))
    case.rows(luma, 5, 10)

    # rows past the stripe height are dropped
    case.rows(make_luma(rng, 2, 32))

    # invalid geometry ends the stripe and drops rows, with or without a frame start
    case.load_set(other_weights, other_scales)
    case.packet(geometry_packet(3, 11, 0, extra=junk[3:5]))
    luma = make_luma(rng, 11, 26)
    case.rows(luma, 0, 10)
    case.packet(geometry_packet(0, 12, 1, extra=junk[5:6]))
    case.rows(make_luma(rng, 9, 26))
    case.packet(geometry_packet(21, 12, 1))
    case.rows(make_luma(rng, 9, 26))
    case.packet(geometry_packet(3, 8, 1))
    case.rows(make_luma(rng, 9, 26))

    # the old set is still active, and the pending one swaps in at the next frame start
    case.packet(geometry_packet(3, 9, 0))
    case.rows(make_luma(rng, 9, 26))
    case.packet(geometry_packet(1, 16383, 1))
    case.rows(make_luma(rng, 9, 14))
    return case.finish()


def case_random(name, seed, gap_pct, gap_max, stripe_count):
    case = Case(name, seed, "random packets, geometry, stalls and resets")
    rng = case.rng
    case.settings.update(in_gap_pct=gap_pct, in_gap_max=gap_max, out_gap_pct=gap_pct, out_gap_max=2 * gap_max)
    sample = make_luma(rng, 16, 64)
    sets = [make_set(rng, sample, residual_relu=int(rng.integers(0, 2)), extremes=bool(rng.integers(0, 2)))
            for _ in range(3)]
    case.load_set(*sets[0])
    stripes = 0
    while stripes < stripe_count:
        choice = rng.random()
        if choice < 0.15:
            chosen = sets[int(rng.integers(0, 3))]
            case.load_set(*chosen)
        elif choice < 0.2:
            case.packet(scales_packet(sets[int(rng.integers(0, 3))][1][:int(rng.integers(0, 25))]))
        elif choice < 0.25:
            length = int(rng.integers(1, 5))
            case.packet(raw_packet([int(rng.integers(5, 256)) << 56] + [int(v) for v in rng.integers(0, 1 << 62, length - 1)]))
        else:
            beats = int(rng.integers(1, 21 if rng.random() < 0.3 else 9))
            height = int(rng.integers(9, 13))
            frame_start = 1 if stripes == 0 else int(rng.random() < 0.5)
            case.packet(geometry_packet(beats, height, frame_start))
            first = len(case.expected)
            luma = make_luma(rng, height + int(rng.integers(-2, 2)), 6 * beats + 8)
            for y in range(luma.shape[0]):
                if rng.random() < 0.1:
                    case.packet(row_packet(rng, luma[y], beat_count=int(rng.integers(0, beats + 4))))
                else:
                    case.packet(row_packet(rng, luma[y]))
            stripes += 1
            if rng.random() < 0.4:
                produced = len(case.expected) - first
                delay = int(rng.integers(0, 400))
                if produced > 0:
                    trigger = first + int(rng.integers(produced // 2, produced + 1))
                    case.reset(RESET_ON_OUTPUT, int(rng.integers(5, 40)), delay=delay, trigger=trigger)
                else:
                    case.reset(RESET_AFTER_DRAIN, int(rng.integers(5, 40)), delay=delay)
                case.load_set(*sets[int(rng.integers(0, 3))])
                case.packet(geometry_packet(int(rng.integers(1, 9)), 9, 1))
    return case.finish()


def main():
    case_dir = sys.argv[1] if len(sys.argv) > 1 else CASE_DIR
    self_test()
    os.makedirs(case_dir, exist_ok=True)
    cases = [case_workload(), case_stall(), case_gaps(), case_stripes(), case_frames(),
             case_reset(), case_resets(), case_malformed(), case_random("random_a", 201, 10, 12, 8), case_random("random_b", 202, 10, 12, 8),
             case_random("random_c", 203, 40, 30, 6)]
    for case in cases:
        case.write(case_dir)
        outputs = sum(1 for line in case.expected if line[0] == KIND_BEAT)
        print("%-10s %6d input lines %5d output beats %8d cycle budget" % (case.name, len(case.stim), outputs, case.budget))


if __name__ == "__main__":
    main()
