# ==============================================================================
# dre_model.py    Bit-exact DRE reference model
# ==============================================================================

import numpy as np

# ------------------------------------------------------------------------------
# Packet and set constants
# ------------------------------------------------------------------------------

TAG_GEOMETRY = 0x01
TAG_SCALES = 0x02
TAG_WEIGHTS = 0x03
TAG_ROW = 0x04

WEIGHT_WORDS = 162
SCALE_WORDS = 25
MAX_BEATS = 20
MIN_ROWS = 9

L1_BASE = 0
L2_BASE = 9
L3_BASE = 81
L4_BASE = 153

PIXEL_MASK = 0x3FF
LAYER_COUNT = 4


class ModelError(Exception):
    """Stimulus that the specification leaves undefined, such as a set read before it is written."""


# ------------------------------------------------------------------------------
# Field helpers
# ------------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def weight_bytes(word):
    return [signed(word >> (8 * j), 8) for j in range(8)]


def geometry_fields(header):
    beats = header & 0x1F
    rows = (header >> 16) & 0x3FFF
    frame_start = (header >> 32) & 1
    return beats, rows, frame_start


def scale_fields(word):
    bias = signed(word, 24)
    multiplier = (word >> 24) & 0xFFFF
    shift = (word >> 40) & 0x1F
    relu = (word >> 48) & 1
    return bias, multiplier, shift, relu


def pack_pixels(pixels):
    word = 0
    for k, pixel in enumerate(pixels):
        word |= (int(pixel) & PIXEL_MASK) << (10 * k)
    return word


def unpack_pixels(word):
    return [(word >> (10 * k)) & PIXEL_MASK for k in range(6)]


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def requantize(acc, bias, multiplier, shift, relu):
    """Requantize int64 accumulators of one channel. Returns int64 values in -128..127."""
    product = (np.asarray(acc, dtype=np.int64) + bias) * multiplier
    if shift > 0:
        result = (product + (1 << (shift - 1))) >> shift
    else:
        result = product
    result = np.clip(result, -128, 127)
    if relu:
        result = np.maximum(result, 0)
    return result


def layer_kernels(weights):
    """Weight words of one set as kernels [ky][kx][ci][co] for L1 to L4."""
    def word(address):
        value = weights[address]
        if value is None:
            raise ModelError("weight word %d of the active set was never written" % address)
        return weight_bytes(value)

    kernel1 = np.zeros((3, 3, 1, 8), dtype=np.int64)
    kernel2 = np.zeros((3, 3, 8, 8), dtype=np.int64)
    kernel3 = np.zeros((3, 3, 8, 8), dtype=np.int64)
    kernel4 = np.zeros((3, 3, 8, 1), dtype=np.int64)
    for tap in range(9):
        ky, kx = divmod(tap, 3)
        kernel1[ky, kx, 0, :] = word(L1_BASE + tap)
        kernel4[ky, kx, :, 0] = word(L4_BASE + tap)
        for ci in range(8):
            kernel2[ky, kx, ci, :] = word(L2_BASE + 9 * ci + tap)
            kernel3[ky, kx, ci, :] = word(L3_BASE + 9 * ci + tap)
    return [kernel1, kernel2, kernel3, kernel4]


def layer_scales(scales):
    """Requantization fields per layer: lists of (bias, multiplier, shift, relu)."""
    fields = []
    for index in range(SCALE_WORDS):
        value = scales[index]
        if value is None:
            raise ModelError("requantization word %d of the active set was never written" % index)
        fields.append(scale_fields(value))
    per_layer = [fields[0:8], fields[8:16], fields[16:24], fields[24:25]]
    result = []
    for layer, channels in enumerate(per_layer):
        layer_fields = []
        for bias, multiplier, shift, relu in channels:
            layer_fields.append((bias, multiplier, shift, 1 if layer < 3 else relu))
        result.append(layer_fields)
    return result


def convolve_row(rows, kernel):
    """Accumulators of one output row from three input rows of shape (width, channels)."""
    width = rows[0].shape[0] - 2
    acc = np.zeros((width, kernel.shape[3]), dtype=np.int64)
    for ky in range(3):
        for kx in range(3):
            acc += rows[ky][kx:kx + width, :] @ kernel[ky, kx]
    return acc


def layer_row(rows, kernel, fields):
    acc = convolve_row(rows, kernel)
    if np.abs(acc).max(initial=0) >= 1 << 23:
        raise ModelError("accumulator outside 24 signed bits")
    out = np.zeros_like(acc)
    for channel, (bias, multiplier, shift, relu) in enumerate(fields):
        out[:, channel] = requantize(acc[:, channel], bias, multiplier, shift, relu)
    return out, acc


def restore_frame(luma, weights, scales):
    """Whole-stripe reference: luma (H_in, W_in) to restored rows (H_in - 8, W_in - 8)."""
    kernels = layer_kernels(weights)
    fields = layer_scales(scales)
    activation = [np.asarray(luma, dtype=np.int64)[:, :, None]]
    for layer in range(LAYER_COUNT):
        source = activation[-1]
        rows = [layer_row(source[y:y + 3], kernels[layer], fields[layer])[0]
                for y in range(source.shape[0] - 2)]
        activation.append(np.stack(rows))
    residual = activation[4][:, :, 0]
    skip = np.asarray(luma, dtype=np.int64)[4:-4, 4:-4]
    return np.clip(skip + residual, 0, 1023)


# ------------------------------------------------------------------------------
# Weight bank
# ------------------------------------------------------------------------------

