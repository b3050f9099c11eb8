#!/usr/bin/env python3
# ==============================================================================
# scale_spef.py
# Copy of a SPEF with chosen nets' capacitance scaled
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--nets", required=True, help="regular expression on the net names")
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()

    pattern = re.compile(arguments.nets)
    names = {}
    scaled = 0
    inside = False
    section = None
    lines = []
    for line in Path(arguments.spef).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit() and not inside:
            names[words[0]] = re.sub(r"\\(.)", r"\1", words[1])
        if words[:1] == ["*D_NET"]:
            name = names.get(words[1], words[1])
            inside = bool(pattern.search(name))
            if inside:
                words[2] = f"{float(words[2]) * arguments.factor:g}"
                line = " ".join(words)
                scaled += 1
            section = None
        elif words[:1] in (["*CAP"], ["*RES"], ["*CONN"]):
            section = words[0]
        elif words[:1] == ["*END"]:
            inside = False
            section = None
        elif inside and section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * arguments.factor:g}"
            line = " ".join(words)
        lines.append(line)

    if not scaled:
        sys.exit(f"scale_spef: no net of {arguments.spef} matches {arguments.nets}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"SPEF: {scaled} nets of {arguments.spef} with {arguments.factor:g} times their capacitance in {arguments.out}")


if __name__ == "__main__":
    main()
