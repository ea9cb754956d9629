#!/usr/bin/env python3
import sys

import numpy as np

import doa_model as model


def passes(check):
    try:
        check()
    except AssertionError:
        return False
    return True


def zero_frame(rows):
    shape = (rows, model.BINS, model.CHANNELS, model.ELEVATION_ROWS)
    return np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64)


# cell value

def test_magnitude():
    assert model.magnitude(3, -4) == 5
    assert model.magnitude(7, 0) == 7
    assert model.magnitude(1, 1) == 1
    assert model.magnitude(-32768, 5) == 32770


def test_largest_cell_value():
    frame_i, frame_q = zero_frame(1)
    frame_i[:] = -32768
    frame_q[:] = -32768
    assert model.cell_values(frame_i, frame_q)[0, 0] == 3145728


# cfar

def test_training_counts():
    assert [model.training_count(row, 9) for row in range(9)] == [95, 111, 132, 153, 174, 153, 132, 111, 95]
    assert model.training_count(30, 64) == 174


def test_cfar_threshold():
    cells = np.full((9, model.BINS), 100, dtype=np.int64)
    cells[4, 0] = 300
    sums = model.training_sums(cells)

    # 16 * 174 * 300 = 835200 against alpha * 17400
    assert sums[4, 0] == 17400
    assert model.cfar(cells, 32)[4, 0]
    assert not model.cfar(cells, 48)[4, 0]

    # bin 0 is in the guard of bin 1 and in the training of bins 3 and 60
    assert sums[4, 1] == 17400
    assert sums[4, 3] == 17600
    assert sums[4, 60] == 17600
    assert sums[4, 59] == 17600
    assert sums[4, 53] == 17400


def test_cfar_frame_edge():
    cells = np.full((9, model.BINS), 100, dtype=np.int64)
    sums = model.training_sums(cells)
    assert sums[0, 10] == 9500
    assert sums[8, 10] == 9500
    assert sums[3, 10] == 15300


def test_cfar_against_loops():
    generator = np.random.default_rng(5)
    cells = generator.integers(0, 1000, size=(10, model.BINS))
    alpha = 40
    expected = np.zeros(cells.shape, dtype=bool)
    for row in range(10):
        for doppler in range(model.BINS):
            total = 0
            count = 0
            for other_row in range(max(0, row - 4), min(9, row + 4) + 1):
                for step in range(-10, 11):
                    if abs(other_row - row) <= 1 and abs(step) <= 2:
                        continue
                    total += int(cells[other_row, (doppler + step) % model.BINS])
                    count += 1
            expected[row, doppler] = 16 * count * int(cells[row, doppler]) > alpha * total
    assert np.array_equal(model.cfar(cells, alpha), expected)


# weights and beams

def test_weight_word():
    real = np.zeros((model.BEAMS, model.CHANNELS), dtype=np.int64)
    imag = np.zeros((model.BEAMS, model.CHANNELS), dtype=np.int64)
    real[6, 3], imag[6, 3] = -2, 5
    real[7, 3], imag[7, 3] = 127, -128
    words = model.pack_weights(real, imag)
    assert words[3 * 16 + 3] == 0x807F05FE
    unpacked_real, unpacked_imag = model.unpack_weights(words)
    assert np.array_equal(unpacked_real, real)
    assert np.array_equal(unpacked_imag, imag)


def test_beam_product():
    weight_real = np.zeros((model.BEAMS, model.CHANNELS), dtype=np.int64)
    weight_imag = np.zeros((model.BEAMS, model.CHANNELS), dtype=np.int64)
    weight_real[9, 3], weight_imag[9, 3] = 2, 3
    sample_i = np.zeros((model.CHANNELS, model.ELEVATION_ROWS), dtype=np.int64)
    sample_q = np.zeros((model.CHANNELS, model.ELEVATION_ROWS), dtype=np.int64)
    sample_i[3, 2], sample_q[3, 2] = 100, -50

    # (100 - 50j) * (2 + 3j) = 350 + 200j
    beam_real, beam_imag = model.azimuth_beams(sample_i, sample_q, weight_real, weight_imag)
    assert beam_real[9, 2] == 350 and beam_imag[9, 2] == 200
    assert np.count_nonzero(beam_real) == 1 and np.count_nonzero(beam_imag) == 1


