# -----------------------------------------------------------------------------
# test_model.py   self-checks of the reference model
# -----------------------------------------------------------------------------

import filecmp

import numpy as np
import pytest

import acq_model
import ca_code
import gen_cases
import signal_source
import slice_model
from acq_model import Formation, ReportMerge, run_epoch_timer
from slice_model import Report, SliceSearch, SliceSettings

# First ten chips in octal, PRN 1 to 32, from the code phase assignments table of
# Navstar GPS Space Segment/Navigation User Segment Interfaces
FIRST_CHIPS_OCTAL = [
    "1440", "1620", "1710", "1744", "1133", "1455", "1131", "1454",
    "1626", "1504", "1642", "1750", "1764", "1772", "1775", "1776",
    "1156", "1467", "1633", "1715", "1746", "1763", "1063", "1706",
    "1743", "1761", "1770", "1774", "1127", "1453", "1625", "1712",
]


# -----------------------------------------------------------------------------
# Code
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("prn", range(1, 33))
def test_first_chips(prn):
    assert ca_code.first_chips_octal(prn) == FIRST_CHIPS_OCTAL[prn - 1]


def test_code_balance():
    for prn in range(1, 33):
        assert int(ca_code.code_bits(prn).sum()) == 512


def test_prn_register_values():
    assert [ca_code.effective_prn(v) for v in (0, 1, 32, 33, 0x40 | 7)] == [1, 1, 32, 1, 7]


