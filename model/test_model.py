# Reference model checks

import cmath
import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import efi_model as model  # noqa: E402
import generate  # noqa: E402

IDENTITY = ((64, 0), (0, 0), (0, 0), (64, 0))


def dft(points):
    return [sum(complex(*points[n]) * cmath.exp(-2j * math.pi * n * k / 32) for n in range(32))
            for k in range(32)]


def identity_words():
    return [model.coefficient_word(IDENTITY, IDENTITY)] * model.PAIRS


def frame_from_samples(samples):
    return model.pack_frame(samples)


# Twiddles and transform

def test_twiddle_table():
    assert model.TWIDDLES[0] == (256, 0)
    assert model.TWIDDLES[4] == (181, -181)
    assert model.TWIDDLES[8] == (0, -256)
    assert model.TWIDDLES[16] == (-256, 0)
    assert model.TWIDDLES[24] == (0, 256)
    for wr, wi in model.TWIDDLES:
        assert -512 <= wr < 512 and -512 <= wi < 512


def test_bitrev5():
    assert [model.bitrev5(s) for s in range(4)] == [0, 16, 8, 24]
    assert sorted(model.bitrev5(s) for s in range(32)) == list(range(32))


def twiddle_error():
    return max(abs(complex(wr, wi) / 256 - cmath.exp(-2j * math.pi * e / 32))
               for e, (wr, wi) in enumerate(model.TWIDDLES))


def rounding_bound(largest):
    # Eight first-twiddle outputs and two second-twiddle outputs reach every bin
    delta = twiddle_error()
    half = math.sqrt(0.5)
    first = 8 * (4 * largest * delta + half) * (1 + delta)
    second = 2 * ((16 * largest + 8 * half) * (1 + delta) * delta + half)
    return first + second


@pytest.mark.parametrize("scale", [32, 724, 2047])
def test_fft_matches_dft(scale):
    rng = random.Random(scale)
    bound = rounding_bound(scale * math.sqrt(2))
    worst = 0.0
    for _ in range(50):
        points = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(32)]
        for got, expected in zip(model.fft32_bins(points), dft(points)):
            worst = max(worst, abs(complex(*got) - expected))
    print(f"scale {scale}: worst error {worst:.2f}, bound {bound:.2f}")
    assert worst <= bound


def test_fft_output_order():
    points = [(0, 0)] * 32
    points[1] = (100, 0)
    out = model.fft32(points)
    assert out[0] == (100, 0)
    assert model.fft32_bins(points) == [out[model.bitrev5(k)] for k in range(32)]


def test_fft_exact_without_rounding():
    # Inputs on every eighth point meet only the twiddles 1, -j, -1 and j
    rng = random.Random(3)
    for _ in range(50):
        points = [(0, 0)] * 32
        for n in (0, 8, 16, 24):
            points[n] = (rng.randint(-4096, 4095), rng.randint(-4096, 4095))
        expected = dft(points)
        for got, value in zip(model.fft32_bins(points), expected):
            assert got == (round(value.real), round(value.imag))

    # Check a constant input and an impulse
    assert model.fft32_bins([(3, -5)] * 32) == [(96, -160)] + [(0, 0)] * 31
    impulse = [(7, -2)] + [(0, 0)] * 31
    assert model.fft32(impulse) == [(7, -2)] * 32


def test_fft_rounding_by_hand():
    # Point 1 of an impulse at n = 1 goes through W[1] = (251, -50) at position 17
    points = [(0, 0)] * 32
    points[1] = (100, 0)
    out = model.fft32(points)
    assert model.twiddle((100, 0), 1) == (98, -20)
    assert out[16] == (98, -20)


# Scaling bounds

def extreme_component(theta, want_imag, sign):
    cos = math.cos(theta)
    sin = math.sin(theta)
    weights = (-sin, cos) if want_imag else (cos, sin)
    return tuple((7 if weight * sign > 0 else -8) if abs(weight) > 1e-9 else 0 for weight in weights)


def test_row_transform_fits_12_bits():
    largest = 0
    for k in range(32):
        for want_imag in (False, True):
            for sign in (1, -1):
                row = [(0, 0)] * 32
                for n in range(16):
                    row[n] = extreme_component(2 * math.pi * n * k / 32, want_imag, sign)
                out = model.row_transform(row)
                largest = max(largest, max(max(abs(re), abs(im)) for re, im in out))
    print(f"largest row component {largest}")
    assert largest <= 16 * 8 * 4 * math.sqrt(2) + 2
    assert largest <= 2047


def test_column_transform_fits_16_bits():
    largest = 0
    bins = sorted(set(range(0, 32, 3)) | {16, 31})
    for v in bins:
        for u in bins:
            for want_imag in (False, True):
                for sign in (1, -1):
                    grid = [[(0, 0)] * 32 for _ in range(32)]
                    for r in range(16):
                        for c in range(16):
                            theta = 2 * math.pi * (c * u + r * v) / 32
                            grid[r][c] = extreme_component(theta, want_imag, sign)
                    columns = model.image_transform(grid)
                    for column in columns:
                        largest = max(largest, max(max(abs(re), abs(im)) for re, im in column))
    print(f"largest column component {largest}")
    assert largest <= 32767


