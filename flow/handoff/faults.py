#!/usr/bin/env python3
# ==============================================================================
# faults.py
# Broken copies of the views for the checks to find
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"faults: {message}", file=sys.stderr)
    sys.exit(1)


def move_pin(args):
    """The LEF with every rectangle of one pin moved along x."""
    lines = Path(args.source).read_text().splitlines(keepends=True)
    inside, moved = False, 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif inside and words[:2] == ["END", args.pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {x1 + args.dx:g} {y1:g} {x2 + args.dx:g} {y2:g} ;\n"
            moved += 1
    if not moved:
        fail(f"no rectangle of pin {args.pin} in {args.source}")
    Path(args.out).write_text("".join(lines))
    print(f"{args.out}: {moved} rectangles of {args.pin} moved by {args.dx:g} um")


def block_end(text, start):
    """The index after the brace that closes the first one from start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def shift_arc(args):
    """The Liberty with every value of one timing group of one pin raised."""
    text = Path(args.source).read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        fail(f"no pin {args.pin} in {args.source}")
    group = re.compile(r"timing\(\) \{\s*related_pin : \"(\w+)\";\s*timing_type : (\w+);")
    for match in group.finditer(text, start, block_end(text, start)):
        if match.group(2) == args.timing_type:
            break
    else:
        fail(f"no {args.timing_type} group in pin {args.pin}")
    end = block_end(text, match.start())

    def shifted(values):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                         lambda number: f"{float(number.group(0)) + args.delta:g}", values.group(1))
        return f'values("{numbers}'

    body, count = re.subn(r'values\("([^)]*)', shifted, text[match.start():end])
    if not count:
        fail(f"the {args.timing_type} group of {args.pin} holds no table")
    Path(args.out).write_text(text[:match.start()] + body + text[end:])
    print(f"{args.out}: {count} tables of the {args.timing_type} arc of {args.pin} raised by {args.delta:g} ps")


def shift_budget(args):
    """The SDC with one budget line raised."""
    lines = Path(args.source).read_text().splitlines(keepends=True)
    pattern = re.compile(r"^(set_input_delay -clock \S+ %s )(-?[\d.]+)( .*\{[^}]*(?<=[{ ])%s(?=[} ]))" %
                         (re.escape(args.side), re.escape(args.port)))
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            value = float(match.group(2)) + args.delta
            lines[number] = f"{match.group(1)}{value:.3f}{line[match.end(2):]}"
            break
    else:
        fail(f"no {args.side} input budget naming {args.port} in {args.source}")
    Path(args.out).write_text("".join(lines))
    print(f"{args.out}: the {args.side} budget of the line with {args.port} raised by {args.delta:g} ps")


def main():
    parser = argparse.ArgumentParser(description="broken copies of the views")
    kinds = parser.add_subparsers(dest="kind", required=True)

    pin = kinds.add_parser("move-pin")
    pin.add_argument("source")
    pin.add_argument("out")
    pin.add_argument("--pin", required=True)
    pin.add_argument("--dx", type=float, required=True)
    pin.set_defaults(run=move_pin)

    arc = kinds.add_parser("shift-arc")
    arc.add_argument("source")
    arc.add_argument("out")
    arc.add_argument("--pin", required=True)
    arc.add_argument("--timing-type", required=True)
    arc.add_argument("--delta", type=float, required=True)
    arc.set_defaults(run=shift_arc)

    budget = kinds.add_parser("shift-budget")
    budget.add_argument("source")
    budget.add_argument("out")
    budget.add_argument("--port", required=True)
    budget.add_argument("--side", choices=["-max", "-min"], required=True)
    budget.add_argument("--delta", type=float, required=True)
    budget.set_defaults(run=shift_budget)

    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
