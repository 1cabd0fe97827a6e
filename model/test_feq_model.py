#!/usr/bin/env python3
import math
import random
import sys
import traceback
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import feq_model as model
import make_vectors

TESTS = []
UNIT_TAPS = ((model.UNITY, 0), (0, 0), (0, 0), (model.UNITY, 0))


def test(function):
    TESTS.append(function)
    return function


def exact_round(value):
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def random_pair(rng, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return ((rng.randint(low, high), rng.randint(low, high)), (rng.randint(low, high), rng.randint(low, high)))


# ARITHMETIC

@test
def rounding_ties_both_signs():
    cases = {(3, 1): 2, (-3, 1): -2, (1, 1): 1, (-1, 1): -1, (6, 2): 2, (-6, 2): -2,
             (5, 2): 1, (-5, 2): -1, (7, 2): 2, (-7, 2): -2, (-2048, 12): -1, (2047, 12): 0}
    for (value, shift), expected in cases.items():
        assert model.rnd(value, shift) == expected, (value, shift)
    for shift in range(16):
        for value in list(range(-600, 600)) + [-(1 << 20) - 1, (1 << 20) + 1]:
            assert model.rnd(value, shift) == exact_round(Fraction(value, 1 << shift)), (value, shift)


@test
def saturation_at_both_ends():
    for bits, low, high in ((10, -512, 511), (16, -32768, 32767)):
        assert model.sat(high, bits) == high and model.sat(high + 1, bits) == high
        assert model.sat(low, bits) == low and model.sat(low - 1, bits) == low
        assert model.sat(1 << 40, bits) == high and model.sat(-(1 << 40), bits) == low


# TABLE AND SINCOS

@test
def table_known_points():
    assert len(model.T) == 128
    assert model.T[0] == 0 and model.T[1] == 25 and model.T[64] == 1447 and model.T[127] == 2047

    # Entries 18 (448.50024) and 33 (806.50171) lie closest to a tie and round up.
    assert model.T[18] == 449 and model.T[33] == 807
    for i in range(128):
        exact = 2047 * math.sin(2 * math.pi * i / 512)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6, i


@test
def quadrant_boundaries():
    expected = {0: (2047, 0), 1: (2047, 25), 127: (25, 2047), 128: (0, 2047), 129: (-25, 2047),
                255: (-2047, 25), 256: (-2047, 0), 383: (-25, -2047), 384: (0, -2047), 511: (2047, -25)}
    for p, pair in expected.items():
        assert model.sincos(p) == pair, p
    for p in range(512):
        angle = 2 * math.pi * p / 512
        c, s = model.sincos(p)
        assert c == exact_round(Fraction(2047 * math.cos(angle))), p
        assert s == exact_round(Fraction(2047 * math.sin(angle))), p


# PHASE

@test
def phase_zero_keeps_every_value():
    c, s = model.sincos(0)
    for value in range(-512, 512):
        for other in (-512, -1, 0, 1, 511):
            assert model.rotate((value, other), c, s) == (value, other), (value, other)
            assert model.rotate((other, value), c, s) == (other, value), (other, value)

    rng = random.Random(1)
    block = [random_pair(rng, 10) for _ in range(model.SHARE)]
    outputs, _ = model.simulate([UNIT_TAPS] * model.SHARE, 32767, 37, 0, 0, 0, [block], [None])
    assert outputs[0] == [tuple(pair) for pair in block]


@test
def negative_bin_index():
    assert model.bin_index(0, 0) == 0 and model.bin_index(31, 127) == 4095
    assert model.bin_index(32, 0) == -4096 and model.bin_index(63, 127) == -1
    assert model.bin_index(37, 5) == -3451
    assert model.phase(1000, 63, 127) == 511
    assert model.phase(-1000, 63, 127) == 0
    assert model.phase(20000, 37, 0) == 446
    assert model.phase(0x93A5, 37, 0) == model.phase(-27739, 37, 0) == 91


@test
def slope_step_at_band_edge():
    # One slope LSB is 2^-29 turn per bin, so a product of 2^20 is one LSB of p.
    assert model.phase(512, 16, 0) == 1
    assert model.phase(-32768, 32, 0) == 128
    assert model.sincos(model.phase(-32768, 32, 0)) == (0, 2047)

    # At |k| <= 4096 one slope LSB moves the product by less than 2^20.
    for slice_number, j, step in ((32, 0, 511), (31, 127, 1)):
        previous = model.phase(-32768, slice_number, j)
        reached = {previous}
        for slope in range(-32767, 32768):
            p = model.phase(slope, slice_number, j)
            assert (p - previous) % 512 in (0, step), (slope, slice_number, j)
            reached.add(p)
            previous = p
        assert len(reached) >= 256, (slice_number, len(reached))


# DATAPATH

@test
def unity_taps_pass_rotated_bins():
    rng = random.Random(2)
    values = [(-512, -512), (511, 511), (-512, 511), (0, 0), (1, -1)]
    values += [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(500)]
    for xr in values:
        yr = values[rng.randrange(len(values))]
        assert model.butterfly(UNIT_TAPS, xr, yr) == (xr, yr), (xr, yr)
    swapped = ((0, 0), (model.UNITY, 0), (model.UNITY, 0), (0, 0))
    assert model.butterfly(swapped, (5, -7), (-300, 200)) == ((-300, 200), (5, -7))


@test
def rotation_and_butterfly_against_exact_arithmetic():
    rng = random.Random(3)
    for _ in range(3000):
        x, y = random_pair(rng, 10)
        c, s = model.sincos(rng.randrange(512))
        product = complex(*x) * complex(c, s)
        expected = tuple(model.sat(exact_round(Fraction(int(part), 2048)), 10) for part in (product.real, product.imag))
        assert model.rotate(x, c, s) == expected, (x, c, s)

        taps = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
        h = [complex(i // 16, q // 16) for i, q in taps]
        sums = (h[0] * complex(*x) + h[1] * complex(*y), h[2] * complex(*x) + h[3] * complex(*y))
        expected = tuple((model.sat(exact_round(Fraction(int(v.real), 1024)), 10),
                          model.sat(exact_round(Fraction(int(v.imag), 1024)), 10)) for v in sums)
        assert model.butterfly(taps, x, y) == expected, (taps, x, y)


@test
def update_mu_zero():
    taps = ((100, -200), (0, 0), (-7, 9), (32000, -32000))
    error = ((3, -4), (-128, 127))
    xr, yr = (5, 7), (-512, 511)
    result = model.update(taps, error, xr, yr, 0)
    assert result[0] == (100 - 13, -200 - 41)
    assert result[1] == (3 * -512 + -4 * 511, -4 * -512 - 3 * 511)
    assert result[2] == (-7 + (-128 * 5 + 127 * 7), 9 + (127 * 5 + 128 * 7))
    assert result[3] == (32767, -32000 + 384)


@test
def update_mu_fifteen():
    error = ((-128, -128), (-128, 0))
    xr, yr = (-512, -512), (128, 0)
    result = model.update(((0, 0),) * 4, error, xr, yr, 15)
    assert result[0] == (4, 0)
    assert result[1] == (-1, -1)
    assert result[2] == (2, -2)
    assert result[3] == (-1, 0)
    assert model.update(((0, 0),) * 4, ((1, 1), (-1, -1)), (511, 511), (-511, 511), 15) == ((0, 0),) * 4

    # A tie of exactly half a tap LSB rounds away from zero in both signs.
    assert model.update(((0, 0),) * 4, ((-128, 0), (0, 0)), (-128, 0), (128, 0), 15)[:2] == ((1, 0), (-1, 0))


@test
def update_saturates_both_ends():
    top = ((32767, -32768),) * 4
    bottom = ((-32768, 32767),) * 4
    assert model.update(top, ((127, 0), (0, 0)), (511, 0), (0, 0), 0)[0] == (32767, -32768)
    assert model.update(top, ((127, 0), (0, 0)), (-511, 0), (0, 0), 0)[0] == (32767 - 64897, -32768)
    assert model.update(top, ((0, 127), (0, 0)), (511, 0), (0, 0), 0)[0] == (32767, -32768 + 64897)
    assert model.update(top, ((0, -127), (0, 0)), (511, 0), (0, 0), 0)[0] == (32767, -32768)
    assert model.update(bottom, ((127, 0), (0, 0)), (-511, 0), (0, 0), 0)[0] == (-32768, 32767)
    assert model.update(bottom, ((0, 127), (0, 0)), (511, 0), (0, 0), 0)[0] == (-32768, 32767)


# BLOCK TIMING

@test
def error_applies_from_block_n_plus_four():
    rng = random.Random(4)
    preset = [[(rng.randint(8000, 24000), rng.randint(-4096, 4096)) for _ in range(4)] for _ in range(model.SHARE)]
    blocks = [[random_pair(rng, 10) for _ in range(model.SHARE)] for _ in range(6)]
    error = [random_pair(rng, 8) for _ in range(model.SHARE)]
    slope, slice_number, mu = 12345, 37, 2
    outputs, final = model.simulate(preset, slope, slice_number, mu, 1, 1, blocks, [error])

    angles = [model.sincos(model.phase(slope, slice_number, j)) for j in range(model.SHARE)]
    rotated = [[(model.rotate(x, *angles[j]), model.rotate(y, *angles[j])) for j, (x, y) in enumerate(block)]
               for block in blocks]
    updated = [model.update(preset[j], error[j], *rotated[0][j], mu) for j in range(model.SHARE)]
    for m in range(6):
        taps = preset if m <= 3 else updated
        assert outputs[m] == [model.butterfly(taps[j], *rotated[m][j]) for j in range(model.SHARE)], m
    assert final == updated
    assert outputs[3] != outputs[4]

    _, untouched = model.simulate(preset, slope, slice_number, mu, 1, 0, blocks, [error])
    assert untouched == [tuple(taps) for taps in preset]

    # The errors of the last block still update when no block carries them.
    _, final = model.simulate(preset, slope, slice_number, mu, 1, 1, blocks[:2], [None, error])
    assert final == [model.update(preset[j], error[j], *rotated[1][j], mu) for j in range(model.SHARE)]


# VECTOR FILES

@test
def vector_files_match_model():
    images = make_vectors.build()
    stale = make_vectors.stale_files(make_vectors.CASES, images)
    assert not stale, stale
    blocks = make_vectors.BLOCKS
    sizes = {"vec_config.hex": (6, None), "vec_taps.hex": (512, 8), "vec_in.hex": (128 * blocks, 10),
             "vec_err.hex": (128 * blocks, 8), "vec_out.hex": (128 * blocks, 10), "vec_taps_final.hex": (512, 8)}
    for name, (lines, digits) in sizes.items():
        assert len(images[name]) == lines, name
        assert digits is None or all(len(line) == digits for line in images[name]), name
    assert images["vec_config.hex"] == ["93a5", "25", "6", "1", "1", "08"]
    assert set(images["vec_err.hex"][128 * make_vectors.ERROR_BLOCKS:]) == {"00000000"}

    parts = [int(line, 16) >> shift & 0x3FF for line in images["vec_out.hex"] for shift in (30, 20, 10, 0)]
    assert 0x1FF in parts and 0x200 in parts
    assert all(a != b for a, b in zip(images["vec_taps.hex"], images["vec_taps_final.hex"]))


@test
def vector_files_decode_to_outputs():
    def read(name):
        return [int(line, 16) for line in (make_vectors.CASES / name).read_text().split()]

    def fields(value, bits, count):
        return [model.signed(value >> (bits * (count - 1 - n)), bits) for n in range(count)]

    def bins(name, bits):
        words = [fields(value, bits, 4) for value in read(name)]
        return [[((w[0], w[1]), (w[2], w[3])) for w in words[start:start + 128]] for start in range(0, len(words), 128)]

    def taps(name):
        words = [fields(value, 16, 2) for value in read(name)]
        return [tuple(tuple(words[4 * j + t]) for t in range(4)) for j in range(128)]

    slope, slice_number, mu, rotate_en, adapt_en, count = read("vec_config.hex")
    blocks = bins("vec_in.hex", 10)
    errors = bins("vec_err.hex", 8)
    assert len(blocks) == len(errors) == count
    outputs, final = model.simulate(taps("vec_taps.hex"), slope, slice_number, mu, rotate_en, adapt_en, blocks, errors)
    assert outputs == bins("vec_out.hex", 10)
    assert final == taps("vec_taps_final.hex")


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
