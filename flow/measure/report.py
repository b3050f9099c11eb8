#!/usr/bin/env python3
# ==============================================================================
# report.py
# Verdict and report of a measurement's sessions
# ==============================================================================

import argparse
import datetime
import functools
import hashlib
import json
import math
import re
import subprocess
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Sessions and their inputs
# ------------------------------------------------------------------------------

def session(folder, name):
    """The figures of one session; a session that failed or stopped early cannot be judged."""
    base = Path(folder) / name
    status = base.with_suffix(".status")
    log = base.with_suffix(".log")
    if not status.exists():
        raise CannotRun(f"{name}: the session did not run")
    code = status.read_text().strip()
    results = base.with_suffix(".json")
    if code == "124":
        raise CannotRun(f"{name}: timed out, see {log}")
    if code != "0" or not results.exists():
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()] if log.exists() else []
        errors = [line for line in lines if line.startswith("[ERROR")] or [line for line in lines if "Error" in line]
        detail = (errors or lines or ["no log"])[-1]
        raise CannotRun(f"{name}: exited with {code}: {detail}")
    try:
        figures = json.loads(results.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{name}: unreadable results ({error})")
    if figures.get("complete") != 1:
        raise CannotRun(f"{name}: the session stopped before its end")
    return figures


@functools.lru_cache(maxsize=None)
def digest(path):
    file = Path(path)
    if not file.exists():
        raise CannotRun(f"missing input: {path}")
    sha = hashlib.sha256()
    with file.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def fingerprint(path):
    file = Path(path)
    if not file.exists():
        return f"{path}: missing"
    stamp = datetime.datetime.fromtimestamp(file.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    return f"{path}, {file.stat().st_size:,} bytes, written {stamp}, sha256 {digest(path)}"


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True).stdout.strip()
    except OSError:
        return "unknown"
    return f"{head}{' with uncommitted changes' if dirty else ''}"


def provenance(inputs, extra=()):
    lines = ["Inputs", "======", "",
             f"Commit {commit()}, run {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}.", ""]
    lines += [f"* {role}: {fingerprint(path)}" for role, path in zip(
        ("top netlist", "top parasitics", "tile netlist", "tile parasitics"), inputs)]
    lines += [f"* {line}" for line in extra]
    return lines + [""]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def ps(value):
    return f"{float(value):.1f}"


def finish(folder, title, verdict, passed, body):
    text = [title, "=" * len(title), "", verdict, ""] + body
    Path(folder, "report.rst").write_text("\n".join(text) + "\n")
    print(verdict)
    sys.exit(0 if passed else 1)


# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

def insertion(arguments):
    corners = arguments.corners
    runs = {corner: session(arguments.folder, corner) for corner in corners}
    limits = {"clk": arguments.clk_limit, "aclk": arguments.aclk_limit, "gated": arguments.gated_limit}

    worst = {}
    for key, field in (("clk", "clk_worst"), ("aclk", "aclk_worst"), ("gated", "gated_worst")):
        corner = max(corners, key=lambda name: float(runs[name][field]))
        worst[key] = (float(runs[corner][field]), corner)
    over = [key for key in limits if worst[key][0] > limits[key]]
    names = {"clk": "clk", "aclk": "aclk", "gated": "gated branch"}
    figures = ", ".join(f"{names[key]} {ps(worst[key][0])} ps at {worst[key][1]} (limit {limits[key]:g})"
                        for key in limits)
    verdict = f"INSERTION {'FAIL' if over else 'PASS'}: {figures}"
    if over:
        verdict += f"; over: {', '.join(names[key] for key in over)}"

    body = provenance(runs[corners[0]]["inputs"], [f"constraints: {runs[corners[0]]['sdc']}"])
    body += ["Insertion", "=========", "",
             "Latencies are late arrivals of the rising edge from the clock port, with the constraints' "
             "derates; the middle column is the mean of the early and late arrival.", ""]
    rows = []
    for corner in corners:
        run = runs[corner]
        for clock in ("clk", "aclk"):
            rows.append([corner, clock, run[f"{clock}_sinks"], ps(run[f"{clock}_worst"]),
                         ps(run[f"{clock}_worst_middle"]), ps(run[f"{clock}_mean"]), run[f"{clock}_worst_pin"]])
        rows.append([corner, "gated", run["gated_sinks"], ps(run["gated_worst"]), ps(run["gated_worst_middle"]), "",
                     run["gated_worst_pin"]])
    body += table(["Corner", "Clock", "Sinks", "Worst (ps)", "Middle (ps)", "Mean (ps)", "Worst sink"], rows)
    body += ["The gated branch counts from the root gate's output, which the clock reaches at "
             + ", ".join(f"{ps(runs[corner]['gate_clock'])} ps ({corner})" for corner in corners)
             + ". Counted from the gate's clock input, which the clock reaches at "
             + ", ".join(f"{ps(runs[corner]['gate_input'])} ps ({corner})" for corner in corners)
             + ", the worst branch is "
             + ", ".join(f"{ps(runs[corner]['gated_worst_from_input'])} ps ({corner})" for corner in corners)
             + f". It drives {runs[corners[0]]['gated_tiles']} of the tiles. SRAM clock pins are among the "
             "sinks, and the latest of them is at "
             + ", ".join(f"{ps(runs[corner]['sram_worst'])} ps ({corner})" for corner in corners) + ".", ""]

    body += ["Tiles", "=====", ""]
    rows = []
    for corner in corners:
        for tile in runs[corner]["tiles"]:
            rows.append([corner, tile["tile"], ps(tile["pin"]), ps(tile["worst"]), tile["registers"]])
    body += table(["Corner", "Tile", "Clock pin (ps)", "Worst register (ps)", "Registers"], rows)

    body += ["Crossings", "=========", "",
             "Skew is the capture register's latency less the launch register's, over the register paths "
             "from one clock to the other.", ""]
    rows = []
    for corner in corners:
        for way in ("clk_aclk", "aclk_clk"):
            crossing = runs[corner][f"crossing_{way}"][0]
            rows.append([corner, way.replace("_", " to "), crossing["launches"], crossing["captures"],
                         ps(crossing["launch_mean"]), ps(crossing["capture_mean"]),
                         ps(crossing["skew_least"]), ps(crossing["skew_most"])])
    body += table(["Corner", "Crossing", "Launch", "Capture", "Launch mean (ps)", "Capture mean (ps)",
                   "Least skew (ps)", "Most skew (ps)"], rows)
    finish(arguments.folder, "Clock insertion across the hierarchy", verdict, not over, body)


# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

def timing(arguments):
    names = [f"{mode}_{corner}" for mode in arguments.modes for corner in arguments.corners]
    runs = {name: session(arguments.folder, name) for name in names}

    def worst(field):
        name = min(names, key=lambda item: float(runs[item][field]))
        return float(runs[name][field]), name.replace("_", " ")

    def crossing(check):
        found = [(float(row["slack"]), name.replace("_", " "))
                 for name in names for way in ("into", "out_of") for row in runs[name][f"{check}_{way}_tiles"]]
        return min(found) if found else None

    setup, hold = worst("setup_wns"), worst("hold_wns")
    passed = setup[0] >= 0 and hold[0] >= 0
    edges = []
    for check in ("setup", "hold"):
        found = crossing(check)
        edges.append(f"{check} {found[0]:+.1f} ps ({found[1]})" if found else f"{check} none")
    verdict = (f"FLAT TIMING {'PASS' if passed else 'FAIL'}: setup {setup[0]:+.1f} ps ({setup[1]}), "
               f"hold {hold[0]:+.1f} ps ({hold[1]}), limit 0; across tile edges {', '.join(edges)}")

    first = runs[names[0]]
    body = provenance(first["inputs"], [f"{name.replace('_', ' ')}: {runs[name]['sdc']}" for name in names])
    body += ["Slack", "=====", "",
             "Every mode is timed at each corner in a session of its own, with the constraints' derates "
             "and propagated clocks.", ""]
    rows = [[name.replace("_", " "), f"{float(runs[name]['setup_wns']):+.1f}", f"{float(runs[name]['setup_tns']):.1f}",
             runs[name]["setup_failing"], f"{float(runs[name]['hold_wns']):+.1f}", f"{float(runs[name]['hold_tns']):.1f}",
             runs[name]["hold_failing"]] for name in names]
    body += table(["Session", "Setup WNS (ps)", "Setup TNS (ps)", "Failing", "Hold WNS (ps)", "Hold TNS (ps)",
                   "Failing"], rows)

    body += ["Worst paths", "===========", "",
             "The worst paths of the whole design, one for each endpoint, at the session of each worst slack.", ""]
    for check, (value, name) in (("setup", setup), ("hold", hold)):
        rows = [[f"{float(row['slack']):+.1f}", row["from"], row["to"]]
                for row in runs[name.replace(" ", "_")][f"{check}_worst"][:arguments.paths]]
        body += [f"{check.capitalize()}, {name}:", ""] + table(["Slack (ps)", "From", "To"], rows)

    body += ["Paths across a tile's edge", "==========================", "",
             "The worst paths through a tile's inputs and outputs, one for each endpoint. "
             "The worst of each kind is printed in full in SESSION.rpt.", ""]
    for name in names:
        for check in ("setup", "hold"):
            rows = []
            for way in ("into", "out_of"):
                for row in runs[name][f"{check}_{way}_tiles"][:arguments.paths]:
                    rows.append([way.replace("_", " "), f"{float(row['slack']):+.1f}", row["from"], row["to"]])
            body += [f"{check.capitalize()}, {name.replace('_', ' ')}:", ""]
            body += table(["Way", "Slack (ps)", "From", "To"], rows) if rows else ["No such path.", ""]
    finish(arguments.folder, "Flat timing across the hierarchy", verdict, passed, body)


# ------------------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------------------

def cell_power(folder, name):
    """Standard-cell power of the whole design and of the tiles, in W."""
    base = Path(folder) / name
    try:
        groups = json.loads(Path(f"{base}.groups.json").read_text())
        cells = json.loads(Path(f"{base}.tiles.json").read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"{name}: unreadable power report ({error})")
    try:
        total = {key: float(groups["Total"][key]) - float(groups["Macro"][key]) - float(groups["Pad"][key])
                 for key in ("internal", "switching", "leakage", "total")}
        tiles = sum(float(cell["total"]) for cell in cells)
        clock = float(groups["Clock"]["total"])
        logic = float(groups["Combinational"]["internal"]) + float(groups["Combinational"]["switching"])
        macro = float(groups["Macro"]["total"])
    except (KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"{name}: power report without {error}")
    if not cells or total["total"] <= 0:
        raise CannotRun(f"{name}: the power report holds no cells")
    return dict(total, tiles=tiles, top=total["total"] - tiles, clock=clock, logic=logic, macro=macro,
                tile_cells=len(cells))


def annotation(run, name, least):
    """Pins of the session by the source of their activity; too few from the run cannot be judged."""
    counts = {row["source"]: int(row["pins"]) for row in run["annotation"]}
    pins = sum(counts.values())
    share = counts.get("saif", 0) / max(pins, 1)
    if share < least:
        raise CannotRun(f"{name}: the run's activity reached {counts.get('saif', 0)} of {pins} pins, "
                        f"below {100 * least:g}%; are the netlists those that were simulated?")
    return counts, pins, share


def power(arguments):
    runs = {name: session(arguments.folder, name) for name in ("idle", "workload")}
    cells = {name: cell_power(arguments.folder, name) for name in runs}
    activity = {}
    windows = {}
    for name in runs:
        try:
            activity[name] = json.loads(Path(arguments.folder, f"{name}.activity.json").read_text())
            windows[name] = json.loads(Path(arguments.folder, f"{name}.window.json").read_text())
        except (OSError, json.JSONDecodeError) as error:
            raise CannotRun(f"{name}: no activity summary ({error})")
    annotated = {name: annotation(runs[name], name, arguments.least_annotated) for name in runs}

    idle, load = cells["idle"], cells["workload"]
    ratio = 100.0 * idle["total"] / load["total"]
    failed = [name for name in runs if not windows[name]["bench_passed"]]
    passed = ratio <= arguments.limit and not failed
    corner = runs["idle"]["corner"]
    verdict = (f"IDLE POWER {'PASS' if passed else 'FAIL'}: idle {ratio:.1f}% of full load (limit {arguments.limit:g}%), "
               f"standard cells {1000 * idle['total']:.2f} of {1000 * load['total']:.2f} mW at {corner}")
    if failed:
        verdict += f"; the bench failed after the window in {', '.join(failed)}"

    body = provenance(runs["idle"]["inputs"], [f"constraints: {runs['idle']['sdc']}", f"corner: {corner}"])
    body += ["Runs", "====", "",
             "Activity comes from the top-level testbench on the routed netlists of the top and of the tile, "
             "with every standard cell as its Liberty function and no delays. Each run is simulated whole, "
             "then again with every net counted over the window that its FIGURE lines give.", ""]
    rows = []
    for name in runs:
        window = windows[name]
        seconds = window["seconds"]
        rows.append([name, " ".join(window["plusargs"]), f"{window['from_ns']:.1f} to {window['to_ns']:.1f}",
                     f"{window['cycles']:.0f}", "passed" if window["bench_passed"] else "FAILED",
                     f"{seconds['whole']:.0f}", f"{seconds['window']:.0f}"])
    body += table(["Run", "Plusargs", "Window (ns)", "Cycles", "Bench", "Whole run (s)", "Counted run (s)"], rows)

    body += ["Annotation", "==========", "",
             "Every pin of a cell takes the counts of its net. The first columns count the netlists' cell pins "
             "and the top's ports, the last ones the pins of the power session by the source of their "
             "activity.", ""]
    rows = []
    for name in runs:
        summary = activity[name]
        counts, pins, share = annotated[name]
        rows.append([name, summary["pins"], summary["set"], summary["constant"], summary["no_signal"],
                     summary["unknown"], pins, counts.get("saif", 0), f"{100 * share:.2f}"])
    body += table(["Run", "Pins", "Counted", "Tied", "No signal", "Part unknown", "Session pins", "From the run",
                   "Share (%)"], rows)
    missing = activity["workload"]["missing"]
    if missing:
        body += [f"Pins without a signal of the run include {', '.join(missing[:6])}.", ""]

    body += ["Power", "=====", "",
             "Standard cells alone, SRAM macros left out, in mW. Tiles holds the cells of all eight tiles.", ""]
    rows = []
    for name in runs:
        part = cells[name]
        rows.append([name, f"{1000 * part['internal']:.3f}", f"{1000 * part['switching']:.3f}",
                     f"{1000 * part['leakage']:.3f}", f"{1000 * part['clock']:.3f}", f"{1000 * part['top']:.3f}",
                     f"{1000 * part['tiles']:.3f}", f"{1000 * part['total']:.3f}"])
    body += table(["Run", "Internal", "Switching", "Leakage", "Clock tree", "Top cells", "Tiles", "Total"], rows)
    body += [f"Idle against full load: top cells {100 * idle['top'] / load['top']:.1f}%, "
             f"tiles {100 * idle['tiles'] / load['tiles']:.1f}%, all {ratio:.1f}%. At full load a tile takes "
             f"{1000 * load['tiles'] / 8:.2f} mW.", ""]

    # Bounds of what the figures leave out
    nets = runs["workload"]["nets"]
    bare = int(runs["workload"]["unannotated_drivers"]) + int(runs["workload"]["partial_drivers"])
    body += ["Estimates", "=========", "",
             "The ratio is measured on standard cells alone. What the figures leave out, and its bound, is "
             "listed below.", "",
             f"* The SRAM macros are left out, as the specification's limit asks. Their Liberty views give "
             f"{1000 * idle['macro']:.2f} mW at idle and {1000 * load['macro']:.2f} mW at full load, which is "
             "not a measurement of the macros.",
             f"* Glitches are not counted, because the runs have no cell delays. They add to the combinational "
             f"cells' power, which is {1000 * idle['logic']:.3f} mW at idle and {1000 * load['logic']:.3f} mW at "
             f"full load. If glitches at most doubled it at idle and added nothing at full load, the ratio would "
             f"be at most {100 * (idle['total'] + idle['logic']) / load['total']:.1f}%.",
             f"* {activity['workload']['unknown']} pins at full load and {activity['idle']['unknown']} at idle are "
             "unknown for part of the window, mostly behind SRAM read data, which the models leave unknown while "
             "a macro is not enabled. Changes into and out of the unknown value are not counted; the section "
             "Idle power of flow/measure/README.rst compares a two-state run.",
             f"* {bare} drivers, of {nets} nets, have no parasitics, and their wires are estimated by the timer.",
             ""]
    finish(arguments.folder, "Idle against full-load standard-cell power", verdict, passed, body)


# ------------------------------------------------------------------------------
# Power by level, group and threshold flavour
# ------------------------------------------------------------------------------

GROUPS = {"clock": "clock tree", "register": "registers", "port": "port buffers", "spare": "spares",
          "logic": "combinational"}
FLAVOURS = ("SLVT", "LVT", "RVT")
PARTS = ("leakage", "internal", "switching", "total")
CELL_HEADER = "instance\tmaster\tlevel\ttile\tgroup\tclass"
ESCAPED = re.compile(r"\\(.)")


def cell_list(path):
    """{instance: (master, level, tile, group, class)} of one session's cell list."""
    if not path.exists():
        raise CannotRun(f"missing input: {path}")
    cells = {}
    with path.open() as stream:
        if stream.readline().rstrip("\n") != CELL_HEADER:
            raise CannotRun(f"{path}: line 1 is not the header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if (len(fields) != 6 or fields[2] not in ("top", "tile")
                    or fields[4] not in (*GROUPS, "fill", "macro")
                    or (fields[5] in FLAVOURS) != (fields[4] in GROUPS)
                    or (fields[2] == "tile") == (fields[3] == "-")):
                raise CannotRun(f"{path}: line {number} cannot be read: {line.strip()[:100]}")
            if fields[0] in cells:
                raise CannotRun(f"{path}: line {number} repeats {fields[0]}")
            cells[fields[0]] = tuple(fields[1:])
    if not cells:
        raise CannotRun(f"{path}: no cells")
    return cells


def instance_power(path):
    """{instance: (leakage, internal, switching, total)} in W, from report_power -instances."""
    try:
        rows = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"{path}: unreadable power report ({error})")
    power = {}
    for number, row in enumerate(rows, 1):
        try:
            power[ESCAPED.sub(r"\1", row["name"])] = tuple(float(row[part]) for part in PARTS)
        except (KeyError, TypeError, ValueError) as error:
            raise CannotRun(f"{path}: entry {number} cannot be read ({error!r})")
    return power


