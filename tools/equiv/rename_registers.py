#!/usr/bin/env python3
# ==============================================================================
# rename_registers.py
# Netlist copy with spare registers under their RTL names
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("names", help="lines of: instance name in the netlist, name to give it")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.names) as source:
        pairs = [line.split() for line in source if line.strip() and not line.startswith("#")]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        sys.exit(f"{args.names}: expected lines of two names")

    for old, new in pairs:
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{new} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"{args.netlist}: instance {old} found {count} times")
        print(f"renamed {old} to {new}")

    with open(args.netlist, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
