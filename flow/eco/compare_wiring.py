#!/usr/bin/env python3
# ============================================================================
# compare_wiring.py
# Net-by-net wiring difference between two DEFs
# ============================================================================

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

SECTIONS = ("SPECIALNETS", "NETS")
STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def plain(name):
    """A DEF name without escapes, so that a list may spell it either way."""
    return name.replace("\\", "")


def lef_via_layers(paths):
    layers = {}
    for path in paths:
        via = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                via = words[1]
                layers[via] = set()
            elif words[0] == "END" and via is not None and len(words) > 1 and words[1] == via:
                via = None
            elif words[0] == "LAYER" and via is not None:
                layers[via].add(words[1])
    return layers


def read_def(path):
    """Units, the layers of the DEF's own vias, and each net's entry as text."""
    units = 1000
    via_layers = {}
    nets = {section: {} for section in SECTIONS}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in SECTIONS or words[0] == "VIAS":
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                entry = []
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(entry)
            tokens = text.split()
            if section == "VIAS":
                layers = set()
                for index, token in enumerate(tokens):
                    if token == "LAYERS":
                        layers.update(tokens[index + 1:index + 4])
                    elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                        layers.add(tokens[index + 1])
                via_layers[tokens[1]] = layers
            else:
                nets[section][plain(tokens[1])] = text
    return units, via_layers, nets


def coordinate(token, previous):
    return previous if token == "*" else int(token)


class Entry:
    """Connections, options and shapes of one net."""

    def __init__(self, text, special):
        self.tokens = text.replace(";", " ; ").split()
        self.special = special
        self.connections = []
        self.options = []
        self.shapes = Counter()
        self.layer_of = {}
        self.parse()

    def parse(self):
        tokens = self.tokens
        index = 2
        while tokens[index] == "(":
            end = tokens.index(")", index)
            self.connections.append(" ".join(tokens[index + 1:end]))
            index = end + 1
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ValueError(f"unexpected {tokens[index]} in net {tokens[1]}")
            key = tokens[index + 1]
            if key in STATUS:
                index = self.wiring(key, index + 2)
            elif key == "SHIELD":
                index = self.wiring(f"SHIELD {tokens[index + 2]}", index + 3)
            elif key in ("RECT", "POLYGON"):
                end = index + 3
                while tokens[end] == "(":
                    end = tokens.index(")", end) + 1
                shape = ("shape", key, tokens[index + 2], " ".join(tokens[index + 3:end]))
                self.add(shape, tokens[index + 2], 0)
                index = end
            else:
                end = index + 2
                while tokens[end] not in ("+", ";"):
                    end += 1
                self.options.append(" ".join(tokens[index + 1:end]))
                index = end
        self.connections.sort()

    def add(self, shape, layer, length):
        self.shapes[shape] += 1
        self.layer_of[shape] = (layer, length)

    def wiring(self, status, index):
        tokens = self.tokens
        while True:
            # One path: layer, width of special wiring, then points, vias and patches
            layer = tokens[index]
            index += 1
            width = None
            if self.special and tokens[index].isdigit():
                width = int(tokens[index])
                index += 1
            style = []
            mask = None
            point = None
            while True:
                token = tokens[index]
                if token == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    style.append(" ".join(tokens[index + 1:index + 3]))
                    index += 3
                elif token == "TAPER":
                    style.append(token)
                    index += 1
                elif token in ("TAPERRULE", "STYLE"):
                    style.append(" ".join(tokens[index:index + 2]))
                    index += 2
                elif token == "MASK":
                    mask = tokens[index + 1]
                    index += 2
                elif token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    x = coordinate(values[0], point[0] if point else None)
                    y = coordinate(values[1], point[1] if point else None)
                    extension = values[2] if len(values) > 2 else None
                    new = (x, y, extension)
                    if point is not None:
                        ends = tuple(sorted((point, new), key=lambda p: (p[0], p[1])))
                        length = abs(new[0] - point[0]) + abs(new[1] - point[1])
                        shape = ("wire", status, layer, width, tuple(style), mask, ends)
                        self.add(shape, layer, length)
                    point = new
                    mask = None
                    index = end + 1
                elif token == "RECT":
                    end = tokens.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
                    box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                    self.add(("patch", status, layer, tuple(style), mask, box), layer, 0)
                    mask = None
                    index = end + 1
                elif token == "VIRTUAL":
                    end = tokens.index(")", index)
                    x = coordinate(tokens[index + 2], point[0])
                    y = coordinate(tokens[index + 3], point[1])
                    self.add(("virtual", status, layer, point[:2], (x, y)), layer, 0)
                    point = (x, y, None)
                    index = end + 1
                elif token in ("NEW", ";", "+"):
                    break
                else:
                    # A via at the current point, with its orientation or array
                    end = index + 1
                    if tokens[end] in ORIENTS:
                        end += 1
                    elif tokens[end] == "DO":
                        end += 7
                    via = ("via", status, token, " ".join(tokens[index + 1:end]), tuple(style),
                           mask, point[:2])
                    self.add(via, ("via", token, layer), 0)
                    mask = None
                    index = end
            if tokens[index] != "NEW":
                return index
            index += 1


