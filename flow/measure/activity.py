#!/usr/bin/env python3
# ==============================================================================
# activity.py
# Gate-level switching activity of the flat design
# ==============================================================================

import argparse
import gzip
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CONSTANT = re.compile(r"^(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    sys.exit(f"activity: {message}")


def opened(path, mode="rt"):
    return gzip.open(path, mode) if str(path).endswith(".gz") else open(path, mode)


def need(*paths):
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing input: {path}")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def vector_bits(name, ranges):
    """A net's bits from the most significant down, or the net itself where it is a scalar."""
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def constant_bits(word):
    width, base, digits = CONSTANT.match(word).groups()
    value = int(digits.replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


def connection_bits(words, ranges):
    """Bits of one connection, from the most significant down: a net's name, a
    vector's bit as NAME[INDEX], or a constant as 1'b0 or 1'b1."""
    result = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if CONSTANT.match(word):
            result += constant_bits(word)
            index += 1
            continue
        name = name_of(word)
        if index + 1 < len(words) and words[index + 1] == "[":
            close = words.index("]", index)
            select = words[index + 2:close]
            if ":" in select:
                result += vector_bits(name, {name: (int(select[0]), int(select[2]))})
            else:
                result.append(f"{name}[{select[0]}]")
            index = close + 1
            continue
        result += vector_bits(name, ranges)
        index += 1
    return result


def read_netlist(path):
    """The text and {module: {"ranges", "ports", "instances"}} of a netlist.

    Each instance is (master, name, {pin: bits}, (start, end)), with the span
    of its statement in the text.
    """
    text = Path(path).read_text()
    modules = {}
    module = None
    words = []
    start = None
    for match in NETLIST_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*")):
            continue
        if token == "endmodule" and not words:
            module = None
            continue
        if start is None:
            start = match.start()
        words.append(token)
        if token != ";":
            continue
        span = (start, match.end())
        statement, words, start = words[:-1], [], None
        kind = statement[0]
        if kind == "module":
            module = modules.setdefault(name_of(statement[1]), {"ranges": {}, "ports": [], "instances": []})
        elif kind in DECLARATIONS:
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for word in rest:
                if word != ",":
                    if width:
                        module["ranges"][name_of(word)] = width
                    if kind != "wire":
                        module["ports"].append((kind, name_of(word)))
        elif kind != "assign":
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] != ".":
                    index += 1
                    continue
                depth = 0
                close = index + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[close], 0)
                    if depth == 0:
                        break
                    close += 1
                pins[name_of(statement[index + 1])] = connection_bits(statement[index + 3:close], module["ranges"])
                index = close + 1
            module["instances"].append((name_of(kind), name_of(statement[1]), pins, span))
    return text, modules


def reference(bit, ranges):
    """A bit as Verilog text."""
    if bit.startswith("1'b"):
        return bit
    vector = re.match(r"^(.*)\[(\d+)\]$", bit)
    if vector and vector.group(1) in ranges:
        name, index = vector.groups()
        return f"{name}[{index}]" if PLAIN_NAME.match(name) else f"\\{name} [{index}]"
    return bit if PLAIN_NAME.match(bit) else f"\\{bit} "


# ------------------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------------------

CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)
CELL_ITEM = re.compile(
    r"^\s*(?:(pin|pg_pin|bus|ff|latch|statetable)\s*\(([^)]*)\)"
    r"|(direction|function|state_function|internal_node|clocked_on|next_state|clear|preset|enable|data_in"
    r"|clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin"
    r"|clock_gate_out_pin)\s*:\s*\"?([^\";]*)\"?\s*;)", re.M)


