#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Test cases for the testbench from the model
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

import dei_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Layer table placement: weight bases and scale words
WEIGHT_BASES = {"E1": 0, "DN": 9, "H1": 17, "D1": 53, "HEAD": 57}
SCALE_BASES  = {"E1": 64, "DN": 65, "H1": 66, "D1": 67, "HEAD": 68}

# Lines and columns of one field
FIELD_SHAPE = (model.FIELD_LINES, model.WIN_COLS)


# ============================================================================
# Synthetic scene
# ============================================================================

# Luma and chroma of the scene at frame position (x, y) and field time t
def scene(x, y, t):
    luma = 420.0 + 0.0 * x
    chroma_b = 512.0 + 90.0 * np.sin(x / 23.0)
    chroma_r = 512.0 + 70.0 * np.cos(y / 11.0)

    texture = (x >= 90) & (x < 170)
    luma = np.where(texture, luma + 110.0 * np.sin(2 * np.pi * x / 9.5)
                    * np.sin(2 * np.pi * y / 7.0), luma)

    ramp = (x >= 170) & (x < 230)
    luma = np.where(ramp, 150.0 + 9.0 * (x - 170), luma)

    bar = np.mod(x - 0.8 * y - 6.0 * t, 72.0) < 26.0
    bar &= (x >= 40)
    luma = np.where(bar, 860.0, luma)
    chroma_r = np.where(bar, chroma_r + 180.0, chroma_r)

    disc = (x - 70.0 - 5.0 * t) ** 2 + (y - 26.0 + 2.0 * t) ** 2 < 14.0 ** 2
    luma = np.where(disc, 120.0, luma)
    chroma_b = np.where(disc, chroma_b - 150.0, chroma_b)

    flat = (x < 40) & (y < 20)
    luma = np.where(flat, 512.0, luma)
    return luma, chroma_b, chroma_r


def scene_window(rng, x0, y0, parity, tile, noise=6.0):
    luma = np.zeros((3,) + FIELD_SHAPE)
    chroma = np.zeros((3,) + FIELD_SHAPE)
    cols = np.arange(model.WIN_COLS)
    for field in range(3):
        offset = parity if field == 1 else 1 - parity
        rows = 2 * np.arange(model.FIELD_LINES) + offset
        x, y = np.meshgrid(x0 + cols, y0 + rows)
        y_value, cb, cr = scene(x.astype(float), y.astype(float), field - 1)
        c_value = np.where(cols % 2 == 0, cb, cr)
        luma[field] = y_value + rng.normal(0.0, noise, FIELD_SHAPE)
        chroma[field] = c_value + rng.normal(0.0, noise / 2, FIELD_SHAPE)
    luma = np.clip(np.rint(luma), 0, model.PIXEL_MAX).astype(np.int64)
    chroma = np.clip(np.rint(chroma), 0, model.PIXEL_MAX).astype(np.int64)
    return model.Window(luma, chroma, parity, tile)


# ============================================================================
# Extreme content
# ============================================================================

