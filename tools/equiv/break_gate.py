#!/usr/bin/env python3
# ==============================================================================
# break_gate.py
# Copy of a netlist with one gate of another function
# ==============================================================================

import argparse
import re
import sys
from collections import deque

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_instances(text):
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = []
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--register", required=True, help="start of the name of the register whose cone is searched")
    parser.add_argument("--from-cell", default="AND2x", help="start of the cell name to replace")
    parser.add_argument("--to-cell", default="OR2x", help="what that start becomes")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instances = read_instances(text)

    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index

    registers = sorted(
        (name, index) for index, (cell, name, pins) in enumerate(instances)
        if name.lstrip("\\").startswith(args.register) and "D" in pins
    )
    if not registers:
        sys.exit(f"{args.netlist}: no register named {args.register}*")
    register_name, register = registers[0]

    # Breadth first through the register's input cone, stopping at registers
    seen = {register}
    queue = deque([instances[register][2]["D"]])
    target = None
    while queue and target is None:
        index = driver.get(queue.popleft())
        if index is None or index in seen:
            continue
        seen.add(index)
        cell, name, pins = instances[index]
        if cell.startswith(args.from_cell):
            target = index
            break
        if "CLK" in pins:
            continue
        queue.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    if target is None:
        sys.exit(f"{args.netlist}: no {args.from_cell}* cell in the cone of {register_name}")

    cell, name, pins = instances[target]
    new_cell = args.to_cell + cell[len(args.from_cell):]
    line = re.compile(r"^(\s*)%s(\s+)%s(\s*\()" % (re.escape(cell), re.escape(name)), re.M)
    text, count = line.subn(lambda match: match.group(1) + new_cell + match.group(2) + name + match.group(3), text)
    if count != 1:
        sys.exit(f"{args.netlist}: instance {name} found {count} times")

    with open(args.copy, "w") as target_file:
        target_file.write(text)
    print(f"{name}: {cell} made {new_cell}, in the cone of {register_name}")


if __name__ == "__main__":
    main()