def read_liberty(path, wanted):
    """{cell: description} of the wanted cells that the file holds."""
    with opened(path) as stream:
        text = stream.read()
    heads = list(CELL_HEAD.finditer(text))
    cells = {}
    for index, head in enumerate(heads):
        name = head.group(1)
        if name not in wanted:
            continue
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        cell = {"pins": {}, "ff": [], "latch": [], "gating": None}
        owner = None
        for item in CELL_ITEM.finditer(text, head.end(), end):
            group, arguments, attribute, value = item.groups()
            if group == "pin":
                owner = cell["pins"].setdefault(arguments.strip().strip('"'), {})
            elif group in ("ff", "latch"):
                owner = {"state": [word.strip() for word in arguments.split(",")]}
                cell[group].append(owner)
            elif group:
                owner = None
            elif attribute == "clock_gating_integrated_cell":
                cell["gating"] = value.strip()
            elif owner is not None:
                owner[attribute] = value.strip()
        cells[name] = cell
    return cells


# Liberty operators bind in the order inversion, XOR, AND, OR; AND may be a
# blank between two operands
EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]")


def verilog_expression(text, names):
    """A Liberty function as Verilog, with each pin or state replaced as names maps it."""
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read the function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"(~{primary()})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token in names:
            result = names[token]
        else:
            raise ValueError(f"{token!r} in {text!r} is no pin or state")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if position != len(tokens):
        raise ValueError(f"trailing text in {text!r}")
    return result