def extreme_windows(rng):
    cols = np.arange(model.WIN_COLS)[None, :]
    lines = np.arange(model.FIELD_LINES)[:, None]
    full = model.PIXEL_MAX

    # Pixel checkerboard over full-range motion on the left, static black right
    checker = ((cols + lines) % 2) * full
    left = np.broadcast_to(cols < 30, FIELD_SHAPE)
    luma0 = np.stack([np.zeros(FIELD_SHAPE, np.int64),
                      np.where(left, checker, full),
                      np.where(left, full, 0)])
    chroma0 = np.stack([np.full(FIELD_SHAPE, full),
                        checker + np.zeros(FIELD_SHAPE, np.int64),
                        np.zeros(FIELD_SHAPE, np.int64)])

    # Line stripes, 4x4 checkerboard and uniform noise over reversed motion
    stripes = np.broadcast_to((lines % 2) * full, FIELD_SHAPE)
    blocks = ((cols // 4 + lines // 2) % 2) * full
    noise = rng.integers(0, full + 1, (3,) + FIELD_SHAPE)
    top = np.broadcast_to(lines < 7, FIELD_SHAPE)
    current = np.where(cols < 20, stripes, np.where(cols < 40, blocks, noise[1]))
    luma1 = np.stack([np.where(top, full, noise[0]),
                      current,
                      np.where(top, 0, noise[2])])
    chroma1 = np.stack([np.where(top, 0, full) + np.zeros(FIELD_SHAPE, np.int64),
                        np.where(cols % 2 == 0, blocks, full - blocks),
                        rng.integers(0, full + 1, FIELD_SHAPE)])

    return [model.Window(luma0, chroma0, 0, 0xFFF),
            model.Window(luma1, chroma1, 1, 0xAAA)]


# ============================================================================
# Weight sets
# ============================================================================

def layer_operands(layer, maps):
    if layer == "E1":
        return model.e1_operands(maps["F0"])
    if layer == "DN":
        return model.dn_operands(maps["E1"])
    if layer == "H1":
        return model.h1_operands(maps["DN"])
    if layer == "D1":
        return model.d1_operands(maps["H1"], maps["E1"])
    return model.head_operands(maps["D1"])


# Largest shift whose scales map each channel's level to the target
def fit_scales(levels, targets, largest=65535.0):
    levels = np.maximum(np.asarray(levels, float), 1.0)
    targets = np.asarray(targets, float)
    shift = int(np.floor(np.min(np.log2(largest * levels / targets))))
    shift = max(0, min(31, shift))
    scales = np.clip(np.rint(targets * 2.0 ** shift / levels), 1, largest)
    return shift, scales.astype(np.int64)


# Residual weights with zero mean response to the average D1 pixel
def centred(weights, states):
    mean = np.mean([state["D1"].reshape(-1, model.LANES).mean(axis=0)
                    for state in states], axis=0)
    weights = weights - mean * (weights @ mean) / max(mean @ mean, 1e-9)
    return np.clip(np.rint(weights), -128, 127).astype(np.int64)


def workload_config(windows, rng, motion_th):
    config = model.Config()
    config.motion_th = motion_th
    states = [{"F0": model.feature_map(model.fallback(w, motion_th))} for w in windows]

    for layer in model.LAYERS:
        taps, groups, passes, out_channels = model.SHAPES[layer]
        relu = layer != "HEAD"
        sat4 = 0b10 if layer == "HEAD" else 0
        shape = (passes * model.COLUMNS, groups, taps, model.LANES)
        weights = np.clip(np.rint(rng.normal(0.0, 10.0, shape)), -48, 48).astype(np.int64)
        if layer == "HEAD":
            weights[0] = centred(weights[0, 0, 0], states)
            weights[1] = np.abs(weights[1]) + 1
        config.set_layer(layer, 0, relu, WEIGHT_BASES[layer], SCALE_BASES[layer], sat4)
        config.set_weights(layer, weights)

        sums = np.concatenate([
            model.accumulate(layer_operands(layer, state), weights[:out_channels])
            .reshape(-1, out_channels) for state in states])
        if layer == "HEAD":
            levels = [np.percentile(np.abs(sums[:, 0]), 99.5),
                      np.percentile(sums[:, 1], 50)]
            targets = [100.0, 7.0]
        else:
            levels = [np.percentile(sums[:, o][sums[:, o] > 0], 99.5)
                      if np.any(sums[:, o] > 0) else 1.0
                      for o in range(out_channels)]
            targets = [110.0] * out_channels
        shift, scales = fit_scales(levels, targets)
        config.set_layer(layer, shift, relu, WEIGHT_BASES[layer], SCALE_BASES[layer], sat4)
        config.set_scales(layer, scales)

        for state in states:
            operands = layer_operands(layer, state)
            state[layer], _ = model.requantize(
                model.accumulate(operands, config.weights(layer)),
                config.scales(layer), shift, relu, sat4)
    return config


# The workload's slot words with every bit inverted, so that each weight bit
# is set in one of the two cases. Scales stay below 256, which keeps the high
# byte of every scale zero, and only DN uses ReLU.
def complement_config(base, windows):
    config = model.Config()
    config.motion_th = base.motion_th
    states = [{"F0": model.feature_map(model.fallback(w, base.motion_th))} for w in windows]

    for layer in model.LAYERS:
        _, _, _, out_channels = model.SHAPES[layer]
        relu = layer == "DN"
        sat4 = base.sat4(layer)
        config.set_layer(layer, 0, relu, WEIGHT_BASES[layer], SCALE_BASES[layer], sat4)
        config.set_weights(layer, ~base.column_weights(layer))

        sums = np.concatenate([
            model.accumulate(layer_operands(layer, state), config.weights(layer))
            .reshape(-1, out_channels) for state in states])
        if layer == "HEAD":
            positive = sums[:, 1][sums[:, 1] > 0]
            levels = [np.percentile(np.abs(sums[:, 0]), 99.5),
                      np.percentile(positive, 75) if positive.size else 1.0]
            targets = [100.0, 7.0]
        else:
            levels = [np.percentile(np.abs(sums[:, o]), 99.5) for o in range(out_channels)]
            targets = [110.0] * out_channels
        shift, scales = fit_scales(levels, targets, 255.0)
        config.set_layer(layer, shift, relu, WEIGHT_BASES[layer], SCALE_BASES[layer], sat4)
        config.set_scales(layer, scales)

        for state in states:
            state[layer], _ = model.requantize(
                model.accumulate(layer_operands(layer, state), config.weights(layer)),
                config.scales(layer), shift, relu, sat4)
    return config


def extreme_config(rng):
    config = model.Config()
    config.motion_th = 0

    # Layer: shift, ReLU, SAT4 and scale range
    plan = {
        "E1":   (6,  False, 0,      (200, 4000)),
        "DN":   (14, True,  0x1020, (1000, 65535)),
        "H1":   (31, False, 0,      (65535, 65535)),
        "D1":   (0,  True,  0,      None),
        "HEAD": (9,  False, 0b10,   (20, 60)),
    }
    for layer in model.LAYERS:
        taps, groups, passes, out_channels = model.SHAPES[layer]
        shift, relu, sat4, scale_range = plan[layer]
        shape = (passes * model.COLUMNS, groups, taps, model.LANES)
        magnitude = rng.integers(64, 128, shape)
        sign = rng.choice([-1, 1], shape)
        weights = np.clip(magnitude * sign, -128, 127)
        config.set_layer(layer, shift, relu, WEIGHT_BASES[layer], SCALE_BASES[layer], sat4)
        config.set_weights(layer, weights)
        if layer == "D1":
            config.set_scales(layer, [0, 1, 2, 3, 65535, 1, 1, 0])
        else:
            low, high = scale_range
            config.set_scales(layer, rng.integers(low, high + 1, out_channels))
    return config


# ============================================================================
# Files
# ============================================================================

def write_hex(path, comment, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        out.write(f"// Generated by model/gen_cases.py: {comment}\n")
        out.write("\n".join(lines))
        out.write("\n")


def write_case(name, windows, config):
    folder = CASES / name
    results = [model.run_tile(window, config) for window in windows]
    writes = config.axil_writes()

    write_hex(folder / "meta.hex", f"case {name}, windows, AXI4-Lite writes, "
              "output beats, MOTION_TH",
              [f"{value:08x}" for value in
               (len(windows), len(writes), model.OUT_BEATS * len(windows),
                config.motion_th)])
    write_hex(folder / "axil.hex", f"case {name}, AXI4-Lite writes {{addr, data}}",
              [f"{address:04x}{data:08x}" for address, data in writes])
    write_hex(folder / "vin.hex", f"case {name}, input beats {{tlast, tuser, tdata}}",
              [f"{(last << 134) | (user << 120) | data:040x}"
               for window in windows for data, user, last in window.beats()])
    write_hex(folder / "vout.hex", f"case {name}, output beats {{tlast, tuser, tdata}}",
              [f"{(last << 93) | (user << 80) | data:032x}"
               for result in results for data, user, last in result.beats])

    first = results[0]
    for image_name, image in model.bank_images(first).items():
        write_hex(folder / "debug" / f"{image_name}.hex",
                  f"case {name}, window 0, bank image {image_name}",
                  [f"{int(word):016x}" for band in image for word in band])
    write_hex(folder / "debug" / "fallback.hex",
              f"case {name}, window 0, fallback {{FC, FY}}",
              [f"{(int(c) << 10) | int(y):05x}"
               for y, c in zip(first.fy.ravel(), first.fc.ravel())])
    return results


# ============================================================================
# Statistics
# ============================================================================

def layer_statistics(results, config, layer):
    rounded = np.concatenate([r.rounded[layer].reshape(-1, r.rounded[layer].shape[-1])
                              for r in results])
    out = np.concatenate([r.maps[layer].reshape(-1, rounded.shape[-1]) for r in results])
    channels = np.arange(rounded.shape[-1])
    four_bit = ((config.sat4(layer) >> channels) & 1).astype(bool)
    high = np.where(four_bit, 15, 127)
    low = np.where(four_bit, 0, -128)
    relu = config.relu(layer)
    return {
        "high": np.mean(rounded > high),
        "low": np.mean((rounded < low) & (not relu or four_bit)),
        "relu": np.mean(rounded < 0) if relu else 0.0,
        "zero": np.mean(out == 0),
        "min": int(out.min()),
        "max": int(out.max()),
    }


def print_statistics(name, results, config):
    print(f"case {name}: {len(results)} windows, MOTION_TH {config.motion_th}")
    print(f"  {'layer':5} {'shift':>5} {'sat high':>9} {'sat low':>8} "
          f"{'ReLU':>6} {'zero':>6} {'range':>12}")
    for layer in model.LAYERS:
        s = layer_statistics(results, config, layer)
        print(f"  {layer:5} {config.shift(layer):5d} {s['high']:9.3f} {s['low']:8.3f} "
              f"{s['relu']:6.3f} {s['zero']:6.3f} {s['min']:5d} .. {s['max']:4d}")

    r = np.concatenate([x.r.ravel() for x in results])
    w = np.concatenate([x.w.ravel() for x in results])
    w_rounded = np.concatenate([x.rounded["HEAD"][..., 1].ravel() for x in results])
    fy = np.concatenate([x.fy.ravel() for x in results])
    y = np.concatenate([x.y.ravel() for x in results])
    raw = fy + ((4 * w * r + 8) >> 4)
    moving = np.concatenate([x.fallback.moving[6:22, 6:54].ravel() for x in results])
    interp = np.concatenate([~x.fallback.original[6:22, 6:54].ravel() for x in results])
    direction = np.concatenate([x.fallback.direction[6:22, 6:54].ravel() for x in results])
    print(f"  r {r.min()} .. {r.max()}, w {w.min()} .. {w.max()} "
          f"(before saturation {w_rounded.min()} .. {w_rounded.max()}, "
          f"{np.mean(w_rounded > 15):.3f} above 15, {np.mean(w_rounded < 0):.3f} below 0)")
    print(f"  blend changes {np.sum(y != fy)} of {y.size} pixels, "
          f"clamps {np.sum(raw < 0)} at 0 and {np.sum(raw > model.PIXEL_MAX)} at 1023")
    print(f"  fallback: {np.sum(moving)} of {np.sum(interp)} interpolated pixels moving, "
          f"d* = -1, 0, +1 on {np.sum(moving & (direction == -1))}, "
          f"{np.sum(moving & (direction == 0))}, {np.sum(moving & (direction == 1))}")


# ============================================================================
# Cases
# ============================================================================

def build_cases():
    rng = np.random.default_rng(20250)

    workload = [scene_window(rng, x0, y0, tile % 2, tile)
                for tile, (x0, y0) in enumerate(((10, 0), (60, 8), (110, 16), (150, 4)))]
    config = workload_config(workload, np.random.default_rng(7), motion_th=40)

    parity_source = scene_window(rng, 40, 12, 0, 0)
    parity = [model.Window(parity_source.luma, parity_source.chroma, p, 0x100 + p)
              for p in (0, 1)]

    single = [scene_window(rng, 180, 20, 1, 0x7E5)]

    extremes = extreme_windows(np.random.default_rng(11))
    extreme = extreme_config(np.random.default_rng(13))

    complement = complement_config(config, workload)

    return [("workload", workload, config),
            ("extremes", extremes, extreme),
            ("parity", parity, config),
            ("single", single, config),
            ("complement", workload, complement)]


def main():
    parser = argparse.ArgumentParser(description="Write the test cases into tests/cases.")
    parser.add_argument("cases", nargs="*", help="cases to write, all when none given")
    args = parser.parse_args()

    for name, windows, config in build_cases():
        if args.cases and name not in args.cases:
            continue
        results = write_case(name, windows, config)
        print_statistics(name, results, config)
    return 0


if __name__ == "__main__":
    sys.exit(main())
