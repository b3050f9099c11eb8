#!/usr/bin/env python3
# ============================================================================
# run_faults.py
# Faults of the BYPASS change that the bench must catch
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Folders of the patched copy that a fault's copy takes
COPIED = ("rtl", "sim", "tb")
FILE_LIST = "dei_tb.f"


# Fault, Test and Caught by lines ahead of the diff
def read_fault(path):
    fields = {}
    for line in path.read_text().splitlines():
        if line.startswith("--- "):
            break
        if ":" in line:
            key, value = line.split(":", 1)
            fields[key.strip().lower()] = value.strip()
    if not {"fault", "test", "caught by"} <= fields.keys():
        raise ValueError(f"{path} lacks a Fault, Test or Caught by line")
    return fields


# A bench message, or an assertion whose report names its file and line
def caught_by(expect, log, copy):
    assertion = re.fullmatch(r"assertion (\w+) in (\S+)", expect)
    if not assertion:
        return re.search(expect, log) is not None
    label, target = assertion.groups()
    for number, line in enumerate((copy / target).read_text().splitlines(), 1):
        if re.match(rf"\s*{label}\s*:\s*assert", line):
            return re.search(rf"{re.escape(Path(target).name)}:{number}\b", log) is not None
    raise ValueError(f"no assertion {label} in {target}")


def run(template, listing, test, period, log, limit):
    command = template.format(files=listing, args=f"+test={test} +period_ns={period}")
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=limit)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = 124
    return code, Path(log).read_text()


def passed(code, log):
    lines = log.strip().splitlines()
    return code == 0 and bool(lines) and lines[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="Run the patched top bench on faulty copies.")
    parser.add_argument("copy", type=Path, help="patched copy, with its file list")
    parser.add_argument("work", type=Path, help="scratch folder")
    parser.add_argument("--sim", required=True,
                        help="bench command with {files} for the file list and {args} for the plusargs")
    parser.add_argument("--design", type=Path, required=True, help="design description, for the clk period")
    parser.add_argument("--limit", type=int, default=120, help="seconds for each run")
    parser.add_argument("faults", type=Path, nargs="+", help="fault patches")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    args.period = json.loads(args.design.read_text())["clocks"][0]["period_ns"]
    faults = [(path.stem, path, read_fault(path)) for path in args.faults]

    # Each test that a fault names must pass on the patched copy first
    for test in sorted({fields["test"] for _, _, fields in faults}):
        log = args.work / f"clean_{test}.log"
        code, text = run(args.sim, args.copy / FILE_LIST, test, args.period, log, args.limit)
        if not passed(code, text):
            print(f"ECO BYPASS FAULTS FAIL: test={test} fails without a fault (exit {code}), see {log}")
            return 1

    print(f"{'fault':18} {'test':18} {'exit':>4}  caught by")
    caught = 0
    for name, path, fields in faults:
        copy = args.work / name
        shutil.rmtree(copy, ignore_errors=True)
        copy.mkdir(parents=True)
        for folder in COPIED:
            shutil.copytree(args.copy / folder, copy / folder)
        shutil.copy(args.copy / FILE_LIST, copy / FILE_LIST)
        applied = subprocess.run([str(HERE / "apply.sh"), str(copy), str(path)],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            print(applied.stdout, end="")
            print(f"{name:18} does not apply")
            continue

        code, text = run(args.sim, copy / FILE_LIST, fields["test"], args.period, copy / "sim.log", args.limit)
        found = code != 0 and caught_by(fields["caught by"], text, copy)
        caught += found
        print(f"{name:18} {fields['test']:18} {code:4d}  {fields['caught by'] if found else 'NOT CAUGHT'}")

    if caught != len(faults):
        print(f"ECO BYPASS FAULTS FAIL: {caught} of {len(faults)} caught, see {args.work}")
        return 1
    print(f"ECO BYPASS FAULTS PASS: {caught} of {len(faults)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