def test_stokes_fits_24_bits():
    corners = (-32768, 32767, 0)
    for xr in corners:
        for xi in corners:
            for yr in corners:
                for yi in corners:
                    for value in model.stokes((xr, xi), (yr, yi)):
                        assert -(1 << 23) <= value < (1 << 23)


def test_stokes_i_bounds_negative_parts():
    rng = random.Random(5)
    corners = (-32768, -32767, -1, 0, 1, 32767)
    points = [(a, b) for a in corners for b in corners]
    points += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(200)]
    for x in points:
        for y in points[::7]:
            i, q, u, v = model.stokes(x, y)
            assert i >= max(-q, -u, -v)


# Formats

def test_beat_unpacking():
    word = 0x0000_0000_9A7F_0000 | 0x1234
    antennas = model.unpack_beat(word)
    assert antennas[0] == (4, 3, 2, 1)
    assert antennas[1] == (-1, 7, -6, -7)
    assert antennas[2] == (0, 0, 0, 0)
    assert model.pack_beat(antennas) == word


def test_short_frame_is_padded():
    beats = [0xFFFF_FFFF_FFFF_FFFF] * 10
    samples = model.unpack_frame(beats)
    assert samples[39] == (-1, -1, -1, -1)
    assert samples[40] == (0, 0, 0, 0)
    assert len(samples) == 256


def test_mask_bits():
    words = [0] * 8
    words[3] = 1 << 5
    flags = model.mask_flags(words)
    assert flags.index(True) == 3 * 32 + 5
    assert sum(flags) == 1
    samples = [(1, 2, 3, 4)] * 256
    masked = model.apply_mask(samples, words)
    assert masked[101] == (0, 0, 0, 0)
    assert masked[100] == (1, 2, 3, 4)


def test_pair_order():
    assert model.pair_order() == [0, 8, 1, 9, 2, 10, 3, 11, 4, 12, 5, 13, 6, 14, 7, 15]


def test_corner_turn_word():
    assert model.corner_turn_location(3, 5) == (1, 35)
    word = model.corner_turn_word((-1, 2), (3, -2048))
    assert word == 0x800_003_002_FFF
    assert word >> 48 == 0
    assert model.corner_turn_split(word) == ((-1, 2), (3, -2048))
    with pytest.raises(ValueError):
        model.corner_turn_word((2048, 0), (0, 0))


def test_coefficient_word():
    low = ((1, -1), (2, -2), (3, -3), (4, -4))
    high = ((-128, 127), (0, 0), (0, 0), (64, 0))
    word = model.coefficient_word(low, high)
    assert word & 0xFFFF == 0xFF01
    assert (word >> 48) & 0xFFFF == 0xFC04
    assert (word >> 64) & 0xFFFF == 0x7F80
    assert word >> 112 == 0x0040
    assert model.unpack_pixel_coefficients(word) == low
    assert model.unpack_pixel_coefficients(word >> 64) == high
    lanes = model.coefficient_lanes(word)
    assert sum(lane << (32 * k) for k, lane in enumerate(lanes)) == word


def test_pair_index():
    assert model.pair_index(0, 0) == (0, 0)
    assert model.pair_index(1, 0) == (0, 1)
    assert model.pair_index(2, 16) == (33, 0)
    assert model.plane_location(33) == (1, 16)
    for lanes in (1, 2):
        seen = [pixel for cycle in model.pixel_stream(lanes) for pixel in cycle]
        assert sorted(seen) == [(u, s) for u in range(32) for s in range(32)]
    for number, cycle in enumerate(model.pixel_stream(2)):
        indices = {model.pair_index(u, model.bitrev5(s))[0] for u, s in cycle}
        assert indices == {number}


# Correction and Stokes

def test_correction_by_hand():
    matrix = ((32, 16), (-8, 0), (0, 0), (64, 0))
    x, y, clipped = model.correct((100, -50), (-30, 20), matrix)
    assert x == (66, -2)
    assert y == (-30, 20)
    assert not clipped


def test_correction_clips():
    matrix = ((-128, 0), (-128, 0), (-128, 0), (-128, 0))
    x, y, clipped = model.correct((-8192, -8192), (-8192, -8192), matrix)
    assert x == (32767, 32767) and y == (32767, 32767) and clipped
    x, y, clipped = model.correct((8192, 0), (8192, 0), matrix)
    assert x == (-32768, 0) and not clipped


