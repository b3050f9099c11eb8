#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Hand-checked values, schedule check and case files
# ============================================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dei_model as model
import dei_schedule as schedule

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    print(f"{'pass' if condition else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))


# ============================================================================
# Requantization
# ============================================================================

def test_requantize():
    def one(s, k, n, relu=0, sat4=0):
        out, _ = model.requantize(np.array([s]), [k], n, relu, sat4)
        return int(out[0])

    # -7700 / 128 = -60.16, rounds to -60
    check("requantize -77 x 100 >> 7", one(-77, 100, 7) == -60, one(-77, 100, 7))
    # Ties at +1.5 and -1.5 round up to 2 and -1
    check("requantize tie +1.5", one(3, 64, 7) == 2, one(3, 64, 7))
    check("requantize tie -1.5", one(-3, 64, 7) == -1, one(-3, 64, 7))
    # 300000 / 256 = 1172, saturates
    check("requantize saturates high", one(1000, 300, 8) == 127)
    check("requantize saturates low", one(-1000, 300, 8) == -128)
    check("requantize ReLU", one(-1000, 300, 8, relu=1) == 0)
    check("requantize 4-bit high", one(1000, 300, 8, sat4=1) == 15)
    check("requantize 4-bit low", one(-40, 1, 0, sat4=1) == 0)
    check("requantize shift 0", one(-100, 1, 0) == -100)


# ============================================================================
# Blend
# ============================================================================

def test_blend():
    cases = [
        # FY, r, w, Y: 1000 + 375 clamps, 10 - 480 clamps, 500 + floor(-3.25)
        (1000, 100, 15, 1023),
        (10, -128, 15, 0),
        (500, -3, 5, 496),
        (500, 3, 5, 504),
        (700, 127, 0, 700),
    ]
    for fy, r, w, expected in cases:
        y = int(model.blend(np.array(fy), np.array(r), np.array(w)))
        check(f"blend FY {fy} r {r} w {w}", y == expected, f"{y}, expected {expected}")


# ============================================================================
# Fallback and F0 at hand-built pixels
# ============================================================================

def test_fallback():
    luma = np.full((3, model.FIELD_LINES, model.WIN_COLS), 512)
    chroma = np.full((3, model.FIELD_LINES, model.WIN_COLS), 512)

    # Parity 0: current lines 2 and 3 are rows 4 and 6, previous line 2 is row 5
    luma[1, 2, 9:12] = (100, 500, 900)
    luma[1, 3, 9:12] = (700, 200, 120)
    luma[0, 2, 10] = 0
    luma[2, 2, 10] = 1000
    chroma[1, 2, 10] = 301
    chroma[1, 3, 10] = 400

    # Static pixel at row 5, column 20
    luma[0, 2, 20] = 300
    luma[2, 2, 20] = 311

    # Ties at row 7, column 30: e(-1) = e(+1) = 10 < e(0) = 50
    luma[1, 3, 29:32] = (100, 150, 300)
    luma[1, 4, 29:32] = (290, 100, 110)
    luma[0, 3, 30] = 0
    luma[2, 3, 30] = 500
    # Row 7, column 40: e(0) = e(-1) = 0 < e(+1)
    luma[1, 3, 39:42] = (200, 200, 900)
    luma[1, 4, 39:42] = (100, 200, 200)
    luma[0, 3, 40] = 0
    luma[2, 3, 40] = 500

    window = model.Window(luma, chroma, 0, 0)
    fb = model.fallback(window, 40)

    # e(-1) = |100 - 120| = 20, e(0) = 300, e(+1) = |900 - 700| = 200
    check("edge direction -1", fb.direction[5, 10] == -1, fb.direction[5, 10])
    check("edge FY (100 + 120 + 1) >> 1", fb.fy[5, 10] == 110, fb.fy[5, 10])
    check("moving FC (301 + 400 + 1) >> 1", fb.fc[5, 10] == 351, fb.fc[5, 10])
    check("static weave (300 + 311 + 1) >> 1", fb.fy[5, 20] == 306, fb.fy[5, 20])
    check("static pixel not moving", not fb.moving[5, 20])
    check("tie e(-1) = e(+1) gives -1", fb.direction[7, 30] == -1, fb.direction[7, 30])
    check("tie e(0) = e(-1) gives 0", fb.direction[7, 40] == 0, fb.direction[7, 40])
    check("original row keeps Yc", fb.fy[4, 10] == 500)

    # F0 of window pixel (5, 10) at full-resolution pixel (3, 8)
    f0 = [int(v) for v in model.feature_map(fb)[3, 8]]
    expected = [(110 >> 2) - 128, (500 >> 2) - 128, 127, -64, 75,
                (351 >> 2) - 128, 127, -32]
    check("F0 channels at a moving pixel", f0 == expected,
          f"{f0}, expected {expected}")
    f0 = [int(v) for v in model.feature_map(fb)[2, 8]]
    expected = [(500 >> 2) - 128, (500 >> 2) - 128, 0, 64, 0,
                (301 >> 2) - 128, 0, 0]
    check("F0 channels at an original pixel", f0 == expected,
          f"{f0}, expected {expected}")


# ============================================================================
# Layers at single pixels, by the formulas of the specification
# ============================================================================

def weight(config, layer, o, g, t, i):
    taps, groups, _, _ = model.SHAPES[layer]
    p, j = divmod(o, model.COLUMNS)
    address = config.weight_base(layer) + (p * groups + g) * taps + t
    byte = 8 * j + i
    value = int(config.ram[byte // 16, address, byte % 16])
    return value - 256 if value > 127 else value


def scale(config, layer, o):
    word = config.ram[1 if o >= 8 else 0, config.scale_base(layer)]
    n = o % 8
    return int(word[2 * n]) | (int(word[2 * n + 1]) << 8)


def requantize_one(config, layer, o, s):
    v = s * scale(config, layer, o)
    n = config.shift(layer)
    if n > 0:
        v = (v + (1 << (n - 1))) >> n
    if config.relu(layer) and v < 0:
        v = 0
    if (config.sat4(layer) >> o) & 1:
        return min(max(v, 0), 15)
    return min(max(v, -128), 127)


def value(map_, index, limits):
    if all(0 <= n < limit for n, limit in zip(index, limits)):
        return int(map_[index])
    return 0


def test_layers():
    rng = np.random.default_rng(5)
    config = model.Config()
    config.motion_th = 30
    bases = {"E1": (0, 64), "DN": (9, 65), "H1": (17, 66), "D1": (53, 67), "HEAD": (57, 68)}
    config.ram[:] = rng.integers(0, 256, config.ram.shape)
    for layer, (weight_base, scale_base) in bases.items():
        config.set_layer(layer, 12, layer != "HEAD",
                         weight_base, scale_base, 0b10 if layer == "HEAD" else 0)
        config.set_scales(layer, rng.integers(1, 40, model.SHAPES[layer][3]))
    luma = rng.integers(0, 1024, (3, model.FIELD_LINES, model.WIN_COLS))
    chroma = rng.integers(0, 1024, (3, model.FIELD_LINES, model.WIN_COLS))
    tile = model.run_tile(model.Window(luma, chroma, 1, 9), config)
    maps = tile.maps
    f0, e1, dn, h1, d1 = maps["F0"], maps["E1"], maps["DN"], maps["H1"], maps["D1"]

    def e1_at(r, c, o):
        return sum(weight(config, "E1", o, 0, 3 * (dy + 1) + (dx + 1), i)
                   * value(f0, (r + dy, c + dx, i), (24, 56, 8))
                   for dy in (-1, 0, 1) for dx in (-1, 0, 1) for i in range(8))

    def dn_at(y, x, o):
        return sum(weight(config, "DN", o, 0, t, i)
                   * int(e1[2 * y + t, 2 * x + (i >> 2), i % 4])
                   for t in range(2) for i in range(8))

    def h1_at(y, x, o):
        return sum(weight(config, "H1", o, g, 3 * (dy + 1) + (dx + 1), i)
                   * value(dn, (y + dy, x + dx, 8 * g + i), (12, 28, 16))
                   for g in range(2) for dy in (-1, 0, 1) for dx in (-1, 0, 1)
                   for i in range(8))

    def d1_at(oy, ox, o):
        upsampled = sum(weight(config, "D1", o, 0, 0, i)
                        * int(h1[(oy + 4) >> 1, (ox + 4) >> 1, i]) for i in range(8))
        skip = sum(weight(config, "D1", o, 1, 0, i) * int(e1[oy + 4, ox + 4, i])
                   for i in range(4))
        return upsampled + skip

    def head_at(oy, ox, o):
        return sum(weight(config, "HEAD", o, 0, 0, i) * int(d1[oy, ox, i]) for i in range(8))

    points = {
        "E1":   (e1_at, [(0, 0, 0), (23, 55, 3), (11, 30, 2), (5, 0, 1)]),
        "DN":   (dn_at, [(0, 0, 0), (11, 27, 15), (4, 13, 9)]),
        "H1":   (h1_at, [(0, 0, 0), (11, 27, 7), (6, 14, 5), (3, 0, 4)]),
        "D1":   (d1_at, [(0, 0, 0), (15, 47, 7), (7, 20, 4), (8, 33, 1)]),
        "HEAD": (head_at, [(0, 0, 0), (15, 47, 1), (9, 5, 1)]),
    }
    for layer, (formula, where) in points.items():
        for y, x, o in where:
            s = formula(y, x, o)
            got = (int(tile.sums[layer][y, x, o]), int(maps[layer][y, x, o]))
            want = (s, requantize_one(config, layer, o, s))
            check(f"{layer} ({y}, {x}) channel {o}", got == want, f"{got}, expected {want}")

    oy, ox = 9, 5
    fy = int(tile.fy[oy, ox])
    r, w = int(maps["HEAD"][oy, ox, 0]), int(maps["HEAD"][oy, ox, 1])
    y = min(max(fy + ((4 * w * r + 8) >> 4), 0), 1023)
    check("blend at output pixel (9, 5)", int(tile.y[oy, ox]) == y)


# ============================================================================
# Bank schedule
# ============================================================================

def test_schedule():
    failures, cycles = schedule.run_checks("spec", quiet=True)
    check("bank schedule as specified", failures == 0, f"{failures} violations")
    check("schedule cycles", sum(cycles.values()) == 4456, sum(cycles.values()))
    for variant in ("h1-natural", "d1-plain"):
        failures, _ = schedule.run_checks(variant, quiet=True)
        check(f"schedule check rejects {variant}", failures > 0, f"{failures} violations")


# ============================================================================
# Case files, read back as the testbench reads them
# ============================================================================

def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def config_from_writes(writes):
    config = model.Config()
    staged = [0, 0, 0]
    for word in writes:
        address, data = word >> 32, word & 0xFFFFFFFF
        if address == model.REG_MOTION_TH:
            config.motion_th = data & 0x3FF
        elif 0x0100 <= address < 0x0100 + 8 * len(model.LAYERS):
            index = (address - 0x0100) // 8
            if address % 8 == 0:
                config.layer_cfg[index] = data
            else:
                config.layer_sat4[index] = data & 0xFFFF
        elif 0x1000 <= address < 0x3000:
            ram = (address >> 12) - 1
            lane = (address >> 2) & 3
            if lane < 3:
                staged[lane] = data
                continue
            value = staged[0] | (staged[1] << 32) | (staged[2] << 64) | (data << 96)
            config.ram[ram, (address >> 4) & 0xFF] = np.frombuffer(
                value.to_bytes(16, "little"), np.uint8)
    return config


def windows_from_beats(beats):
    windows = []
    for start in range(0, len(beats), model.WIN_BEATS):
        chunk = beats[start:start + model.WIN_BEATS]
        user = (chunk[0] >> 120) & 0x3FFF
        assert user & 1 and (chunk[-1] >> 134) & 1
        assert all((beat >> 120) & 0x7FFF == 0 for beat in chunk[1:-1])
        pixels = [(beat >> (20 * n)) & 0xFFFFF for beat in chunk for n in range(6)]
        pixels = np.array(pixels).reshape(3, model.FIELD_LINES, model.WIN_COLS)
        windows.append(model.Window(pixels & 0x3FF, pixels >> 10,
                                    (user >> 1) & 1, user >> 2))
    return windows


def test_cases():
    folders = sorted(p for p in CASES.iterdir() if (p / "meta.hex").exists()) \
        if CASES.exists() else []
    check("case folders present", len(folders) >= 4, len(folders))
    for folder in folders:
        meta = read_hex(folder / "meta.hex")
        writes = read_hex(folder / "axil.hex")
        beats = read_hex(folder / "vin.hex")
        expected = read_hex(folder / "vout.hex")
        check(f"{folder.name}: counts in meta.hex",
              meta[0] * model.WIN_BEATS == len(beats) and meta[1] == len(writes)
              and meta[2] == len(expected) == model.OUT_BEATS * meta[0])
        config = config_from_writes(writes)
        check(f"{folder.name}: MOTION_TH in meta.hex", meta[3] == config.motion_th)
        produced = []
        for window in windows_from_beats(beats):
            for data, user, last in model.run_tile(window, config).beats:
                produced.append((last << 93) | (user << 80) | data)
        check(f"{folder.name}: vout.hex from vin.hex and axil.hex",
              produced == expected)


def main():
    test_requantize()
    test_blend()
    test_fallback()
    test_layers()
    test_schedule()
    test_cases()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
