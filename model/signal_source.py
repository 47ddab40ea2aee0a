# -----------------------------------------------------------------------------
# signal_source.py   GPS L1 C/A baseband samples with 2-bit quantization
# -----------------------------------------------------------------------------

import math
from dataclasses import dataclass
from typing import Optional, Sequence

import numpy as np

import ca_code

SAMPLE_RATE_HZ = 16.368e6
CHIP_RATE_HZ   = 1.023e6
L1_HZ          = 1575.42e6

# Magnitude threshold in units of the input's RMS per component
THRESHOLD_RMS  = 1.0


@dataclass
class Satellite:
    prn:               int
    cn0_dbhz:          float
    code_phase_chips:  float                           # code phase at sample 0
    carrier_hz:        float                           # baseband carrier frequency
    carrier_phase_rad: float = 0.0
    code_rate_hz:      Optional[float] = None          # default follows the Doppler
    bit_samples:       int = 1280                      # samples per data bit
    edge_sample:       int = 0                         # any sample that begins a bit
    data_bits:         Optional[Sequence[int]] = None  # +1/-1 per bit, repeated
    data_seed:         int = 0                         # random bits without data_bits

    def amplitude(self, noise_sigma):
        noise_density = 2.0 * noise_sigma ** 2 / SAMPLE_RATE_HZ
        return math.sqrt(10.0 ** (self.cn0_dbhz / 10.0) * noise_density)

    def chip_rate(self):
        if self.code_rate_hz is not None:
            return self.code_rate_hz
        return CHIP_RATE_HZ * (1.0 + self.carrier_hz / L1_HZ)

    def code_phase_at(self, sample):
        return self.code_phase_chips + sample * self.chip_rate() / SAMPLE_RATE_HZ

    def data_signs(self, samples):
        bit_index = np.floor_divide(samples - self.edge_sample, self.bit_samples)
        if self.data_bits is not None:
            bits = np.asarray(self.data_bits, dtype=np.int64)
            return bits[np.mod(bit_index, len(bits))]

        # Random bits are drawn for a fixed span of bit indices so that a
        # satellite's bits do not depend on the length of the run.
        span = 4096
        draw = np.random.RandomState(self.data_seed).randint(0, 2, size=2 * span)
        return 1 - 2 * draw[np.clip(bit_index + span, 0, 2 * span - 1)]

    def baseband(self, sample_count, noise_sigma):
        samples = np.arange(sample_count, dtype=np.int64)
        chips = np.floor(self.code_phase_at(samples)).astype(np.int64)
        code = ca_code.code_values(self.prn)[np.mod(chips, ca_code.CODE_LENGTH)]

        time = samples / SAMPLE_RATE_HZ
        phase = 2.0 * math.pi * self.carrier_hz * time + self.carrier_phase_rad
        signal = self.amplitude(noise_sigma) * self.data_signs(samples) * code
        return signal * np.exp(1j * phase)


# -----------------------------------------------------------------------------
# Quantizer and sample codes
# -----------------------------------------------------------------------------

def quantize(component, threshold):
    sign = (component < 0).astype(np.int64)
    magnitude = (np.abs(component) >= threshold).astype(np.int64)
    return 2 * sign + magnitude


def sample_value(code):
    magnitude = np.where(np.bitwise_and(code, 1) == 1, 3, 1)
    return np.where(np.bitwise_and(code, 2) == 2, -magnitude, magnitude)


def make_samples(sample_count, satellites, noise_seed, noise_sigma=1.0):
    rng = np.random.RandomState(noise_seed)
    noise_i = rng.standard_normal(sample_count) * noise_sigma
    noise_q = rng.standard_normal(sample_count) * noise_sigma
    total = noise_i + 1j * noise_q

    signal_power = 0.0
    for satellite in satellites:
        total = total + satellite.baseband(sample_count, noise_sigma)
        signal_power += satellite.amplitude(noise_sigma) ** 2

    # Fixed threshold, as a settled AGC would hold it
    rms = math.sqrt(noise_sigma ** 2 + signal_power / 2.0)
    code_i = quantize(total.real, THRESHOLD_RMS * rms)
    code_q = quantize(total.imag, THRESHOLD_RMS * rms)
    return 4 * code_i + code_q


def split_codes(codes):
    codes = np.asarray(codes, dtype=np.int64)
    return sample_value(codes >> 2), sample_value(codes & 3)
