#!/usr/bin/env python3
# ==============================================================================
# base_digest.py
# Digest of a level's base layers, and its check
# ==============================================================================

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

MAKE_TARGET = "base-digest"
BAND_MICRONS = 20
DETAIL_LINES = 20

# A token runs to the next unescaped blank, and a backslash keeps the
# character after it, so that escaped names stay whole
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|(?:[^\s\\]+|\\.)+', re.S)

PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Standard cells of the kit by name, and the flavour that the fault swaps in
STANDARD_CELL = re.compile(r"^(?!FILLER|DECAP|TAPCELL).*_ASAP7_75t_(R|L|SL)$")
OTHER_FLAVOUR = {"R": "L", "L": "R", "SL": "R"}


class DigestError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def statements(lines):
    """Token lists of the DEF's statements, without their semicolons."""
    current = []
    for line in lines:
        if "\\" in line or '"' in line:
            tokens = TOKEN.findall(line)
        else:
            tokens = line.split()
        if not tokens:
            continue

        # One statement on one line, as the writer leaves nearly all of them
        if not current and len(tokens) > 1 and tokens[-1] == ";" and tokens[0] != "END" and ";" not in tokens[:-1]:
            yield tokens[:-1]
            continue

        for token in tokens:
            if token == ";":
                if current:
                    yield current
                current = []
            elif current == ["END"]:
                yield ["END", token]
                current = []
            else:
                current.append(token)
    if current:
        yield current


def component_line(words, where):
    """The digest line of one COMPONENTS statement, its master and its origin's y."""
    if len(words) < 3 or words[0] != "-":
        raise DigestError(f"{where}: component statement cannot be parsed: {' '.join(words[:8])}")
    name, master = words[1], words[2]
    for index in range(3, len(words) - 1):
        if words[index] == "+" and words[index + 1] in PLACEMENTS:
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                raise DigestError(f"{where}: placement of {name} cannot be parsed")
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                raise DigestError(f"{where}: placement of {name} cannot be parsed") from None
            return f"{name} {master} {x} {y} {place[4]} {words[index + 1]}", master, y
    return f"{name} {master} - - - UNPLACED", master, None


