#!/usr/bin/env python3
# ==============================================================================
# activity.py
# RTL switching activity mapped onto the flat netlist
# ==============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\(|\)|[^\s()]+")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
CLOCK_PORTS = {"clk", "aclk"}
TIMES = ("T0", "T1", "TZ", "TX", "TB", "TC", "IG")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ------------------------------------------------------------------------------
# SAIF of the RTL run
# ------------------------------------------------------------------------------

def read_saif(path, scope):
    """{dotted name below scope: (T1, TC)} for every bit of the file."""
    tokens = TOKEN.findall(Path(path).read_text())
    bits = {}
    stack = []
    names = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            head = tokens[position + 1]
            if head == "INSTANCE":
                names.append(unescape(tokens[position + 2]))
                stack.append("instance")
                position += 3
                continue
            if stack and stack[-1] == "net" and head not in TIMES:
                stack.append((unescape(head), {}))
                position += 2
                continue
            if stack and isinstance(stack[-1], tuple) and head in TIMES:
                stack[-1][1][head] = int(tokens[position + 2])
                position += 4
                continue
            stack.append("net" if head == "NET" else "other")
            position += 2
            continue
        if token == ")":
            top = stack.pop() if stack else None
            if top == "instance":
                names.pop()
            elif isinstance(top, tuple):
                name, values = top
                if names[:len(scope)] == scope:
                    key = ".".join(names[len(scope):] + [name])
                    bits[key] = (values.get("T1", 0), values.get("TC", 0))
        position += 1
    return bits


# ------------------------------------------------------------------------------
# Registers and clock gates of a netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    """{module: [(cell, instance, pins)]} of every instance, and the inputs of each module."""
    modules = {}
    inputs = {}
    current = None
    entry = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("module "):
            name = line.split()[1].split("(")[0]
            current = modules.setdefault(name, [])
            current_inputs = inputs.setdefault(name, set())
            continue
        declared = re.match(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\S+);", line)
        if declared and current is not None:
            current_inputs.add(unescape(declared.group(1)))
            continue
        if entry is None:
            match = INSTANCE.match(line)
            if match and current is not None and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                entry = [match.group(1), unescape(match.group(2)).rstrip(), set()]
        if entry is not None:
            entry[2].update(re.findall(r"\.([A-Za-z0-9_]+)\(", line))
            if line.rstrip().endswith(");"):
                current.append(tuple(entry))
                entry = None
    return modules, inputs


def register_name(instance):
    return instance.split("$")[0]


# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------

def bench_run(design, test):
    """The plusargs of the design's run of this test, and the first clock's period in ns."""
    description = json.loads(Path(design).read_text())
    for entry in description["bench"]["plusargs"]:
        words = entry.split()
        if f"+test={test}" in words:
            return words, float(description["clocks"][0]["period_ns"])
    sys.exit(f"activity: {design} has no run with +test={test}")


def files(arguments):
    description = json.loads(Path(arguments.design).read_text())
    sources = description["files"] + description["bench"]["files"]
    if arguments.rtl:
        sources = [arguments.rtl + source[len("rtl"):] if source.startswith("rtl/") else source for source in sources]
    print(" ".join(sources))


def run(arguments):
    """Runs the bench once to check it and find the window, and again to count activity in it."""
    plusargs, period_ns = bench_run(arguments.design, arguments.test)
    plusargs = plusargs + [f"+period_ns={period_ns:g}"]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    def simulate(extra, log):
        command = [arguments.bench] + plusargs + extra
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=arguments.time_limit)
        except subprocess.TimeoutExpired:
            sys.exit(f"activity: {' '.join(command)} ran past {arguments.time_limit} s")
        Path(log).write_text(done.stdout + done.stderr)
        if done.returncode != 0:
            sys.exit(f"activity: {' '.join(command)} exited with {done.returncode}, see {log}")
        return done.stdout.splitlines()

    lines = simulate([], f"{out}.check.log")
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        sys.exit(f"activity: the run {' '.join(plusargs)} did not pass, see {out}.check.log")
    figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE "))
    try:
        start = float(figures[arguments.from_figure])
        end = float(figures[arguments.to_figure])
    except KeyError as missing:
        sys.exit(f"activity: the run printed no FIGURE {missing}, see {out}.check.log")

    saif = f"{out}.saif"
    Path(saif).unlink(missing_ok=True)
    window = simulate([f"+activity_file={saif}", f"+activity_from_ns={start:.3f}", f"+activity_to_ns={end:.3f}"],
                      f"{out}.window.log")
    if not any(line.startswith("ACTIVITY to ") for line in window) or not Path(saif).exists():
        sys.exit(f"activity: the second run wrote no activity to its window's end, see {out}.window.log")

    # Both runs must take the same course up to the window
    before = [line for line in window if not line.startswith("ACTIVITY ")]
    before = before[:next((index for index, line in enumerate(before) if line.startswith("- ")), len(before))]
    if lines[:len(before)] != before:
        sys.exit(f"activity: the second run parted from the first before the window, see {out}.window.log")

    Path(f"{out}.window.json").write_text(json.dumps(
        {"plusargs": plusargs, "from_ns": start, "to_ns": end, "period_ns": period_ns,
         "cycles": (end - start) / period_ns, "figures": figures}, indent=1) + "\n")
    print(f"Activity: {' '.join(plusargs)} passed, window {start:.1f} to {end:.1f} ns")