# elevation and power

def test_twiddles():
    beam_real = np.zeros((model.BEAMS, model.ELEVATION_ROWS), dtype=np.int64)
    beam_imag = np.zeros((model.BEAMS, model.ELEVATION_ROWS), dtype=np.int64)
    beam_real[0, 1] = 1 << 8
    spectrum_real, spectrum_imag = model.elevation_spectrum(beam_real, beam_imag, 8)
    assert list(zip(spectrum_real[0], spectrum_imag[0])) == list(model.TWIDDLES)

    beam_real[0, 1] = 0
    beam_real[0, 3] = 1 << 8
    spectrum_real, spectrum_imag = model.elevation_spectrum(beam_real, beam_imag, 8)
    assert (spectrum_real[0, 3], spectrum_imag[0, 3]) == model.TWIDDLES[1]


def test_rounding_toward_minus_infinity():
    beam_real = np.full((model.BEAMS, model.ELEVATION_ROWS), 0, dtype=np.int64)
    beam_imag = np.full((model.BEAMS, model.ELEVATION_ROWS), 0, dtype=np.int64)
    beam_real[:, 0] = -1
    spectrum_real, spectrum_imag = model.elevation_spectrum(beam_real, beam_imag, 8)
    assert np.all(spectrum_real == -127) and np.all(spectrum_imag == 0)
    assert np.all(model.power(spectrum_real, spectrum_imag) == 1)


def test_saturation():
    beam_real = np.zeros((model.BEAMS, model.ELEVATION_ROWS), dtype=np.int64)
    beam_imag = np.zeros((model.BEAMS, model.ELEVATION_ROWS), dtype=np.int64)
    beam_real[0, 0] = 1 << 23
    beam_imag[0, 0] = -(1 << 23) - 256
    spectrum_real, spectrum_imag = model.elevation_spectrum(beam_real, beam_imag, 8)
    assert spectrum_real[0, 0] == 32767 * 127 and spectrum_imag[0, 0] == -32768 * 127

    # 32767 * 127 >>> 9 = 8127 and -32768 * 127 >>> 9 = -8128
    assert model.power(spectrum_real, spectrum_imag)[0, 0] == 8127 * 8127 + 8128 * 8128
    assert model.power(np.array([1 << 30]), np.array([-(1 << 30)]))[0] == 32767 * 32767 + 32768 * 32768


# peaks

def test_peaks_all_equal():
    assert model.find_peaks(np.zeros((model.BEAMS, model.ELEVATION_BINS))) == [(0, 0, 0)]


def test_peaks_rank_order():
    cell_power = np.zeros((model.BEAMS, model.ELEVATION_BINS), dtype=np.int64)
    cell_power[3, 3] = 50
    cell_power[10, 0] = 70
    cell_power[20, 7] = 50
    cell_power[30, 4] = 90
    cell_power[25, 1] = 20
    assert model.find_peaks(cell_power) == [(30, 4, 90), (10, 0, 70), (3, 3, 50), (20, 7, 50)]


def test_peaks_plateau():
    # equal neighbours: only the lowest index of a plateau ranks above all its neighbours
    cell_power = np.zeros((model.BEAMS, model.ELEVATION_BINS), dtype=np.int64)
    cell_power[5, :] = 40
    cell_power[6, 2] = 40
    assert model.find_peaks(cell_power) == [(5, 0, 40), (0, 0, 0)]


def test_peak_needs_diagonal():
    cell_power = np.zeros((model.BEAMS, model.ELEVATION_BINS), dtype=np.int64)
    cell_power[12, 4] = 60
    cell_power[13, 5] = 61
    assert model.find_peaks(cell_power)[:1] == [(13, 5, 61)]
    assert (12, 4, 60) not in model.find_peaks(cell_power)


# point

def test_point_word():
    point = model.pack_point(5, 33, 3000000, -2, True, rank=2, azimuth=17, elevation=6)
    assert point == 0x502C31DFFFDFFFFF
    fields = model.unpack_point(point)
    assert fields["level"] == model.LEVEL_MAX and fields["speed"] == -2 and fields["range"] == 5


