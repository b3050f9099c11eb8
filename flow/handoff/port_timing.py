#!/usr/bin/env python3
# ==============================================================================
# port_timing.py
# Port timing of a Liberty view against the flat design
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import lef


class CannotRun(Exception):
    pass


def fail(message):
    print(f"PORT TIMING FAIL: {message}")
    return 1


# ------------------------------------------------------------------------------
# Inputs of the two sessions
# ------------------------------------------------------------------------------

def port_clocks(sdc_text, ports):
    """{port: clock} of the max budgets in a stand-alone SDC, with name[*] spread over the bus."""
    clocks = {}
    joined = re.sub(r"\\\n\s*", " ", sdc_text)
    for match in re.finditer(r"^set_(?:input|output)_delay -clock (\S+) -max \S+.*\[get_ports \{([^}]*)\}\]",
                             joined, re.MULTILINE):
        clock = match.group(1)
        for pattern in match.group(2).split():
            if pattern.endswith("[*]"):
                names = [port for port in ports if port.startswith(pattern[:-3] + "[")]
            else:
                names = [pattern]
            for name in names:
                if clocks.setdefault(name, clock) != clock:
                    raise CannotRun(f"{name} has budgets on {clocks[name]} and {clock}")
    return clocks


def liberty_pins(path, cell):
    """Pin names of one cell of a Liberty file."""
    text = Path(path).read_text()
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not start:
        raise CannotRun(f"{path} holds no cell {cell}")
    return set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text[start.end():]))


