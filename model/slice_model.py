# -----------------------------------------------------------------------------
# slice_model.py   bit-exact model of one search slice
# -----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field
from typing import List, Optional

import numpy as np

import ca_code

NUM_PHASES        = 32
NUM_BINS          = 4
EPOCHS_PER_WINDOW = 20
SLOT_COUNT        = 24
FFT_POINTS        = 32
NUM_LANES         = 5
HYPOTHESIS_STEP   = 4
BIN_STEP          = 65601
ACCUMULATOR_LIMIT = 32767
DUMP_LIMIT        = 127
POWER_LIMIT       = 65535
TWIDDLE_ONE       = 1024
WORD_MASK         = 0xFFFFFFFF

COS_TABLE = np.array([ 7,  6,  4,  1, -1, -4, -6, -7, -7, -6, -4, -1,  1,  4,  6,  7])
SIN_TABLE = np.array([ 1,  4,  6,  7,  7,  6,  4,  1, -1, -4, -6, -7, -7, -6, -4, -1])


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

def register_word(registers, base):
    return sum(registers[base + i] << (8 * i) for i in range(4))


@dataclass
class SliceSettings:
    prn:         int = 0x01
    code_start:  int = 0
    code_half:   int = 0
    code_rate:   int = 0x20000000
    carrier:     int = 0
    dump_shift:  int = 0
    power_shift: int = 0
    windows:     int = 1
    dwells:      int = 1

    @classmethod
    def from_registers(cls, registers):
        return cls(prn=registers[0x02] & 0x3F,
                   code_start=registers[0x03] | ((registers[0x04] & 0x03) << 8),
                   code_half=(registers[0x04] >> 4) & 1,
                   code_rate=register_word(registers, 0x08),
                   carrier=register_word(registers, 0x0C),
                   dump_shift=registers[0x10] & 0x0F,
                   power_shift=registers[0x11] & 0x0F,
                   windows=registers[0x12],
                   dwells=registers[0x13])

    def register_writes(self):
        writes = [(0x02, self.prn),
                  (0x03, self.code_start & 0xFF),
                  (0x04, (self.code_start >> 8) | (self.code_half << 4))]
        writes += [(0x08 + i, (self.code_rate >> (8 * i)) & 0xFF) for i in range(4)]
        writes += [(0x0C + i, (self.carrier >> (8 * i)) & 0xFF) for i in range(4)]
        writes += [(0x10, self.dump_shift),
                   (0x11, self.power_shift),
                   (0x12, self.windows),
                   (0x13, self.dwells)]
        return writes

    def effective_prn(self):
        return ca_code.effective_prn(self.prn)

    def start_half_chip(self):
        chip = 0 if self.code_start >= ca_code.CODE_LENGTH else self.code_start
        return 2 * chip + self.code_half

    def window_count(self):
        return max(self.windows, 1)

    def dwell_count(self):
        return max(self.dwells, 1)


# -----------------------------------------------------------------------------
# Code generator and carrier NCO
# -----------------------------------------------------------------------------

def code_taps(settings, n, num_phases=NUM_PHASES):
    ticks = (n * settings.code_rate) >> 32
    half_chip = settings.start_half_chip() + ticks[:, None] - np.arange(num_phases)[None, :]
    half_chip = np.mod(half_chip, ca_code.HALF_CHIPS)
    return ca_code.code_values(settings.effective_prn())[half_chip >> 1]


def bin_offsets():
    return [(2 * b - 3) * BIN_STEP for b in range(NUM_BINS)]


def carrier_indices(settings, n):
    steps = np.array([(settings.carrier + offset) & WORD_MASK for offset in bin_offsets()],
                     dtype=np.int64)
    theta = np.bitwise_and(n[:, None] * steps[None, :], WORD_MASK)
    return theta >> 28


def mix(sample_i, sample_q, index):
    cosine = COS_TABLE[index]
    sine = SIN_TABLE[index]
    mixed_i = sample_i[:, None] * cosine + sample_q[:, None] * sine
    mixed_q = sample_q[:, None] * cosine - sample_i[:, None] * sine
    return mixed_i, mixed_q


# -----------------------------------------------------------------------------
# Correlator and dump
# -----------------------------------------------------------------------------

def accumulate(accumulator, products):
    partial = accumulator + np.cumsum(products, axis=0)
    if np.abs(partial).max() <= ACCUMULATOR_LIMIT:
        return partial[-1]

    # Saturation is applied at every add, so fall back to sample order
    for row in products:
        accumulator = np.clip(accumulator + row, -ACCUMULATOR_LIMIT, ACCUMULATOR_LIMIT)
    return accumulator


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def dump(accumulator, shift):
    rounded = round_shift(accumulator, shift)
    clamped = bool((np.abs(rounded) > DUMP_LIMIT).any())
    return np.clip(rounded, -DUMP_LIMIT, DUMP_LIMIT), clamped


# -----------------------------------------------------------------------------
# FFT
# -----------------------------------------------------------------------------