def cell_statements(cell, instance, pins):
    """Zero-delay statements of one cell instance, or an error for a kind that it cannot model.

    pins maps each connected pin to its Verilog text. The cell's state takes
    the instance's name with the state's own after a dot.
    """
    names = dict(pins)
    lines = []

    def state(name):
        names[name] = f"\\{instance}.{name} "
        return names[name]

    def function(text):
        return verilog_expression(text, names)

    # Flops sample through a nonblocking assignment, because a buffered clock
    # tree in zero delay would otherwise race its own data
    if cell["latch"] or len(cell["ff"]) > 1:
        raise ValueError("latches and multiple flops are not modelled")
    for flop in cell["ff"]:
        if "clear" in flop or "preset" in flop:
            raise ValueError("asynchronous clear and preset are not modelled")
        clock = flop["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        value = function(flop["next_state"])
        held = state(flop["state"][0])
        lines += [f"reg {held};", f"always @({edge} {names[clock.lstrip('!').strip()]}) {held} <= {value};"]
        if len(flop["state"]) > 1:
            names[flop["state"][1]] = f"(~{held})"

    # Integrated clock gates hold the enable in a latch that is open while the
    # clock is low
    if cell["gating"]:
        if cell["gating"] not in ("latch_posedge_precontrol", "latch_posedge"):
            raise ValueError(f"clock gate kind {cell['gating']} is not modelled")
        role = {key: pin for pin, values in cell["pins"].items() for key in values if key.startswith("clock_gate_")}
        internal = [values["internal_node"] for values in cell["pins"].values() if values.get("internal_node")]
        if not internal or "clock_gate_clock_pin" not in role or "clock_gate_enable_pin" not in role:
            raise ValueError("clock gate without its clock, enable or state")
        enable = names[role["clock_gate_enable_pin"]]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {names[role['clock_gate_test_pin']]}"
        held = state(internal[0])
        lines += [f"reg {held};", f"always_latch if (!{names[role['clock_gate_clock_pin']]}) {held} = {enable};"]

    for pin, values in cell["pins"].items():
        if values.get("direction") != "output" or pin not in pins:
            continue
        text = values.get("function") or values.get("state_function")
        if not text:
            raise ValueError(f"output {pin} has no function")
        lines.append(f"assign {pins[pin]} = {function(text)};")
    return lines


def inline(arguments):
    """Copies of the netlists in which every standard cell is its Liberty function."""
    need(*arguments.netlist)
    netlists = {path: read_netlist(path) for path in arguments.netlist}
    modules = {name for _, found in netlists.values() for name in found}
    masters = {master for _, found in netlists.values() for module in found.values()
               for master, _, _, _ in module["instances"]}
    masters -= modules | set(arguments.macro)
    cells = {}
    for lib in arguments.lib:
        for name, cell in read_liberty(lib, masters).items():
            cells.setdefault(name, cell)
    unknown = sorted(name for name in masters if name not in cells and not FILL_CELL.match(name))
    if unknown:
        fail(f"no Liberty for {len(unknown)} cells: {', '.join(unknown[:6])}")

    out = Path(arguments.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    counts = {"cells": 0, "fill": 0, "kept": 0}
    for path, (text, found) in netlists.items():
        pieces = []
        last = 0
        for module in found.values():
            for master, instance, pins, (start, end) in module["instances"]:
                if master not in masters:
                    counts["kept"] += 1
                    continue
                pieces.append(text[last:start])
                last = end
                if master not in cells:
                    counts["fill"] += 1
                    continue
                connected = {pin: reference(bits[0], module["ranges"]) for pin, bits in pins.items() if bits}
                try:
                    pieces.append(" ".join(cell_statements(cells[master], instance, connected)))
                except (ValueError, KeyError) as error:
                    fail(f"{master} {instance} cannot be modelled: {error}")
                counts["cells"] += 1
        pieces.append(text[last:])
        (out / Path(path).name).write_text("".join(pieces))
    print(f"Activity: {counts['cells']} cells replaced by their functions, {counts['fill']} fill cells dropped, "
          f"{counts['kept']} macros and blocks kept")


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
    fail(f"{design} has no run with +test={test}")


def files(arguments):
    """The design's packages and the bench, which the netlists run under."""
    description = json.loads(Path(arguments.design).read_text())
    packages = [source for source in description["files"] if source.endswith("_pkg.sv")]
    print(" ".join(packages + description["bench"]["files"]))


def run(arguments):
    """Runs the bench whole to check it and find the window, and again to count activity in it."""
    plusargs, period_ns = bench_run(arguments.design, arguments.test)
    plusargs = plusargs + [f"+period_ns={period_ns:g}"]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    seconds = {}

    def simulate(name, options, extra):
        command = shlex.split(arguments.simulate) + options + plusargs + extra
        began = time.monotonic()
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=arguments.time_limit)
        except subprocess.TimeoutExpired:
            fail(f"the {name} run went past {arguments.time_limit:g} s")
        seconds[name] = round(time.monotonic() - began, 1)
        Path(f"{out}.{name}.log").write_text(done.stdout + done.stderr)
        return done.returncode, done.stdout.splitlines()

    # The whole run must reach the window's end; a bench failure after it is
    # reported with the figures, since the window's activity still holds
    code, lines = simulate("whole", [], [])
    figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE "))
    try:
        start = float(figures[arguments.from_figure])
        end = float(figures[arguments.to_figure])
    except KeyError as missing:
        fail(f"the run printed no FIGURE {missing} (exit {code}), see {out}.whole.log")
    passed = code == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)

    saif = f"{out}.saif"
    Path(saif).unlink(missing_ok=True)
    count = arguments.count.format(saif=saif, scope=arguments.scope, from_ps=round(start * 1000))
    code, window = simulate("window", shlex.split(count),
                            [f"+activity_from_ns={start:.3f}", f"+activity_to_ns={end:.3f}"])
    if code != 0 or not any(line.startswith("ACTIVITY to ") for line in window) or not Path(saif).exists():
        fail(f"the window run wrote no activity to its end (exit {code}), see {out}.window.log")

    # Both runs must take the same course up to the window
    before = [line for line in window if not line.startswith("ACTIVITY ")]
    if lines[:len(before)] != before:
        fail(f"the window run parted from the whole run before the window's end, see {out}.window.log")

    Path(f"{out}.window.json").write_text(json.dumps(
        {"plusargs": plusargs, "from_ns": start, "to_ns": end, "period_ns": period_ns,
         "cycles": (end - start) / period_ns, "figures": figures, "bench_passed": passed, "seconds": seconds},
        indent=1) + "\n")
    verdict = "passed" if passed else "FAILED the bench"
    print(f"Activity: {' '.join(plusargs)} {verdict}, window {start:.1f} to {end:.1f} ns, "
          f"{seconds['whole']:.0f} s whole and {seconds['window']:.0f} s counted")


# ------------------------------------------------------------------------------
# Pin activity
# ------------------------------------------------------------------------------

