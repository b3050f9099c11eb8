#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Engine test cases from the reference model
# ============================================================================

import argparse
import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dei_model as model  # noqa: E402

# Bases away from address 0, so that a wrong base shows
WEIGHT_BASES = {"E1": 101, "DN": 3, "H1": 20, "D1": 60, "HEAD": 250}
SCALE_BASES  = {"E1": 200, "DN": 17, "H1": 90, "D1": 91, "HEAD": 64}

RELU = {"E1": True, "DN": True, "H1": False, "D1": True, "HEAD": False}
SAT4 = {"E1": 0x4, "DN": 0x8421, "H1": 0x80, "D1": 0x0, "HEAD": 0x2}


def operands(layer, maps):
    if layer == "E1":
        return model.e1_operands(maps["F0"])
    if layer == "DN":
        return model.dn_operands(maps["E1"])
    if layer == "H1":
        return model.h1_operands(maps["DN"])
    if layer == "D1":
        return model.d1_operands(maps["H1"], maps["E1"])
    return model.head_operands(maps["D1"])


# Full-range weights and scales, with the shift chosen so that about one
# result in twenty saturates
def random_case(rng):
    config = model.Config()
    config.motion_th = int(rng.integers(0, 1024))
    maps = {"F0": rng.integers(-128, 128, (model.FULL_ROWS, model.FULL_COLS, model.LANES))}
    for layer in model.LAYERS:
        taps, groups, passes, out_channels = model.SHAPES[layer]
        shape = (passes * model.COLUMNS, groups, taps, model.LANES)
        weights = rng.integers(-128, 128, shape)
        scales = rng.integers(1, 65536, out_channels)
        config.set_layer(layer, 0, RELU[layer], WEIGHT_BASES[layer], SCALE_BASES[layer],
                         SAT4[layer])
        config.set_weights(layer, weights)
        config.set_scales(layer, scales)

        products = np.abs(model.accumulate(operands(layer, maps), config.weights(layer))
                          * config.scales(layer))
        level = max(float(np.percentile(products, 95)), 1.0)
        shift = int(np.clip(np.ceil(np.log2(level / 127.0)), 0, 31))
        config.set_layer(layer, shift, RELU[layer], WEIGHT_BASES[layer], SCALE_BASES[layer],
                         SAT4[layer])
        sums = model.accumulate(operands(layer, maps), config.weights(layer))
        maps[layer], _ = model.requantize(sums, config.scales(layer), shift,
                                          RELU[layer], SAT4[layer])
    head = maps["HEAD"]
    return config, SimpleNamespace(maps=maps, r=head[..., 0], w=head[..., 1])


def write_hex(path, comment, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        out.write(f"// {comment}\n")
        out.write("\n".join(lines))
        out.write("\n")


def write_random(folder, seed):
    config, result = random_case(np.random.default_rng(seed))
    write_hex(folder / "axil.hex", f"random case, seed {seed}, AXI4-Lite writes {{addr, data}}",
              [f"{address:04x}{data:08x}" for address, data in config.axil_writes()])
    for name, image in model.bank_images(result).items():
        write_hex(folder / "debug" / f"{name}.hex", f"random case, seed {seed}, bank image {name}",
                  [f"{int(word):016x}" for band in image for word in band])
    for layer in model.LAYERS:
        values = result.maps[layer]
        print(f"  {layer:5} shift {config.shift(layer):2d}, {np.mean(values == 0):.2f} zero, "
              f"range {values.min()} .. {values.max()}")


def write_model_cases(folder):
    import gen_cases
    gen_cases.CASES = folder
    for name, windows, config in gen_cases.build_cases():
        gen_cases.write_case(name, windows, config)
        print(f"  case {name} written")


def main():
    parser = argparse.ArgumentParser(description="Write engine test cases.")
    parser.add_argument("folder", type=Path, help="folder of the case, or of all model cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model-cases", action="store_true",
                        help="write the model's own cases into FOLDER")
    args = parser.parse_args()
    if args.model_cases:
        write_model_cases(args.folder)
    else:
        print(f"random case into {args.folder}")
        write_random(args.folder, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