def test_clip_reported_only_from_accumulated_frames():
    clipping = (model.TAG_ACCUM, model.TAG_ACCUM | model.TAG_FIRST, model.TAG_ACCUM | model.TAG_LAST,
                model.TAG_ACCUM | model.TAG_FIRST | model.TAG_SWAP)
    dropped = (0, model.TAG_VOID, model.TAG_ACCUM | model.TAG_VOID, model.TAG_ACCUM | model.TAG_FIRST | model.TAG_VOID)
    for tag in clipping:
        assert model.clip_reported(tag, True) and not model.clip_reported(tag, False)
    for tag in dropped:
        assert not model.clip_reported(tag, True)


def test_single_antenna_stokes():
    # An antenna at the lattice origin gives 4 X and 4 Y at every pixel
    samples = [(0, 0, 0, 0)] * 256
    samples[0] = (-8, 7, 3, -6)
    image, clipped = model.frame_stokes(frame_from_samples(samples), identity_words(), [0] * 8)
    x = (-32, 28)
    y = (12, -24)
    i = x[0] ** 2 + x[1] ** 2 + y[0] ** 2 + y[1] ** 2
    q = x[0] ** 2 + x[1] ** 2 - y[0] ** 2 - y[1] ** 2
    u = 2 * (x[0] * y[0] + x[1] * y[1])
    v = 2 * (x[1] * y[0] - x[0] * y[1])
    expected = tuple(math.floor(value / 1024 + 0.5) for value in (i, q, u, v))
    assert expected == (2, 1, -2, -1)
    assert image == [expected] * 1024
    assert not clipped


def test_single_antenna_off_origin():
    samples = [(0, 0, 0, 0)] * 256
    samples[5 * 16 + 11] = (-8, 7, 3, -6)
    image, _ = model.frame_stokes(frame_from_samples(samples), identity_words(), [0] * 8)
    for values in image:
        assert abs(values[0] - 2) <= 1
        assert abs(values[1] - 1) <= 1


def test_bright_pixel_value():
    # Every component -8 puts -8192 - 8192j into pixel (0, 0)
    samples = [(-8, -8, -8, -8)] * 256
    grid_x, _ = model.aperture_grid(samples)
    columns = model.image_transform(grid_x)
    assert columns[0][0] == (-8192, -8192)


def test_lanes_give_identical_images():
    rng = random.Random(7)
    samples = [tuple(rng.randint(-8, 7) for _ in range(4)) for _ in range(256)]
    beats = frame_from_samples(samples)
    words = generate.COEFFICIENT_SETS["b"]
    mask = generate.MASKS["1"]
    assert model.frame_stokes(beats, words, mask, lanes=1) == model.frame_stokes(beats, words, mask, lanes=2)


# Accumulation and output

def test_accumulator_rules():
    assert model.accumulate(99, 5, first=True, void=False) == (5, False)
    assert model.accumulate(99, 5, first=True, void=True) == (0, False)
    assert model.accumulate(99, 5, first=False, void=True) == (99, False)
    assert model.accumulate(99, 5, first=False, void=False) == (104, False)
    assert model.accumulate(2 ** 31 - 10, 10, first=False, void=False) == (2 ** 31 - 1, True)
    assert model.accumulate(-2 ** 31 + 10, -10, first=False, void=False) == (-2 ** 31, False)
    assert model.accumulate(-2 ** 31, -1, first=False, void=False) == (-2 ** 31, True)


def test_integrate():
    one = [(1, -1, 2, -2)] * 1024
    two = [(10, 10, 10, 10)] * 1024
    image, saturated = model.integrate([(one, True), (two, False), (one, False), (two, True)])
    assert image[0] == (11, 9, 12, 8)
    assert not saturated


def test_saturation_frame_count():
    words = generate.COEFFICIENT_SETS["c"]
    beats = frame_from_samples([(-8, -8, -8, -8)] * 256)
    image, clipped = model.frame_stokes(beats, words, [0] * 8)
    assert not clipped
    assert image[0] == (4161600, 0, 4161600, 0)
    assert model.saturation_frames(image[0]) == 517

    total = 0
    for frame in range(1, 518):
        total, saturated = model.accumulate(total, image[0][0], frame == 1, False)
        assert saturated == (frame == 517)


def test_image_beats():
    image = [(n, -n, 2 * n, -1) for n in range(1024)]
    beats = model.image_beats(image)
    assert beats[0][1:] == (1, 0)
    assert beats[1023][1:] == (0, 1)
    assert all(beat[1:] == (0, 0) for beat in beats[1:1023])
    tdata = beats[5][0]
    assert tdata & 0xFFFFFFFF == 5
    assert (tdata >> 32) & 0xFFFFFFFF == 0xFFFFFFFB
    assert (tdata >> 64) & 0xFFFFFFFF == 10
    assert tdata >> 96 == 0xFFFFFFFF
    word = model.stokes_word(image[0], image[5])
    assert word >> 128 == tdata


# Committed vectors

def test_committed_vectors_match():
    assert generate.check() == 0
