#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain lengths and polarity traced from a netlist
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

# Cells that pass a chain through unchanged, and those that invert it
BUFFERS   = ("BUF", "HB")
INVERTERS = ("INV",)
SCAN_FLOP = "SDFH"
FLOPS     = ("SDF", "DFF", "DHL", "DLL")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        yield kind, match.group(kind), match.start(), match.end()


class Reader:
    def __init__(self, text):
        self.text = COMMENT.sub(lambda m: " " * len(m.group(0)), text)
        self.items = list(tokens(self.text))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError("netlist ends early")
        kind, value, start, end = self.items[self.at]
        if expected is not None and value != expected:
            line = self.text.count("\n", 0, start) + 1
            raise NetlistError(f"line {line}: '{expected}' expected, '{value}' found")
        self.at += 1
        return value

    def offset(self):
        return self.items[self.at][2]

    def last_end(self):
        return self.items[self.at - 1][3]

    def identifier(self):
        value = self.take()
        return value[1:] if value.startswith("\\") else value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        while self.take() != ";":
            pass
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.identifier()
            if bits:
                module.ranges[name] = bits
            if self.take() == ";":
                return

    def instance(self, module):
        start = self.offset()
        cell = self.identifier()
        if self.peek() == "#":
            raise NetlistError(f"parameters on {cell} are not read")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins, (start, self.last_end())))

    def expression(self, module):
        """Bits of an expression, most significant first"""
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind = self.items[self.at][0]
        if kind == "const":
            value = self.take()
            size, digits = value.split("'")
            return [f"const:{digits}"] * int(size or 1)
        name = self.identifier()
        escaped = word.startswith("\\")
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if escaped:
            return ["\\" + name]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    text = Path(path).read_text()
    return text, Reader(text).modules()


def port_bit(module, name, index):
    if name in module.ranges:
        return f"{name}[{index}]"
    if index != 0:
        raise NetlistError(f"port {name} has no bit {index}")
    return name


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Graph:
    """Loads of every net, with the nets that buffers and assigns join"""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.flops = []
        self.others = []
        self.visited = set()
        for inst in module.instances:
            if inst.cell.startswith(SCAN_FLOP):
                self.flops.append(inst)
            elif inst.cell.startswith(FLOPS):
                self.others.append(inst)
            for pin, bits in inst.pins.items():
                for position, net in enumerate(bits):
                    self.loads.setdefault(net, []).append((inst, pin, len(bits) - 1 - position))
        self.aliases = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.aliases.setdefault(source, []).append(target)

    def pin_net(self, inst, pin, bit=0):
        bits = inst.pins.get(pin, [])
        if not bits:
            return None
        return bits[len(bits) - 1 - bit]

    def endpoints(self, net):
        """Chain pins reached from net through buffers, inverters and assigns"""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for target in self.aliases.get(current, []):
                pending.append((target, inverted))
            if current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for inst, pin, bit in self.loads.get(current, []):
                if inst.cell.startswith(BUFFERS + INVERTERS) and pin == "A":
                    output = self.pin_net(inst, "Y")
                    if output is not None:
                        flip = inst.cell.startswith(INVERTERS)
                        pending.append((output, inverted ^ flip))
                elif inst.cell.startswith(SCAN_FLOP) and pin == "SI":
                    found.append(("flop", inst, inverted))
                elif inst.cell in self.blocks and pin == "scan_in":
                    found.append(("block", (inst, bit), inverted))
        return found

    def trace(self, chain):
        net = port_bit(self.module, "scan_in", chain)
        length = 0
        inverted = 0
        members = []
        while True:
            found = self.endpoints(net)
            where = f"chain {chain} after {length} flops"
            if not found:
                raise NetlistError(f"{where}: net {net} reaches no scan input and no scan output")
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                raise NetlistError(f"{where}: net {net} forks to {names}")
            kind, item, flip = found[0]
            inverted ^= flip
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise NetlistError(f"{where}: chain leaves on {item}")
                return {"chain": chain, "length": length, "invert": inverted,
                        "first": members[0] if members else "", "last": members[-1] if members else "",
                        "members": members}
            if kind == "flop":
                if item.name in self.visited:
                    raise NetlistError(f"{where}: flop {item.name} is reached twice")
                self.visited.add(item.name)
                members.append(item.name)
                length += 1
                inverted ^= 1
                net = self.pin_net(item, "QN")
                if net is None:
                    raise NetlistError(f"{where}: flop {item.name} drives nothing from QN")
            else:
                inst, bit = item
                table = self.blocks[inst.cell][bit]
                key = f"{inst.name}/{bit}"
                if key in self.visited:
                    raise NetlistError(f"{where}: {inst.name} chain {bit} is reached twice")
                self.visited.add(key)
                members.append(f"{inst.name}/scan_in[{bit}]")
                length += table["length"]
                inverted ^= table["invert"]
                net = self.pin_net(inst, "scan_out", bit)
                if net is None:
                    raise NetlistError(f"{where}: {inst.name} scan_out[{bit}] is open")

    def trace_all(self):
        self.visited = set()
        msb, lsb = self.module.ranges.get("scan_in", (0, 0))
        chains = [self.trace(chain) for chain in range(min(msb, lsb), max(msb, lsb) + 1)]
        loose = [inst.name for inst in self.flops if inst.name not in self.visited]
        loose += [inst.name for inst in self.others]
        if loose:
            raise NetlistError(f"{len(loose)} flops on no chain, such as {', '.join(loose[:3])}")
        return chains