class Bank:
    def __init__(self):
        self.weights = [None] * WEIGHT_WORDS
        self.scales = [None] * SCALE_WORDS

    def forget(self):
        self.weights = [None] * WEIGHT_WORDS
        self.scales = [None] * SCALE_WORDS


# ------------------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------------------

class Dre:
    """Transaction-level DRE. Feed accepted input beats with beat() and resets with reset()."""

    def __init__(self):
        self.banks = [Bank(), Bank()]
        self.outputs = []
        self.geometry_log = []
        self.requant_words = [None] * SCALE_WORDS
        self.reset(keep_banks=False)

    # reset
    def reset(self, keep_banks=True):
        """Clear the control state. The banks keep their words, unless keep_banks is False,
        which marks them unknown for a reset whose cut point in the traffic is not known."""
        if not keep_banks:
            for bank in self.banks:
                bank.forget()
        self.in_packet = False
        self.tag = None
        self.payload_index = 0
        self.geometry = None
        self.row_count = 0
        self.active_valid = False
        self.next_complete = False
        self.next_bank = 0
        self.weight_address = 0
        self.row_dropped = False
        self.row_pixels = None
        self._clear_stripe()

    def _clear_stripe(self):
        self.stripe = [[], [], [], [], []]
        self.kernels = None
        self.fields = None

    @property
    def active_bank(self):
        return 1 - self.next_bank

    # input beat
    def beat(self, data, last):
        data &= (1 << 64) - 1
        if not self.in_packet:
            self._header(data)
            self.in_packet = True
            self.payload_index = 0
        else:
            self._payload(data)
            self.payload_index += 1
        if last:
            self._end_packet()
            self.in_packet = False

    def _header(self, data):
        self.tag = (data >> 56) & 0xFF
        if self.tag == TAG_GEOMETRY:
            self._geometry(data)
        elif self.tag == TAG_WEIGHTS:
            self.weight_address = data & 0xFF
        elif self.tag == TAG_ROW:
            self._row_start()

    def _payload(self, data):
        index = self.payload_index
        if self.tag == TAG_SCALES:
            if index < SCALE_WORDS:
                self.banks[self.next_bank].scales[index] = data
        elif self.tag == TAG_WEIGHTS:
            address = self.weight_address + index
            if address < WEIGHT_WORDS:
                self.banks[self.next_bank].weights[address] = data
        elif self.tag == TAG_ROW and not self.row_dropped:
            width = self._input_width()
            for k, pixel in enumerate(unpack_pixels(data)):
                column = 6 * index + k
                if column < width:
                    self.row_pixels[column] = pixel

    def _end_packet(self):
        if self.tag == TAG_SCALES and self.payload_index >= SCALE_WORDS:
            self.next_complete = True
        elif self.tag == TAG_ROW and not self.row_dropped:
            self._row_written(self.row_pixels)
        self.tag = None

    # geometry and bank swap
    def _geometry(self, header):
        beats, rows, frame_start = geometry_fields(header)
        self._clear_stripe()
        self.row_count = 0
        if not (1 <= beats <= MAX_BEATS and rows >= MIN_ROWS):
            self.geometry = None
            self.geometry_log.append((len(self.outputs), False))
            return
        self.geometry = (beats, rows)
        if frame_start and self.next_complete:
            self._swap()
        self.geometry_log.append((len(self.outputs), True))

    def _swap(self):
        self.next_bank = 1 - self.next_bank
        self.active_valid = True
        self.next_complete = False
        self.requant_words = list(self.banks[self.active_bank].scales)

    def _input_width(self):
        return 6 * self.geometry[0] + 8

    # rows and schedule
    def _row_start(self):
        self.row_dropped = (self.geometry is None or not self.active_valid
                            or self.row_count >= self.geometry[1])
        if not self.row_dropped:
            self.row_pixels = [0] * self._input_width()

    def _row_written(self, pixels):
        if self.kernels is None:
            self.kernels = layer_kernels(self.banks[self.active_bank].weights)
            self.fields = layer_scales(self.requant_words)
        row = self.row_count
        self.row_count += 1
        self.stripe[0].append(np.array(pixels, dtype=np.int64)[:, None])
        for layer in range(1, LAYER_COUNT + 1):
            target = row - 2 * layer
            if target < 0:
                break
            source = self.stripe[layer - 1][target:target + 3]
            out, _ = layer_row(source, self.kernels[layer - 1], self.fields[layer - 1])
            self.stripe[layer].append(out)
        if row >= 2 * LAYER_COUNT:
            self._emit(row - 2 * LAYER_COUNT)

    def _emit(self, out_row):
        residual = self.stripe[4][out_row][:, 0]
        width = residual.shape[0]
        skip = self.stripe[0][out_row + 4][4:4 + width, 0]
        pixels = np.clip(skip + residual, 0, 1023)
        beats = width // 6
        for j in range(beats):
            data = pack_pixels(pixels[6 * j:6 * j + 6])
            last = 1 if j == beats - 1 else 0
            user = 1 if out_row == 0 and j == 0 else 0
            self.outputs.append((data, last, user))


def run(events):
    """Events are ('beat', data, last) or ('reset',). Returns the output beats (data, last, user)."""
    model = Dre()
    for event in events:
        if event[0] == "beat":
            model.beat(event[1], event[2])
        elif event[0] == "reset":
            model.reset()
        else:
            raise ValueError("unknown event %r" % (event,))
    return model.outputs