def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle(k):
    angle = 2.0 * math.pi * k / FFT_POINTS
    return (round_half_away(TWIDDLE_ONE * math.cos(angle)),
            round_half_away(-TWIDDLE_ONE * math.sin(angle)))


TWIDDLE_REAL = np.array([twiddle(k)[0] for k in range(FFT_POINTS // 2)])
TWIDDLE_IMAG = np.array([twiddle(k)[1] for k in range(FFT_POINTS // 2)])


def complex_multiply(a_real, a_imag, w_real, w_imag):
    real = (a_real * w_real - a_imag * w_imag + 512) >> 10
    imag = (a_real * w_imag + a_imag * w_real + 512) >> 10
    return real, imag


def dif_fft32(real, imag):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    shape = real.shape

    for stage in range(5):
        span = (FFT_POINTS // 2) >> stage
        blocks = shape[:-1] + (FFT_POINTS // (2 * span), 2, span)
        real_blocks = real.reshape(blocks)
        imag_blocks = imag.reshape(blocks)

        a_real = real_blocks[..., 0, :]
        a_imag = imag_blocks[..., 0, :]
        b_real = real_blocks[..., 1, :]
        b_imag = imag_blocks[..., 1, :]

        k = np.arange(span) << stage
        product_real, product_imag = complex_multiply(a_real - b_real, a_imag - b_imag,
                                                      TWIDDLE_REAL[k], TWIDDLE_IMAG[k])

        real = np.stack([a_real + b_real, product_real], axis=-2).reshape(shape)
        imag = np.stack([a_imag + b_imag, product_imag], axis=-2).reshape(shape)

    if max(np.abs(real).max(), np.abs(imag).max()) > 32767:
        raise ArithmeticError("FFT value outside 16 bits")
    return real, imag


def bit_reverse5(value):
    return int(format(value, "05b")[::-1], 2)


def fine_bin_of(k):
    return k + 8 if k < 16 else k - 24


KEPT_BINS      = set(range(8)) | set(range(24, 32))
KEPT_POSITIONS = [i for i in range(FFT_POINTS) if bit_reverse5(i) in KEPT_BINS]
HALF_POSITIONS = [KEPT_POSITIONS[:8], KEPT_POSITIONS[8:]]
SLOT_FINE_BIN  = [[fine_bin_of(bit_reverse5(i)) for i in half] for half in HALF_POSITIONS]


# -----------------------------------------------------------------------------
# Hypothesis lanes
# -----------------------------------------------------------------------------

def lane_points(points_i, points_q):
    epochs, cells = points_i.shape
    sign = np.ones((NUM_LANES, epochs), dtype=np.int64)
    for lane in range(NUM_LANES):
        sign[lane, HYPOTHESIS_STEP * lane:] = -1

    lane_i = np.zeros((NUM_LANES, cells, FFT_POINTS), dtype=np.int64)
    lane_q = np.zeros((NUM_LANES, cells, FFT_POINTS), dtype=np.int64)
    lane_i[:, :, :epochs] = (sign[:, :, None] * points_i[None, :, :]).transpose(0, 2, 1)
    lane_q[:, :, :epochs] = (sign[:, :, None] * points_q[None, :, :]).transpose(0, 2, 1)
    return lane_i, lane_q


def lane_powers(points_i, points_q, power_shift):
    lane_i, lane_q = lane_points(points_i, points_q)
    spectrum_i, spectrum_q = dif_fft32(lane_i, lane_q)
    power = (spectrum_i ** 2 + spectrum_q ** 2) >> power_shift
    power = np.minimum(power, POWER_LIMIT)
    kept = power[:, :, HALF_POSITIONS[0] + HALF_POSITIONS[1]]
    return kept.reshape(NUM_LANES, -1, 2, 8)


# -----------------------------------------------------------------------------
# Peak tracker and report word
# -----------------------------------------------------------------------------

@dataclass
class Report:
    peak:        int
    hypothesis:  int
    phase:       int
    doppler_bin: int
    fine_bin:    int
    saturation:  int
    noise:       int
    overflow:    int = 0
    slice_index: int = 0

    def word(self):
        return ((self.peak & 0xFFFF)
                | (self.hypothesis << 16)
                | (self.phase << 19)
                | (self.doppler_bin << 24)
                | (self.fine_bin << 26)
                | (self.saturation << 30)
                | (self.overflow << 31)
                | ((self.noise & 0xFFFFFFF) << 32)
                | (self.slice_index << 61))

    @classmethod
    def from_word(cls, word):
        return cls(peak=word & 0xFFFF,
                   hypothesis=(word >> 16) & 0x7,
                   phase=(word >> 19) & 0x1F,
                   doppler_bin=(word >> 24) & 0x3,
                   fine_bin=(word >> 26) & 0xF,
                   saturation=(word >> 30) & 1,
                   overflow=(word >> 31) & 1,
                   noise=(word >> 32) & 0xFFFFFFF,
                   slice_index=(word >> 61) & 0x7)


def track_peak(stored, saturation):
    # Ties go to the first entry in (cell, half, hypothesis, slot) order
    ordered = stored.transpose(1, 2, 0, 3)
    index = int(np.argmax(ordered.reshape(-1)))
    cell, half, lane, slot = np.unravel_index(index, ordered.shape)
    return Report(peak=int(ordered.reshape(-1)[index]),
                  hypothesis=int(lane),
                  phase=int(cell) // NUM_BINS,
                  doppler_bin=int(cell) % NUM_BINS,
                  fine_bin=SLOT_FINE_BIN[half][slot],
                  saturation=int(saturation),
                  noise=int(stored.sum()) >> 2)


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------

@dataclass
class DwellResult:
    report:     Report
    window_end: int                          # sample that completed the last window
    stored:     Optional[np.ndarray] = None  # power words of the last window
    clamped:    bool = False                 # a dump of the dwell clamped


@dataclass
class SearchResult:
    start:    int
    dwells:   List[DwellResult] = field(default_factory=list)
    finished: bool = False
    end:      Optional[int] = None           # sample that completed the search


class SliceSearch:
    def __init__(self, settings, num_phases=NUM_PHASES):
        self.settings = settings
        self.num_phases = num_phases
        self.cells = num_phases * NUM_BINS

    def products(self, sample_i, sample_q, n):
        taps = code_taps(self.settings, n, self.num_phases)
        mixed_i, mixed_q = mix(sample_i, sample_q, carrier_indices(self.settings, n))
        product_i = (taps[:, :, None] * mixed_i[:, None, :]).reshape(len(n), self.cells)
        product_q = (taps[:, :, None] * mixed_q[:, None, :]).reshape(len(n), self.cells)
        return product_i, product_q

    def run(self, sample_i, sample_q, epoch_flags, window_flags, start, stop=None):
        result = SearchResult(start=start)
        stop = len(sample_i) if stop is None else min(stop, len(sample_i))

        boundaries = np.flatnonzero(epoch_flags[start + 1:stop] | window_flags[start + 1:stop])
        boundaries = list(boundaries + start + 1) + [stop]

        slots_i = np.zeros((SLOT_COUNT, self.cells), dtype=np.int64)
        slots_q = np.zeros((SLOT_COUNT, self.cells), dtype=np.int64)
        slot = 0
        window_base = 0
        window_epochs = 0
        window_clamped = False

        stored = np.zeros((NUM_LANES, self.cells, 2, 8), dtype=np.int64)
        window_in_dwell = 0
        dwell_clamped = False

        segment_start = start
        for boundary in boundaries:

            # Accumulate one epoch segment
            n = np.arange(segment_start - start, boundary - start, dtype=np.int64)
            product_i, product_q = self.products(sample_i[segment_start:boundary],
                                                 sample_q[segment_start:boundary], n)
            zero = np.zeros(self.cells, dtype=np.int64)
            accumulator_i = accumulate(zero, product_i)
            accumulator_q = accumulate(zero, product_q)
            segment_start = boundary

            if boundary == stop:
                break

            # Restart marker
            if window_flags[boundary] and not epoch_flags[boundary]:
                window_base = slot
                window_epochs = 0
                window_clamped = False
                continue

            # Epoch dump into the corner turn
            dump_i, clamped_i = dump(accumulator_i, self.settings.dump_shift)
            dump_q, clamped_q = dump(accumulator_q, self.settings.dump_shift)
            slots_i[slot] = dump_i
            slots_q[slot] = dump_q
            slot = (slot + 1) % SLOT_COUNT
            window_epochs += 1
            window_clamped = window_clamped or clamped_i or clamped_q

            if not window_flags[boundary]:
                continue

            # Window pass
            if window_epochs != EPOCHS_PER_WINDOW:
                raise RuntimeError(f"window of {window_epochs} epochs at sample {boundary}")
            rows = [(window_base + e) % SLOT_COUNT for e in range(EPOCHS_PER_WINDOW)]
            power = lane_powers(slots_i[rows], slots_q[rows], self.settings.power_shift)
            window_base = slot
            window_epochs = 0

            if window_in_dwell == 0:
                stored = power
                dwell_clamped = False
            else:
                stored = np.minimum(stored + power, POWER_LIMIT)
            dwell_clamped = dwell_clamped or window_clamped
            window_clamped = False
            window_in_dwell += 1

            if window_in_dwell < self.settings.window_count():
                continue

            # Sums never fall within a dwell, so the last window shows every 65535
            saturation = dwell_clamped or bool((stored == POWER_LIMIT).any())
            report = track_peak(stored, saturation)
            result.dwells.append(DwellResult(report=report, window_end=boundary,
                                             stored=stored, clamped=dwell_clamped))
            window_in_dwell = 0

            if len(result.dwells) == self.settings.dwell_count():
                result.finished = True
                result.end = boundary
                break

        return result
