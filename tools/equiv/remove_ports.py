#!/usr/bin/env python3
# ==============================================================================
# remove_ports.py
# Copy of a flat netlist with output ports made wires
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit(f"{args.netlist}: expected exactly one module")

    # Port list of the module header
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in args.ports:
        if port not in names:
            sys.exit(f"{args.netlist}: {port} is not in the port list")
        names.remove(port)

        # The output becomes a wire, unless the netlist already declares one
        output = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), re.M)
        wire = re.compile(r"^\s*wire(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), re.M)
        if len(output.findall(text)) != 1:
            sys.exit(f"{args.netlist}: {port} is not declared as exactly one output")
        if wire.search(text):
            text = output.sub("", text)
        else:
            text = output.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)

    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]

    with open(args.copy, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
