#!/usr/bin/env python3
# ==============================================================================
# report.py
# Verdict and report of a measurement's sessions
# ==============================================================================

import argparse
import datetime
import hashlib
import json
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


def fingerprint(path):
    file = Path(path)
    if not file.exists():
        return f"{path}: missing"
    digest = hashlib.sha256()
    with file.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    stamp = datetime.datetime.fromtimestamp(file.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    return f"{path}, {file.stat().st_size:,} bytes, written {stamp}, sha256 {digest.hexdigest()[:12]}"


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