SAIF_ITEM = re.compile(r"\(\s*INSTANCE\s+((?:\\.|[^\s()\\])+)|\(\s*NET\b"
                       r"|\(\s*((?:\\.|[^\s()\\])+)\s+((?:\(\s*[A-Z][A-Z0-9]\s+\d+\s*\)\s*)+)\)|\(\s*\w+|\)")
SAIF_TIME = re.compile(r"\(\s*([A-Z][A-Z0-9])\s+(\d+)\s*\)")
STATES = ("T0", "T1", "TZ", "TX", "TC")
TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    """The header, and {scope: {net: (T0, T1, TZ, TX, TC)}} with scopes as tuples of instance names."""
    with opened(path) as stream:
        text = stream.read()
    header = {key: re.search(rf"\(\s*{key}\s+([^)]*)\)", text) for key in ("DURATION", "TIMESCALE")}
    if not all(header.values()):
        fail(f"{path} has no DURATION or TIMESCALE")
    scopes = {}
    stack = []
    names = []
    for item in SAIF_ITEM.finditer(text):
        instance, net, times = item.groups()
        token = item.group(0)
        if instance:
            names.append(unescape(instance))
            stack.append("instance")
        elif net:
            if stack and stack[-1] == "net":
                values = dict((key, int(count)) for key, count in SAIF_TIME.findall(times))
                scopes.setdefault(tuple(names), {})[unescape(net)] = tuple(values.get(key, 0) for key in STATES)
        elif token == ")":
            if stack and stack.pop() == "instance":
                names.pop()
        else:
            stack.append("net" if token.lstrip("( \t\n") == "NET" else "other")
    return {key: value.group(1).strip() for key, value in header.items()}, scopes


def sta_name(name):
    """An instance or pin name as the timer spells it, with brackets and escapes escaped."""
    return re.sub(r"([\[\]\\])", r"\\\1", name)


