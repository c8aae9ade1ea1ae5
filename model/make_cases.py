#!/usr/bin/env python3
# ==============================================================================
# make_cases.py: test case generator for the sorter testbench
# ==============================================================================

import math
import random
import shutil
import struct
import sys
from dataclasses import replace
from fractions import Fraction
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from vsu_model import (DEFAULT_BUCKET_SCALE, GAUSS, REG_BUCKET_SCALE, REG_THRESHOLD, SUBTILES,
                       Splat, alphas, box_subtiles, clamp, cutoff, decode_fp16, determinant,
                       footprint, lg, radii, radius, run, scaled, sort_tile, subtile_box,
                       write_folder)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

FAR        = 0xffffff
DEPTH_TOP  = 1 << 24
BUCKET_LOW = 1 << DEFAULT_BUCKET_SCALE


# ==============================================================================
# Encoding helpers
# ==============================================================================

def fp16(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def conic(sigma_u, sigma_v, angle):
    """Invert a rotated 2D covariance into (a, b, c), with b the off-diagonal term."""
    cos, sin = math.cos(angle), math.sin(angle)
    var_u, var_v = sigma_u * sigma_u, sigma_v * sigma_v
    xx = cos * cos * var_u + sin * sin * var_v
    yy = sin * sin * var_u + cos * cos * var_v
    xy = cos * sin * (var_u - var_v)
    det = xx * yy - xy * xy
    return yy / det, -xy / det, xx / det


def gaussian(ident, depth, opacity, cx, cy, sigma_u, sigma_v, angle=0.0):
    """A splat centred at (cx, cy) in pixels, from its covariance."""
    a, b, c = conic(sigma_u, sigma_v, angle)
    return Splat(ident=ident & 0xffff, depth=depth, opacity=opacity,
                 conic_a=fp16(a), conic_b=fp16(b), conic_c=fp16(c),
                 center_x=round(cx * 16), center_y=round(cy * 16))


def depth_word(pixels):
    word = 0
    for p, value in enumerate(pixels):
        word |= (value & 0xffffff) << (24 * p)
    return word


def pixel_xy(k, p):
    return 4 * (k % 4) + p % 4, 2 * (k // 4) + p // 4


def far_of(words):
    return [max((word >> (24 * p)) & 0xffffff for p in range(8)) for word in words]


def box_size(splat):
    box = footprint(splat)
    return 0 if box is None else len(box_subtiles(box))


def is_culled(splat, far):
    box = footprint(splat)
    return box is None or all(splat.depth >= far[k] for k in box_subtiles(box))


def pixel_centre(k):
    """Centre of subtile k in pixels."""
    return 4 * (k % 4) + 2.0, 2 * (k // 4) + 1.0


# ==============================================================================
# Depth tiles
# ==============================================================================

def scene_depth(rng, objects=None):
    """Opaque rectangles with planar depth over a far background."""
    if objects is None:
        objects = rng.choice([0, 1, 2, 2, 3, 3, 4])
    background = FAR if rng.random() < 0.6 else rng.randrange(0xc00000, FAR)
    shapes = []
    for _ in range(objects):
        x0, y0 = rng.randrange(-4, 16), rng.randrange(-4, 16)
        x1, y1 = x0 + rng.randrange(2, 14), y0 + rng.randrange(2, 14)
        base = rng.randrange(0x040000, 0xe00000)
        gx, gy = rng.randrange(-0x8000, 0x8000), rng.randrange(-0x8000, 0x8000)
        shapes.append((x0, x1, y0, y1, base, gx, gy))

    words = []
    for k in range(SUBTILES):
        pixels = []
        for p in range(8):
            x, y = pixel_xy(k, p)
            value = background
            for x0, x1, y0, y1, base, gx, gy in shapes:
                if x0 <= x < x1 and y0 <= y < y1:
                    value = min(value, max(1, min(FAR, base + gx * x + gy * y)))
            pixels.append(value)
        words.append(depth_word(pixels))
    return words


def noise_depth(rng):
    """Pixel depths drawn at random, with the extremes frequent."""
    words = []
    for _ in range(SUBTILES):
        pixels = [rng.choice([0, 1, FAR, FAR - 1, rng.randrange(DEPTH_TOP), rng.randrange(DEPTH_TOP)])
                  for _ in range(8)]
        words.append(depth_word(pixels))
    return words


# ==============================================================================
# Splat sources
# ==============================================================================

class Ids:
    def __init__(self, rng):
        self.next = rng.randrange(0x10000)

    def __call__(self):
        self.next = (self.next + 1) & 0xffff
        return self.next


def scene_splat(rng, ident, sigma=(0.3, 6.0), reach=(-6.0, 22.0), opacity=(20, 255),
                depth=(0, DEPTH_TOP)):
    low, high = math.log(sigma[0]), math.log(sigma[1])
    return gaussian(ident, rng.randrange(*depth), rng.randint(*opacity),
                    rng.uniform(*reach), rng.uniform(*reach),
                    math.exp(rng.uniform(low, high)), math.exp(rng.uniform(low, high)),
                    rng.uniform(0.0, math.pi))


def hidden_splat(rng, ident, far):
    """A splat that is culled: behind the depth of its whole box, or off the tile."""
    while True:
        if rng.random() < 0.3:
            splat = scene_splat(rng, ident, sigma=(0.3, 1.0), reach=(-30.0, -12.0))
        else:
            splat = scene_splat(rng, ident, sigma=(0.3, 2.0), reach=(0.0, 16.0))
            box = footprint(splat)
            if box is None:
                continue
            behind = max(far[k] for k in box_subtiles(box))
            if behind == FAR:
                continue
            splat = replace(splat, depth=rng.randrange(behind, DEPTH_TOP))
        if is_culled(splat, far):
            return splat


def scene_tile(rng, ids, survivors, far, culled_share=0.06, largest=16, **shape):
    """Splats of a scene tile with exactly `survivors` records that are not culled."""
    splats, kept = [], 0
    while kept < survivors:
        if rng.random() < culled_share:
            splats.append(hidden_splat(rng, ids(), far))
            continue
        splat = scene_splat(rng, ids(), **shape)
        if not 1 <= box_size(splat) <= largest:
            continue
        splats.append(splat)
        kept += not is_culled(splat, far)
    return splats


# Even opacities whose cut-off log differs from that of the next odd one
STEP_OPACITIES = [op for op in range(2, 256, 2) if lg(cutoff(op)) != lg(cutoff(op | 1))]


def gap_window(rng, narrow, wide, low, high):
    """A centre whose reach crosses one subtile edge with the wide radius only.

    The edge at `low` is reached from below and the one at `high` from above.
    """
    if rng.random() < 0.5:
        return rng.randint(low - wide, low - narrow - 1)
    return rng.randint(high + narrow + 1, high + wide)


def cutoff_step_splat(rng, ident, far):
    """A record culled at its even opacity but kept at the next odd one."""
    while True:
        opacity = rng.choice(STEP_OPACITIES)
        splat = scene_splat(rng, ident, sigma=(0.3, 3.0), opacity=(opacity, opacity))
        narrow, wide = radii(splat), radii(replace(splat, opacity=opacity | 1))
        if narrow is None:
            continue

        # centre in the gap between the two radii, on a column or a row edge
        column, row = rng.randrange(4), rng.randrange(8)
        cx, cy = rng.randint(-16, 272), rng.randint(-16, 272)
        if rng.random() < 0.5:
            if narrow[0] == wide[0]:
                continue
            cx = gap_window(rng, narrow[0], wide[0], 64 * column + 8, 64 * column + 56)
        else:
            if narrow[1] == wide[1]:
                continue
            cy = gap_window(rng, narrow[1], wide[1], 32 * row + 8, 32 * row + 24)
        splat = replace(splat, center_x=cx, center_y=cy)
        wider = replace(splat, opacity=opacity | 1)
        if footprint(wider) is None:
            continue

        # behind the whole narrow box, in front somewhere in the wide one
        box = footprint(splat)
        if box is None:
            reach = max(far[k] for k in box_subtiles(footprint(wider)))
            if reach == 0:
                continue
            splat = replace(splat, depth=rng.randrange(reach))
        else:
            splat = replace(splat, depth=max(far[k] for k in box_subtiles(box)))
        if is_culled(splat, far) and not is_culled(replace(splat, opacity=opacity | 1), far):
            return splat


def pile(rng, ids, count, far):
    """Opaque splats heaped on one spot, deep enough for THRESHOLD to matter."""
    cx, cy = rng.uniform(3.0, 13.0), rng.uniform(3.0, 13.0)
    splats = []
    while len(splats) < count:
        splat = gaussian(ids(), rng.randrange(0, 0xa00000), rng.randint(180, 255),
                         cx + rng.uniform(-1.0, 1.0), cy + rng.uniform(-1.0, 1.0),
                         rng.uniform(1.0, 2.5), rng.uniform(1.0, 2.5), rng.uniform(0.0, math.pi))
        if not is_culled(splat, far):
            splats.append(splat)
    return splats


# ==============================================================================
# Case assembly
# ==============================================================================

class Case:
    def __init__(self):
        self.west = []
        self.north = []

    def write(self, address, data):
        self.west.append(("C", address, data))

    def cfg_reset(self):
        self.west.append(("X",))

    def splats(self, splats):
        self.west.extend(("R", splat.to_bits()) for splat in splats)
        self.west.append(("E",))

    def depth(self, words):
        self.north.extend((index == SUBTILES - 1, word) for index, word in enumerate(words))

    def tile(self, splats, words):
        self.depth(words)
        self.splats(splats)


def save(name, case, note, registers=None):
    result = run(case.west, case.north, registers)
    write_folder(CASES_DIR / name, case.west, case.north, result, note)
    return result


def fresh(name):
    shutil.rmtree(CASES_DIR / name, ignore_errors=True)


# ==============================================================================
# Cases
# ==============================================================================

def make_workload():
    rng = random.Random(0x5701)
    ids = Ids(rng)
    case = Case()
    case.write(REG_THRESHOLD, 0)
    for survivors in [512, 300, 457, 388, 421, 346, 480]:
        words = scene_depth(rng, objects=rng.choice([2, 3, 4]))
        case.tile(scene_tile(rng, ids, survivors, far_of(words)), words)
    return save("workload", case, "seven scene tiles, THRESHOLD 0")


def make_backpressure():
    rng = random.Random(0x5702)
    ids = Ids(rng)
    case = Case()
    for survivors in [118, 43, 76]:
        words = scene_depth(rng)
        case.tile(scene_tile(rng, ids, survivors, far_of(words)), words)
    return save("backpressure", case, "three scene tiles")


def make_overflow_empty():
    rng = random.Random(0x5703)
    ids = Ids(rng)
    case = Case()

    # Records that are culled at their even opacity but would be kept at the
    # next odd one come from their own generator, so the rest of the case stays
    # as it was. Ahead of the 512th survivor, any of them kept by mistake also
    # pushes a survivor past the limit.
    step_rng = random.Random(0x5713)
    step_ids = Ids(step_rng)

    # 600 records that survive, culled ones mixed in before and after the 512th
    words = scene_depth(rng, objects=2)
    far = far_of(words)
    splats = scene_tile(rng, ids, 600, far, culled_share=0.04, largest=4, sigma=(0.3, 1.2))
    survivors = [index for index, splat in enumerate(splats) if not is_culled(splat, far)]
    assert any(is_culled(splat, far) for splat in splats[survivors[511]:])
    for _ in range(16):
        splats.insert(step_rng.randrange(400), cutoff_step_splat(step_rng, step_ids(), far))
    case.tile(splats, words)

    # empty tile
    case.tile([], scene_depth(rng))

    # every record culled
    words = [depth_word([rng.randrange(0x180000, 0x200000) for _ in range(8)])
             for _ in range(SUBTILES)]
    far = far_of(words)
    splats = [hidden_splat(rng, ids(), far) for _ in range(40)]
    splats += [scene_splat(rng, ids(), opacity=(0, 1), depth=(0, 0x100000)) for _ in range(4)]
    for _ in range(16):
        splats.insert(step_rng.randrange(len(splats) + 1), cutoff_step_splat(step_rng, step_ids(), far))
    assert all(is_culled(splat, far) for splat in splats)
    case.tile(splats, words)

    words = scene_depth(rng)
    case.tile(scene_tile(rng, ids, 64, far_of(words)), words)
    result = save("overflow_empty", case, "600 survivors, empty tile, all culled, normal tile")
    assert result.tiles[0].overflow == 88
    assert result.tiles[2].culled == len(splats) and result.tiles[2].pairs == 0
    return result


@lru_cache(maxsize=None)
def compact_shape(k):
    """The widest conic centred on subtile k whose footprint is subtile k alone."""
    cx, cy = pixel_centre(k)
    best = None
    for step_x in range(24):
        for step_y in range(24):
            splat = gaussian(0, 0, 255, cx, cy, 0.3 + 0.1 * step_x, 0.3 + 0.1 * step_y)
            if footprint(splat) == (k % 4, k % 4, k // 4, k // 4):
                if best is None or step_x + step_y > best[0]:
                    best = (step_x + step_y, splat)
    return best[1]


def compact_splat(ident, depth, opacity, k):
    return replace(compact_shape(k), ident=ident, depth=depth, opacity=opacity)


def saturation_tile(rng, ids, target, between, opacity):
    """A stack that saturates subtile `target`, `between` one-pair records, then a record on it.

    Every subtile other than the target is opaque in the middle of the sequence bucket, so
    the wide splats of the stack form one pair each, and the records in front stay visible.
    """
    base = 5 * BUCKET_LOW
    words = [depth_word([base + rng.randrange(0x20000, 0x40000) for _ in range(8)])
             for _ in range(SUBTILES)]
    words[target] = depth_word([FAR] * 8)
    far = far_of(words)

    # records in front, the sequence, then records that touch the saturated subtile
    before = scene_tile(rng, ids, 30, far, largest=8, depth=(0, base))
    others = rng.sample([k for k in range(SUBTILES) if k != target], between)
    middle = [compact_splat(ids(), base + rng.randrange(0x1000, 0x10000), rng.randint(60, 200), k)
              for k in others]
    cover = compact_splat(ids(), base + 0x100, 255, target)
    after = scene_tile(rng, ids, 12, far, largest=8, depth=(base + 0x80000, DEPTH_TOP))

    tower = [gaussian(ids(), base + 0x60000 + i, opacity, 8.0, 8.0, 40.0, 40.0) for i in range(24)]
    for height in range(1, len(tower) + 1):
        splats = before + tower[:height] + middle + [cover] + after
        events = sort_tile(splats, words, 0x010, DEFAULT_BUCKET_SCALE).events
        last = len(before) + height - 1
        place = [i for i, event in enumerate(events) if event.record == last]
        if len(place) == 1 and events[place[0]].saturates:
            break
    else:
        raise RuntimeError("stack never saturates")

    # check the spacing of the sequence
    start = place[0]
    gap = events[start + 1:start + 1 + between]
    assert [event.record for event in gap] == list(range(last + 1, last + 1 + between))
    assert all(not event.skipped and event.subtile != target for event in gap)
    final = events[start + 1 + between]
    assert final.record == last + 1 + between and final.subtile == target and final.skipped
    return splats, words


def make_saturate():
    rng = random.Random(0x5704)
    ids = Ids(rng)
    case = Case()

    # saturating pair, then 11 pairs, then a pair on the subtile 12 cycles later
    case.tile(*saturation_tile(rng, ids, 13, 11, 255))

    # nine back-to-back pairs on one subtile up to saturation, the pair on it 11 cycles later
    case.tile(*saturation_tile(rng, ids, 6, 10, 120))

    # wide opaque splats stacked over the whole tile
    words = scene_depth(rng, objects=1)
    words[9] = depth_word([0x008000] + [FAR] * 7)
    splats = [gaussian(ids(), 0x010000 + i, 255, 8.0, 8.0, 40.0, 40.0) for i in range(4)]
    splats += scene_tile(rng, ids, 60, far_of(words), depth=(0x020000, DEPTH_TOP))
    case.tile(splats, words)

    # opaque splats of mixed size piled on one subtile, in one bucket
    words = scene_depth(rng, objects=1)
    cx, cy = pixel_centre(21)
    splats = [gaussian(ids(), 0x300000 + rng.randrange(0x1000), 255,
                       cx + rng.uniform(-0.5, 0.5), cy + rng.uniform(-0.5, 0.5),
                       rng.uniform(1.0, 3.0), rng.uniform(1.0, 3.0), rng.uniform(0, math.pi))
              for _ in range(30)]
    splats += scene_tile(rng, ids, 50, far_of(words))
    case.tile(splats, words)

    result = save("saturate", case, "saturation at the default THRESHOLD")
    assert any(all(t < 0x010 for t in row) for row in result.tiles[2].residual)
    return result


def reset_pair(name, seed, threshold, scale, sizes0, sizes1, note):
    rng = random.Random(seed)
    ids = Ids(rng)

    first = Case()
    first.write(REG_THRESHOLD, threshold)
    first.write(REG_BUCKET_SCALE, scale)
    for survivors in sizes0:
        words = scene_depth(rng)
        far = far_of(words)
        first.tile(scene_tile(rng, ids, survivors, far, largest=12) + pile(rng, ids, 8, far), words)
    result = save(f"{name}/p0", first, f"{note}, before the core reset")

    second = Case()
    for survivors in sizes1:
        words = scene_depth(rng)
        far = far_of(words)
        second.tile(scene_tile(rng, ids, survivors, far, largest=12) + pile(rng, ids, 8, far), words)
    save(f"{name}/p1", second, f"{note}, after the core reset", result.registers)


def make_reset_core():
    reset_pair("reset_core", 0x5705, 0x0c0, 0x11, [48, 70, 35, 90], [60, 25, 80],
               "THRESHOLD 0x0c0, BUCKET_SCALE 0x11")


def make_reset_midcycle():
    reset_pair("reset_midcycle", 0x5707, 0x003, 0x16, [6, 10, 4, 12, 8], [5, 9, 3],
               "THRESHOLD 0x003, BUCKET_SCALE 0x16")


def make_reset_cfg():
    rng = random.Random(0x5706)
    ids = Ids(rng)
    case = Case()

    # one set of records replayed under each configuration
    words = scene_depth(rng, objects=2)
    far = far_of(words)
    splats = scene_tile(rng, ids, 70, far, largest=12) + pile(rng, ids, 12, far)
    rng.shuffle(splats)
    case.write(REG_THRESHOLD, 0x300)
    case.write(REG_BUCKET_SCALE, 0x0e)
    case.tile(splats, words)
    other = scene_depth(rng)
    case.tile(scene_tile(rng, ids, 50, far_of(other)), other)

    case.cfg_reset()
    case.tile(splats, words)
    other = scene_depth(rng)
    case.tile(scene_tile(rng, ids, 50, far_of(other)), other)

    case.write(REG_THRESHOLD, 0x000)
    case.write(REG_BUCKET_SCALE, 0x16)
    case.tile(splats, words)
    result = save("reset_cfg", case, "register writes, cfg reset, register writes")
    assert result.tiles[0].beats != result.tiles[2].beats != result.tiles[4].beats
    for threshold in [0x300, 0x010]:
        assert sort_tile(splats, words, threshold, 0x13).beats != sort_tile(splats, words, 0, 0x13).beats
    return result


def make_config_depth():
    rng = random.Random(0x5708)
    ids = Ids(rng)
    case = Case()

    # one set of records, near depths included, replayed under each bucket scale
    words = scene_depth(rng, objects=2)
    far = far_of(words)
    splats = scene_tile(rng, ids, 60, far, largest=12) + pile(rng, ids, 12, far)
    splats += [scene_splat(rng, ids(), sigma=(0.5, 1.5), reach=(2.0, 14.0), depth=(0, 31))
               for _ in range(6)]
    rng.shuffle(splats)
    bad = [depth_word([0] * 8) for _ in range(40)]

    case.tile(splats, words)
    case.write(REG_BUCKET_SCALE, 0x10)
    case.tile(splats, words)

    # dp_last on beat 17
    case.north.extend((index == 16, word) for index, word in enumerate(bad[:17]))
    case.write(REG_BUCKET_SCALE, 0x17)
    case.tile(splats, words)

    # no dp_last on beat 32, six more beats up to a dp_last
    case.north.extend((index == 37, word) for index, word in enumerate(bad[:38]))
    case.write(REG_THRESHOLD, 0x200)
    case.write(REG_BUCKET_SCALE, 0x00)
    case.tile(splats, words)

    # upper bits and registers that ignore writes
    case.write(REG_THRESHOLD, 0xfffff020)
    case.write(REG_BUCKET_SCALE, 0xffffffe5)
    case.write(0x2, 0x12345678)
    case.write(0x4, 0x0000ffff)
    case.tile(splats, words)

    case.write(REG_BUCKET_SCALE, DEFAULT_BUCKET_SCALE)
    for survivors in [40, 55]:
        other = scene_depth(rng)
        case.tile(scene_tile(rng, ids, survivors, far_of(other)), other)
    result = save("config_depth", case, "register changes between tiles, two malformed depth tiles")

    orders = [[beat.ident for beat in tile.beats] for tile in result.tiles[:5]]
    assert len({tuple(order) for order in orders}) == 5
    assert result.status.depth_err == 2
    assert [tile.scale for tile in result.tiles[:5]] == [0x13, 0x10, 0x17, 0x00, 0x05]
    assert result.tiles[4].threshold == 0x020
    assert sort_tile(splats, words, 0x200, 0).beats != sort_tile(splats, words, 0x010, 0).beats
    return result


def make_light_tiles():
    rng = random.Random(0x5709)
    ids = Ids(rng)
    case = Case()
    sizes = [0, 1, 2, 3, 4, 5, 6, 7, 8, 8, 0, 3]
    rng.shuffle(sizes)
    for survivors in sizes:
        words = scene_depth(rng)
        case.tile(scene_tile(rng, ids, survivors, far_of(words), culled_share=0.1), words)
    return save("light_tiles", case, "twelve light tiles")


def edge_splats(rng, ids):
    """Records at the limits of every field."""
    splats = []
    one, tiny, huge = fp16(1.0), 0x0001, 0x7bff
    for cx, cy in [(-32768, 128), (32767, -32768), (-6000, 100), (100, 6000), (-2100, -2100),
                   (4000, 4000), (-2047, 128), (300, 128)]:
        splats.append(Splat(ids(), rng.randrange(0x800000), 255, tiny, 0, tiny, cx, cy))
        splats.append(Splat(ids(), rng.randrange(0x800000), 200, fp16(0.002), fp16(-0.001),
                            fp16(0.003), cx, cy))
    for a, b, c in [(huge, 0, huge), (0x7c00, 0, 0x7c00), (0x7e01, 0x7e01, 0x7c00),
                    (0, 0, one), (one, 0, 0), (tiny, tiny, tiny), (0x03ff, 0x8200, 0x03ff),
                    (0x8000 | one, 0, 0x8000 | fp16(0.25)), (one, fp16(0.999), one),
                    (one, fp16(-0.999), one), (one, fp16(1.0), one), (one, fp16(1.5), one),
                    (fp16(0.02), fp16(0.0195), fp16(0.02)), (fp16(0.02), fp16(-0.0195), fp16(0.02)),
                    (fp16(40.0), fp16(-39.0), fp16(40.0)), (fp16(0.05), 0x8000, fp16(5.0))]:
        cx, cy = rng.randrange(-64, 320), rng.randrange(-64, 320)
        splats.append(Splat(ids(), rng.randrange(DEPTH_TOP), rng.choice([2, 128, 255]),
                            a, b, c, cx, cy))
    for opacity in [0, 1, 2, 255]:
        for depth in [0, FAR, rng.randrange(DEPTH_TOP)]:
            splats.append(Splat(ids(), depth, opacity, fp16(0.3), fp16(rng.uniform(-0.2, 0.2)),
                                fp16(0.4), rng.randrange(0, 256), rng.randrange(0, 256)))
    return splats


def far_axis_splats(rng, ids, count):
    """Splats far off the tile on one axis, with the smallest conic exponent on that axis.

    Every distance on that axis is 2048 or more, outside the range of a 12-bit signed value,
    so the term reaches 2^32 before it is scaled, and it scales to a value that still leaves
    a weight above zero.
    """
    splats = []
    while len(splats) < count:
        flat = 4 << 10 | rng.randint(2, 40)
        other = fp16(rng.uniform(0.004, 0.02))
        off = rng.choice([rng.randint(-2300, -2040), rng.randint(2296, 2500)])
        near = rng.randint(0, 255)
        if rng.random() < 0.5:
            splat = Splat(ids(), rng.randrange(0x100000), rng.randint(128, 255), other, 0, flat, near, off)
        else:
            splat = Splat(ids(), rng.randrange(0x100000), rng.randint(128, 255), flat, 0, other, off, near)
        box = footprint(splat)
        if box is not None and any(any(alphas(splat, k)) for k in box_subtiles(box)):
            splats.append(splat)
    return splats


def cross_splats(rng, ids):
    """One splat per conic_b exponent field, 1 to 30, so every cross-term shift is used.

    Each is a thin splat on a diagonal. At one pixel the cross term cancels A + C down to
    an exponent below the alpha cut-off, so B sets that pixel's weight. Where the product
    can reach it, B lies between 2^14 and 2^16.
    """
    words = [depth_word([FAR] * 8)] * SUBTILES
    splats = []
    for field in range(1, 31):
        while True:
            splat = cross_candidate(rng, ids(), field)
            if splat is None or footprint(splat) is None:
                continue
            flat = replace(splat, conic_b=0)
            if sort_tile([splat], words, 0, DEFAULT_BUCKET_SCALE).beats != \
                    sort_tile([flat], words, 0, DEFAULT_BUCKET_SCALE).beats:
                splats.append(splat)
                break
    return splats


def cross_candidate(rng, ident, field):
    mb = rng.randint(1024, 2047)
    reach = scaled(mb * 2047 * 2047, field - 25)
    target = rng.randint(17000, min(reach, 60000)) if reach > 20000 else rng.randint(reach // 4, reach)
    distance = max(1, min(2047, round(math.sqrt(scaled(target, 25 - field) / mb))))
    cross = scaled(mb * distance * distance, field - 25)
    half = (cross + rng.randint(0, 1000)) // 2

    # a = c, at the exponent that keeps the mantissa normal
    for ea in range(1, 31):
        ma = round(scaled(half, 26 - ea) / (distance * distance))
        if 1024 <= ma <= 2047:
            break
    else:
        return None

    dx = distance * rng.choice([-1, 1])
    dy = distance * rng.choice([-1, 1])
    sign = 1 ^ (dx < 0) ^ (dy < 0)
    x, y = rng.randrange(16), rng.randrange(16)
    diagonal = ea << 10 | (ma - 1024)
    return Splat(ident, rng.randrange(0x100000), rng.randint(128, 255), diagonal,
                 sign << 15 | field << 10 | (mb - 1024), diagonal, 16 * x + 8 - dx, 16 * y + 8 - dy)


def make_random():
    case = Case()
    exponent_tiles(case)

    # own generator, so the exponent tiles above leave these as they were
    rng = random.Random(0x570a)
    ids = Ids(rng)
    edges = edge_splats(rng, ids)
    rng.shuffle(edges)
    share = (len(edges) + 4) // 5
    for number in range(5):
        if number == 3:
            case.write(REG_THRESHOLD, rng.randrange(0x1000))
            case.write(REG_BUCKET_SCALE, rng.randrange(32))
        words = noise_depth(rng) if number % 2 else scene_depth(rng)
        splats = edges[number * share:(number + 1) * share]
        splats += [Splat.from_bits(rng.getrandbits(128)) for _ in range(25)]
        splats += [scene_splat(rng, ids(), sigma=(0.2, 12.0), reach=(-20.0, 36.0), opacity=(0, 255))
                   for _ in range(30)]
        rng.shuffle(splats)
        case.tile(splats, words)

    # own generator, so the tiles above stay as they were
    far_rng = random.Random(0x5714)
    case.tile(far_axis_splats(far_rng, Ids(far_rng), 24), [depth_word([FAR] * 8)] * SUBTILES)
    case.tile(occluded_needles(), occluder_words())
    cross_rng = random.Random(0x5715)
    case.write(REG_THRESHOLD, 0)
    case.tile(cross_splats(cross_rng, Ids(cross_rng)), [depth_word([FAR] * 8)] * SUBTILES)
    note = ("long, thin, far and wide splats, needles, carries across joined halves, random records, "
            "the limits of every field")
    result = save("random", case, note)

    # no exponent record culled, every field-end record lit
    assert all(tile.culled == 0 for tile in result.tiles[:EXPONENT_TILES])
    ends = result.tiles[FIELD_END_TILE]
    assert len({beat.ident for beat in ends.beats if not beat.residual}) == len(ends.kept)

    # Every occluded needle culled. Between them their products Q set every bit that a
    # square can set, all of bits 0 to 21 but bit 1.
    occluded = result.tiles[-2]
    squares = [decode_fp16(splat.conic_b)[0] ** 2 for splat in occluded_needles()]
    assert occluded.culled == len(squares) and occluded.pairs == 0
    bits = 0
    for square in squares:
        bits |= square
    assert bits == (1 << 22) - 1 - 2
    return result


def dot_splat(ident, depth, opacity, k, p):
    """A splat whose box is subtile k and whose weight falls on pixel p alone."""
    x, y = pixel_xy(k, p)
    return gaussian(ident, depth, opacity, x + 0.5, y + 0.5, 0.25, 0.25)


def below(rng, value, bit):
    """value with `bit` cleared and random bits under it, so the two differ first at `bit`."""
    high = (value >> (bit + 1)) << (bit + 1)
    return high | rng.getrandbits(bit) if bit else high


def above(rng, value, bit):
    """value with the clear `bit` set, and under it below() at the next set bit, if any.

    The bits under `bit` then compare the other way, which a compare that loses track of
    the higher bits gets wrong.
    """
    under = [b for b in range(bit) if value >> b & 1]
    if not under:
        return value | 1 << bit
    return below(rng, value, under[-1]) | 1 << bit


def rival(rng, top, bit, wrong_way):
    """top with `bit` cleared, its lower bits above those of top when `wrong_way` is set."""
    if not wrong_way:
        return below(rng, top, bit)
    low = top & ((1 << bit) - 1)
    clear = [b for b in range(bit) if not low >> b & 1]
    if clear:
        low = above(rng, low, clear[-1])
    return (top >> (bit + 1)) << (bit + 1) | low


def far_tree_tile(rng, ids, tile, tops):
    """Subtile words whose far(k) is decided at a chosen bit on every level of the max tree.

    Pixel p holds the largest depth M. Its rival at the pair, quad and word level is M with
    one bit cleared. A record at the largest rival depth is kept and blends on pixel p only
    when every compare on the way picks M, and a record at M itself is culled. The second
    half of the tiles repeats the first with the free bits of M inverted.
    """
    words, splats = [], []
    for k in range(SUBTILES):
        p, bit = k % 8, 4 * (tile % 6) + k // 8
        bits = [bit, (bit + 7) % 24, (bit + 17) % 24]
        top = tops[k] ^ (0xffffff if tile >= 6 else 0)
        for b in bits:
            top |= 1 << b
        # M is the second input of the compare where its index bit is set
        rivals = [rival(rng, top, b, p >> level & 1) for level, b in enumerate(bits)]
        pixels = [0] * 8
        pixels[p] = top
        pixels[p ^ 1] = rivals[0]
        pair = [q for q in range(8) if q // 2 == (p ^ 2) // 2]
        quad = [q for q in range(8) if q // 4 != p // 4]
        lead = rng.choice(pair)
        for q in pair:
            pixels[q] = rivals[1] if q == lead else rng.randint(0, rivals[1])
        lead = rng.choice(quad)
        for q in quad:
            pixels[q] = rivals[2] if q == lead else rng.randint(0, rivals[2])
        words.append(depth_word(pixels))
        splats.append(dot_splat(ids(), max(rivals), rng.randint(32, 255), k, p))
        splats.append(dot_splat(ids(), top, rng.randint(32, 255), k, p))
    rng.shuffle(splats)
    return splats, words


def compare_tiles(rng, ids, levels):
    """Two tiles over the far depths `levels`, one of records in front, one behind.

    Every pixel of subtile k lies at levels[k]. A record in front differs from it first at
    one of its set bits, a record behind first at one of its clear bits, and one record lies
    at the depth itself.
    """
    words = [depth_word([level] * 8) for level in levels]
    front, behind = [], []
    for k, level in enumerate(levels):
        near = [below(rng, level, bit) for bit in range(24) if level >> bit & 1]
        far = [above(rng, level, bit) for bit in range(24) if not level >> bit & 1]
        if level & 1:
            near.append(level - 1)
        far.append(level)
        front += [dot_splat(ids(), depth, rng.randint(32, 255), k, index % 8)
                  for index, depth in enumerate(near)]
        behind += [dot_splat(ids(), depth, rng.randint(32, 255), k, index % 8)
                   for index, depth in enumerate(far)]
    rng.shuffle(front)
    rng.shuffle(behind)
    return (front, words), (behind, words)


def make_depth_compare():
    rng = random.Random(0x570c)
    ids = Ids(rng)
    case = Case()

    # far(k) decided at every bit of every node of the max tree
    tops = [[rng.getrandbits(24) for _ in range(SUBTILES)] for _ in range(6)]
    for tile in range(12):
        case.tile(*far_tree_tile(rng, ids, tile, tops[tile % 6]))

    # Records against far(k) at every bit, in both buffers. Bit 0 is set in both sets of
    # levels, so every other bit is clear in one of them with a set bit under it.
    levels = [rng.getrandbits(24) | 1 for _ in range(SUBTILES)]
    kept = []
    for values in [levels, [level ^ 0xfffffe for level in levels]]:
        front, behind = compare_tiles(rng, ids, values)
        for tile in [front, behind, behind, front]:
            case.tile(*tile)
            kept.append(tile is front)

    result = save("depth_compare", case, "depth compares decided at every bit")
    for number, tile in enumerate(result.tiles):
        records = len(tile.kept) + tile.culled
        if number < 12:
            assert tile.culled == SUBTILES and tile.pairs == SUBTILES == len(tile.beats) - SUBTILES
        elif kept[number - 12]:
            assert tile.culled == 0 and tile.pairs == records == len(tile.beats) - SUBTILES
        else:
            assert tile.culled == records and tile.pairs == 0
    return result


# ==============================================================================
# Pair spacing
# ==============================================================================

LANES           = 4
PAIR_SPACING    = 8 // LANES
DISTANCE_OPEN   = 5
SATURATED_AFTER = 12
FLAT_CONIC      = 0x0001
SINK_FAR        = 0x07f000
LEVEL_FAR       = [0x060000, 0x040000, 0x020000]
SPACING_TILES   = 12
SPACING_TARGETS = 80


def flat_splat(ident, depth, opacity):
    """A record with alpha constant over the tile and the whole tile as its box.

    The smallest subnormal conic with no cross term gives Q = 0 at every pixel.
    """
    return Splat(ident, depth, opacity, FLAT_CONIC, 0, FLAT_CONIC, 128, 128)


def level_range(level):
    """Record depths in front of target level `level` and behind the level in front of it."""
    nearest = LEVEL_FAR[level + 1] if level < len(LEVEL_FAR) - 1 else 1
    return nearest, LEVEL_FAR[level]


def sink_run(rng):
    """Sink records ahead of a target, 0 to 6 with the short runs most often."""
    draw = rng.randrange(10)
    if draw < 4:
        return 0
    if draw < 8:
        return 1 + (draw - 4) // 2
    return 3 if draw == 8 else rng.randint(4, 6)


def spacing_tile(rng, ids, runs, opaque):
    """A sink saturated first by `opaque` records, then targets with runs of sink records between.

    Only the sink lies behind LEVEL_FAR[0], and each target level lies in front of the one
    before it, so a level-n record pairs with targets n down to 0 and with the sink, and a
    sink record with the sink alone. All depths fall in bucket 0, so the walk keeps the
    arrival order.
    """
    chosen = rng.sample(range(SUBTILES), len(LEVEL_FAR) + 1)
    targets, sink = chosen[:-1], chosen[-1]

    # opaque depth
    pixels = [[0] * 8 for _ in range(SUBTILES)]
    pixels[sink] = [SINK_FAR] * 8
    for level, k in enumerate(targets):
        nearest, far = level_range(level)
        pixels[k] = [rng.randint(nearest, far) for _ in range(8)]
        pixels[k][rng.randrange(8)] = far
    words = [depth_word(row) for row in pixels]

    # sink saturation, then targets
    splats = [flat_splat(ids(), rng.randrange(LEVEL_FAR[0], SINK_FAR), 255) for _ in range(opaque)]
    for _ in range(SPACING_TARGETS):
        splats += [flat_splat(ids(), rng.randrange(LEVEL_FAR[0], SINK_FAR), rng.randint(2, 255))
                   for _ in range(runs(rng))]
        level = rng.randint(1, 2) if rng.random() < 0.5 else 0
        splats.append(flat_splat(ids(), rng.randrange(*level_range(level)), rng.randint(3, 16)))
    return splats, words, sink


def full_rate_issue(events):
    """Issue cycle of each pair event in a walk at the full issue rate, None where skipped.

    A pair waits for the credit, PAIR_SPACING cycles after the last issue. A record whose
    remaining subtiles are all flagged saturated is dropped in one cycle without a credit,
    so one such record fits in the cycle after an issue. The saturated flag reaches the
    walker SATURATED_AFTER cycles after the issue of the pair that saturates, and until
    then a pair on that subtile still issues, with zero weights.
    """
    cycles = [None] * len(events)
    flagged = {}
    cycle, last = 0, -PAIR_SPACING
    start = 0
    while start < len(events):
        end = start
        while end < len(events) and events[end].record == events[start].record:
            end += 1
        pending = list(range(start, end))
        while True:
            available = [i for i in pending if flagged.get(events[i].subtile, cycle + 1) > cycle]
            if not available:
                cycle += 1
                break
            if cycle >= last + PAIR_SPACING:
                chosen = available[0]
                cycles[chosen] = last = cycle
                pending.remove(chosen)
                if events[chosen].saturates:
                    flagged[events[chosen].subtile] = cycle + SATURATED_AFTER
                if len(available) == 1:
                    cycle += 1
                    break
            cycle += 1
        start = end
    return cycles


def subtile_distances(tile):
    """Issue distances of consecutive pairs on one subtile, where both pairs send a beat."""
    cycles = full_rate_issue(tile.events)
    previous = {}
    distances = []
    for event, cycle in zip(tile.events, cycles):
        if cycle is None:
            continue
        sent = event.weights is not None and any(event.weights)
        if sent and previous.get(event.subtile, (None, False))[1]:
            distances.append(cycle - previous[event.subtile][0])
        previous[event.subtile] = (cycle, sent)
    return distances


def spacing_case(seed, runs, opaque, name, note, threshold=None):
    rng = random.Random(seed)
    ids = Ids(rng)
    case = Case()
    if threshold is not None:
        case.write(REG_THRESHOLD, threshold)
    sinks = []
    for _ in range(SPACING_TILES):
        splats, words, sink = spacing_tile(rng, ids, runs, opaque)
        case.tile(splats, words)
        sinks.append(sink)
    result = save(name, case, note)

    # sink saturated by the opaque records, then skipped; every target pair sent
    assert result.status.culled == 0
    for tile, sink in zip(result.tiles, sinks):
        on_sink = [event for event in tile.events if event.subtile == sink]
        assert [event.record for event in on_sink[:opaque]] == list(range(opaque))
        assert on_sink[opaque - 1].saturates and all(event.skipped for event in on_sink[opaque:])
        assert all(not event.skipped and any(event.weights)
                   for event in tile.events if event.subtile != sink)
    distances = [min(DISTANCE_OPEN, distance) for tile in result.tiles
                 for distance in subtile_distances(tile)]
    return result, distances


def make_spacing():
    result, distances = spacing_case(0x570d, sink_run, 2, "spacing",
                                     "pairs on one subtile 2, 3, 4 and 5 or more cycles apart")
    for distance in range(PAIR_SPACING, DISTANCE_OPEN + 1):
        assert distances.count(distance) >= 20, distance
    return result


def make_spacing_bad():
    """The spacing case with no two pairs on one subtile PAIR_SPACING cycles apart.

    Two sink records or more lie between targets, so even the first of them costs a cycle.
    THRESHOLD 0x040 lets one opaque record saturate the sink, which leaves it a single beat.
    """
    result, distances = spacing_case(0x570e, lambda rng: rng.randint(2, 6), 1, "spacing_bad",
                                     "spacing tiles with no distance 2, THRESHOLD 0x040", 0x040)
    assert PAIR_SPACING not in distances and distances.count(PAIR_SPACING + 1) >= 20
    return result


# ==============================================================================
# Exponent range
# ==============================================================================

RANGE_RECORDS = [
    # long splat across the tile's diagonal, all three terms above 2^16
    Splat(0x0f02, 0x000100, 255, 0x3c01, 0xbbff, 0x3c01, -384, -384),
    # thin splat whose large A and B cancel
    Splat(0x0f02, 0x000100, 168, 0x690c, 0xe775, 0x658b, 179, 185),
    # broad splat centred 270 pixels off the tile
    Splat(0x0f02, 0x000100, 255, 0x0470, 0x880b, 0x0be6, 4371, 3929),
]

# Splats wider than 512 pixels that light a tile over 512 pixels from their centre
RADIUS_RECORDS = [
    # sigma about 512 pixels, centre 1,000 pixels left of the tile
    Splat(0x0f03, 0x000100, 255, 0x0040, 0x0000, 0x0040, -16000, 128),
    # sigma about 600 pixels, centre 600 pixels up and left of the tile
    Splat(0x0f04, 0x000100, 255, 0x002f, 0x0000, 0x002f, -9600, -9600),
]

# Needles whose determinant the earlier rule got wrong
DETERMINANT_RECORDS = [
    # K = L + 1 and P - Q/2 = 0.5, tip across the tile, 1,210 pixels left of it
    Splat(0x0f05, 0x000100, 255, 0x4c8d, 0xcfa1, 0x5265, -19370, -11499),
    # L = K + 1 and P/2 - Q = 0.5, through the tile
    Splat(0x0f06, 0x000100, 255, 0x44b1, 0xc802, 0x4ad9, 128, 128),
]

FORMAT_CORNERS = [(-32768, 128), (32767, 100), (128, -32768), (-32768, 32767)]
FIELD_ENDS     = (-32768, 32767)

HALF_BITS    = 16
ADDEND_BITS  = 11
CARRY_RIPPLE = 10

BORROW_BITS = range(12, 21)
LANE_COUNT  = 4

RADIUS_TILE      = len(RANGE_RECORDS)
DETERMINANT_TILE = RADIUS_TILE + len(RADIUS_RECORDS)
NEEDLE_TILE      = DETERMINANT_TILE + len(DETERMINANT_RECORDS)
CARRY_TILE       = NEEDLE_TILE + 2
CORNER_TILE      = CARRY_TILE + 1
FIELD_END_TILE   = CORNER_TILE + 1
BORROW_TILE      = FIELD_END_TILE + 1
EXPONENT_TILES   = BORROW_TILE + 1


def clamped_exponents(splat, subtile):
    """exponents() with DX and DY clamped at 2047 and A, C and B saturated at 65535."""
    ma, ea = decode_fp16(splat.conic_a)
    mb, eb = decode_fp16(splat.conic_b)
    mc, ec = decode_fp16(splat.conic_c)
    result = []
    for p in range(8):
        x, y = pixel_xy(subtile, p)
        dx = clamp(16 * x + 8 - splat.center_x, -2047, 2047)
        dy = clamp(16 * y + 8 - splat.center_y, -2047, 2047)
        cross = min(65535, scaled(mb * abs(dx) * abs(dy), eb - 25))
        negative = (splat.conic_b >> 15) ^ (dx < 0) ^ (dy < 0)
        q = (min(65535, scaled(ma * dx * dx, ea - 26)) + min(65535, scaled(mc * dy * dy, ec - 26))
             + (-cross if negative else cross))
        result.append(clamp(q, 0, 4095))
    return result


def clamp_changes(splat):
    """Whether the clamp and the saturation of clamped_exponents() change an alpha of the box."""
    box = footprint(splat)
    return box is not None and any(
        alphas(splat, k) != [(GAUSS[q >> 3] * splat.opacity) >> 8 for q in clamped_exponents(splat, k)]
        for k in box_subtiles(box))


def lights_the_tile(splat):
    box = footprint(splat)
    return box is not None and any(any(alphas(splat, k)) for k in box_subtiles(box))


def thin_splat(rng, ident, angle):
    """A splat 10 to 45 pixels long and 0.55 to 1 pixel across whose axis crosses the tile.

    The centre lies up to 24 pixels off the tile.
    """
    cos, sin = math.cos(angle), math.sin(angle)
    while True:
        along = rng.uniform(-40.0, 40.0)
        cx, cy = rng.uniform(0.0, 16.0) + along * cos, rng.uniform(0.0, 16.0) + along * sin
        if -24.0 <= cx <= 40.0 and -24.0 <= cy <= 40.0:
            break
    low, high = math.log(10.0), math.log(45.0)
    return gaussian(ident, rng.randrange(0x100000), rng.randint(64, 255), cx, cy,
                    math.exp(rng.uniform(low, high)), rng.uniform(0.55, 1.0), angle)


def far_splat(rng, ident):
    """A broad or long splat that lights the tile from a centre 128 to 2048 pixels away.

    Most draws do not reach the tile and are rejected. Every record kept has an alpha that
    clamped_exponents() changes.
    """
    while True:
        distance = math.exp(rng.uniform(math.log(128.0), math.log(2048.0)))
        heading = rng.uniform(0.0, 2.0 * math.pi)
        cx = clamp(8.0 + distance * math.cos(heading), -2048.0, 2047.9)
        cy = clamp(8.0 + distance * math.sin(heading), -2048.0, 2047.9)
        low, high = math.log(20.0), math.log(600.0)
        splat = gaussian(ident, rng.randrange(0x100000), rng.randint(64, 255), cx, cy,
                         math.exp(rng.uniform(low, high)), math.exp(rng.uniform(0.0, high)),
                         rng.uniform(0.0, math.pi))
        if lights_the_tile(splat) and clamp_changes(splat):
            return splat


def field_end_splats(rng, ids):
    """Wide splats centred at the ends of the centre field, two for each centre.

    The centres are the four corners of the field and a point on each of its four edges.
    Of each two, one is upright and one is long and rotated, so it has a cross term.
    """
    centres = [(cx, cy) for cx in FIELD_ENDS for cy in FIELD_ENDS]
    centres += [(end, rng.randint(*FIELD_ENDS)) for end in FIELD_ENDS]
    centres += [(rng.randint(*FIELD_ENDS), end) for end in FIELD_ENDS]
    splats = []
    for cx, cy in centres:
        offset_x, offset_y = (128 - cx) / 16, (128 - cy) / 16
        distance = math.hypot(offset_x, offset_y)
        heading = math.atan2(offset_y, offset_x)
        for rotated in (False, True):
            while True:
                if rotated:
                    angle = heading + rng.uniform(-0.3, 0.3)
                    sigma_u = distance * rng.uniform(0.35, 1.0)
                    sigma_v = distance * rng.uniform(0.02, 0.2)
                else:
                    angle = 0.0
                    sigma_u = distance * rng.uniform(0.3, 0.8)
                    sigma_v = distance * rng.uniform(0.3, 0.8)
                splat = gaussian(ids(), rng.randrange(0x100000), rng.randint(64, 255),
                                 cx / 16, cy / 16, sigma_u, sigma_v, angle)
                if lights_the_tile(splat) and (splat.conic_b & 0x7fff or not rotated):
                    splats.append(splat)
                    break
    return splats


def join_ripple(mantissa, distance):
    """How many bits of the high half, from bit ADDEND_BITS up, take a carry in the join.

    A column or row product is formed in halves of the square, mantissa * (square >> 16)
    and mantissa * (square mod 2^16), and joined as high * 2^16 + low. Only the top
    ADDEND_BITS bits of the low half reach the high half, so a carry above them runs on
    through the ones of the high half alone.
    """
    square = distance * distance
    high = mantissa * (square >> HALF_BITS)
    addend = (mantissa * (square & ((1 << HALF_BITS) - 1))) >> HALF_BITS
    carries = ((high + addend) ^ high ^ addend) >> ADDEND_BITS
    return (~carries & (carries + 1)).bit_length() - 1


def carry_splat(rng, ident, axis, index):
    """A long splat centred 256 to 2040 pixels off the tile on one axis, its long axis across it.

    Its term of column or row `index` of a subtile takes a carry across CARRY_RIPPLE bits
    of the join at a lit pixel. Such a term is 2^11 or more even at the smallest conic
    exponent, far past the cut-off, so the cross term is made to cancel most of it at that
    pixel. The three conic values have exponent field 1, so each is its own mantissa.
    """
    step = 4 if axis == "column" else 2
    while True:
        mantissa, other = rng.randint(256, 2047), rng.randint(256, 2047)
        far = 128 + rng.choice([-1, 1]) * rng.randint(4096, 32639)
        positions = [position for position in range(index, 16, step)
                     if join_ripple(mantissa, abs(16 * position + 8 - far)) >= CARRY_RIPPLE]
        if not positions:
            continue

        # cross mantissa that leaves the exponent `lit` at the pixel on the long axis
        position = rng.choice(positions)
        along = 16 * position + 8 - far
        term = (mantissa * along * along) >> 25
        lit = rng.randint(40, 1200)
        cross = math.isqrt(mantissa * other * (term - lit) // term)
        across = round(along * cross / other) * rng.choice([-1, 1])
        near = 16 * rng.randrange(16) + 8 - across
        if not -32768 <= near <= 32767:
            continue
        sign = 1 ^ (along < 0) ^ (across < 0)
        conic_b = sign << 15 | cross
        depth, opacity = rng.randrange(0x100000), rng.randint(128, 255)
        if axis == "column":
            splat = Splat(ident, depth, opacity, mantissa, conic_b, other, far, near)
        else:
            splat = Splat(ident, depth, opacity, other, conic_b, mantissa, near, far)

        # a lit pixel on a rippling column or row
        box = footprint(splat)
        if box is None:
            continue
        for k in box_subtiles(box):
            for p, alpha in enumerate(alphas(splat, k)):
                x, y = pixel_xy(k, p)
                position = x if axis == "column" else y
                distance = 16 * position + 8 - far
                if alpha and position % step == index and \
                        join_ripple(mantissa, abs(distance)) >= CARRY_RIPPLE:
                    return splat


def carry_splats():
    """One carry splat for each of the four column terms and two row terms of a subtile."""
    rng = random.Random(0x5716)
    ids = Ids(rng)
    terms = [("column", index) for index in range(4)] + [("row", index) for index in range(2)]
    return [carry_splat(rng, ids(), axis, index) for axis, index in terms]


def borrow_splat(rng, ident, bit, lane):
    """A faint long splat whose q is exactly -1 at one pixel of `lane`, with B = 2^bit.

    There A + C = 2^bit - 1, so the final sum borrows through every bit below `bit` and
    stops there. A carry that a faulty prefix adder passes across that bit turns Q from 0
    to 4095. The three conic values share one exponent, and A + C - B before truncation
    is below 2, so the conic is nearly degenerate and its box is the whole tile. At
    opacity 2 the pixel's alpha is 1/256, so a tile of these records leaves T high.
    """
    exponent = max(1, bit - 14)
    target = 1 << (bit + 25 - exponent)
    code = lambda mantissa: exponent << 10 | (mantissa - 1024)
    while True:
        # mantissas with ma mc - mb^2 small enough for the sum to come within 2 of B
        mb = rng.randint(1024, 2047)
        nearby = range(max(1024, mb - 200), min(2047, mb + 200) + 1)
        pairs = [(ma, -(-(mb * mb + 1) // ma)) for ma in nearby]
        pairs = [(ma, mc) for ma, mc in pairs
                 if mc <= 2047 and (ma * mc - mb * mb) << (bit - 2) < mb * mb]
        if not pairs:
            continue
        ma, mc = rng.choice(pairs)

        # distances on the long axis that give B = 2^bit and A + C = 2^bit - 1
        middle = round(math.sqrt(target * ma) / mb)
        for dy in range(max(1, middle - 300), min(32000, middle + 300)):
            dx = -(-target // (mb * dy))
            if dx > 32000 or (mb * dx * dy) >> (25 - exponent) != 1 << bit:
                continue
            axis_sum = ((ma * dx * dx) >> (26 - exponent)) + ((mc * dy * dy) >> (26 - exponent))
            if axis_sum != (1 << bit) - 1:
                continue
            x, y = lane + LANE_COUNT * rng.randrange(4), rng.randrange(16)
            sign_x, sign_y = rng.choice([-1, 1]), rng.choice([-1, 1])
            negative = 1 ^ (sign_x < 0) ^ (sign_y < 0)
            splat = Splat(ident, 0x000100, 2, code(ma), negative << 15 | code(mb), code(mc),
                          16 * x + 8 - sign_x * dx, 16 * y + 8 - sign_y * dy)
            if not all(-32768 <= centre <= 32767 for centre in (splat.center_x, splat.center_y)):
                continue
            if footprint(splat) == (0, 3, 0, 7):
                return splat


# ==============================================================================
# Determinant
# ==============================================================================

# Kinds of needle: K - L, the earlier Dm, a subnormal a or c, and a centre aimed
# past the earlier box. With K > L the earlier Dm lies above the true value, by
# the most where it is 1, and with L > K it can be 0 for a positive one. The
# needles with K = L + 5 have a true value below 1/4, so Dm is 0 with the
# sticky bit set and both radii saturate.
NEEDLE_KINDS = ([(1, 1, False, True)] * 10 + [(1, 2, False, True)] * 5 + [(1, 3, False, True)] * 3
                + [(-1, 0, False, True)] * 10 + [(-1, dm, False, False) for dm in (1, 2, 3)]
                + [(1, dm, True, False) for dm in (1, 2, 3)]
                + [(2, dm, True, False) for dm in (1, 2, 3, 1, 2)]
                + [(5, 1, True, False)] * 4)
NEEDLES_MISSED = 20
OCCLUDER_DEPTH = 0x000400


def log_radii(splat, dm, e0, fraction_bits):
    """The radii of plan 3.3 from a given Dm with `fraction_bits` bits below its unit."""
    ma, ea = decode_fp16(splat.conic_a)
    mc, ec = decode_fp16(splat.conic_c)
    base = lg(cutoff(splat.opacity)) - lg(dm) + 256 * fraction_bits
    level_x = ((base + lg(mc) + 256 * (ec + 29 - e0)) >> 1) + 48
    level_y = ((base + lg(ma) + 256 * (ea + 29 - e0)) >> 1) + 48
    return radius(level_x), radius(level_y)


def earlier_radii(splat):
    """radii() before 83e2ef8, which shifted the smaller product's low bits out of Dm."""
    if splat.opacity < 2:
        return None
    ma, ea = decode_fp16(splat.conic_a)
    mb, eb = decode_fp16(splat.conic_b)
    mc, ec = decode_fp16(splat.conic_c)
    k, l = ea + ec, 2 * eb
    e0 = max(k, l)
    dm = ((ma * mc) >> (e0 - k)) - ((mb * mb) >> (e0 - l))
    return log_radii(splat, dm, e0, 0) if dm > 0 else None


def lowered_radii(splat):
    """radii() with Dm one unit lower, for a record whose shifts drop no one."""
    dm, e0, sticky = determinant(*decode_fp16(splat.conic_a), *decode_fp16(splat.conic_b),
                                 *decode_fp16(splat.conic_c))
    assert dm > 0 and not sticky
    return log_radii(splat, dm - 1, e0, 2) if dm > 1 else (65535, 65535)


def lit_pixels(splat):
    """Pixels (x, y) of the whole tile with alpha above zero, inside the box or not."""
    return {pixel_xy(k, p) for k in range(SUBTILES)
            for p, alpha in enumerate(alphas(splat, k)) if alpha}


def lost_pixels(splat, extent):
    """Lit pixels outside the box of the radii `extent`."""
    box = subtile_box(splat, extent)
    inside = set(box_subtiles(box)) if box else set()
    return {(x, y) for x, y in lit_pixels(splat) if 4 * (y // 2) + x // 4 not in inside}


def conic_value(half):
    mantissa, exponent = decode_fp16(half)
    return Fraction(mantissa, 1 << 25) * 2 ** exponent


def half_code(mantissa, exponent):
    return mantissa if mantissa < 1024 else exponent << 10 | (mantissa - 1024)


def factor_pair(rng, product, low_a, high_a):
    """A factor pair (ma, mc) of `product` with ma in low_a to high_a and mc from 1024 to 2047."""
    start, stop = max(low_a, -(-product // 2047)), min(high_a, product // 1024)
    pairs = [(ma, product // ma) for ma in range(start, stop + 1) if product % ma == 0]
    return rng.choice(pairs) if pairs else None


def needle_conic(rng, step, earlier, subnormal):
    """Mantissas and exponents (ma, Ea, mb, Eb, mc, Ec) with K - L = `step` and the earlier Dm.

    With K > L the product Q is not a multiple of 2^step, so the earlier Dm is above the
    true one. With L = K + 1 the product P is odd and the true value is earlier + 0.5.
    L = K + 2 gives no positive determinant with a normal b, and K = L + 2 needs a
    subnormal a or c to bring P below 2^20. From K = L + 3 on, Q mod 2^step is kept
    above 3/4 of 2^step, which for a square takes a step of 5 or more. With K = L the
    true value is the earlier Dm.
    """
    while True:
        if step >= 0:
            mb = rng.randint(1449 if step == 1 and not subnormal else 1024, 2047)
            rest = mb * mb % (1 << step)
            if step and (rest == 0 or step >= 3 and 4 * rest <= 3 << step):
                continue
            product = (mb * mb >> step) + earlier
        else:
            mb = rng.randint(1024, 1447)
            product = 2 * (mb * mb + earlier) + 1
        pair = factor_pair(rng, product, 1, 1023) if subnormal else \
            factor_pair(rng, product, 1024, 2047)
        if pair is None:
            continue
        ma, mc = pair if rng.random() < 0.5 else pair[::-1]

        # the subnormal one at exponent 1, the others for half-lengths of 100 to 3000 pixels
        while True:
            if subnormal:
                eb = rng.randint(8, 15)
                ea = 1 if ma < 1024 else 2 * eb + step - 1
            else:
                eb, ea = rng.randint(16, 23), rng.randint(16, 23)
            ec = 2 * eb + step - ea
            if subnormal and max(ea, ec) <= 30 or 16 <= ec <= 23:
                break
        return ma, ea, mb, eb, mc, ec


def needle_splat(rng, ident, step, earlier, subnormal, aimed):
    """A needle of needle_conic() that lights the tile.

    The tile's centre is placed on the needle's ridge inside its 1/255 ellipse and inside
    the reach of alpha above zero. An aimed needle puts it past the box of the earlier
    radii where that box ends short of the reach.
    """
    while True:
        ma, ea, mb, eb, mc, ec = needle_conic(rng, step, earlier, subnormal)
        negative, opacity = rng.randrange(2), rng.randint(96, 255)
        splat = Splat(ident, rng.randrange(0x100000), opacity, half_code(ma, ea),
                      negative << 15 | half_code(mb, eb), half_code(mc, ec), 0, 0)

        # offset along x from the centre to the end of the reach on the ridge
        a, b, c = (conic_value(splat.conic_a), conic_value(splat.conic_b),
                   conic_value(splat.conic_c))
        b = -b if negative else b
        slope = float(-b / c)
        top = max(i for i in range(len(GAUSS)) if GAUSS[i] * opacity >= 256)
        limit = min((top + 1) / 32, math.log(opacity))
        reach = math.sqrt(2 * limit * float(c / (a * c - b * b)))

        # fraction of the reach, past the earlier box where aimed
        fraction = rng.uniform(0.0, 0.97)
        extent = earlier_radii(splat)
        if aimed and extent is not None:
            edge = min(extent[0], extent[1] / abs(slope)) / 16 / reach
            if edge < 0.97:
                fraction = rng.uniform(edge, 0.97)

        # centre on the ridge through the tile's centre, moved a little either way
        along = 8 - fraction * reach * rng.choice([-1, 1]) + rng.uniform(-4.0, 4.0)
        across = 8 - slope * (8 - along) + rng.uniform(-0.7, 0.7)
        cx, cy = round(16 * along), round(16 * across)
        if not all(-32768 <= centre <= 32767 for centre in (cx, cy)):
            continue
        splat = replace(splat, center_x=cx, center_y=cy)
        if lit_pixels(splat):
            return splat


def occluder_words():
    """Subtile columns 0 to 2 at OCCLUDER_DEPTH, column 3 at FAR."""
    return [depth_word([FAR if k % 4 == 3 else OCCLUDER_DEPTH] * 8) for k in range(SUBTILES)]


def occluded_needle(rng, ident, step):
    """A needle whose shifts drop no one, with Dm = 2 or 4, culled behind occluder_words().

    Its box ends in column 2, and the box of lowered_radii() reaches column 3.
    """
    far = far_of(occluder_words())
    while True:
        ma, ea, mb, eb, mc, ec = needle_conic(rng, step, 1 if step >= 0 else 0, False)
        splat = Splat(ident, OCCLUDER_DEPTH + rng.randint(1, 0x400), rng.randint(96, 255),
                      half_code(ma, ea), rng.randrange(2) << 15 | half_code(mb, eb),
                      half_code(mc, ec), 0, 128)
        reach, wider = radii(splat)[0], lowered_radii(splat)[0]
        if wider - reach < 2:
            continue
        splat = replace(splat, center_x=200 - reach - rng.randint(1, min(64, wider - reach - 1)))
        if splat.center_x < -32768:
            continue
        box = footprint(splat)
        if box and box[1] == 2 and is_culled(splat, far) and \
                subtile_box(splat, lowered_radii(splat))[1] == 3:
            return splat


def occluded_needles():
    """Four needles of occluded_needle() for each of K = L + 1, L = K + 1 and K = L."""
    rng = random.Random(0x571a)
    ids = Ids(rng)
    return [occluded_needle(rng, ids(), step) for step in (1, -1, 0) * 4]


def needle_splats():
    """One needle of each of NEEDLE_KINDS, in random order."""
    rng = random.Random(0x5719)
    ids = Ids(rng)
    splats = [needle_splat(rng, ids(), *kind) for kind in NEEDLE_KINDS]
    rng.shuffle(splats)
    return splats


def exponent_tiles(case):
    """The first tiles of the random case, on the exponent's width and the footprint's reach.

    The three typed-in exponent records come first, one tile each, then the two typed-in
    records wider than 512 pixels, the two typed-in needles whose determinant the
    earlier rule got wrong and a tile of such needles. A tile of thin splats follows,
    those of 72 drawn over the half-turn whose alphas change and six whose alphas do
    not. A tile of carry splats comes next, then a tile of splats with far centres and
    four records at the corners of the centre fields, and a tile of wide splats centred
    at the ends of the field. The last tile holds borrow splats, one for each bit of
    BORROW_BITS in each lane.
    """
    words = [depth_word([FAR] * 8)] * SUBTILES
    for splat in RANGE_RECORDS:
        case.tile([splat], words)
    assert all(clamp_changes(splat) for splat in RANGE_RECORDS)
    for splat in RADIUS_RECORDS:
        case.tile([splat], words)
    assert all(lights_the_tile(splat) for splat in RADIUS_RECORDS)

    # needles whose determinant the earlier rule got wrong, from their own generator
    for splat in DETERMINANT_RECORDS:
        case.tile([splat], words)
    needles = needle_splats()
    case.tile(needles, words)
    assert all(lost_pixels(splat, earlier_radii(splat)) for splat in DETERMINANT_RECORDS)
    assert sum(bool(lost_pixels(splat, earlier_radii(splat))) for splat in needles) >= NEEDLES_MISSED
    assert not any(lost_pixels(splat, radii(splat)) for splat in DETERMINANT_RECORDS + needles)

    # thin splats over the half-turn
    rng = random.Random(0x570f)
    ids = Ids(rng)
    count = 72
    angles = [math.pi * (step + rng.random()) / count for step in range(count)]
    rng.shuffle(angles)
    thin = [thin_splat(rng, ids(), angle) for angle in angles]
    changed = [clamp_changes(splat) for splat in thin]
    unchanged = [splat for splat, change in zip(thin, changed) if not change][:6]
    assert sum(changed) >= 12
    case.tile([splat for splat, change in zip(thin, changed) if change or splat in unchanged], words)

    # carries across the join of the halves, from their own generator
    carry = carry_splats()
    assert all(clamp_changes(splat) for splat in carry)
    case.tile(carry, words)

    # far centres, and records at the corners of the centre fields
    splats = [far_splat(rng, ids()) for _ in range(12)]
    corners = [Splat(ids(), rng.randrange(0x100000), 255, 0x0001, 0, 0x0001, cx, cy)
             for cx, cy in FORMAT_CORNERS]
    assert all(footprint(splat) == (0, 3, 0, 7) for splat in corners)
    splats += corners
    rng.shuffle(splats)
    case.tile(splats, words)

    # wide splats at the ends of the field, from their own generator
    end_rng = random.Random(0x5717)
    splats = field_end_splats(end_rng, Ids(end_rng))
    end_rng.shuffle(splats)
    case.tile(splats, words)

    # borrows through the final sum, from their own generator
    borrow_rng = random.Random(0x5718)
    borrow_ids = Ids(borrow_rng)
    splats = [borrow_splat(borrow_rng, borrow_ids(), bit, lane)
              for bit in BORROW_BITS for lane in range(LANE_COUNT)]
    borrow_rng.shuffle(splats)
    case.tile(splats, words)


CASES = {
    "workload":       make_workload,
    "backpressure":   make_backpressure,
    "overflow_empty": make_overflow_empty,
    "saturate":       make_saturate,
    "reset_core":     make_reset_core,
    "reset_cfg":      make_reset_cfg,
    "reset_midcycle": make_reset_midcycle,
    "config_depth":   make_config_depth,
    "light_tiles":    make_light_tiles,
    "random":         make_random,
    "depth_compare":  make_depth_compare,
    "spacing":        make_spacing,
    "spacing_bad":    make_spacing_bad,
}


def main(names):
    for name in names or CASES:
        if name not in CASES:
            print(f"unknown case {name}")
            return 2
        fresh(name)
        CASES[name]()
        print(f"wrote {CASES_DIR / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
