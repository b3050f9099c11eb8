#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py
# SLVT share of the cells across the hierarchy
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

# Fill, decap and tap cells are not logic, and blocks and SRAMs are counted
# through their own layouts or not at all
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)|^fakeram")


def count_cells(def_path, block_names):
    """Counts of standard cells, SLVT cells and block instances in a DEF."""
    text = Path(def_path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    cells = 0
    slvt = 0
    blocks = {name: 0 for name in block_names}
    for line in text[start:end].splitlines()[1:]:
        match = COMPONENT.match(line)
        if not match:
            continue
        master = match.group(2)
        if master in blocks:
            blocks[master] += 1
            continue
        if NOT_COUNTED.match(master):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    if cells == 0:
        raise ValueError(f"{def_path}: no standard cells found")
    return cells, slvt, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MASTER", "DEF"),
                        help="a hardened block's master and its own DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        block_names = [master for master, _ in args.block]
        cells, slvt, copies = count_cells(args.top_def, block_names)
        rows = [("top", cells, slvt, 1)]
        for master, block_def in args.block:
            if copies[master] == 0:
                raise ValueError(f"{args.top_def}: no instance of {master}")
            block_cells, block_slvt, _ = count_cells(block_def, [])
            rows.append((master, block_cells, block_slvt, copies[master]))
    except (OSError, ValueError) as error:
        print(f"VT SHARE FAIL: {error}")
        return 1

    total = sum(count * copies for _, count, _, copies in rows)
    total_slvt = sum(count * copies for _, _, count, copies in rows)
    share = 100.0 * total_slvt / total
    for name, count, count_slvt, copies in rows:
        print(f"{name:12s} {copies:2d} x {count:7d} cells, {count_slvt:6d} SLVT ({100.0 * count_slvt / count:.1f}%)")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT SHARE {verdict}: {total_slvt} of {total} cells are SLVT, {share:.1f}% (at most {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