# ------------------------------------------------------------------------------
# Activity commands
# ------------------------------------------------------------------------------

def annotate(arguments):
    for path in (arguments.saif, arguments.window, arguments.top_netlist, arguments.tile_netlist):
        if not Path(path).is_file():
            sys.exit(f"activity: missing input: {path}")
    window = json.loads(Path(arguments.window).read_text())
    window_ps = (window["to_ns"] - window["from_ns"]) * 1000.0
    period_ps = window["period_ns"] * 1000.0
    bits = read_saif(arguments.saif, arguments.scope.split("."))
    if not bits:
        sys.exit(f"activity: no signal under {arguments.scope} in {arguments.saif}")
    top, top_inputs = read_netlist(arguments.top_netlist)
    tile, _ = read_netlist(arguments.tile_netlist)
    top_cells = top.get("dei_top")
    tile_cells = tile.get(arguments.tile_module)
    if not top_cells or not tile_cells:
        sys.exit("activity: the netlists hold no dei_top or no tile module")

    # Registers and gates of both levels, each tile by its instance
    places = [("", top_cells)]
    tiles = [instance for cell, instance, _ in top_cells if cell == arguments.tile_module]
    places += [(instance, tile_cells) for instance in tiles]

    def rate(key):
        high, toggles = bits[key]
        return toggles * period_ps / window_ps, min(max(high / window_ps, 0.0), 1.0)

    lines = []
    gates = []
    counts = {"registers": 0, "matched": 0, "gates": 0, "gates_matched": 0, "ports": 0}
    unmatched = []
    for prefix, cells in places:
        path_prefix = prefix + "/" if prefix else ""
        key_prefix = prefix + "." if prefix else ""
        for cell, instance, pins in cells:
            if REGISTER_CELL.match(cell):
                counts["registers"] += 1
                key = key_prefix + register_name(instance)
                output = "QN" if "QN" in pins else "Q"
                if key not in bits:
                    unmatched.append(key)
                    continue
                counts["matched"] += 1
                activity, duty = rate(key)
                if output == "QN":
                    duty = 1.0 - duty
                lines.append(f"set_power_activity -pins [get_pins {{{path_prefix}{instance}/{output}}}] "
                             f"-activity {activity:.6g} -duty {duty:.6g}")
            elif GATE_CELL.match(cell):
                counts["gates"] += 1
                key = key_prefix + instance + ".GCLK"
                if key not in bits:
                    unmatched.append(key)
                    continue
                counts["gates_matched"] += 1
                activity, duty = rate(key)
                gates.append(f"{{{path_prefix}{instance}}} {activity:.6g} {duty:.6g}")

    # Data and control inputs; the clocks come from the constraints
    inputs = top_inputs["dei_top"] - CLOCK_PORTS
    for key in sorted(bits):
        if "." in key or key.split("[")[0] not in inputs:
            continue
        activity, duty = rate(key)
        counts["ports"] += 1
        lines.append(f"set_power_activity -input_ports [get_ports {{{key}}}] -activity {activity:.6g} -duty {duty:.6g}")

    Path(arguments.tcl).write_text("\n".join(lines) + "\n" + "set gated_clocks {\n  " + "\n  ".join(gates) + "\n}\n")
    summary = dict(counts, tiles=len(tiles), window_ns=window_ps / 1000.0, unmatched=unmatched[:20],
                   unmatched_count=len(unmatched))
    Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"Activity: {counts['matched']} of {counts['registers']} registers and {counts['gates_matched']} of "
          f"{counts['gates']} clock gates matched, {counts['ports']} input bits, window {window_ps / 1000.0:.1f} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("files", help="sources of the design and its bench")
    listing.add_argument("design")
    listing.add_argument("--rtl", help="a copy of rtl/ that stands in for it")
    listing.set_defaults(action=files)

    running = commands.add_parser("run", help="the bench's run, checked, then again over its window")
    running.add_argument("--design", required=True)
    running.add_argument("--bench", required=True)
    running.add_argument("--test", required=True)
    running.add_argument("--from-figure", required=True)
    running.add_argument("--to-figure", required=True)
    running.add_argument("--time-limit", type=float, default=600)
    running.add_argument("--out", required=True)
    running.set_defaults(action=run)

    mapping = commands.add_parser("annotate", help="the window's activity as commands on the flat netlist")
    mapping.add_argument("saif")
    mapping.add_argument("--window", required=True)
    mapping.add_argument("--top-netlist", required=True)
    mapping.add_argument("--tile-netlist", required=True)
    mapping.add_argument("--tile-module", default="dei_tile")
    mapping.add_argument("--scope", default="dei_tb.dut")
    mapping.add_argument("--tcl", required=True)
    mapping.add_argument("--summary", required=True)
    mapping.set_defaults(action=annotate)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
