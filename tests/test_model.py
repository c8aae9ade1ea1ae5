# ==============================================================================
# test_model.py: checks of the sorter reference model
# ==============================================================================

import math
import random
import struct
import sys
from dataclasses import replace
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from vsu_model import (GAUSS, RECORDS_PER_TILE, Registers, Splat, Status, alphas,  # noqa: E402
                       box_subtiles, check_case, cutoff, decode_fp16, determinant,
                       exponents, footprint, footprint_bits, frame_depth, lg, main, radii,
                       radius, read_north, read_west, run, scaled, sort_tile, unpack12,
                       write_folder)

CASE_NAMES = ["workload", "backpressure", "overflow_empty", "saturate", "reset_core",
              "reset_cfg", "reset_midcycle", "config_depth", "light_tiles", "random",
              "depth_compare", "spacing", "spacing_bad"]

FAR = 0xffffff
ONE = 0x3c00


def depth_tile(value=FAR):
    word = 0
    for p in range(8):
        word |= value << (24 * p)
    return [word] * 32


def north(*tiles):
    return [(index == 31, word) for words in tiles for index, word in enumerate(words)]


def west(*tiles):
    items = []
    for splats in tiles:
        items.extend(("R", splat.to_bits()) for splat in splats)
        items.append(("E",))
    return items


def unit_splat(ident=1, depth=0x10, opacity=255):
    """a = c = 1, b = 0, centred on the corner of pixels (7, 7) and (8, 8)."""
    return Splat(ident, depth, opacity, ONE, 0, ONE, 128, 128)


def fp16_value(half):
    return struct.unpack("<e", struct.pack("<H", half))[0]


# ==============================================================================
# Conic decode
# ==============================================================================

@pytest.mark.parametrize("half, mantissa, exponent", [
    (0x0000, 0, 1),        # zero
    (0x8000, 0, 1),        # negative zero
    (0x0001, 1, 1),        # smallest subnormal
    (0x03ff, 1023, 1),     # largest subnormal
    (0x0400, 1024, 1),     # smallest normal
    (0x3c00, 1024, 15),    # 1.0
    (0xbc00, 1024, 15),    # -1.0
    (0x3555, 1365, 13),    # 0.333
    (0x7bff, 2047, 30),    # 65504
    (0x7c00, 2047, 30),    # infinity
    (0xfc00, 2047, 30),    # negative infinity
    (0x7e00, 2047, 30),    # NaN
])
def test_decode_fp16(half, mantissa, exponent):
    assert decode_fp16(half) == (mantissa, exponent)


def test_decode_magnitude_matches_fp16():
    for half in range(0x0000, 0x7c00, 37):
        mantissa, exponent = decode_fp16(half)
        assert mantissa * 2.0 ** (exponent - 25) == fp16_value(half)


# ==============================================================================
# Tables and log arithmetic
# ==============================================================================

def test_cutoff_table():
    assert cutoff(2) == 22
    assert cutoff(20) == 95
    assert cutoff(100) == 147
    assert cutoff(255) == 177


def test_gauss_table():
    assert len(GAUSS) == 512
    assert GAUSS[0] == 255
    assert GAUSS[1] == 247
    assert GAUSS[8] == 199
    assert GAUSS[49] == 55
    assert GAUSS[199] == 1
    assert GAUSS[200:] == [0] * 312


def test_lg():
    assert lg(1) == 0
    assert lg(2) == 256
    assert lg(3) == 384
    assert lg(147) == 1830
    assert lg(177) == 1890
    assert lg(255) == 2046
    assert lg(1 << 20) == 5120
    assert lg(786432) == 4992


def test_radius():
    assert radius(-1) == 0
    assert radius(0) == 1
    assert radius(1505) == 60
    assert radius(1795) == 129
    assert radius(13 * 256) == 8192
    assert radius(16 * 256 - 1) == 65408
    assert radius(16 * 256) == 65535
    assert radius(20 * 256) == 65535


def test_scaled_shifts_are_floors():
    assert scaled(5, 2) == 20
    assert scaled(5, -1) == 2
    assert scaled(7, -3) == 0


# ==============================================================================
# Footprint and pair arithmetic on typed-in records
# ==============================================================================

def test_footprint_unit_conic():
    # Dm = 2^20, LX = ((1890 + 2560 - 5120 + 256 * 14) >>> 1) + 48 = 1505
    splat = unit_splat()
    assert radii(splat) == (60, 60)
    assert footprint(splat) == (1, 2, 2, 5)
    assert box_subtiles(footprint(splat)) == [9, 10, 13, 14, 17, 18, 21, 22]


def test_footprint_mixed_exponents():
    # a = 0.25, b = -0.5, c = 4, opacity 100: Dm = 786432, LX = 1795, LY = 1283
    splat = Splat(1, 0x10, 100, 0x3400, 0xb800, 0x4400, 64, 200)
    assert radii(splat) == (129, 32)
    assert footprint(splat) == (0, 2, 5, 7)
    assert footprint_bits(footprint(splat)) == 0x3d8


def test_no_footprint():
    assert footprint(unit_splat(opacity=0)) is None
    assert footprint(unit_splat(opacity=1)) is None
    assert footprint(unit_splat(opacity=2)) is not None
    assert footprint(Splat(1, 0, 255, 0, 0, ONE, 128, 128)) is None           # a = 0
    assert footprint(Splat(1, 0, 255, ONE, ONE, ONE, 128, 128)) is None       # ac = b^2
    assert footprint(Splat(1, 0, 255, ONE, 0x3e00, ONE, 128, 128)) is None    # b = 1.5
    assert footprint(Splat(1, 0, 255, ONE, 0, ONE, -2000, 128)) is None       # far left


def test_pair_exponents_by_hand():
    splat = Splat(1, 0x10, 100, 0x3400, 0xb800, 0x4400, 64, 200)
    q = exponents(splat, 25)
    # p0: DX 8, DY 0, A = 1024 * 64 >> 13
    assert q[0] == 8
    # p3: DX 56, DY 0, A = 1024 * 3136 >> 13
    assert q[3] == 392
    # p5: DX 24, DY 16, 72 + 512 - 192
    assert q[5] == 392
    assert alphas(splat, 25)[0] == 96
    assert alphas(splat, 25)[5] == 21


