#!/usr/bin/env python3
# ==============================================================================
# lef_gds.py
# LEF pins against the GDS pin shapes
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

import lef


class CannotRun(Exception):
    pass


def layer_map(tech_file):
    """{LEF layer: ((GDS layer, pin datatype), (GDS layer, label datatype))} and the die
    area layer, from the layer map of the KLayout technology."""
    text = Path(tech_file).read_text()
    found = {(name, purpose): (int(layer), int(datatype)) for name, purpose, layer, datatype
             in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text)}
    layers = {name: (pin, found[(name, "LABEL")]) for (name, purpose), pin in found.items()
              if purpose == "PIN" and (name, "LABEL") in found}
    die = re.search(r"'DIEAREA : (\d+)/(\d+)'", text)
    if not layers or not die:
        raise CannotRun(f"no pin, label or die area layers in the layer map of {tech_file}")
    return layers, (int(die.group(1)), int(die.group(2)))


def gds_pins(layout, cell, layers):
    """{pin: {(LEF layer, box)}} of the pin shapes in the top cell. A shape takes the name
    of the label that lies on it, and without one the name of its net, because the label
    names the port where its net is named otherwise (scan_out[0] on scan_out_net_0)."""
    pins, unnamed = {}, []
    for name, (pin_layer, label_layer) in layers.items():
        index = layout.find_layer(*pin_layer)
        if index is None:
            continue
        labels = []
        label_index = layout.find_layer(*label_layer)
        if label_index is not None:
            labels = [(shape.text_pos, shape.text_string) for shape in cell.shapes(label_index).each()
                      if shape.is_text()]
        for shape in cell.shapes(index).each():
            if not shape.is_box():
                unnamed.append(f"{name} {shape}: not a box")
                continue
            box = shape.box
            names = {text for position, text in labels if box.contains(position)}
            if len(names) > 1:
                unnamed.append(f"{name} {box}: labels {', '.join(sorted(names))}")
                continue
            net = names.pop() if names else shape.property(1)
            if net is None:
                unnamed.append(f"{name} {box}: no label and no net name")
                continue
            pins.setdefault(str(net), set()).add((name, (box.left, box.bottom, box.right, box.top)))
    return pins, unnamed


def lef_pins(macro, dbu):
    """{pin: {(layer, box)}} in GDS units."""
    pins = {}
    for name, pin in macro.pins.items():
        for layer, corners in pin["shapes"]:
            pins.setdefault(name, set()).add((layer, tuple(round(value / dbu) for value in corners)))
    return pins


def describe(shapes, dbu):
    return ", ".join(f"{layer} ({' '.join(f'{value * dbu:g}' for value in box)})" for layer, box in sorted(shapes))


def check(args):
    for path in (args.lef, args.gds, args.tech):
        if not Path(path).is_file():
            raise CannotRun(f"missing input: {path}")
    try:
        macros = lef.read(args.lef)
    except (lef.LefError, ValueError, IndexError) as error:
        raise CannotRun(str(error))
    if args.macro not in macros:
        raise CannotRun(f"{args.lef} holds no macro {args.macro}")
    macro = macros[args.macro]
    if macro.origin != (0.0, 0.0):
        raise CannotRun(f"{args.macro} has the origin {macro.origin}, and only 0 0 is read")
    layers, die_layer = layer_map(args.tech)

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.macro)
    if cell is None:
        raise CannotRun(f"{args.gds} holds no cell {args.macro}")
    dbu = layout.dbu

    misses = []
    extra_layers = {layer for pin in macro.pins.values() for layer, _ in pin["shapes"]} - set(layers)
    if extra_layers:
        misses.append(f"LEF pin layers without a GDS pin layer: {', '.join(sorted(extra_layers))}")

    # Outline: the LEF size against the die area of the GDS
    die_index = layout.find_layer(*die_layer)
    if die_index is None or cell.shapes(die_index).is_empty():
        raise CannotRun(f"{args.gds} has no die area on {die_layer[0]}/{die_layer[1]}")
    box = cell.bbox_per_layer(die_index)
    if (box.left, box.bottom, box.right, box.top) != (0, 0, *(round(value / dbu) for value in macro.size)):
        misses.append(f"outline {macro.size[0]:g} x {macro.size[1]:g} in the LEF, "
                      f"({box.left * dbu:g} {box.bottom * dbu:g} {box.right * dbu:g} {box.top * dbu:g}) in the GDS")

    expected = lef_pins(macro, dbu)
    found, unnamed = gds_pins(layout, cell, layers)
    misses += [f"GDS pin shape {item}" for item in unnamed]
    for name in sorted(set(expected) | set(found)):
        want, have = expected.get(name, set()), found.get(name, set())
        if want == have:
            continue
        if not have:
            misses.append(f"{name}: no pin shape in the GDS, LEF {describe(want, dbu)}")
        elif not want:
            misses.append(f"{name}: no pin in the LEF, GDS {describe(have, dbu)}")
        else:
            misses.append(f"{name}: LEF {describe(want - have, dbu)}, GDS {describe(have - want, dbu)}")

    shapes = sum(len(value) for value in expected.values())
    if misses:
        print(f"LEF PINS FAIL: {args.macro}, {len(misses)} differences, such as {'; '.join(misses[:3])}")
        for miss in misses:
            print(f"  {miss}")
        return 1
    print(f"LEF PINS PASS: {args.macro}, {len(expected)} pins and {shapes} shapes equal in layer and box, "
          f"outline {macro.size[0]:g} x {macro.size[1]:g} um")
    return 0


def main():
    parser = argparse.ArgumentParser(description="LEF pins against the GDS pin shapes")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology with the LEF/DEF layer map")
    args = parser.parse_args()
    try:
        return check(args)
    except CannotRun as error:
        print(f"LEF PINS FAIL: cannot run, {error}")
        return 1
    except RuntimeError as error:
        print(f"LEF PINS FAIL: cannot run, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
