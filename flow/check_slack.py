#!/usr/bin/env python3
# ============================================================================
# check_slack.py
# Holds a stage's slack and router errors to the pending list
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PENDING = Path("signoff/pending")


def pending_keys():
    keys = set()
    if not PENDING.exists():
        return keys
    for line in PENDING.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        keys.add(line.split()[0])
    return keys


def read_slack(report):
    text = Path(report).read_text()
    figures = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind}\s+(-?[0-9.]+)\s*$", text, re.MULTILINE)
        if match:
            figures[kind] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("slack_report")
    parser.add_argument("--drc", help="router violation report, one marker a line")
    parser.add_argument("--hold", action="store_true", help="the report must give hold slack too")
    args = parser.parse_args()

    # Missing reports fail
    if not Path(args.slack_report).exists():
        print(f"SLACK FAIL {args.level} {args.stage}: no report {args.slack_report}")
        return 1
    figures = read_slack(args.slack_report)
    wanted = ["max", "min"] if args.hold else ["max"]
    missing = [kind for kind in wanted if kind not in figures]
    if missing:
        print(f"SLACK FAIL {args.level} {args.stage}: no worst slack {' '.join(missing)} line")
        return 1

    keys = pending_keys()
    failures = []
    notes = []

    # Setup and hold
    names = {"max": "setup", "min": "hold"}
    for kind in wanted:
        key = f"{args.level}_{args.stage}_{names[kind]}"
        slack = figures[kind]
        if slack < 0 and key not in keys:
            failures.append(f"{names[kind]} slack {slack:.2f} ps, not listed as {key}")
        elif slack < 0:
            notes.append(f"{names[kind]} slack {slack:.2f} ps, listed as {key}")
        elif key in keys:
            failures.append(f"{key} is listed but {names[kind]} slack is {slack:.2f} ps")

    # Router violations
    if args.drc:
        key = f"{args.level}_{args.stage}_drc"
        if not Path(args.drc).exists():
            failures.append(f"no router report {args.drc}")
        else:
            markers = sum(1 for line in Path(args.drc).read_text().splitlines() if line.strip())
            if markers and key not in keys:
                failures.append(f"{markers} router violations, not listed as {key}")
            elif not markers and key in keys:
                failures.append(f"{key} is listed but the router reports no violation")

    for note in notes:
        print(f"note: {note}")
    if failures:
        for failure in failures:
            print(f"SLACK FAIL {args.level} {args.stage}: {failure}")
        return 1
    shown = ", ".join(f"{names[kind]} {figures[kind]:.2f} ps" for kind in wanted)
    print(f"SLACK PASS {args.level} {args.stage}: {shown}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