def test_cross_term_sign():
    positive = Splat(1, 0x10, 255, ONE, 0x3800, ONE, 128, 128)
    negative = Splat(1, 0x10, 255, ONE, 0xb800, ONE, 128, 128)
    # pixel (8, 7) is p4 of subtile 14: DX 8, DY -8, B = 32
    assert exponents(positive, 14)[4] == 32
    assert exponents(negative, 14)[4] == 96
    # pixel (8, 8) is p0 of subtile 18: DX 8, DY 8
    assert exponents(positive, 18)[0] == 96
    assert exponents(negative, 18)[0] == 32


def test_distances_are_not_clamped():
    # a = c = 2^-16, centred 375 pixels left of the tile; p0 has DX 6008, p3 DX 6056
    splat = Splat(1, 0x10, 255, 0x0100, 0, 0x0100, -6000, 8)
    assert footprint(splat) == (0, 3, 0, 7)
    q = exponents(splat, 0)
    assert q[0] == 6008 * 6008 >> 17 == 275
    assert q[3] == 6056 * 6056 >> 17 == 279
    assert q[4] == (6008 * 6008 + 16 * 16) >> 17


def test_terms_are_not_saturated():
    # DX = DY = 392 at pixel (0, 0): A = C = 76907 and B = 153588 cancel down to 226
    splat = Splat(1, 0x10, 255, 0x3c01, 0xbbff, 0x3c01, -384, -384)
    assert exponents(splat, 0)[0] == 226
    assert alphas(splat, 0)[0] == 105


def test_transmittance_by_hand():
    # alpha at pixel (8, 8) is (199 * 255) >> 8 = 198
    splats = [unit_splat(ident=7), unit_splat(ident=8)]
    result = run([("C", 0, 0x100)] + west(splats), north(depth_tile()))
    pairs = [beat for beat in result.beats if not beat.residual and beat.subtile == 18]
    assert [beat.ident for beat in pairs] == [7, 8]
    assert unpack12(pairs[0].weight)[0] == 3167
    assert unpack12(pairs[1].weight)[0] == 717
    residual = result.beats[-32 + 18]
    assert residual.residual and unpack12(residual.weight)[0] == 211


def test_done_pixels_stop_blending():
    # after two passes pixel (8, 8) is below THRESHOLD 0x100, so the third gives it nothing
    splats = [unit_splat(ident=i) for i in range(3)]
    result = run([("C", 0, 0x100)] + west(splats), north(depth_tile()))
    third = [beat for beat in result.beats if beat.ident == 2 and beat.subtile == 18]
    assert unpack12(third[0].weight)[0] == 0
    assert unpack12(third[0].weight)[1] != 0


def test_depth_test_is_strict():
    result = run(west([unit_splat(depth=0x400)]), north(depth_tile(0x400)))
    assert result.status.culled == 1
    result = run(west([unit_splat(depth=0x3ff)]), north(depth_tile(0x400)))
    assert result.status.culled == 0 and len(result.beats) == 32 + 8


def test_zero_pairs_are_not_sent():
    # b = 0.5 at opacity 20 leaves the corners 9 and 22 of the box without a lit pixel
    splat = Splat(1, 0x10, 20, ONE, 0x3800, ONE, 128, 128)
    result = run([("C", 0, 0)] + west([splat]), north(depth_tile()))
    assert footprint(splat) == (1, 2, 2, 5)
    assert result.pairs == 8
    assert [beat.subtile for beat in result.beats if not beat.residual] == [10, 13, 14, 17, 18, 21]


def test_walk_order_and_bucket_scale():
    splats = [unit_splat(ident=1, depth=0x300000), unit_splat(ident=2, depth=0x100000),
              unit_splat(ident=3, depth=0x300001)]
    default = run(west(splats), north(depth_tile()))
    assert [beat.ident for beat in default.beats if beat.subtile == 13][:3] == [2, 1, 3]
    flat = run([("C", 1, 31)] + west(splats), north(depth_tile()))
    assert [beat.ident for beat in flat.beats if beat.subtile == 13][:3] == [1, 2, 3]
    assert [beat.subtile for beat in flat.beats if beat.ident == 1] == [9, 10, 13, 14, 17, 18, 21, 22]


# ==============================================================================
# Footprint against a brute-force exponent over the tile
# ==============================================================================

def exact_terms(splat, x, y):
    """(DX, DY, A, C, B, q) of pixel (x, y) from whole products, before the clamp of q."""
    ma, ea = decode_fp16(splat.conic_a)
    mb, eb = decode_fp16(splat.conic_b)
    mc, ec = decode_fp16(splat.conic_c)
    dx = 16 * x + 8 - splat.center_x
    dy = 16 * y + 8 - splat.center_y

    # every exponent is at least 1, so the left shift comes first and the floor last
    a_term = (ma * dx * dx << ea) >> 26
    c_term = (mc * dy * dy << ec) >> 26
    b_term = (mb * abs(dx) * abs(dy) << eb) >> 25
    negative = (splat.conic_b >> 15) ^ (dx < 0) ^ (dy < 0)
    return dx, dy, a_term, c_term, b_term, a_term + c_term + (-b_term if negative else b_term)


def exact_exponent(splat, x, y):
    return exact_terms(splat, x, y)[5]


def random_conic_splat(rng, smallest, largest, reach=(-640, 900)):
    while True:
        low, high = math.log(smallest), math.log(largest)
        sigma_u, sigma_v = math.exp(rng.uniform(low, high)), math.exp(rng.uniform(low, high))
        angle = rng.uniform(0.0, math.pi)
        cos, sin = math.cos(angle), math.sin(angle)
        xx = cos * cos * sigma_u ** 2 + sin * sin * sigma_v ** 2
        yy = sin * sin * sigma_u ** 2 + cos * cos * sigma_v ** 2
        xy = cos * sin * (sigma_u ** 2 - sigma_v ** 2)
        det = xx * yy - xy * xy
        try:
            a, b, c = (struct.unpack("<H", struct.pack("<e", value))[0]
                       for value in (yy / det, -xy / det, xx / det))
        except OverflowError:
            continue
        if fp16_value(a) * fp16_value(c) - fp16_value(b) ** 2 <= 0:
            continue
        return Splat(1, 0, rng.randint(2, 255), a, b, c, rng.randrange(*reach), rng.randrange(*reach))