def describe(item):
    kind, target, _ = item
    if kind == "flop":
        return f"{target.name} SI"
    if kind == "block":
        return f"{target[0].name} scan_in[{target[1]}]"
    return target


def load_blocks(specs):
    blocks = {}
    for spec in specs:
        cell, path = spec.split("=", 1)
        table = json.loads(Path(path).read_text())
        blocks[cell] = {row["chain"]: row for row in table["chains"]}
    return blocks


def top_module(modules, name):
    if name:
        if name not in modules:
            raise NetlistError(f"module {name} not found")
        return modules[name]
    if len(modules) != 1:
        raise NetlistError("several modules: name the top")
    return next(iter(modules.values()))


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_include(path, chains):
    lengths = ", ".join(str(row["length"]) for row in chains)
    inverts = ", ".join(f"1'b{row['invert']}" for row in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERT [CHAINS] = '{{{inverts}}};",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def command_trace(arguments):
    _, modules = read_netlist(arguments.netlist)
    module = top_module(modules, arguments.top)
    graph = Graph(module, load_blocks(arguments.block))
    chains = graph.trace_all()
    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    summary = {"netlist": str(arguments.netlist), "module": module.name,
               "scan_flops": len(graph.flops),
               "chains": [{key: row[key] for key in ("chain", "length", "invert", "first", "last")}
                          for row in chains]}
    (output / "chains.json").write_text(json.dumps(summary, indent=2) + "\n")
    (output / "members.txt").write_text(
        "".join(f"{row['chain']} {position} {name}\n"
                for row in chains for position, name in enumerate(row["members"], 1)))
    write_include(output / "scan_chains.svh", chains)
    print(f"Traced {len(chains)} chains through {len(graph.flops)} scan flops of {module.name}")


# Flop P of chain C takes its scan input from the net that feeds flop P - 1,
# which leaves flop P - 1 out of the chain.
def command_break(arguments):
    text, modules = read_netlist(arguments.netlist)
    module = top_module(modules, arguments.top)
    graph = Graph(module, load_blocks(arguments.block))
    members = graph.trace(arguments.chain)["members"]
    by_name = {inst.name: inst for inst in module.instances if inst.cell.startswith(SCAN_FLOP)}
    if not 2 <= arguments.position <= len(members) or \
       not all(name in by_name for name in members[arguments.position - 2:arguments.position]):
        raise NetlistError(f"chain {arguments.chain} has no scan flop {arguments.position} "
                           "after another scan flop")
    skipped = by_name[members[arguments.position - 2]]
    target = by_name[members[arguments.position - 1]]
    source = graph.pin_net(skipped, "SI")
    start, end = target.span
    statement = text[start:end]
    net_text = source + " " if source.startswith("\\") else source
    changed, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", f".SI({net_text})", statement)
    if count != 1:
        raise NetlistError(f"no single SI pin on {target.name}")
    Path(arguments.out).write_text(text[:start] + changed + text[end:])
    print(f"Chain {arguments.chain}: SI of {target.name} moved to {source}, "
          f"so {skipped.name} is left out")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace every chain")
    trace.add_argument("netlist")
    trace.add_argument("--out", required=True, help="folder of the chain table")
    trace.add_argument("--top", help="module to trace")
    trace.add_argument("--block", action="append", default=[],
                       help="CELL=chains.json of a block whose chains are already traced")
    trace.set_defaults(run=command_trace)

    broken = commands.add_parser("break", help="write a copy with one chain broken")
    broken.add_argument("netlist")
    broken.add_argument("--out", required=True, help="netlist to write")
    broken.add_argument("--chain", type=int, default=0)
    broken.add_argument("--position", type=int, required=True)
    broken.add_argument("--top", help="module to change")
    broken.add_argument("--block", action="append", default=[])
    broken.set_defaults(run=command_break)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except NetlistError as error:
        print(f"Scan chains: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
