#!/usr/bin/env python3
# ==============================================================================
# plain_sdc.py
# Stand-alone constraints with plain port budgets
# ==============================================================================

import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
from collections import OrderedDict
from pathlib import Path


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Sessions and inputs
# ------------------------------------------------------------------------------

def session(prefix):
    """Figures of one timer session; one that failed or stopped early is refused."""
    base = Path(prefix)
    status = Path(f"{prefix}.status")
    log = Path(f"{prefix}.log")
    results = Path(f"{prefix}.json")
    if not status.exists():
        raise CannotRun(f"{base.name}: the session did not run")
    code = status.read_text().strip()
    if code == "124":
        raise CannotRun(f"{base.name}: timed out, see {log}")
    if code != "0" or not results.exists():
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()] if log.exists() else []
        errors = [line for line in lines if "Error" in line or line.startswith("[ERROR")]
        raise CannotRun(f"{base.name}: exited with {code}: {(errors or lines or ['no log'])[-1]}")
    try:
        figures = json.loads(results.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{base.name}: unreadable results ({error})")
    if figures.get("complete") != 1:
        raise CannotRun(f"{base.name}: the session stopped before its end")
    return figures


def fingerprint(path):
    file = Path(path)
    if not file.exists():
        raise CannotRun(f"missing input: {path}")
    digest = hashlib.sha256()
    with file.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    stamp = datetime.datetime.fromtimestamp(file.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    return f"{path}, written {stamp}, sha256 {digest.hexdigest()[:16]}"


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return f"{head.stdout.strip()}{' (with uncommitted changes)' if dirty.stdout.strip() else ''}"


# ------------------------------------------------------------------------------
# Reading the timer's SDC
# ------------------------------------------------------------------------------

def commands(text):
    """Commands of an SDC file, with continued lines joined and comments left out."""
    joined = re.sub(r"\\\n\s*", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def words(command):
    """Top-level Tcl words, with braces and brackets kept whole."""
    result, word, depth = [], "", 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise CannotRun(f"unbalanced brackets in: {command}")
        if char.isspace() and depth == 0:
            if word:
                result.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise CannotRun(f"unbalanced brackets in: {command}")
    if word:
        result.append(word)
    return result


def object_names(word, kind):
    """Names in a [get_KIND {a b}] word."""
    match = re.fullmatch(r"\[get_%s \{([^{}]*)\}\]" % kind, word)
    if not match:
        raise CannotRun(f"not a single get_{kind} object: {word}")
    return match.group(1).split()


# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

def parse_delay(command, references):
    """A set_input_delay or set_output_delay with a reference pin made plain."""
    items = words(command)
    name, value, rest = items[0], float(items[1]), items[2:]
    clock, side, reference, ports, flags = None, None, None, None, []
    index = 0
    while index < len(rest):
        item = rest[index]
        if item == "-clock":
            clock = object_names(rest[index + 1], "clocks")[0]
            index += 2
        elif item == "-reference_pin":
            reference = object_names(rest[index + 1], "pins")[0]
            index += 2
        elif item in ("-max", "-min"):
            side = item
            index += 1
        elif item == "-add_delay":
            index += 1
        elif item.startswith("-"):
            flags.append(item)
            index += 1
        elif index == len(rest) - 1:
            ports = object_names(item, "ports")
            index += 1
        else:
            raise CannotRun(f"unexpected word {item} in: {command}")
    if clock is None or side is None or ports is None:
        raise CannotRun(f"a delay without clock, side or port: {command}")
    if reference is not None:
        if reference not in references:
            raise CannotRun(f"no arrival for the reference pin {reference}")
        arrival = references[reference]
        if arrival["clock"] != clock:
            raise CannotRun(f"reference {reference} is on {arrival['clock']}, the budget on {clock}")
        # An input launched later than the reference's arrival, an output captured at it
        if name == "set_input_delay":
            value += arrival["late"] if side == "-max" else arrival["early"]
        else:
            value -= arrival["early"] if side == "-max" else arrival["late"]
    return name, clock, side, tuple(flags), round(value, 3), ports


def natural(name):
    """Sort key that puts scan_in[2] before scan_in[10]."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_patterns(ports, all_ports):
    """Port names in natural order, with every whole bus written as name[*]."""
    buses = {}
    for port in all_ports:
        bus = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if bus:
            buses.setdefault(bus.group(1), set()).add(port)
    chosen = set(ports)
    patterns = set()
    for port in ports:
        bus = re.fullmatch(r"(.+)\[(\d+)\]", port)
        patterns.add(f"{bus.group(1)}[*]" if bus and buses[bus.group(1)] <= chosen else port)
    return sorted(patterns, key=natural)


def port_commands(head, patterns, width=100):
    """The command once for each run of ports that fits on a line; a long head
    puts its ports on a continued line."""
    joint, room = " ", width - len(head) - 16
    if room < 40:
        joint, room = " \\\n    ", width - 20
    lines, chunk = [], []
    for pattern in patterns:
        if chunk and len(" ".join(chunk + [pattern])) > room:
            lines.append(f"{head}{joint}[get_ports {{{' '.join(chunk)}}}]")
            chunk = []
        chunk.append(pattern)
    lines.append(f"{head}{joint}[get_ports {{{' '.join(chunk)}}}]")
    return lines


def plain_numbers(command):
    """The timer's six decimals cut to what they carry."""
    return re.sub(r"(?<![\w.\[])(-?\d+\.\d*?)0+(?![\w.])", lambda match: match.group(1).rstrip("."), command)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

def ruled(title):
    return ["", "# " + "-" * 78, f"# {title}", "# " + "-" * 78, ""]


def write(args):
    figures = session(args.session)
    references = {row["pin"]: row for row in figures["references"]}
    port_rows = figures["ports"]
    all_ports = [row["port"] for row in port_rows]

    clocks, exceptions, environment = [], [], []
    drivers, loads = OrderedDict(), OrderedDict()
    budgets = OrderedDict()
    for command in commands(Path(args.raw).read_text()):
        name = command.split()[0]
        if name == "current_design":
            continue
        if name in ("set_input_delay", "set_output_delay"):
            name, clock, side, flags, value, ports = parse_delay(command, references)
            budgets.setdefault((clock, name, side, flags, value), []).extend(ports)
        elif name == "set_driving_cell":
            items = words(command)
            drivers.setdefault(" ".join(items[:-1]), []).extend(object_names(items[-1], "ports"))
        elif name == "set_load":
            items = words(command)
            loads.setdefault(" ".join(items[:-1]), []).extend(object_names(items[-1], "ports"))
        elif name in ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                      "set_clock_latency", "set_clock_groups", "set_clock_transition"):
            clocks.append(command)
        elif name in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            exceptions.append(command)
        elif name in ("set_case_analysis", "set_timing_derate", "set_input_transition", "set_max_transition",
                      "set_max_capacitance", "set_max_fanout", "set_operating_conditions", "set_wire_load_model"):
            environment.append(command)
        else:
            raise CannotRun(f"no place for the command: {command}")
    if not budgets:
        raise CannotRun(f"no port budgets in {args.raw}")

    # A port on two clocks needs -add_delay, or the second budget replaces the first
    port_clocks = {}
    for (clock, name, _side, _flags, _value), ports in budgets.items():
        for port in ports:
            port_clocks.setdefault((name, port), set()).add(clock)
    two_clocks = {port for (_name, port), found in port_clocks.items() if len(found) > 1}

    credit = max([row.get(f"{check}_credit", 0.0) for row in port_rows for check in ("setup", "hold")] + [0.0])
    corner = args.corner.upper()
    pin_width = max(len(pin) for pin in references) if references else 13
    lines = ["# " + "=" * 78, f"# {Path(args.out).name}",
             f"# {args.level} in {args.mode} mode at {corner}, port budgets as plain numbers",
             "# " + "=" * 78, "",
             f"# Times in ps, loads in fF. Written at commit {commit()}",
             f"# from the inputs below, timed at {corner}:",
             f"#   constraints {fingerprint(args.sdc)}",
             f"#   layout      {fingerprint(args.db)}",
             f"#   parasitics  {fingerprint(args.spef)}",
             "#",
             "# The flow gives every port budget against the clock arrival at a reference",
             "# register. That arrival is added to each input budget here (late arrival",
             "# to -max, early to -min) and taken off each output budget (early arrival",
             "# off -max, late off -min). The table gives the references at this corner.",
             "#",
             f"#   {'Clock':<6} {'Reference pin':<{pin_width}} {'Early':>8} {'Late':>8}"]
    for pin, row in references.items():
        lines.append(f"#   {row['clock']:<6} {pin:<{pin_width}} {row['early']:>8.3f} {row['late']:>8.3f}")
    lines += ["#",
              "# An output check here loses the reconvergence credit between its launching",
              "# register and the reference pin, which the flow's check takes, so it is",
              f"# pessimistic by up to {credit:.1f} ps at this corner. Input checks are unchanged.",
              "# The clocks are propagated, because the budgets count from the clock ports."]

    lines += ruled("Clocks") + [plain_numbers(command) for command in clocks]
    if exceptions:
        lines += ruled("Exceptions") + [plain_numbers(command) for command in exceptions]
    lines += ruled("Case analysis and derates") + [plain_numbers(command) for command in environment]
    lines += ruled("Drivers and loads")
    for head, ports in list(drivers.items()) + list(loads.items()):
        lines += port_commands(plain_numbers(head), port_patterns(ports, all_ports))

    clock_order = [words(command)[2] for command in clocks if command.startswith("create_clock")]
    for clock in clock_order + sorted({key[0] for key in budgets} - set(clock_order)):
        groups = [(key, ports) for key, ports in budgets.items() if key[0] == clock]
        if not groups:
            continue
        lines += ruled(f"Port budgets on {clock}")
        for (clock, name, side, flags, value), ports in groups:
            add = " -add_delay" if two_clocks & set(ports) else ""
            head = f"{name} -clock {clock} {side} {number(value)}{add}{''.join(' ' + flag for flag in flags)}"
            lines += port_commands(head, port_patterns(ports, all_ports))

    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{Path(args.out).name}: {sum(len(ports) for ports in budgets.values())} port budgets made plain, "
          f"{len(references)} references, output credit up to {credit:.1f} ps")


# ------------------------------------------------------------------------------
# Re-timing check
# ------------------------------------------------------------------------------

def compare(args):
    """The stand-alone SDC must give every port the flow's slack, outputs less their credit."""
    flow = session(args.flow)
    plain = session(args.plain)
    spread = max(row["late"] - row["early"] for row in flow["references"])
    plain_ports = {row["port"]: row for row in plain["ports"]}
    misses, worst = [], 0.0
    for row in flow["ports"]:
        port = row["port"]
        if port not in plain_ports:
            misses.append(f"{port}: not in the re-timed session")
            continue
        for check in ("setup", "hold"):
            before, after = row[check], plain_ports[port][check]
            if before is None or after is None:
                if before != after:
                    misses.append(f"{port} {check}: {before} in the flow, {after} stand-alone")
                continue
            loss = before - after
            if row["direction"] == "output":
                low, high = row[f"{check}_credit"] - args.tolerance, spread + args.tolerance
            else:
                low, high = -args.tolerance, args.tolerance
            if not low <= loss <= high:
                misses.append(f"{port} {check}: {before:.3f} in the flow, {after:.3f} stand-alone")
            worst = max(worst, abs(loss)) if row["direction"] == "input" else worst
    label = Path(args.sdc).name
    if misses:
        print(f"STANDALONE SDC FAIL: {label}, {len(misses)} port checks differ, such as {'; '.join(misses[:3])}")
        return 1
    print(f"STANDALONE SDC PASS: {label}, {len(flow['ports'])} ports, inputs within {worst:.3f} ps of the flow, "
          f"outputs within the reconvergence credit")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands_parser = parser.add_subparsers(dest="command", required=True)

    writer = commands_parser.add_parser("write")
    writer.add_argument("session", help="prefix of the deriving session's log, status and JSON")
    writer.add_argument("--raw", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--level", required=True)
    writer.add_argument("--mode", required=True)
    writer.add_argument("--corner", required=True)
    writer.add_argument("--sdc", required=True)
    writer.add_argument("--db", required=True)
    writer.add_argument("--spef", required=True)

    checker = commands_parser.add_parser("compare")
    checker.add_argument("flow", help="prefix of the deriving session")
    checker.add_argument("plain", help="prefix of the session on the stand-alone SDC")
    checker.add_argument("--sdc", required=True)
    checker.add_argument("--tolerance", type=float, default=0.01)

    args = parser.parse_args()
    try:
        if args.command == "write":
            write(args)
            return 0
        return compare(args)
    except CannotRun as error:
        print(f"STANDALONE SDC FAIL: cannot run, {error}")
        return 1
    except (KeyError, ValueError, TypeError) as error:
        print(f"STANDALONE SDC FAIL: cannot run, unreadable figures ({error!r})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