def prepare(args):
    macros = lef.read(args.lef)
    if args.cell not in macros:
        raise CannotRun(f"{args.lef} holds no macro {args.cell}")
    pins = macros[args.cell].pins
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # The LEF and the Liberty must name the same pins
    library = liberty_pins(args.lib, args.cell)
    if set(signals) != library:
        only_lef = sorted(set(signals) - library)
        only_lib = sorted(library - set(signals))
        raise CannotRun(f"pins differ, LEF alone {only_lef[:5]}, Liberty alone {only_lib[:5]}")

    sdc = Path(args.sdc).read_text()
    clocks = port_clocks(sdc, list(signals))
    sample = []
    for port in args.ports:
        if port not in signals:
            raise CannotRun(f"sampled port {port} is not a pin of {args.cell}")
        if port not in clocks:
            raise CannotRun(f"sampled port {port} has no budget in {args.sdc}")
        direction = signals[port]["direction"].lower()
        sample.append((port, direction, clocks[port]))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sample.tcl").write_text(
        "set sample {\n" + "".join(f"  {{{port} {direction} {clock}}}\n" for port, direction, clock in sample) + "}\n")

    # Wrapper that places the block once, every pin on a port of the same name
    buses = lef.buses(signals)
    declarations, connections = [], []
    for name, bounds in buses.items():
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(
            signals[name if bounds is None else f"{name}[{bounds[1]}]"]["direction"], "inout")
        width = "" if bounds is None else f" [{bounds[0]}:{bounds[1]}]"
        declarations.append(f"  {direction}{width} {name}")
        connections.append(f"    .{name}({name})")
    (out / "wrapper.v").write_text(
        f"module {args.cell}_wrapper (\n" + ",\n".join(declarations) + "\n);\n\n"
        f"  {args.cell} u_block (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

    # Constraints of the flat design: those of the stand-alone SDC that shape a
    # path's delay, without drivers, with the test ports free, and with the
    # sampled ports at zero
    kept, model = [], []
    for line in re.sub(r"\\\n\s*", " ", sdc).splitlines():
        command = line.split()[0] if line.strip() else ""
        if command in ("create_clock", "set_propagated_clock", "set_timing_derate", "set_load",
                       "set_max_delay", "set_false_path"):
            kept.append(line)
        elif command == "set_case_analysis":
            if not any(f"{{{port}}}" in line for port in args.free):
                kept.append(line)
        # The view's clock-to-output arcs are written without the derates and take
        # them where the view is timed, while its checks hold them already
        if command in ("create_clock", "set_propagated_clock", "set_load") or (
                command == "set_timing_derate" and "get_lib_cells" not in line):
            model.append(line)
    zeros = []
    for port, direction, clock in sample:
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        zeros.append(f"{command} 0 -clock {clock} [get_ports {{{port}}}]")
    free = [f"set_false_path -from [get_ports {{{port}}}]" for port in args.free]
    (out / "flat.sdc").write_text("\n".join(kept + free + zeros) + "\n")
    (out / "model.sdc").write_text("\n".join(model + zeros) + "\n")
    print(f"port timing: {len(sample)} sampled ports, {len(signals)} pins equal in the LEF and the Liberty")
    return 0


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def session(prefix):
    status = Path(f"{prefix}.status")
    log = Path(f"{prefix}.log")
    results = Path(f"{prefix}.json")
    name = Path(prefix).name
    if not status.exists():
        raise CannotRun(f"{name}: the session did not run")
    code = status.read_text().strip()
    if code == "124":
        raise CannotRun(f"{name}: timed out, see {log}")
    if code != "0" or not results.exists():
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()] if log.exists() else []
        errors = [line for line in lines if "Error" in line or line.startswith("[ERROR")]
        raise CannotRun(f"{name}: exited with {code}: {(errors or lines or ['no log'])[-1]}")
    try:
        figures = json.loads(results.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{name}: unreadable results ({error})")
    if figures.get("complete") != 1:
        raise CannotRun(f"{name}: the session stopped before its end")
    return {(row["port"], row["figure"], row["edge"], row["clock"]): row["value"] for row in figures["figures"]}


def compare(args):
    flat = session(args.flat)
    model = session(args.model)
    ports = sorted({key[0] for key in flat} | {key[0] for key in model})
    rows, misses = [], []
    for key in sorted(set(flat) | set(model)):
        port, figure, edge, clock = key
        if key not in model:
            misses.append(f"{port} {figure} {edge} on {clock}: no arc in the Liberty")
            continue
        if key not in flat:
            misses.append(f"{port} {figure} {edge} on {clock}: no path in the flat design")
            continue
        difference = model[key] - flat[key]
        rows.append((port, figure, edge, clock, model[key], flat[key], difference))
        if abs(difference) > args.tolerance:
            misses.append(f"{port} {figure} {edge} on {clock}: Liberty {model[key]:.1f}, flat {flat[key]:.1f} ps")
    missing = sorted(set(args.ports) - set(ports))
    misses += [f"{port}: no figure in either session" for port in missing]

    lines = [f"{'Port':<16} {'Figure':<10} {'Edge':<5} {'Clock':<5} {'Liberty':>9} {'Flat':>9} {'Diff':>7}"]
    lines += [f"{port:<16} {figure:<10} {edge:<5} {clock:<5} {value:>9.2f} {reference:>9.2f} {difference:>+7.2f}"
              for port, figure, edge, clock, value, reference, difference in rows]

    # Worst difference of each interface, named by the ports' prefix
    interfaces = {}
    for port, _figure, _edge, _clock, _value, _reference, difference in rows:
        name = port.split("_")[0]
        ports_seen, count, worst = interfaces.get(name, (set(), 0, 0.0))
        interfaces[name] = (ports_seen | {port}, count + 1, max(worst, abs(difference)))
    lines += ["", f"{'Interface':<10} {'Ports':>5} {'Figures':>8} {'Worst (ps)':>11}"]
    lines += [f"{name:<10} {len(seen):>5} {count:>8} {worst:>11.2f}" for name, (seen, count, worst) in interfaces.items()]
    Path(args.report).write_text("\n".join(lines) + "\n")

    if not rows:
        return fail("no figure was compared")
    if misses:
        print("\n".join(lines))
        return fail(f"{len(misses)} of {len(rows)} figures differ by more than {args.tolerance:g} ps or are "
                    f"missing, such as {'; '.join(misses[:3])}")
    worst = max(rows, key=lambda row: abs(row[6]))
    print(f"PORT TIMING PASS: {len(ports)} ports, {len(rows)} figures within {args.tolerance:g} ps of the flat "
          f"design, worst {worst[6]:+.2f} ps at {worst[0]} {worst[1]} {worst[2]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="port timing of a Liberty view against the flat design")
    steps = parser.add_subparsers(dest="step", required=True)

    setup = steps.add_parser("prepare")
    setup.add_argument("--cell", required=True)
    setup.add_argument("--lef", required=True)
    setup.add_argument("--lib", required=True)
    setup.add_argument("--sdc", required=True, help="stand-alone SDC of the mode and corner")
    setup.add_argument("--ports", nargs="+", required=True)
    setup.add_argument("--free", nargs="*", default=[], help="test ports that the views leave free")
    setup.add_argument("--out", required=True)

    judge = steps.add_parser("compare")
    judge.add_argument("flat")
    judge.add_argument("model")
    judge.add_argument("--ports", nargs="+", required=True)
    judge.add_argument("--tolerance", type=float, required=True)
    judge.add_argument("--report", required=True)

    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else compare(args)
    except (CannotRun, lef.LefError, OSError) as error:
        return fail(f"cannot run, {error}")
    except (KeyError, ValueError, TypeError) as error:
        return fail(f"cannot run, unreadable figures ({error!r})")


if __name__ == "__main__":
    sys.exit(main())