def split_session(folder, name):
    """Cells and their power in one session, checked against the session's own total."""
    figures = session(folder, name)
    base = Path(folder) / name
    cells = cell_list(Path(f"{base}.cells.tsv"))
    power = instance_power(Path(f"{base}.instances.json"))
    counted = {instance for instance, cell in cells.items() if cell[3] != "fill"}
    for what, names in (("without power", counted - power.keys()), ("not in the cell list", power.keys() - counted)):
        if names:
            raise CannotRun(f"{name}: {len(names)} cells {what}, {sorted(names)[0]} among them")
    try:
        groups = json.loads(Path(f"{base}.groups.json").read_text())
        whole = float(groups["Total"]["total"]) - float(groups["Pad"]["total"])
    except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"{name}: unreadable power report ({error!r})")
    summed = sum(row[3] for row in power.values())
    if abs(summed - whole) > 1e-3 * whole:
        raise CannotRun(f"{name}: the cells sum to {1000 * summed:.3f} mW, the session's total is {1000 * whole:.3f} mW")
    return figures, cells, power


def power_split(arguments):
    names = ("workload", "idle", "ff", "ss")
    runs = {name: split_session(arguments.folder, name) for name in names}
    for name in ("workload", "idle"):
        annotation(runs[name][0], name, arguments.least_annotated)
    cells = runs["workload"][1]
    for name in names[1:]:
        if runs[name][1] != cells:
            raise CannotRun(f"{name}: its cells or their classes differ from the workload session's")
    tiles = sorted({cell[2] for cell in cells.values() if cell[1] == "tile"})
    if len(tiles) != arguments.tiles:
        raise CannotRun(f"{len(tiles)} tiles in the cell list, not {arguments.tiles}")

    # Sums of [cells, leakage, internal, switching, full load, idle, leakage FF, leakage SS] in mW
    def sums():
        return [0] + [0.0] * 7

    table_keys = [("all",)] + [("group", group) for group in GROUPS] + [("class", flavour) for flavour in FLAVOURS]
    totals = {level: {key: sums() for key in table_keys} for level in ("top", "tile")}
    counts = {level: {(group, flavour): 0 for group in GROUPS for flavour in FLAVOURS} for level in ("top", "tile")}
    macros = {level: sums() for level in ("top", "tile")}
    fill = {"top": 0, "tile": 0}
    per_tile = {tile: [0, 0.0, 0.0] for tile in tiles}
    for instance, (_, level, tile, group, flavour) in cells.items():
        if group == "fill":
            fill[level] += 1
            continue
        workload = runs["workload"][2][instance]
        figures = [1, *(1000 * value for value in workload), 1000 * runs["idle"][2][instance][3],
                   1000 * runs["ff"][2][instance][0], 1000 * runs["ss"][2][instance][0]]
        if group == "macro":
            targets = [macros[level]]
        else:
            targets = [totals[level][key] for key in (("all",), ("group", group), ("class", flavour))]
            counts[level][(group, flavour)] += 1
            if level == "tile":
                per_tile[tile] = [per_tile[tile][0] + 1, per_tile[tile][1] + figures[4], per_tile[tile][2] + figures[5]]
        for target in targets:
            for index, value in enumerate(figures):
                target[index] += value

    nouns = {"clock": "clock tree cells", "register": "registers", "port": "port buffers", "spare": "spare cells",
             "logic": "combinational cells"}
    for level, label in (("top", "the top has"), ("tile", "the tiles have")):
        for group in GROUPS:
            if totals[level][("group", group)][0] == 0:
                raise CannotRun(f"{label} no {nouns[group]}")
    if not macros["top"][0] + macros["tile"][0]:
        raise CannotRun("the design has no SRAM macros")
    sizes = {per_tile[tile][0] for tile in tiles}
    if len(sizes) != 1:
        raise CannotRun(f"the tiles differ in their cell counts: {sorted(sizes)}")

    def one_tile(row):
        return [row[0] // len(tiles)] + [value / len(tiles) for value in row[1:]]

    def whole(key):
        return [a + b for a, b in zip(totals["top"][key], totals["tile"][key])]

    levels = [("Top cells", lambda key: totals["top"][key]), ("Tiles, all eight", lambda key: totals["tile"][key]),
              ("Tile, one", lambda key: one_tile(totals["tile"][key])), ("Whole block", whole)]

    def figures_of(row):
        return [f"{row[0]:,}", f"{row[1]:.4f}", *(f"{value:.3f}" for value in row[2:6]),
                f"{row[6]:.4f}", f"{row[7]:.4f}"]

    columns = ["Cells", "Leakage", "Internal", "Switching", "Full load", "Idle", "Leakage FF", "Leakage SS"]
    block = whole(("all",))
    corner = runs["workload"][0]["corner"]
    verdict = (f"POWER SPLIT PASS: standard cells {block[4]:.2f} mW at full load and {block[5]:.2f} mW idle at {corner}, "
               f"top {totals['top'][('all',)][4]:.2f} mW, tiles {totals['tile'][('all',)][4]:.2f} mW "
               f"({totals['tile'][('all',)][4] / len(tiles):.2f} mW each); leakage {block[1]:.3f} mW at {corner}, "
               f"{block[6]:.3f} mW at ff, {block[7]:.3f} mW at ss")

    first = runs["workload"][0]
    activities = {name: runs[name][0]["activity"] for name in ("workload", "idle")}
    roles = ("top netlist", "top parasitics", "tile netlist", "tile parasitics")
    inputs = "; ".join(f"{role} {Path(path).name} (sha256 {digest(path)})" for role, path in zip(roles, first["inputs"]))
    inputs += "; " + "; ".join(f"{name} activity {Path(path).name} (sha256 {digest(path)})"
                               for name, path in activities.items())

    tables = ["The figures are standard-cell power in mW at the typical corner with the routed parasitics, "
              "from the gate-level activity of the testbench's sustained run (full load) and idle run. Leakage, "
              "internal and switching power are those of full load, and the idle column is the idle run's total. "
              "Leakage at the fast and slow corners takes the sustained run's pin states. Fill, decap and tap cells "
              "have no power and are left out, as are the SRAM macros, which are given apart. A tile's figures are "
              "those of the eight tiles divided by eight.", "",
              f"Measured on {inputs}.", "",
              "The table gives the power of each level.", ""]
    tables += table(["Level", *columns], [[label, *figures_of(pick(("all",)))] for label, pick in levels])

    tables += ["The table splits each level into groups: the clock tree (buffers, inverters and clock gates on a "
               "clock net, the root gate among them), registers, port buffers (buffers on a net of the level's "
               "ports), the spare cells and the remaining combinational cells.", ""]
    rows = [[label, GROUPS[group], *figures_of(pick(("group", group)))]
            for label, pick in levels for group in GROUPS]
    tables += table(["Level", "Group", *columns], rows)

    tables += ["The table splits each level by threshold flavour.", ""]
    rows = [[label, flavour, *figures_of(pick(("class", flavour)))] for label, pick in levels for flavour in FLAVOURS]
    tables += table(["Level", "Flavour", *columns], rows)

    tables += ["The table counts the cells of each group by threshold flavour.", ""]
    rows = []
    for label, level, divisor in (("Top cells", "top", 1), ("Tile, one", "tile", len(tiles))):
        for group, group_label in GROUPS.items():
            row = [counts[level][(group, flavour)] // divisor for flavour in FLAVOURS]
            rows.append([label, group_label, *(f"{count:,}" for count in row), f"{sum(row):,}"])
    tables += table(["Level", "Group", *FLAVOURS, "All"], rows)

    fill_line = (f"Fill, decap and tap cells left out: {fill['top']:,} in the top and "
                 f"{fill['tile'] // len(tiles):,} in each tile.")
    tables += [fill_line, "", "The table gives the SRAM macros' power from their Liberty views, which have a "
               "typical corner alone and are not a measurement of the macros.", ""]
    rows = [[label, f"{row[0]:,}", f"{row[1]:.4f}", *(f"{value:.3f}" for value in row[2:6])]
            for label, row in (("Top", macros["top"]), ("Tiles", macros["tile"])) if row[0]]
    tables += table(["Level", "Macros", "Leakage", "Internal", "Switching", "Full load", "Idle"], rows)

    notes = ["Checks", "======", "",
             f"Every session's cells sum to its own report_power total within 0.1%, and the four sessions "
             f"classed the same {len(cells):,} cells alike. Activity reached "
             + ", ".join(f"{100 * annotation(runs[name][0], name, arguments.least_annotated)[2]:.2f}% of the pins "
                         f"({name})" for name in ("workload", "idle")) + ".", ""]
    loads = sorted(row[1] for row in per_tile.values())
    idles = sorted(row[2] for row in per_tile.values())
    notes += [f"The tiles range from {loads[0]:.3f} to {loads[-1]:.3f} mW at full load and from {idles[0]:.3f} to "
              f"{idles[-1]:.3f} mW idle.", ""]
    idle_leakage = sum(1000 * runs["idle"][2][instance][0] for instance, cell in cells.items()
                       if cell[3] in GROUPS)
    notes += [f"Leakage at {corner} is {block[1]:.3f} mW with the sustained run's pin states and {idle_leakage:.3f} mW "
              "with the idle run's.", ""]
    others = first["clock_network_others"]
    if others:
        notes += ["Cells on the clock network other than buffers, inverters and clock gates stay in their own group:", ""]
        notes += table(["Level", "Master", "Group", "Cells"],
                       [[row["level"], row["master"], GROUPS[row["group"]], row["cells"]] for row in others])

    Path(arguments.folder, "tables.rst").write_text("\n".join(tables) + "\n")
    body = provenance(first["inputs"], [f"workload activity: {fingerprint(activities['workload'])}",
                                        f"idle activity: {fingerprint(activities['idle'])}",
                                        f"constraints: {first['sdc']}",
                                        "sessions: " + ", ".join(f"{name} at {runs[name][0]['corner']}"
                                                                 for name in names)])
    body += ["Power", "=====", ""] + tables + notes
    finish(arguments.folder, "Standard-cell power by level, group and flavour", verdict, True, body)


# ------------------------------------------------------------------------------
# Endpoint slack histogram
# ------------------------------------------------------------------------------

def endpoint_slacks(path):
    """Setup slack in ps of every timed endpoint, one 'SLACK NAME' line each."""
    if not path.exists():
        raise CannotRun(f"missing input: {path}")
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(" ", 1)
        try:
            if len(fields) != 2 or not fields[1]:
                raise ValueError
            slack = float(fields[0])
            if not math.isfinite(slack):
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}: line {number} cannot be read: {line[:100]}")
        slacks.append(slack)
    return slacks


def histogram(arguments):
    step, upper = arguments.bin, arguments.upper
    runs = {}
    for level in arguments.levels:
        figures = session(arguments.folder, level)
        slacks = endpoint_slacks(Path(arguments.folder, f"{level}.slacks"))
        if not slacks:
            raise CannotRun(f"{level}: no endpoint has a setup slack")
        if len(slacks) != int(figures["endpoints"]):
            raise CannotRun(f"{level}: {len(slacks)} slacks listed, the session counted {figures['endpoints']}")
        if abs(min(slacks) - float(figures["worst_slack"])) > 0.01:
            raise CannotRun(f"{level}: the worst listed slack {min(slacks):+.3f} ps is not the session's worst "
                            f"{float(figures['worst_slack']):+.3f} ps")
        runs[level] = (figures, slacks)

    def bins(start):
        edges = list(range(start, upper, step)) if start < upper else []
        return [(low, low + step) for low in edges] + [(max(start, upper), None)]

    def count(slacks, low, high):
        return sum(1 for slack in slacks if slack >= low and (high is None or slack < high))

    def label(low, high):
        return f"{low:+d} and above" if high is None else f"{low:+d} to {high:+d}"

    for level, (figures, slacks) in runs.items():
        start = math.floor(min(slacks) / step) * step
        lines = [f"{label(low, high)}\t{count(slacks, low, high)}" for low, high in bins(start)]
        Path(arguments.folder, f"{level}.txt").write_text("\n".join(lines) + "\n")

    start = math.floor(min(min(slacks) for _, slacks in runs.values()) / step) * step
    rows = [[label(low, high), *(f"{count(slacks, low, high):,}" for _, slacks in runs.values())]
            for low, high in bins(start)]
    rows.append(["All", *(f"{len(slacks):,}" for _, slacks in runs.values())])
    rows.append(["Worst (ps)", *(f"{min(slacks):+.1f}" for _, slacks in runs.values())])

    verdict = "SLACK HISTOGRAM PASS: " + ", ".join(
        f"{level} {len(slacks):,} endpoints from {min(slacks):+.1f} ps" for level, (_, slacks) in runs.items())

    sources = "; ".join(f"{level} {Path(figures['def']).name} (sha256 {digest(figures['def'])}) with "
                        f"{Path(figures['spef']).name} (sha256 {digest(figures['spef'])})"
                        for level, (figures, _) in runs.items())
    tables = [f"The table counts the endpoints of each level by setup slack at the slow corner, in bins of {step} ps, "
              "with the functional constraints and the routed parasitics. Each level is timed on its own, the top "
              "with the tile's abstract and slow timing view, whose pins count among its endpoints.", "",
              f"Measured on {sources}.", ""]
    tables += table(["Slack (ps)", *(level.capitalize() for level in runs)], rows)
    untimed = [f"{figures['untimed_endpoints']} in the {level} ("
               + ", ".join(figures["untimed_names"].split(", ")[:3])
               + f"{' and more' if int(figures['untimed_endpoints']) > 3 else ''})"
               for level, (figures, _) in runs.items() if int(figures["untimed_endpoints"])]
    if untimed:
        tables += [f"Endpoints without a timed path are not counted: {', '.join(untimed)}.", ""]

    Path(arguments.folder, "tables.rst").write_text("\n".join(tables) + "\n")
    body = ["Inputs", "======", "", f"Commit {commit()}, run {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}.", ""]
    for level, (figures, _) in runs.items():
        body += [f"* {level} layout: {fingerprint(figures['def'])}", f"* {level} parasitics: {fingerprint(figures['spef'])}",
                 f"* {level} constraints: {figures['sdc']}"]
    body += ["", "Histogram", "=========", ""] + tables
    finish(arguments.folder, "Endpoint setup slack at the slow corner", verdict, True, body)


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    insertion_parser = commands.add_parser("insertion")
    insertion_parser.add_argument("folder")
    insertion_parser.add_argument("--corners", nargs="+", required=True)
    insertion_parser.add_argument("--clk-limit", type=float, required=True)
    insertion_parser.add_argument("--aclk-limit", type=float, required=True)
    insertion_parser.add_argument("--gated-limit", type=float, required=True)
    insertion_parser.set_defaults(action=insertion, check="INSERTION")

    timing_parser = commands.add_parser("timing")
    timing_parser.add_argument("folder")
    timing_parser.add_argument("--modes", nargs="+", required=True)
    timing_parser.add_argument("--corners", nargs="+", required=True)
    timing_parser.add_argument("--paths", type=int, default=10)
    timing_parser.set_defaults(action=timing, check="FLAT TIMING")

    power_parser = commands.add_parser("power")
    power_parser.add_argument("folder")
    power_parser.add_argument("--limit", type=float, required=True)
    power_parser.add_argument("--least-annotated", type=float, default=0.99)
    power_parser.set_defaults(action=power, check="IDLE POWER")

    split_parser = commands.add_parser("power-split")
    split_parser.add_argument("folder")
    split_parser.add_argument("--tiles", type=int, required=True)
    split_parser.add_argument("--least-annotated", type=float, default=0.99)
    split_parser.set_defaults(action=power_split, check="POWER SPLIT")

    histogram_parser = commands.add_parser("histogram")
    histogram_parser.add_argument("folder")
    histogram_parser.add_argument("--levels", nargs="+", required=True)
    histogram_parser.add_argument("--bin", type=int, required=True)
    histogram_parser.add_argument("--upper", type=int, required=True)
    histogram_parser.set_defaults(action=histogram, check="SLACK HISTOGRAM")

    arguments = parser.parse_args()
    try:
        arguments.action(arguments)
    except CannotRun as reason:
        message = f"{arguments.check} FAIL: cannot measure, {reason}"
        Path(arguments.folder).mkdir(parents=True, exist_ok=True)
        Path(arguments.folder, "report.rst").write_text(message + "\n")
        print(message)
        sys.exit(1)


if __name__ == "__main__":
    main()