def annotate(arguments):
    need(arguments.saif, arguments.window, arguments.top_netlist, arguments.tile_netlist)
    window = json.loads(Path(arguments.window).read_text())
    header, scopes = read_saif(arguments.saif)
    scope = tuple(arguments.scope.split("."))
    if scope not in scopes:
        fail(f"no signal under {arguments.scope} in {arguments.saif}")

    # The count must span the window, to a tick of 1 ps
    scale = re.match(r"^(\d+)\s*([a-z]+)$", header["TIMESCALE"])
    if not scale or scale.group(2) not in TIME_UNITS:
        fail(f"unknown time scale {header['TIMESCALE']} in {arguments.saif}")
    counted_ps = int(header["DURATION"]) * int(scale.group(1)) * TIME_UNITS[scale.group(2)]
    window_ps = (window["to_ns"] - window["from_ns"]) * 1000.0
    if abs(counted_ps - window_ps) > 1.0:
        fail(f"{arguments.saif} counts {counted_ps:.0f} ps, the window is {window_ps:.0f} ps")

    _, top_modules = read_netlist(arguments.top_netlist)
    _, tile_modules = read_netlist(arguments.tile_netlist)
    top = top_modules.get(arguments.top_module)
    tile = tile_modules.get(arguments.tile_module)
    if not top or not tile:
        fail(f"the netlists hold no {arguments.top_module} or no {arguments.tile_module}")

    counts = {"pins": 0, "set": 0, "constant": 0, "open": 0, "no_signal": 0, "unknown": 0, "cells": 0, "tiles": 0}
    missing = []

    def pin_bits(pins):
        """(pin, net) of every bit of a leaf cell's pins; a bus is taken as [WIDTH-1:0]."""
        for pin, connected in pins.items():
            if not connected:
                counts["open"] += 1
            for offset, bit in enumerate(connected):
                yield (pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - offset}]"), bit

    def net_entries(nets, owner, bits, indent):
        """NET entries of one instance, one for each pin bit whose net the run counted."""
        entries = []
        for name, bit in bits:
            counts["pins"] += 1
            if bit.startswith("1'b"):
                counts["constant"] += 1
            elif bit not in nets:
                counts["no_signal"] += 1
                if len(missing) < 20:
                    missing.append(f"{owner}/{name} on {bit}")
            else:
                counts["set"] += 1
                times = nets[bit]
                if times[STATES.index("TX")] or times[STATES.index("TZ")]:
                    counts["unknown"] += 1
                entries.append(f"{indent} ({sta_name(name)} " + " ".join(
                    f"({key} {value})" for key, value in zip(STATES, times)) + ")")
        return entries

    def level(module, nets, indent, lines):
        for master, instance, pins, _ in module["instances"]:
            if master == arguments.tile_module:
                tile_nets = scopes.get(scope + (instance,))
                if tile_nets is None:
                    fail(f"no signal under {instance} in {arguments.saif}")
                counts["tiles"] += 1
                lines.append(f"{indent}(INSTANCE {sta_name(instance)}")
                level(tile, tile_nets, indent + " ", lines)
                lines.append(f"{indent})")
                continue
            if not pins:
                continue
            if "/" in instance:
                fail(f"instance {instance} holds the divider")
            counts["cells"] += 1
            entries = net_entries(nets, instance, pin_bits(pins), indent + " ")
            if entries:
                lines += [f"{indent}(INSTANCE {sta_name(instance)}", f"{indent} (NET"] + entries
                lines += [f"{indent} )", f"{indent})"]

    # The top's ports come first, then every cell of both levels
    top_nets = scopes[scope]
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "activity.py")',
             "(DIVIDER / )", f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {header['DURATION']})"]
    lines += [f"(INSTANCE {name}" for name in scope]
    ports = [(bit, bit) for _, name in top["ports"] for bit in vector_bits(name, top["ranges"])]
    lines += [" (NET"] + net_entries(top_nets, arguments.top_module, ports, " ") + [" )"]
    level(top, top_nets, " ", lines)
    lines += [")" for _ in scope] + [")"]
    with gzip.open(arguments.out, "wt", compresslevel=1) as stream:
        stream.write("\n".join(lines) + "\n")

    summary = dict(counts, window_ns=window_ps / 1000.0, missing=missing)
    Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"Activity: {counts['set']} of {counts['pins']} pins of {counts['cells']} cells and "
          f"{counts['tiles']} tiles counted, {counts['constant']} tied, {counts['no_signal']} without a signal, "
          f"{counts['unknown']} unknown for part of the window")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("files", help="packages of the design and its bench")
    listing.add_argument("design")
    listing.set_defaults(action=files)

    inlining = commands.add_parser("inline", help="the netlists with each standard cell as its Liberty function")
    inlining.add_argument("--netlist", nargs="+", required=True)
    inlining.add_argument("--lib", nargs="+", required=True)
    inlining.add_argument("--macro", nargs="*", default=[], help="masters that have models of their own")
    inlining.add_argument("--out-dir", required=True)
    inlining.set_defaults(action=inline)

    running = commands.add_parser("run", help="the bench's run, checked, then again over its window")
    running.add_argument("--design", required=True)
    running.add_argument("--simulate", required=True, help="the command that compiles and runs the bench")
    running.add_argument("--count", required=True, help="its options that count into {saif} under {scope} "
                                                        "from {from_ps} to the end of the run")
    running.add_argument("--scope", default="dei_tb.dut")
    running.add_argument("--test", required=True)
    running.add_argument("--from-figure", required=True)
    running.add_argument("--to-figure", required=True)
    running.add_argument("--time-limit", type=float, default=600)
    running.add_argument("--out", required=True)
    running.set_defaults(action=run)

    mapping = commands.add_parser("annotate", help="the window's net activity as SAIF of every cell pin")
    mapping.add_argument("saif")
    mapping.add_argument("--window", required=True)
    mapping.add_argument("--top-netlist", required=True)
    mapping.add_argument("--tile-netlist", required=True)
    mapping.add_argument("--top-module", default="dei_top")
    mapping.add_argument("--tile-module", default="dei_tile")
    mapping.add_argument("--scope", default="dei_tb.dut")
    mapping.add_argument("--out", required=True)
    mapping.add_argument("--summary", required=True)
    mapping.set_defaults(action=annotate)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