def test_code_taps_follow_the_nco():
    settings = SliceSettings(prn=1, code_start=1022, code_half=1, code_rate=0x20000000)
    n = np.arange(24, dtype=np.int64)
    taps = slice_model.code_taps(settings, n, num_phases=4)
    code = ca_code.code_values(1)
    half_chips = [(2045 + n // 8 - p) % 2046 for p in range(4)]
    expected = np.stack([code[np.asarray(k) >> 1] for k in half_chips], axis=1)
    assert np.array_equal(taps, expected)


def test_code_start_limit():
    assert SliceSettings(code_start=1023, code_half=1).start_half_chip() == 1
    assert SliceSettings(code_start=1022, code_half=1).start_half_chip() == 2045


# -----------------------------------------------------------------------------
# Carrier, correlator and dump
# -----------------------------------------------------------------------------

def test_carrier_tables_and_bins():
    assert slice_model.bin_offsets() == [-196803, -65601, 65601, 196803]
    angles = 2 * np.pi * (np.arange(16) + 0.5) / 16
    assert np.array_equal(slice_model.COS_TABLE, np.round(7 * np.cos(angles)))
    assert np.array_equal(slice_model.SIN_TABLE, np.round(7 * np.sin(angles)))


def test_mixer_range():
    values = np.array([-3, -1, 1, 3])
    sample_i, sample_q = [grid.reshape(-1) for grid in np.meshgrid(values, values)]
    for index in range(16):
        mixed_i, mixed_q = slice_model.mix(sample_i, sample_q, np.full((16, 1), index))
        assert max(np.abs(mixed_i).max(), np.abs(mixed_q).max()) <= 42


def test_accumulator_saturates_at_full_epoch_length():
    products = np.full((16368, 2), 3 * 7 + 3 * 1, dtype=np.int64)
    products[:, 1] *= -1
    result = slice_model.accumulate(np.zeros(2, dtype=np.int64), products)
    assert list(result) == [32767, -32767]


def test_accumulator_matches_sample_order():
    rng = np.random.RandomState(5)
    products = rng.randint(-42, 43, size=(3000, 8)) + 30
    products[1500:] -= 60
    accumulator = np.zeros(8, dtype=np.int64)
    for row in products:
        accumulator = np.clip(accumulator + row, -32767, 32767)
    assert np.array_equal(slice_model.accumulate(np.zeros(8, dtype=np.int64), products),
                          accumulator)


def test_dump_rounding_and_clamp():
    values = np.array([5, -5, -6, 2040, -2040, 2031, -2032, 0])
    rounded, clamped = slice_model.dump(values, 4)
    assert list(rounded) == [0, 0, 0, 127, -127, 127, -127, 0]
    assert clamped
    rounded, clamped = slice_model.dump(np.array([3, -3, -2, 254]), 1)
    assert list(rounded) == [2, -1, -1, 127]
    assert not clamped
    rounded, clamped = slice_model.dump(np.array([-128, 127]), 0)
    assert list(rounded) == [-127, 127]
    assert clamped


# -----------------------------------------------------------------------------
# FFT and lanes
# -----------------------------------------------------------------------------

def test_twiddles():
    assert slice_model.twiddle(0) == (1024, 0)
    assert slice_model.twiddle(4) == (724, -724)
    assert slice_model.twiddle(8) == (0, -1024)
    assert slice_model.twiddle(12) == (-724, -724)
    assert slice_model.twiddle(2) == (946, -392)


def test_fft_matches_numpy():
    rng = np.random.RandomState(11)
    real = np.zeros((400, 32), dtype=np.int64)
    imag = np.zeros((400, 32), dtype=np.int64)
    real[:, :20] = rng.randint(-127, 128, size=(400, 20))
    imag[:, :20] = rng.randint(-127, 128, size=(400, 20))

    out_real, out_imag = slice_model.dif_fft32(real, imag)
    order = [slice_model.bit_reverse5(i) for i in range(32)]
    reference = np.fft.fft(real + 1j * imag, axis=1)[:, order]

    error = np.abs(out_real + 1j * out_imag - reference)
    assert error.max() < 8
    assert error.mean() < 1.5


def test_fft_of_a_tone():
    k = 5
    epochs = np.arange(20)
    tone = 100 * np.exp(2j * np.pi * k * epochs / 32)
    real = np.zeros(32, dtype=np.int64)
    imag = np.zeros(32, dtype=np.int64)
    real[:20] = np.round(tone.real)
    imag[:20] = np.round(tone.imag)
    out_real, out_imag = slice_model.dif_fft32(real, imag)
    power = out_real ** 2 + out_imag ** 2
    assert slice_model.bit_reverse5(int(np.argmax(power))) == k


def test_kept_bins():
    bins = [[slice_model.bit_reverse5(i) for i in half] for half in slice_model.HALF_POSITIONS]
    assert bins == [[0, 24, 4, 28, 2, 26, 6, 30], [1, 25, 5, 29, 3, 27, 7, 31]]
    assert slice_model.SLOT_FINE_BIN == [[8, 0, 12, 4, 10, 2, 14, 6],
                                         [9, 1, 13, 5, 11, 3, 15, 7]]


def test_lane_sign_flips():
    points = np.arange(1, 21, dtype=np.int64).reshape(20, 1)
    lane_i, lane_q = slice_model.lane_points(points, -points)
    assert list(lane_i[0, 0, :20]) == list(-points[:, 0])
    assert list(lane_i[2, 0, :20]) == list(points[:8, 0]) + list(-points[8:, 0])
    assert list(lane_i[4, 0, 16:20]) == [-17, -18, -19, -20]
    assert not lane_i[:, :, 20:].any()
    assert np.array_equal(lane_q, -lane_i)


def test_power_shift_and_limit():
    points_i = np.zeros((20, 1), dtype=np.int64)
    points_q = np.zeros((20, 1), dtype=np.int64)
    points_i[:, 0] = 100
    power = slice_model.lane_powers(points_i, points_q, 0)
    assert power[0, 0, 0, 0] == 65535
    power = slice_model.lane_powers(points_i, points_q, 6)
    assert power[0, 0, 0, 0] == (2000 ** 2) >> 6


# -----------------------------------------------------------------------------
# Peak tracker and report
# -----------------------------------------------------------------------------

def test_peak_ties_go_to_the_smallest_entry():
    stored = np.zeros((5, 128, 2, 8), dtype=np.int64)
    stored[3, 40, 0, 5] = 900
    stored[1, 40, 1, 2] = 900
    stored[4, 41, 0, 0] = 900
    stored[3, 40, 0, 7] = 900
    report = slice_model.track_peak(stored, False)
    assert (report.phase, report.doppler_bin, report.hypothesis) == (10, 0, 3)
    assert report.fine_bin == slice_model.SLOT_FINE_BIN[0][5]
    assert report.noise == 900


def test_noise_field_width():
    stored = np.full((5, 128, 2, 8), 65535, dtype=np.int64)
    report = slice_model.track_peak(stored, True)
    assert report.noise == (65535 * 10240) >> 2
    assert report.noise < 1 << 28


def test_report_round_trip():
    rng = np.random.RandomState(3)
    for _ in range(200):
        report = Report(peak=rng.randint(65536), hypothesis=rng.randint(5),
                        phase=rng.randint(32), doppler_bin=rng.randint(4),
                        fine_bin=rng.randint(16), saturation=rng.randint(2),
                        noise=rng.randint(1 << 28), overflow=rng.randint(2),
                        slice_index=rng.randint(6))
        word = report.word()
        assert word >> 60 & 1 == 0
        assert Report.from_word(word) == report


def test_report_bit_positions():
    report = Report(peak=0x1234, hypothesis=4, phase=31, doppler_bin=2, fine_bin=9,
                    saturation=1, noise=0xABCDEF1, overflow=1, slice_index=5)
    assert report.word() == 0xAABCDEF1E6FC1234


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------

def test_search_finds_a_planted_signal():
    mark = 200
    settings = gen_cases.search_settings(13, 500, 1500, dump_shift=3, power_shift=5,
                                         windows=1, dwells=1)
    satellite = gen_cases.place(settings, mark, 21, 2, 11, 62.0, data_bits=(1,))
    settings.code_rate = gen_cases.matched_code_rate(satellite)
    codes = signal_source.make_samples(mark + 1400, [satellite], noise_seed=9)
    sample_i, sample_q = signal_source.split_codes(codes)
    timer = run_epoch_timer(len(codes), {0: False, mark: True}, [(2, 64)], set())
    result = SliceSearch(settings).run(sample_i, sample_q, timer.epoch, timer.window, mark)
    report = result.dwells[0].report
    assert result.finished
    assert (report.phase, report.fine_bin, report.hypothesis) == (21, 11, 0)


def test_first_window_of_a_dwell_does_not_add():
    mark = 200
    settings = gen_cases.search_settings(2, 40, 0, dump_shift=3, power_shift=4, windows=1,
                                         dwells=2)
    satellite = gen_cases.place(settings, mark, 9, 1, 8, 61.0, data_bits=(1,))
    codes = signal_source.make_samples(mark + 2700, [satellite], noise_seed=4)
    sample_i, sample_q = signal_source.split_codes(codes)
    timer = run_epoch_timer(len(codes), {0: False, mark: True}, [(2, 64)], set())
    dwells = SliceSearch(settings).run(sample_i, sample_q, timer.epoch, timer.window, mark)

    settings.windows = 2
    settings.dwells = 1
    summed = SliceSearch(settings).run(sample_i, sample_q, timer.epoch, timer.window, mark)

    first, second = [dwell.stored for dwell in dwells.dwells]
    assert np.array_equal(np.minimum(first + second, 65535), summed.dwells[0].stored)
    assert (second == 65535).any() or not dwells.dwells[1].report.saturation


# -----------------------------------------------------------------------------
# Timer, merge and registers
# -----------------------------------------------------------------------------

def test_timer_windows():
    mark = 300
    restart = mark + 2 * 1280 + 700
    timer = run_epoch_timer(7000, {0: False, mark: True, restart: True},
                            [(5, 0x3F40), (7, 64)], set())
    windows = list(np.flatnonzero(timer.window))
    epochs = np.flatnonzero(timer.epoch)
    assert windows == [0, mark, mark + 1280, mark + 2560, restart, restart + 1280,
                       restart + 2560]
    assert not timer.epoch[mark] and not timer.epoch[restart]
    assert timer.epoch[mark + 1280] and timer.epoch[restart + 1280]
    assert set(np.diff(epochs[epochs < restart])) == {64}
    assert restart - 60 in epochs and restart + 64 in epochs
    assert not timer.epoch[restart - 59:restart + 64].any()
    assert timer.uncertain[:mark].all() and not timer.uncertain[mark:].any()


def test_timer_mark_on_a_natural_window_start_keeps_the_epoch_flag():
    mark = 100
    marks = {0: False, mark: True, mark + 1280: True, mark + 2560: True,
             mark + 2560 + 640: True}
    timer = run_epoch_timer(5000, marks, [(0, 64)], set())
    windows = list(np.flatnonzero(timer.window))
    assert windows == [0, mark, mark + 1280, mark + 2560, mark + 3200, mark + 4480]
    # The marks that end a window's 20th epoch carry the epoch flag as well,
    # the first mark and the one in mid-window do not.
    assert timer.epoch[mark + 1280] and timer.epoch[mark + 2560]
    assert not timer.epoch[mark] and not timer.epoch[mark + 3200]
    assert timer.epoch[mark + 4480]


def test_timer_length_takes_effect_at_the_next_epoch():
    timer = run_epoch_timer(2000, {0: True}, [(0, 64), (100, 100)], set())
    epochs = list(np.flatnonzero(timer.epoch)[:4])
    assert epochs == [64, 128, 228, 328]
    assert list(np.flatnonzero(run_epoch_timer(200, {0: True}, [(0, 10)], set()).epoch)) \
        == [64, 128, 192]


def test_merge_drops_and_sticky_overflow():
    def formation(time, dwell):
        report = Report(peak=dwell, hypothesis=0, phase=0, doppler_bin=0, fine_bin=0,
                        saturation=0, noise=0)
        return Formation(time, 2, 0, dwell, report)

    formations = [formation(1000 * (d + 1), d) for d in range(6)]
    merge = ReportMerge((0, 0, 0), 1, list(range(6)))
    delivered, drops = merge.run(formations, [(500, 5500)])
    peaks = [word & 0xFFFF for _, word, _ in delivered]
    overflow = [word >> 31 & 1 for _, word, _ in delivered]
    assert peaks == [0, 1, 2, 3, 5]
    assert overflow == [0, 0, 0, 0, 1]
    assert drops == [(2, 5000)]
    assert all(word >> 61 == 2 for _, word, _ in delivered)


def test_register_reset_values():
    top = acq_model.reset_values(0)
    assert [top[a] for a in range(9)] == [0xA7, 0x01, 0x20, 0x55, 0x0A, 0xF0, 0x3F, 0x3F, 0x01]
    assert top[0x05] | top[0x06] << 8 == 16368
    slice_values = acq_model.reset_values(1)
    settings = SliceSettings.from_registers(slice_values)
    assert settings == SliceSettings()
    assert slice_values[0x01] == 0x04


def test_settings_register_round_trip():
    settings = SliceSettings(prn=17, code_start=1000, code_half=1, code_rate=0x2000ABCD,
                             carrier=0xFFF12345, dump_shift=9, power_shift=11, windows=200,
                             dwells=3)
    registers = acq_model.reset_values(1)
    registers.update(dict(settings.register_writes()))
    assert SliceSettings.from_registers(registers) == settings


def status_read_after_last_window(offset):
    case = gen_cases.CaseBuilder("last_pass", mark=250, noise_seed=1)
    settings = gen_cases.search_settings(3, 0, 0, dump_shift=3, power_shift=5, windows=1,
                                         dwells=1)
    case.configure(0, settings)
    case.start(0, 0)
    read = case.read(1, acq_model.SLICE_STATUS, sample=case.window(1) + offset)
    case.run(case.window(1) + 400)
    return next(e for e in case.events if e.kind == "read" and e.sample == read)


def test_busy_while_the_last_pass_runs():
    last = acq_model.REPORT_EARLIEST - acq_model.SETTLE_SAMPLES - 1
    assert status_read_after_last_window(0).expect == 0x05
    assert status_read_after_last_window(last).expect == 0x05


def test_busy_uncertain_near_the_earliest_report():
    first = acq_model.REPORT_EARLIEST - acq_model.SETTLE_SAMPLES
    with pytest.raises(acq_model.ScheduleError, match="busy state uncertain at report"):
        status_read_after_last_window(first)


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

def test_cases_are_up_to_date(tmp_path):
    assert gen_cases.main([str(tmp_path)]) == 0
    for case in gen_cases.CASE_BUILDERS:
        for name in ("samples.hex", "case.txt"):
            assert filecmp.cmp(tmp_path / case.__name__ / name,
                               gen_cases.CASES / case.__name__ / name, shallow=False), \
                f"{case.__name__}/{name} differs from the model"