def shape_layers(layer, via_layers):
    if isinstance(layer, tuple):
        _, name, path_layer = layer
        return via_layers.get(name, {path_layer})
    return {layer}


def lengths(entry, units):
    by_layer = defaultdict(float)
    vias = 0
    for shape, count in entry.shapes.items():
        layer, length = entry.layer_of[shape]
        if isinstance(layer, tuple):
            vias += count
        else:
            by_layer[layer] += count * length / units
    return by_layer, vias


def read_names(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.add(plain(line))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--allow", help="nets that may differ, one name a line")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers on which nothing may differ")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs that define the vias")
    parser.add_argument("--show", type=int, default=50, help="differing nets listed at most")
    parser.add_argument("--quiet", action="store_true", help="print the nets outside the list and the verdict alone")
    args = parser.parse_args()

    allowed = read_names(args.allow) if args.allow else set()
    frozen = set(args.frozen)
    via_layers = lef_via_layers(args.lef)
    units, before_vias, before = read_def(args.before)
    after_units, after_vias, after = read_def(args.after)
    if after_units != units:
        print(f"WIRING FAIL: units differ, {units} and {after_units}")
        return 1
    via_layers.update(before_vias)
    via_layers.update(after_vias)

    # Nets whose entries differ
    differing = []
    added = defaultdict(lambda: [0.0, 0.0])
    vias = [0, 0]
    frozen_changes = defaultdict(set)
    for section in SECTIONS:
        special = section == "SPECIALNETS"
        for name in sorted(set(before[section]) | set(after[section])):
            old_text = before[section].get(name)
            new_text = after[section].get(name)
            if old_text == new_text:
                continue
            old = Entry(old_text, special) if old_text else None
            new = Entry(new_text, special) if new_text else None
            changes = []
            if old is None:
                changes.append("added")
            elif new is None:
                changes.append("removed")
            else:
                if old.connections != new.connections:
                    changes.append("connections")
                if old.options != new.options:
                    changes.append("options")
                if old.shapes != new.shapes:
                    changes.append("wiring")
            if not changes:
                continue
            totals = []
            for side, entry in enumerate((old, new)):
                if entry is None:
                    totals.append(0.0)
                    continue
                by_layer, count = lengths(entry, units)
                for layer, length in by_layer.items():
                    added[layer][side] += length
                vias[side] += count
                totals.append(sum(by_layer.values()))
            old_shapes = old.shapes if old else Counter()
            new_shapes = new.shapes if new else Counter()
            layer_of = {**(old.layer_of if old else {}), **(new.layer_of if new else {})}
            for shape in (old_shapes - new_shapes) + (new_shapes - old_shapes):
                frozen_changes[name] |= shape_layers(layer_of[shape][0], via_layers) & frozen
            differing.append((name, section, ", ".join(changes), totals[0], totals[1]))

    outside = [row for row in differing if row[0] not in allowed]
    print(f"Nets that differ: {len(differing)}, {len(differing) - len(outside)} of them allowed")
    shown = outside if args.quiet else differing
    if shown:
        print(f"  {'net':<40} {'section':<12} {'change':<24} {'before um':>10} {'after um':>10}")
        for name, section, change, old_length, new_length in shown[:args.show]:
            mark = "" if name in allowed else "  not allowed"
            print(f"  {name:<40} {section:<12} {change:<24} {old_length:>10.3f} {new_length:>10.3f}{mark}")
        if len(shown) > args.show:
            print(f"  ... {len(shown) - args.show} more")

    # Wire added by layer
    if not args.quiet:
        print("Wire of those nets by layer:")
        print(f"  {'layer':<8} {'before um':>10} {'after um':>10} {'added um':>10}")
        for layer in sorted(added, key=lambda name: (len(name), name)):
            old_length, new_length = added[layer]
            print(f"  {layer:<8} {old_length:>10.3f} {new_length:>10.3f} {new_length - old_length:>10.3f}")
        old_total = sum(pair[0] for pair in added.values())
        new_total = sum(pair[1] for pair in added.values())
        print(f"  {'total':<8} {old_total:>10.3f} {new_total:>10.3f} {new_total - old_total:>10.3f}")
        print(f"  {'vias':<8} {vias[0]:>10} {vias[1]:>10} {vias[1] - vias[0]:>10}")

    failures = []
    if outside:
        failures.append(f"{len(outside)} nets outside the allowed list differ ({outside[0][0]} first)")
    for name, layers in sorted(frozen_changes.items()):
        if layers:
            failures.append(f"net {name} differs on frozen layers {' '.join(sorted(layers))}")
    for failure in failures:
        print(f"WIRING FAIL: {failure}")
    if failures:
        return 1
    print("WIRING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