@pytest.mark.parametrize("smallest, largest, count", [(0.3, 6.0, 400), (0.05, 60.0, 200)])
def test_footprint_contains_every_lit_pixel(smallest, largest, count):
    rng = random.Random(int(smallest * 1000) + count)
    lit_outside = []
    for _ in range(count):
        splat = random_conic_splat(rng, smallest, largest)
        box = footprint(splat)
        inside = set(box_subtiles(box)) if box else set()
        for y in range(16):
            for x in range(16):
                if (y // 2) * 4 + x // 4 in inside:
                    continue
                q = max(0, min(4095, exact_exponent(splat, x, y)))
                if (GAUSS[q >> 3] * splat.opacity) >> 8:
                    lit_outside.append((splat, x, y))
    assert lit_outside == []


def test_exponent_matches_whole_products():
    rng = random.Random(5)
    splats = [random_conic_splat(rng, 0.5, 6.0) for _ in range(200)]
    splats += [random_conic_splat(rng, 0.5, 600.0, reach=(-8400, 8700)) for _ in range(200)]
    splats += [Splat.from_bits(rng.getrandbits(128)) for _ in range(200)]
    for splat in splats:
        for k in range(32):
            for p, q in enumerate(exponents(splat, k)):
                exact = exact_exponent(splat, 4 * (k % 4) + p % 4, 2 * (k // 4) + p // 4)
                assert q == max(0, min(4095, exact))


# ==============================================================================
# Exponent at full width
# ==============================================================================

# Pixel, terms and weight of the first record of a tile, with T = 4095 and the pixel visible
WIDE_TERM_RECORDS = [
    # long splat across the tile's diagonal
    (Splat(0x0f02, 0x000100, 255, 0x3c01, 0xbbff, 0x3c01, -384, -384), (0, 0),
     (76907, 76907, 153588), 226, 1679),
    # thin splat
    (Splat(0x0f02, 0x000100, 168, 0x690c, 0xe775, 0x658b, 179, 185), (8, 11),
     (2388908, 709, 82087), 2307530, 0),
    # broad splat, centre far off
    (Splat(0x0f02, 0x000100, 255, 0x0470, 0x880b, 0x0be6, 4371, 3929), (0, 0),
     None, 386, 895),
]


def exact_alpha(splat, x, y):
    q = max(0, min(4095, exact_exponent(splat, x, y)))
    return (round(255 * math.exp(-(q >> 3) / 32)) if q >> 3 < 200 else 0) * splat.opacity >> 8


def exact_weight(splat, x, y):
    return (4095 * exact_alpha(splat, x, y)) >> 8


def tile_weights(result):
    """Weight of every lit pixel of a one-tile run, by (x, y)."""
    lit = {}
    for beat in result.beats:
        if beat.residual:
            continue
        for p, weight in enumerate(unpack12(beat.weight)):
            if weight:
                lit[(4 * (beat.subtile % 4) + p % 4, 2 * (beat.subtile // 4) + p // 4)] = weight
    return lit


@pytest.mark.parametrize("splat, pixel, terms, q, weight", WIDE_TERM_RECORDS)
def test_wide_terms_by_whole_products(splat, pixel, terms, q, weight):
    x, y = pixel
    exact = exact_terms(splat, x, y)
    if terms is not None:
        assert exact[2:5] == terms
    assert exact[5] == q
    assert exact_weight(splat, x, y) == weight
    lit = tile_weights(run(west([splat]), north(depth_tile())))
    assert lit.get(pixel, 0) == weight


def test_long_splat_lights_the_diagonal():
    splat = WIDE_TERM_RECORDS[0][0]
    lit = tile_weights(run(west([splat]), north(depth_tile())))
    assert set(lit) == {(x, y) for x in range(16) for y in range(16) if abs(x - y) <= 2}
    assert len(lit) == 74 and min(lit.values()) == 47 and max(lit.values()) == 1679
    assert lit == {(x, y): exact_weight(splat, x, y) for x, y in lit}


def edge_splat(rng):
    """A broad splat centred where the edge column and row of its box only just belong."""
    while True:
        splat = random_conic_splat(rng, 20.0, 600.0)
        extent = radii(splat)
        if extent is not None:
            break
    rx, ry = extent
    return replace(splat, center_x=rng.choice([8 - rx, 248 + rx]),
                   center_y=rng.choice([8 - ry, 248 + ry]))


def test_box_bounds_distances_and_terms():
    rng = random.Random(9)
    splats = [random_conic_splat(rng, 0.3, 6.0) for _ in range(300)]
    splats += [random_conic_splat(rng, 0.5, 600.0, reach=(-8400, 8700)) for _ in range(300)]
    splats += [edge_splat(rng) for _ in range(100)]
    splats += [Splat(1, 0, 255, 0x0001, 0, 0x0001, cx, cy) for cx in (-32768, 32767)
               for cy in (-32768, 32767)]
    widest = [0, 0]
    for splat in splats:
        box = footprint(splat)
        if box is None:
            continue
        rx, ry = radii(splat)
        for k in box_subtiles(box):
            for p in range(8):
                dx, dy, a_term, c_term, b_term, q = exact_terms(splat, 4 * (k % 4) + p % 4,
                                                                2 * (k // 4) + p // 4)
                assert abs(dx) <= rx + 48 and abs(dy) <= ry + 16
                assert a_term < 1 << 46 and c_term < 1 << 46 and b_term < 1 << 47
                assert -(1 << 47) <= q < 1 << 47
                widest[0] = max(widest[0], abs(dx))
                widest[1] = max(widest[1], abs(dy))
    assert widest == [33016, 33016]


@pytest.mark.parametrize("half", [0x7bff, 0x7c00])
def test_largest_terms_of_the_format(half):
    # DX = DY = 33016 at pixel (15, 15) from the corner of the centre field
    splat = Splat(1, 0, 255, half, half, half, -32768, -32768)
    dx, dy, a_term, c_term, b_term, _ = exact_terms(splat, 15, 15)
    assert dx == dy == 33016 < 1 << 16
    assert dx * dx < 1 << 31
    assert a_term == c_term == 2047 * 33016 * 33016 << 4
    assert 1 << 45 < a_term < 1 << 46 and 1 << 46 < b_term < 1 << 47


# ==============================================================================
# Splats wider than 512 pixels
# ==============================================================================

# Terms of pixel (0, 0), its alpha, and the range of weights over the tile, with T = 4095
WIDE_RECORDS = [
    # sigma about 512 pixels, centre 1,000 pixels left of the tile
    (Splat(0x0f03, 0x000100, 255, 0x0040, 0x0000, 0x0040, -16000, 128),
     (16008, -120, 488, 0, 0, 488), 37, (575, 591)),
    # sigma about 600 pixels, centre 600 pixels up and left of the tile
    (Splat(0x0f04, 0x000100, 255, 0x002f, 0x0000, 0x002f, -9600, -9600),
     (9608, 9608, 129, 129, 0, 258), 93, (1439, 1487)),
]


def earlier_radius(level):
    """radius() of the RTL before f0d8c62, which stopped at 8191 (512 pixels)."""
    if level < 0:
        return 0
    if level >= 13 * 256:
        return 8191
    return ((256 + level % 256) << (level // 256)) >> 8


def lit_outside(splat):
    """Pixels of the tile with alpha above zero that the footprint box leaves out."""
    box = footprint(splat)
    inside = set(box_subtiles(box)) if box else set()
    return [(x, y) for y in range(16) for x in range(16)
            if (y // 2) * 4 + x // 4 not in inside and exact_alpha(splat, x, y)]


def wide_far_splats():
    """Splats 100 to 3000 pixels across, centred over 512 pixels off the tile on an axis."""
    rng = random.Random(17)
    splats = []
    while len(splats) < 300:
        splat = random_conic_splat(rng, 100.0, 3000.0, reach=(-32768, 32768))
        if max(abs(splat.center_x - 128), abs(splat.center_y - 128)) > 8192 + 120:
            splats.append(splat)
    return splats


@pytest.mark.parametrize("splat, terms, alpha, weights", WIDE_RECORDS)
def test_wide_splat_lights_a_far_tile(splat, terms, alpha, weights):
    assert exact_terms(splat, 0, 0) == terms
    assert exact_alpha(splat, 0, 0) == alpha
    assert (4095 * alpha) >> 8 == weights[1]

    # every pixel of the tile against whole products
    result = run(west([splat]), north(depth_tile()))
    expected = {(x, y): exact_weight(splat, x, y) for x in range(16) for y in range(16)}
    assert tile_weights(result) == expected
    assert (min(expected.values()), max(expected.values())) == weights
    assert result.status.culled == 0

    # residual transmittance
    residual = {}
    for beat in result.beats:
        if beat.residual:
            for p, value in enumerate(unpack12(beat.weight)):
                residual[(4 * (beat.subtile % 4) + p % 4, 2 * (beat.subtile // 4) + p // 4)] = value
    assert residual == {pixel: 4095 - weight for pixel, weight in expected.items()}


def test_random_case_opens_with_the_wide_records():
    import make_cases
    tiles, results = case_tiles("random"), tile_results("random")
    for number, (splat, *_) in enumerate(WIDE_RECORDS, make_cases.RADIUS_TILE):
        assert tiles[number] == (depth_tile(), [splat])
        assert results[number].beats == run(west([splat]), north(depth_tile())).beats


def test_earlier_radius_limit_culls_the_wide_records(monkeypatch):
    import vsu_model
    monkeypatch.setattr(vsu_model, "radius", earlier_radius)
    for splat, *_ in WIDE_RECORDS:
        result = run(west([splat]), north(depth_tile()))
        assert result.status.culled == 1 and tile_weights(result) == {}
        assert result.beats == run(west([]), north(depth_tile())).beats


def test_footprint_holds_wide_splats_at_far_centres():
    import make_cases
    splats = wide_far_splats() + case_tiles("random")[make_cases.FIELD_END_TILE][1]
    lighting = [splat for splat in splats if any(exact_alpha(splat, x, y)
                                                 for x in range(16) for y in range(16))]
    assert len(lighting) >= 100
    assert [splat for splat in splats if lit_outside(splat)] == []


def test_earlier_radius_limit_loses_lit_pixels(monkeypatch):
    import make_cases
    import vsu_model
    splats = wide_far_splats() + case_tiles("random")[make_cases.FIELD_END_TILE][1]
    monkeypatch.setattr(vsu_model, "radius", earlier_radius)
    missed = [splat for splat in splats if lit_outside(splat)]
    assert len(missed) >= 100
    assert set(case_tiles("random")[make_cases.FIELD_END_TILE][1]) <= set(missed)


# ==============================================================================
# Determinant
# ==============================================================================

# K, L, P and Q, a pixel's (DX, DY, A, C, B, q), its alpha, and the lit pixels, with T = 4095
DETERMINANT_RECORDS = [
    # needle whose tip crosses the tile, P - Q/2 = 0.5
    (Splat(0x0f05, 0x000100, 255, 0x4c8d, 0xcfa1, 0x5265, -19370, -11499),
     (39, 38, 1907105, 3814209), (8, 8), (19506, 11635, 3462999233, 3462593270, 6925591584, 919), 6,
     {(1, 4): 63, (3, 5): 95, (6, 7): 47, (8, 8): 95, (10, 9): 15, (11, 10): 47, (13, 11): 95,
      (15, 12): 15}),
    # needle through the tile, P/2 - Q = 0.5
    (Splat(0x0f06, 0x000100, 255, 0x44b1, 0xc802, 0x4ad9, 128, 128),
     (35, 36, 2105353, 1052676), (0, 3), (-120, -72, 33778, 35498, 69255, 21), 239, None),
]


def decoded(splat):
    return (*decode_fp16(splat.conic_a), *decode_fp16(splat.conic_b), *decode_fp16(splat.conic_c))


def true_determinant(splat):
    """ac - b^2 of the decoded conic in units of 2^(e0 - 50), as an exact fraction."""
    ma, ea, mb, eb, mc, ec = decoded(splat)
    e0 = max(ea + ec, 2 * eb)
    return Fraction(ma * mc << (ea + ec), 1 << e0) - Fraction(mb * mb << (2 * eb), 1 << e0)


def half_widths(splat):
    """Half-widths in x and y of the 1/255 ellipse in 1/16 pixel, in real arithmetic."""
    ma, ea, mb, eb, mc, ec = decoded(splat)
    a, b, c = (Fraction(m) * Fraction(2) ** (e - 25) for m, e in [(ma, ea), (mb, eb), (mc, ec)])
    scale = 2 * math.log(splat.opacity) / float(a * c - b * b)
    return 16 * math.sqrt(scale * float(c)), 16 * math.sqrt(scale * float(a))


@pytest.mark.parametrize("splat, products, pixel, terms, alpha, lit", DETERMINANT_RECORDS)
def test_determinant_records_by_whole_products(splat, products, pixel, terms, alpha, lit):
    ma, ea, mb, eb, mc, ec = decoded(splat)
    assert (ea + ec, 2 * eb, ma * mc, mb * mb) == products
    assert true_determinant(splat) == Fraction(1, 2)
    assert determinant(ma, ea, mb, eb, mc, ec) == (2, max(products[:2]), 0)

    # the listed pixel, then every pixel of the tile
    assert exact_terms(splat, *pixel) == terms
    assert exact_alpha(splat, *pixel) == alpha
    result = run(west([splat]), north(depth_tile()))
    weights = tile_weights(result)
    assert weights[pixel] == (4095 * alpha) >> 8
    expected = {(x, y): exact_weight(splat, x, y) for x in range(16) for y in range(16)}
    assert weights == {pixel: weight for pixel, weight in expected.items() if weight}
    if lit is not None:
        assert weights == lit
    assert result.status.culled == 0


def test_needle_through_the_tile_lights_28_pixels():
    splat = DETERMINANT_RECORDS[1][0]
    weights = tile_weights(run(west([splat]), north(depth_tile())))
    assert len(weights) == 28 and min(weights.values()) == 15 and max(weights.values()) == 4063
    assert weights[(0, 3)] == 3823 and weights[(15, 12)] == 3823


def test_random_case_holds_the_needles():
    import make_cases
    tiles, results = case_tiles("random"), tile_results("random")
    for number, (splat, *_) in enumerate(DETERMINANT_RECORDS, make_cases.DETERMINANT_TILE):
        assert tiles[number] == (depth_tile(), [splat])
        assert results[number].beats == run(west([splat]), north(depth_tile())).beats
    assert tiles[make_cases.NEEDLE_TILE] == (depth_tile(), make_cases.needle_splats())
    assert results[make_cases.NEEDLE_TILE].culled == 0


def test_earlier_determinant_culls_the_needle_records(monkeypatch):
    import make_cases
    import vsu_model
    monkeypatch.setattr(vsu_model, "radii", make_cases.earlier_radii)
    for splat, *_ in DETERMINANT_RECORDS:
        result = run(west([splat]), north(depth_tile()))
        assert result.status.culled == 1 and tile_weights(result) == {}


def nearly_singular_splat(rng):
    """A record with ac - b^2 within 4 units of zero at the larger exponent, any field included.

    The exponents come first, with K - L from -3 to 12. Then either mb is drawn and every
    ma is tried, or a is the largest value of the format and every mb is tried, each with
    the mc nearest to a zero determinant. Half of the records take the least positive
    determinant found, the others any within 4 units.
    """
    low = {exponent: 0 if exponent == 1 else 1024 for exponent in range(1, 31)}
    while True:
        step = rng.randint(-3, 3) if rng.random() < 0.6 else rng.randint(3, 12)
        eb, ea = (rng.choice([1, 30, rng.randint(1, 30)]) for _ in range(2))
        ec = 2 * eb + step - ea
        if not 1 <= ec <= 30:
            continue
        k, l = ea + ec, 2 * eb
        unit = 1 << max(k, l)

        # every ma for a drawn mb, or every mb for the largest a, in units of 2^-50
        if ea == 30 and rng.random() < 0.5:
            pairs = [(2047, mb) for mb in range(low[eb], 2048)]
        else:
            mb = rng.randint(low[eb], 2047)
            pairs = [(ma, mb) for ma in range(max(1, low[ea]), 2048)]
        near = []
        for ma, mb in pairs:
            square = mb * mb << l
            mc = min(2047, max(low[ec], (2 * square + (ma << k)) // (2 * ma << k)))
            excess = (ma * mc << k) - square
            if abs(excess) < 4 * unit:
                near.append((excess, ma, mb, mc))
        if not near:
            continue
        positive = [entry for entry in near if entry[0] > 0]
        _, ma, mb, mc = min(positive) if positive and rng.random() < 0.5 else rng.choice(near)

        # field 31 for half of the largest values, signs at random
        halves = []
        for mantissa, exponent in [(ma, ea), (mb, eb), (mc, ec)]:
            half = mantissa if mantissa < 1024 else exponent << 10 | (mantissa - 1024)
            if half == 0x7bff and rng.random() < 0.5:
                half = 0x7c00 | rng.getrandbits(10)
            halves.append(half | rng.getrandbits(1) << 15)
        a, b, c = halves if rng.random() < 0.5 else halves[::-1]
        return Splat(1, 0, rng.randint(2, 255), a, b, c, 136, 136)


def test_footprint_exactly_where_the_determinant_is_positive():
    rng = random.Random(23)
    splats = [nearly_singular_splat(rng) for _ in range(2000)]
    splats += [replace(Splat.from_bits(rng.getrandbits(128)), opacity=rng.randint(2, 255),
                       center_x=136, center_y=136) for _ in range(5000)]
    seen = {"negative": 0, "zero": 0, "below 1/4": 0, "below 4": 0, "subnormal": 0, "field 31": 0}
    for splat in splats:
        exact = true_determinant(splat)
        dm, _, _ = determinant(*decoded(splat))
        assert exact - Fraction(1, 4) < Fraction(dm, 4) <= exact, splat
        assert (footprint(splat) is not None) == (exact > 0), splat
        if 0 < exact < Fraction(1, 4):
            assert radii(splat) == (65535, 65535)
        seen["negative"] += exact < 0
        seen["zero"] += exact == 0
        seen["below 1/4"] += 0 < exact < Fraction(1, 4)
        seen["below 4"] += Fraction(1, 4) <= exact < 4
        fields = [half >> 10 & 0x1f for half in (splat.conic_a, splat.conic_b, splat.conic_c)]
        seen["subnormal"] += 0 in fields and 0 < exact < 4
        seen["field 31"] += 31 in fields and 0 < exact < 4
    assert min(seen.values()) >= 20, seen


def needles():
    import make_cases
    return [splat for splat, *_ in DETERMINANT_RECORDS] + make_cases.needle_splats()


def test_needle_radii_reach_the_ellipse():
    for splat in needles():
        for reach, width in zip(radii(splat), half_widths(splat)):
            assert reach >= width or reach == 65535, splat
        assert lit_outside(splat) == [], splat


def test_needles_below_a_quarter_saturate():
    tiny = [splat for splat in needles() if 0 < true_determinant(splat) < Fraction(1, 4)]
    assert len(tiny) == 4
    for splat in tiny:
        assert determinant(*decoded(splat))[::2] == (0, 1)
        assert radii(splat) == (65535, 65535) and footprint(splat) == (0, 3, 0, 7)


def test_earlier_determinant_loses_needle_pixels(monkeypatch):
    import make_cases
    import vsu_model
    splats = needles()
    short = [splat for splat in splats if make_cases.earlier_radii(splat) and any(
        reach < width and reach != 65535
        for reach, width in zip(make_cases.earlier_radii(splat), half_widths(splat)))]
    assert len(short) >= 20
    monkeypatch.setattr(vsu_model, "radii", make_cases.earlier_radii)
    missed = [splat for splat in splats if lit_outside(splat)]
    assert len(missed) >= make_cases.NEEDLES_MISSED + 2
    assert set(splats[:2]) <= set(missed)


def test_occluded_needles_are_kept_with_one_unit_less_of_dm(monkeypatch):
    import make_cases
    import vsu_model
    words, records = case_tiles("random")[-2]
    assert (words, records) == (make_cases.occluder_words(), make_cases.occluded_needles())
    assert all(determinant(*decoded(splat))[::2] in [(2, 0), (4, 0)] for splat in records)
    assert run(west(records), north(words)).status.culled == len(records)

    # Dm one unit low, as where a sticky bit of Q is set with no one dropped
    exact = vsu_model.determinant
    monkeypatch.setattr(vsu_model, "determinant",
                        lambda *fields: (exact(*fields)[0] - 1, *exact(*fields)[1:]))
    assert run(west(records), north(words)).status.culled == 0


# ==============================================================================
# Depth framing
# ==============================================================================

def beats(count, last_at=None, tag=0):
    return [(index + 1 == last_at, tag << 8 | index) for index in range(count)]


def test_framing_good_tiles():
    framing = frame_depth(beats(32, 32, 1) + beats(32, 32, 2))
    assert framing.errors == 0 and framing.leftover == 0
    assert [tile[0] >> 8 for tile in framing.tiles] == [1, 2]


def test_framing_early_last():
    framing = frame_depth(beats(17, 17, 9) + beats(32, 32, 1))
    assert framing.errors == 1
    assert len(framing.tiles) == 1 and framing.tiles[0][0] == 1 << 8


def test_framing_last_on_first_beat():
    framing = frame_depth(beats(1, 1, 9) + beats(32, 32, 1))
    assert framing.errors == 1 and framing.tiles[0][0] == 1 << 8


def test_framing_missing_last():
    framing = frame_depth(beats(38, 38, 9) + beats(32, 32, 1))
    assert framing.errors == 1
    assert len(framing.tiles) == 1 and framing.tiles[0][0] == 1 << 8


def test_framing_missing_last_swallows_a_whole_tile():
    # the 32 beats after an overrun start are discarded up to the next dp_last
    framing = frame_depth(beats(32, None, 9) + beats(32, 32, 1) + beats(32, 32, 2))
    assert framing.errors == 1
    assert [tile[0] >> 8 for tile in framing.tiles] == [2]


def test_framing_errors_in_a_row():
    framing = frame_depth(beats(5, 5, 9) + beats(40, 40, 8) + beats(31, 31, 7) + beats(32, 32, 1))
    assert framing.errors == 3 and len(framing.tiles) == 1


def test_malformed_depth_tile_is_not_used():
    bad = [(index == 16, 0) for index in range(17)]
    result = run(west([unit_splat()]), bad + north(depth_tile()))
    assert result.status.depth_err == 1
    assert result.status.culled == 0


def test_splat_tile_without_depth_tile_is_an_error():
    with pytest.raises(ValueError):
        run(west([unit_splat()], []), north(depth_tile()))


# ==============================================================================
# Intake limits and status
# ==============================================================================

def test_overflow_counts_survivors_only():
    kept = [unit_splat(ident=i, depth=i) for i in range(RECORDS_PER_TILE + 3)]
    culled = [unit_splat(ident=0xf000 + i, opacity=0) for i in range(5)]
    splats = kept[:500] + culled[:2] + kept[500:] + culled[2:]
    result = run(west(splats), north(depth_tile()))
    assert (result.status.culled, result.status.overflow) == (5, 3)
    assert result.tiles[0].kept == list(range(500)) + list(range(502, 514))


def test_empty_and_culled_tiles_give_full_residuals():
    result = run(west([], [unit_splat(depth=0x500)]), north(depth_tile(), depth_tile(0x400)))
    assert len(result.beats) == 64
    assert all(beat.residual and unpack12(beat.weight) == [4095] * 8 for beat in result.beats)
    assert [beat.subtile for beat in result.beats] == list(range(32)) * 2
    assert result.status.line() == "S 0002 0001 0000 0000"


def test_counters_wrap():
    status = Status(tiles=0xffff)
    status.add("tiles")
    assert status.tiles == 0
    splats = [unit_splat(opacity=0)] * 0x10001
    result = run(west(splats), north(depth_tile()))
    assert result.status.culled == 1


# ==============================================================================
# Registers
# ==============================================================================

def test_write_applies_from_the_next_tile():
    splats = [unit_splat(ident=1, depth=0x300000), unit_splat(ident=2, depth=0x100000)]
    items = west(splats)
    items.insert(1, ("C", 1, 31))
    items += west(splats)
    result = run(items, north(depth_tile(), depth_tile()))
    assert [tile.scale for tile in result.tiles] == [0x13, 31]


def test_cfg_reset_restores_defaults():
    items = [("C", 0, 0x123), ("C", 1, 4)] + west([]) + [("X",)] + west([])
    result = run(items, north(depth_tile(), depth_tile()))
    assert [(tile.threshold, tile.scale) for tile in result.tiles] == [(0x123, 4), (0x010, 0x13)]


def test_register_masks_and_ignored_writes():
    registers = Registers()
    registers.write(0, 0xfffff020)
    registers.write(1, 0xffffffe5)
    registers.write(2, 0x12345678)
    registers.write(4, 0xffff)
    assert (registers.threshold, registers.scale) == (0x020, 0x05)


def test_pairs_reported_only_without_threshold():
    assert run(west([unit_splat()]), north(depth_tile())).pairs == -1
    assert run([("C", 0, 0)] + west([unit_splat()]), north(depth_tile())).pairs == 8


# ==============================================================================
# Case files
# ==============================================================================

def small_case(folder):
    splats = [unit_splat(ident=i, depth=0x40000 * i) for i in range(6)]
    items = [("C", 0, 0x040)] + west(splats, [], splats[:2])
    depth = north(depth_tile(), depth_tile(), depth_tile(0x80000))
    write_folder(folder, items, depth, run(items, depth))


def test_case_files_round_trip(tmp_path):
    small_case(tmp_path)
    assert check_case(tmp_path) == []
    assert (tmp_path / "bl.txt").read_text().startswith("# generated by model/make_cases.py")
    lines = (tmp_path / "bl.txt").read_text().splitlines()
    assert lines[-1].startswith("T 1f ")
    assert all(len(line.split()) == 4 for line in lines if line.startswith("P "))


def test_corrupted_weight_fails(tmp_path):
    small_case(tmp_path)
    path = tmp_path / "bl.txt"
    lines = path.read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("P "))
    digit = lines[index][-1]
    lines[index] = lines[index][:-1] + ("0" if digit != "0" else "1")
    path.write_text("\n".join(lines) + "\n")
    assert check_case(tmp_path) != []
    assert main([str(tmp_path)]) == 1


def test_missing_beat_fails(tmp_path):
    small_case(tmp_path)
    path = tmp_path / "bl.txt"
    lines = path.read_text().splitlines()
    path.write_text("\n".join(lines[:-1]) + "\n")
    assert check_case(tmp_path) != []


def test_corrupted_status_fails(tmp_path):
    small_case(tmp_path)
    (tmp_path / "status.txt").write_text("# generated by model/make_cases.py, do not edit\n"
                                         "S 0003 0000 0000 0001\n")
    assert check_case(tmp_path) != []


def test_unparsed_line_fails(tmp_path):
    small_case(tmp_path)
    with open(tmp_path / "sp.txt", "a") as handle:
        handle.write("R 1234\n")
    with pytest.raises(ValueError):
        read_west(tmp_path / "sp.txt")
    assert main([str(tmp_path)]) == 1


def test_reset_case_inherits_registers(tmp_path):
    first = [("C", 0, 0x080), ("C", 1, 0x0a)] + west([unit_splat()])
    second = west([unit_splat(ident=i) for i in range(4)])
    depth = north(depth_tile())
    start = run(first, depth)
    write_folder(tmp_path / "p0", first, depth, start)
    write_folder(tmp_path / "p1", second, depth, run(second, depth, start.registers))
    assert check_case(tmp_path) == []
    write_folder(tmp_path / "p1", second, depth, run(second, depth))
    assert check_case(tmp_path) != []


@pytest.mark.parametrize("name", CASE_NAMES)
def test_generated_case_matches_model(name):
    folder = ROOT / "tests" / "cases" / name
    assert folder.is_dir(), f"{folder} is missing, run model/make_cases.py"
    assert check_case(folder) == []


def case_tiles(name):
    """(depth words, records) of every tile of a committed case."""
    folder = ROOT / "tests" / "cases" / name
    framing = frame_depth(read_north(folder / "dp.txt"))
    tiles, records = [], []
    for item in read_west(folder / "sp.txt"):
        if item[0] == "R":
            records.append(Splat.from_bits(item[1]))
        elif item[0] == "E":
            tiles.append((framing.tiles[len(tiles)], records))
            records = []
    return tiles


def culled(splat, words):
    far = [max((word >> (24 * p)) & 0xffffff for p in range(8)) for word in words]
    box = footprint(splat)
    return box is None or all(splat.depth >= far[k] for k in box_subtiles(box))


def test_overflow_case_holds_cutoff_steps():
    tiles = case_tiles("overflow_empty")
    steps = []
    for words, records in tiles:
        steps.append([index for index, splat in enumerate(records)
                      if splat.opacity % 2 == 0 and culled(splat, words) and
                      not culled(replace(splat, opacity=splat.opacity | 1), words)])
    words, records = tiles[0]
    survivors = [index for index, splat in enumerate(records) if not culled(splat, words)]
    assert len([index for index in steps[0] if index < survivors[511]]) >= 16
    assert len(steps[2]) >= 16


def test_depth_compare_decides_at_every_bit():
    decided = {}
    for number, (words, records) in enumerate(case_tiles("depth_compare")):
        far = [max((word >> (24 * p)) & 0xffffff for p in range(8)) for word in words]
        for splat in records:
            (k,) = box_subtiles(footprint(splat))
            difference = splat.depth ^ far[k]
            side = "equal" if not difference else "front" if splat.depth < far[k] else "behind"
            bit = difference.bit_length() - 1
            decided.setdefault((number % 2, k, side), set()).add(bit)
    for parity in range(2):
        for k in range(32):
            assert decided[(parity, k, "front")] == set(range(24))
            assert decided[(parity, k, "behind")] >= set(range(1, 24))
            assert (parity, k, "equal") in decided


def dropped_shift_exponents(bit):
    """exponents() with one bit of the cross-term shift 30 - Eb stuck at zero."""
    def mutant(splat, subtile):
        ma, ea = decode_fp16(splat.conic_a)
        mb, eb = decode_fp16(splat.conic_b)
        mc, ec = decode_fp16(splat.conic_c)
        shift = (30 - eb) & ~(1 << bit)
        result = []
        for p in range(8):
            dx = 16 * (4 * (subtile % 4) + p % 4) + 8 - splat.center_x
            dy = 16 * (2 * (subtile // 4) + p // 4) + 8 - splat.center_y
            b_term = scaled(mb * abs(dx) * abs(dy), 5 - shift)
            negative = (splat.conic_b >> 15) ^ (dx < 0) ^ (dy < 0)
            q = (scaled(ma * dx * dx, ea - 26) + scaled(mc * dy * dy, ec - 26)
                 + (-b_term if negative else b_term))
            result.append(max(0, min(4095, q)))
        return result
    return mutant


def pair_beats(result, ident):
    return [beat for beat in result.beats if not beat.residual and beat.ident == ident]


def test_random_case_uses_every_cross_shift(monkeypatch):
    import vsu_model
    folder = ROOT / "tests" / "cases" / "random"
    west_items, north_items = read_west(folder / "sp.txt"), read_north(folder / "dp.txt")
    words, records = case_tiles("random")[-1]
    assert sorted(30 - decode_fp16(splat.conic_b)[1] for splat in records) == list(range(30))

    # B decides some weight of every record
    kept = run(west_items, north_items)
    last = kept.tiles[-1]
    for index, splat in enumerate(records):
        flat = records[:index] + [replace(splat, conic_b=0)] + records[index + 1:]
        without_b = sort_tile(flat, words, last.threshold, last.scale)
        assert pair_beats(without_b, splat.ident) != pair_beats(last, splat.ident), splat

    # a stuck bit of the shift shows on every record whose shift has that bit set
    for bit in range(5):
        monkeypatch.setattr(vsu_model, "exponents", dropped_shift_exponents(bit))
        mutated = run(west_items, north_items)
        for splat in records:
            shift = 30 - decode_fp16(splat.conic_b)[1]
            if shift >> bit & 1:
                assert pair_beats(mutated, splat.ident) != pair_beats(kept, splat.ident), (bit, shift)


def tile_results(name):
    folder = ROOT / "tests" / "cases" / name
    return run(read_west(folder / "sp.txt"), read_north(folder / "dp.txt")).tiles


def pixel_weight(tile, pixel):
    x, y = pixel
    k, p = 4 * (y // 2) + x // 4, 4 * (y % 2) + x % 4
    beats = [beat for beat in tile.beats if not beat.residual and beat.subtile == k]
    return unpack12(beats[0].weight)[p] if beats else 0


def test_exponent_tiles_against_clamped_terms(monkeypatch):
    import make_cases
    import vsu_model
    count = make_cases.EXPONENT_TILES
    first = [records for _, records in case_tiles("random")[:len(WIDE_TERM_RECORDS)]]
    assert first == [[splat] for splat, *_ in WIDE_TERM_RECORDS]
    full = tile_results("random")[:count]
    monkeypatch.setattr(vsu_model, "exponents", make_cases.clamped_exponents)
    clamped = tile_results("random")[:count]

    # the listed pixel of each record
    pixels = [pixel for _, pixel, *_ in WIDE_TERM_RECORDS]
    weights = {name: [pixel_weight(tile, pixel) for tile, pixel in zip(tiles, pixels)]
               for name, tiles in [("full", full), ("clamped", clamped)]}
    assert weights == {"full": [1679, 0, 895], "clamped": [0, 159, 2463]}

    # every tile's beats change
    for index, (wide, narrow) in enumerate(zip(full, clamped)):
        assert wide.beats != narrow.beats, index


def test_join_ripple_against_a_ripple_adder():
    import make_cases
    rng = random.Random(11)
    runs = set()
    for _ in range(12000):
        mantissa, distance = rng.randrange(2048), rng.randrange(33017)
        square = distance * distance
        high, low = mantissa * (square >> 16), mantissa * (square % (1 << 16))
        assert (high << 16) + low == mantissa * square

        # carries into bit 11 and up, one bit at a time
        addend, carry, length = low >> 16, 0, 0
        for bit in range(27):
            if bit >= 11:
                if not carry:
                    break
                length += 1
            a, b = high >> bit & 1, addend >> bit & 1
            carry = (a & b) | (carry & (a ^ b))
        assert make_cases.join_ripple(mantissa, distance) == length
        runs.add(length)
    assert make_cases.join_ripple(1, 33016) == 0
    assert max(runs) >= make_cases.CARRY_RIPPLE


def test_carry_tile_lights_a_rippling_pixel_of_every_term():
    import make_cases
    number = make_cases.CARRY_TILE
    _, records = case_tiles("random")[number]
    assert records == make_cases.carry_splats()
    tile = tile_results("random")[number]

    # each of the four column terms and two row terms of a subtile
    reached = set()
    for splat in records:
        ma, _ = decode_fp16(splat.conic_a)
        mc, _ = decode_fp16(splat.conic_c)
        for beat in pair_beats(tile, splat.ident):
            for p, weight in enumerate(unpack12(beat.weight)):
                if not weight:
                    continue
                x, y = 4 * (beat.subtile % 4) + p % 4, 2 * (beat.subtile // 4) + p // 4
                dx, dy = 16 * x + 8 - splat.center_x, 16 * y + 8 - splat.center_y
                if make_cases.join_ripple(ma, abs(dx)) >= make_cases.CARRY_RIPPLE:
                    reached.add(("column", x % 4))
                if make_cases.join_ripple(mc, abs(dy)) >= make_cases.CARRY_RIPPLE:
                    reached.add(("row", y % 2))
    terms = [("column", index) for index in range(4)] + [("row", index) for index in range(2)]
    assert reached == set(terms)


def test_borrow_tile_stops_a_borrow_at_every_bit_in_every_lane():
    import make_cases
    _, records = case_tiles("random")[make_cases.BORROW_TILE]
    tile = tile_results("random")[make_cases.BORROW_TILE]
    stopped = set()
    for splat in records:
        lit = tile_weights(replace(tile, beats=pair_beats(tile, splat.ident)))
        for y in range(16):
            for x in range(16):
                _, _, a_term, c_term, b_term, q = exact_terms(splat, x, y)
                if q == -1 and b_term & (b_term - 1) == 0 and lit.get((x, y)):
                    assert a_term + c_term == b_term - 1
                    stopped.add((b_term.bit_length() - 1, x % 4))
    assert stopped == {(bit, lane) for bit in make_cases.BORROW_BITS
                       for lane in range(make_cases.LANE_COUNT)}


def test_workload_figures():
    folder = ROOT / "tests" / "cases" / "workload"
    result = run(read_west(folder / "sp.txt"), read_north(folder / "dp.txt"))
    assert len(result.tiles) >= 6
    assert 15000 <= result.pairs <= 25000
    for tile in result.tiles:
        assert 300 <= len(tile.kept) <= RECORDS_PER_TILE and tile.culled > 0
    splats = [Splat.from_bits(item[1]) for item in read_west(folder / "sp.txt") if item[0] == "R"]
    sizes = {len(box_subtiles(footprint(splat))) for splat in splats if footprint(splat)}
    assert min(sizes) == 1 and max(sizes) == 16


def test_generator_reproduces_the_cases(tmp_path, monkeypatch):
    import make_cases
    monkeypatch.setattr(make_cases, "CASES_DIR", tmp_path)
    assert make_cases.main([]) == 0
    for name in CASE_NAMES:
        for path in sorted((tmp_path / name).rglob("*.txt")):
            committed = ROOT / "tests" / "cases" / name / path.relative_to(tmp_path / name)
            assert committed.is_file() and committed.read_text() == path.read_text(), committed