def test_empty_points():
    assert model.empty_point(True) == 0xE000000000000000
    assert model.empty_point(False) == 0xA000000000000000


def test_speed():
    settings = model.Settings(vstep=3, ego_vx=100, ego_vy=-40, ego_vz=7)
    word = model.pack_cosine(-512, 256, 1)
    assert model.unpack_cosine(word) == (-512, 256, 1)

    # (40 - 64) * 3 = -72 and -61433 >>> 9 = -120
    assert model.angle_speed(40, word, settings) == -192
    assert model.detection_speed(40, settings) == -72
    assert model.detection_speed(31, model.Settings(vstep=2000)) == 32767
    assert model.detection_speed(32, model.Settings(vstep=2000)) == -32768


# frame

def test_single_cell_frame():
    # a lone cell passes against an all-zero training window, and its beams round to zero power
    frame_i, frame_q = zero_frame(9)
    frame_i[2, 7, 0, 0] = 1000
    frame_q[2, 7, 0, 0] = 1000
    settings = model.Settings(frame_rows=9, cfar_alpha=0x80, vstep=5, ego_vx=512, elev_shift=15)
    weights = [[0x007F007F] * 256] * 4
    cosine = [model.pack_cosine(-200, 0, 0)] + [0] * 255
    points, detections, _, _ = model.process_frame(frame_i, frame_q, True, settings, weights, cosine)
    assert [(detection.row, detection.doppler, detection.level) for detection in detections] == [(2, 7, 1500)]
    assert detections[0].peaks == [(0, 0, 0)]
    assert points == [model.pack_point(2, 7, 1500, 35 - 200, True)]

    points, _, _, _ = model.process_frame(frame_i, frame_q, False, settings, weights, cosine)
    assert points == [model.pack_point(2, 7, 1500, 35, False)]


def test_frame_without_detections():
    frame_i, frame_q = zero_frame(9)
    settings = model.Settings(frame_rows=9)
    points, detections, _, _ = model.process_frame(frame_i, frame_q, False, settings, [[0] * 256] * 4, [0] * 256)
    assert detections == [] and points == [0x8000000000000000]


# testbench comparison

def test_frame_match():
    expected = [0x4000000000000003, 0x4000000000000001, 0x4000000000000002]
    received = [0x4000000000000002, 0x4000000000000003, 0x6000000000000001]
    assert model.frame_matches(expected, received)
    assert not model.frame_matches(expected, received[:2] + [0x4000000000000001])
    assert not model.frame_matches(expected, [0x6000000000000002] + received[1:])
    assert not model.frame_matches(expected, received[:2])


def test_wrong_expected_value_fails():
    received = [0x4000000000000002, 0x4000000000000003, 0x6000000000000001]
    wrong = [0x4000000000000003, 0x4000000000000001, 0x4000000000000004]
    assert not model.frame_matches(wrong, received)

    def wrong_magnitude():
        assert model.magnitude(3, -4) == 6

    assert not passes(wrong_magnitude)


# ranking scene checks

def test_ranking_check_rejects_a_thin_scene():
    import make_cases

    settings, frames, weights, _ = make_cases.case_ranking()
    frame = frames[0]
    cell_i, cell_q = frame.i[0, 0], frame.q[0, 0]
    peaks = model.find_peaks(model.power(*model.spectrum_of(frame.i, frame.q, 0, 0, weights[0], settings.elev_shift)[2:]))
    flat = model.Detection(0, 0, 0, peaks)
    assert make_cases.faulty_peaks(cell_i, cell_q, weights[0], settings.elev_shift) == [(b, k) for b, k, _ in peaks]

    # a single flat cell leaves most power bits unchecked
    try:
        make_cases.check_ranking(frame, settings, weights, [flat])
    except AssertionError as error:
        assert "no detection shows" in str(error)
    else:
        raise AssertionError("check_ranking passed a scene of one flat cell")


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for test in tests:
        if passes(test):
            passed += 1
        else:
            failed += 1
            print(f"FAIL {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