def read_def(def_path):
    """Design, units, die, rows and component lines of a DEF."""
    layout = {"design": None, "units": None, "die": None, "rows": [], "components": []}
    declared = None
    ended = False
    try:
        with open(def_path, encoding="latin-1") as source:
            parts = statements(source)
            for words in parts:
                keyword = words[0]
                if keyword == "DESIGN" and len(words) > 1:
                    layout["design"] = words[1]
                elif keyword == "UNITS" and len(words) == 4 and words[3].isdigit():
                    layout["units"] = words[3]
                elif keyword == "DIEAREA":
                    layout["die"] = " ".join(words[1:])
                elif keyword == "ROW":
                    layout["rows"].append(" ".join(words))
                elif keyword == "COMPONENTS":
                    if len(words) != 2 or not words[1].isdigit():
                        raise DigestError(f"{def_path}: COMPONENTS header cannot be parsed")
                    declared = int(words[1])
                    for words in parts:
                        if words == ["END", "COMPONENTS"]:
                            ended = True
                            break
                        layout["components"].append(component_line(words, def_path))
                    break
    except OSError as error:
        raise DigestError(f"{def_path} cannot be read, {error.strerror or error}") from None

    if declared is None:
        if layout["design"] is None:
            raise DigestError(f"{def_path} is empty or not a DEF")
        raise DigestError(f"{def_path} has no COMPONENTS section")
    if not ended:
        raise DigestError(f"{def_path} ends inside its COMPONENTS section")
    if len(layout["components"]) != declared:
        raise DigestError(f"{def_path} declares {declared} components and holds {len(layout['components'])}")
    if not layout["components"]:
        raise DigestError(f"{def_path} holds no components")
    for key, statement in (("design", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA")):
        if layout[key] is None:
            raise DigestError(f"{def_path} has no {statement} statement")
    return layout


# ------------------------------------------------------------------------------
# Digest figures
# ------------------------------------------------------------------------------

def sha256(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode("latin-1"))
        digest.update(b"\n")
    return digest.hexdigest()


def die_span(die, def_path):
    """Lowest and highest y of the die's points."""
    numbers = [int(word) for word in die.split() if word.lstrip("-").isdigit()]
    if len(numbers) < 4 or len(numbers) % 2:
        raise DigestError(f"{def_path}: DIEAREA cannot be parsed: {die}")
    return min(numbers[1::2]), max(numbers[1::2])


def band_figures(components, band_size, die):
    """Instance count and hash of every band, empty bands of the die included."""
    bands = {}
    for line, _, y in components:
        bands.setdefault("unplaced" if y is None else y // band_size, []).append(line)
    low, high = die
    for index in range(low // band_size, (high - 1) // band_size + 1):
        bands.setdefault(index, [])
    return {index: (len(lines), sha256(sorted(lines))) for index, lines in bands.items()}


def figures(layout, band_size, def_path):
    lines = sorted(line for line, _, _ in layout["components"])
    die = f"DIEAREA {layout['die']}"
    rows = sorted(layout["rows"])
    return {
        "design": layout["design"],
        "units": layout["units"],
        "die": layout["die"],
        "rows": len(rows),
        "instances": len(lines),
        "rows_sha256": sha256([die] + rows),
        "base_sha256": sha256([die] + rows + lines),
        "masters": Counter(master for _, master, _ in layout["components"]),
        "bands": band_figures(layout["components"], band_size, die_span(layout["die"], def_path)),
    }


def band_order(index):
    return (index == "unplaced", index)


# ------------------------------------------------------------------------------
# Digest file
# ------------------------------------------------------------------------------

def write(args):
    layout = read_def(args.def_path)
    if layout["design"] != args.level:
        raise DigestError(f"{args.def_path} holds design {layout['design']}, not {args.level}")
    band_size = round(args.band * int(layout["units"]))
    if band_size <= 0:
        raise DigestError(f"band of {args.band} um is too small")
    found = figures(layout, band_size, args.def_path)

    lines = [
        f"# Generated by make {MAKE_TARGET} (flow/common/base_digest.py write), do not edit",
        f"# Base layers of {args.level} from {args.def_path}",
        "",
        f"level        {args.level}",
        f"units        {found['units']}",
        f"die          {found['die']}",
        f"rows         {found['rows']}",
        f"instances    {found['instances']}",
        f"band_size    {band_size}",
        f"rows_sha256  {found['rows_sha256']}",
        f"base_sha256  {found['base_sha256']}",
        "",
    ]
    width = max(len(master) for master in found["masters"])
    for master in sorted(found["masters"]):
        lines.append(f"master  {master:{width}s}  {found['masters'][master]:7d}")
    lines.append("")
    for index in sorted(found["bands"], key=band_order):
        count, digest = found["bands"][index]
        low, high = ("-", "-") if index == "unplaced" else (str(index * band_size), str((index + 1) * band_size))
        lines.append(f"band  {index!s:>8s}  {low:>8s}  {high:>8s}  {count:7d}  {digest}")

    out = Path(args.out)
    scratch = out.with_name(out.name + ".new")
    scratch.write_text("\n".join(lines) + "\n", encoding="latin-1")
    scratch.replace(out)
    print(f"BASE DIGEST: wrote {out}, {args.level} with {found['instances']} instances "
          f"in {found['rows']} rows and {len(found['bands'])} bands")
    return 0


HEADER_KEYS = ("level", "units", "die", "rows", "instances", "band_size", "rows_sha256", "base_sha256")
SHA = re.compile(r"^[0-9a-f]{64}$")


def read_digest(digest_path):
    try:
        text = Path(digest_path).read_text(encoding="latin-1")
    except OSError as error:
        raise DigestError(f"{digest_path} cannot be read, {error.strerror or error}") from None

    digest = {"masters": {}, "bands": {}}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{digest_path}:{number}"
        key = words[0]
        try:
            if key in ("level", "units", "die") and len(words) > 1:
                value = line.split(None, 1)[1].strip()
                value = " ".join(value.split())
            elif key in ("rows", "instances", "band_size") and len(words) == 2:
                value = int(words[1])
            elif key in ("rows_sha256", "base_sha256") and len(words) == 2 and SHA.match(words[1]):
                value = words[1]
            elif key == "master" and len(words) >= 3:
                master, count = line.split(None, 1)[1].rsplit(None, 1)
                if master in digest["masters"]:
                    raise ValueError
                digest["masters"][master] = int(count)
                continue
            elif key == "band" and len(words) == 6 and SHA.match(words[5]):
                index = words[1] if words[1] == "unplaced" else int(words[1])
                if index in digest["bands"]:
                    raise ValueError
                digest["bands"][index] = (int(words[4]), words[5])
                continue
            else:
                raise ValueError
        except ValueError:
            raise DigestError(f"{where}: line cannot be parsed: {line.strip()}") from None
        if key in digest:
            raise DigestError(f"{where}: {key} is given twice")
        digest[key] = value

    missing = [key for key in HEADER_KEYS if key not in digest]
    if missing:
        raise DigestError(f"{digest_path} has no {', '.join(missing)} line")
    if not digest["masters"] or not digest["bands"] or digest["band_size"] <= 0:
        raise DigestError(f"{digest_path} holds no master counts or no bands")
    return digest


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(args):
    digest = read_digest(args.digest)
    layout = read_def(args.def_path)
    band_size = digest["band_size"]
    found = figures(layout, band_size, args.def_path)
    found["level"] = found["design"]
    differences = []

    # Header figures
    header = [key for key in ("level", "units", "die", "rows", "instances") if digest[key] != found[key]]
    for key in header:
        print(f"  {key}: {digest[key]} in the digest, {found[key]} in the DEF")
    if header:
        differences.append(f"the header ({', '.join(header)})")
    if digest["rows_sha256"] != found["rows_sha256"]:
        print("  die area and rows: hash differs")
        differences.append("the die and row hash")

    # Counts per master
    masters = sorted(set(digest["masters"]) | set(found["masters"]))
    changed = [master for master in masters if digest["masters"].get(master, 0) != found["masters"].get(master, 0)]
    for master in changed[:DETAIL_LINES]:
        print(f"  master {master}: {digest['masters'].get(master, 0)} in the digest, "
              f"{found['masters'].get(master, 0)} in the DEF")
    if len(changed) > DETAIL_LINES:
        print(f"  and {len(changed) - DETAIL_LINES} more masters")
    if changed:
        differences.append(f"{len(changed)} master counts")

    # Bands
    units = int(digest["units"]) if digest["units"].isdigit() else 1
    indices = sorted(set(digest["bands"]) | set(found["bands"]), key=band_order)
    bands = [index for index in indices if digest["bands"].get(index) != found["bands"].get(index)]
    for index in bands[:DETAIL_LINES]:
        span = "unplaced"
        if index != "unplaced":
            span = f"y {index * band_size / units:g} to {(index + 1) * band_size / units:g} um"
        before = digest["bands"].get(index, (0, None))[0]
        after = found["bands"].get(index, (0, None))[0]
        same = ", hash differs" if before == after else ""
        print(f"  band {index} ({span}): {before} instances in the digest, {after} in the DEF{same}")
    if len(bands) > DETAIL_LINES:
        print(f"  and {len(bands) - DETAIL_LINES} more bands")
    if bands:
        differences.append(f"{len(bands)} of {len(indices)} bands")

    if digest["base_sha256"] != found["base_sha256"] and not differences:
        differences.append("the base hash")
    if differences:
        print(f"BASE DIGEST FAIL: {found['design']} in {args.def_path} differs from {args.digest} "
              f"in {', '.join(differences)}")
        return 1
    print(f"BASE DIGEST PASS: {found['design']} in {args.def_path} matches {args.digest}, "
          f"{found['instances']} instances in {found['rows']} rows")
    return 0


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

def edit_cell(def_path, out_path, instance, change):
    """Copies the DEF with change applied to the first standard cell, or to instance."""
    placed = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)")
    site_steps = {}
    inside = False
    done = None
    try:
        with open(def_path, encoding="latin-1") as source, open(out_path, "w", encoding="latin-1") as out:
            for line in source:
                words = line.split()
                if not done and words:
                    if words[0] == "ROW" and len(words) >= 13:
                        site_steps[int(words[4])] = int(words[11])
                    elif words[0] == "COMPONENTS":
                        inside = True
                    elif words[0] == "END" and inside:
                        inside = False
                    elif inside and words[0] == "-" and placed.search(line):
                        if instance is None and STANDARD_CELL.match(words[2]) or words[1] == instance:
                            line, done = change(line, words, placed, site_steps)
                out.write(line)
        if not done:
            raise DigestError(f"{def_path} holds no placed standard cell {instance or ''}".rstrip())
    except (OSError, DigestError):
        Path(out_path).unlink(missing_ok=True)
        raise
    print(f"BASE DIGEST FAULT: wrote {out_path}, {done}")
    return 0


def move_cell(args):
    def move(line, words, placed, site_steps):
        match = placed.search(line)
        x, y = int(match.group(1)), int(match.group(2))
        if y not in site_steps:
            raise DigestError(f"{args.def_path}: no row at y {y} for {words[1]}")
        moved = x + site_steps[y]
        line = line[:match.start(1)] + str(moved) + line[match.end(1):]
        return line, f"{words[1]} ({words[2]}) moved by one site from x {x} to {moved}"

    return edit_cell(args.def_path, args.out, args.instance, move)


def swap_master(args):
    def swap(line, words, placed, site_steps):
        flavour = STANDARD_CELL.match(words[2])
        if not flavour:
            raise DigestError(f"{args.def_path}: {words[1]} is no standard cell of the kit")
        master = words[2][:flavour.start(1)] + OTHER_FLAVOUR[flavour.group(1)]
        start = line.index(" " + words[2] + " ") + 1
        line = line[:start] + master + line[start + len(words[2]):]
        return line, f"{words[1]} changed from {words[2]} to {master}"

    return edit_cell(args.def_path, args.out, args.instance, swap)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write", help="write the digest of a routed DEF")
    command.add_argument("level")
    command.add_argument("def_path", metavar="DEF")
    command.add_argument("out")
    command.add_argument("--band", type=float, default=BAND_MICRONS, help="band height in um")
    command.set_defaults(run=write)

    command = commands.add_parser("check", help="compare a routed DEF with a digest")
    command.add_argument("digest")
    command.add_argument("def_path", metavar="DEF")
    command.set_defaults(run=check)

    for name, run, text in (("move-cell", move_cell, "copy a DEF with one standard cell moved by one site"),
                            ("swap-master", swap_master, "copy a DEF with one standard cell in another flavour")):
        command = commands.add_parser(name, help=text)
        command.add_argument("def_path", metavar="DEF")
        command.add_argument("out")
        command.add_argument("--instance", help="the cell to change, else the first standard cell")
        command.set_defaults(run=run)

    args = parser.parse_args()
    try:
        return args.run(args)
    except DigestError as error:
        print(f"BASE DIGEST FAIL: cannot run, {error}")
        return 2
    except OSError as error:
        print(f"BASE DIGEST FAIL: cannot run, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
