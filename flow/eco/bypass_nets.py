#!/usr/bin/env python3
# ==============================================================================
# bypass_nets.py
# Nets of the bypass change, found by function
# ==============================================================================

"""Reads the routed top's netlist and the kit's Liberty, simulates the
combinational logic from random register states, and finds by signature the
nets that the bypass change joins. Writes them as a Tcl dictionary for the
ECO stage. Every net is checked against the function that the change needs,
and a net that cannot be found stops the run."""

import argparse
import gzip
import random
import re
import sys

LANES = 2048
MASK = (1 << LANES) - 1
OUTPUTS = ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN")


class NetError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty and netlist
# ------------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"pins['\1']", text)
    return eval("lambda pins: " + text)


def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise NetError(f"no instances in {path}")
    return instances


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

class Signatures:
    def __init__(self, instances, functions, forced, seed):
        self.instances = instances
        self.random = random.Random(seed)
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.driver = {}
        self.compiled = {}
        for name, (cell, pins) in instances.items():
            function = functions.get(cell)
            if cell.startswith("SDFH"):
                self.value[pins["QN"]] = forced.get(name, self.random.getrandbits(LANES))
            elif cell.startswith("TIELO"):
                self.value[pins["L"]] = 0
            elif cell.startswith("TIEHI"):
                self.value[pins["H"]] = MASK
            elif function:
                for pin in function:
                    if pin in pins and pins[pin]:
                        self.driver[pins[pin]] = (cell, pins, function)

    def get(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            if top not in self.driver:
                self.value[top] = self.random.getrandbits(LANES)
                stack.pop()
                continue
            cell, pins, function = self.driver[top]
            missing = [pins[pin] for pin in pins if pin not in function and pins[pin]
                       and pins[pin] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: self.value.get(net_name, 0) for pin, net_name in pins.items() if pin not in function}
            for pin, expression in function.items():
                key = (cell, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(expression)
                if pin in pins and pins[pin]:
                    self.value[pins[pin]] = self.compiled[key](inputs) & MASK
            stack.pop()
        return self.value[net]

    def every_net(self):
        for cell, pins in self.instances.values():
            for net in pins.values():
                if net:
                    self.get(net)
        table = {}
        for net, value in self.value.items():
            table.setdefault(value, []).append(net)
        return table


# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

def registers(instances, prefix):
    found = {}
    for name, (cell, pins) in instances.items():
        match = re.match(re.escape(prefix) + r"(?:\[(\d+)\])?\$", name)
        if match and cell.startswith("SDFH"):
            found[int(match.group(1) or 0)] = name
    if not found:
        raise NetError(f"no register {prefix}")
    return found


def pick(table, value, label, readers):
    nets = [net for net in table.get(value, []) if not net.startswith("1'b") and net in readers]
    if not nets:
        raise NetError(f"no net carries {label}")
    return sorted(nets, key=lambda net: (len(readers[net]), net))


def select_of(signatures, table, instances, targets, sources, readers, label):
    """The net s with target.D = s ? source.Q : target.Q for every bit"""
    candidates = None
    for bit, target in targets.items():
        target_q = ~signatures.get(instances[target][1]["QN"]) & MASK
        source_q = ~signatures.get(instances[sources[bit]][1]["QN"]) & MASK
        data = signatures.get(instances[target][1]["D"])
        ones = (data ^ target_q) & MASK
        zeros = (data ^ source_q) & MASK
        if ones & zeros:
            raise NetError(f"{target} is no enable mux of {sources[bit]}")
        nets = table.keys() if candidates is None else candidates
        candidates = [value for value in nets if value & ones == ones and value & zeros == 0]
    if not candidates:
        raise NetError(f"no select net for {label}")
    value = max(candidates, key=lambda value: len([net for net in table[value] if net in readers]))
    return pick(table, value, label, readers), pick(table, ~value & MASK, "not " + label, readers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    functions = read_functions(arguments.lib)
    readers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS and net:
                readers.setdefault(net, []).append((name, pin))

    # Read addresses mostly in the register page, so that its decodes show
    generator = random.Random(arguments.seed + 1)
    forced = {}
    address_q = {}
    for side in ("ar", "aw"):
        for bit, name in registers(instances, f"u_control.{side}_address").items():
            chance = 0.5 if bit in (2, 3, 4) else 0.04
            value = sum(1 << lane for lane in range(LANES) if generator.random() < chance)
            if side == "ar":
                address_q[bit] = value
            forced[name] = ~value & MASK
    signatures = Signatures(instances, functions, forced, arguments.seed)
    table = signatures.every_net()

    def q(name):
        return ~signatures.get(instances[name][1]["QN"]) & MASK

    nets = {}

    # Tile start and output start, the selects of the copies beside MOTION_TH
    start, not_start = select_of(signatures, table, instances,
                                 registers(instances, "u_engine.u_sequencer.th_copy"),
                                 registers(instances, "u_control.cfg_motion_th"), readers, "start")
    out_start, not_out_start = select_of(signatures, table, instances,
                                         registers(instances, "u_vout.fb_motion_th"),
                                         registers(instances, "u_engine.u_sequencer.out_motion_th"),
                                         readers, "out_start")
    nets.update(start=start, not_start=not_start, out_start=out_start, not_out_start=not_out_start)

    # CTRL write: ENABLE's next state is sel ? (w_data[0] and not reset) : ENABLE
    enable = registers(instances, "u_control.cfg_enable")[0]
    enable_d = instances[enable][1]["D"]
    driver = [(name, cell, pins) for name, (cell, pins) in instances.items()
              if any(pin in OUTPUTS and net == enable_d for pin, net in pins.items())]
    if len(driver) != 1:
        raise NetError(f"no single driver of {enable}/D")
    data = signatures.get(enable_d)
    enable_q = q(enable)
    write_data = {bit: q(name) for bit, name in registers(instances, "u_control.w_data").items()}
    select = None
    for pin, net in driver[0][2].items():
        if pin in OUTPUTS:
            continue
        value = signatures.get(net)
        if (data ^ enable_q) & ~value & MASK == 0:
            chosen = data & value
            if chosen & ~write_data[0] & MASK == 0:
                select = (net, value)
                break
    if select is None:
        raise NetError(f"no write select at {driver[0][0]}")
    select_net, select_value = select
    # The data under select is w_data[0] and not reset, and w_data[1] and not
    # reset must be a net of its own, as for the other registers' bit 1
    data_term = None
    for pin, net in driver[0][2].items():
        value = signatures.get(net)
        if pin not in OUTPUTS and net != select_net and not (value ^ data) & select_value \
                and not value & ~write_data[0] & MASK and value != q(enable):
            data_term = value
            break
    if data_term is None:
        raise NetError(f"no data term at {driver[0][0]}")
    not_reset = None
    for value in table:
        if value & write_data[0] == data_term and value != write_data[0] and (write_data[1] & value) in table:
            not_reset = value
            break
    if not_reset is None:
        raise NetError("no reset term of the CTRL write")
    nets["ctrl_select"] = pick(table, select_value, "CTRL write select", readers)
    nets["not_ctrl_select"] = pick(table, ~select_value & MASK, "not CTRL write select", readers)
    nets["bypass_data"] = pick(table, write_data[1] & not_reset, "w_data[1] and not reset", readers)

    # Read decodes
    high_zero = MASK
    for bit in list(range(5, 16)) + [0, 1]:
        high_zero &= ~address_q[bit]
    register_page = high_zero & MASK
    is_id = register_page & ~address_q[4] & ~address_q[3] & ~address_q[2] & MASK
    nets["register_page"] = pick(table, register_page, "register page read", readers)
    nets["not_id_read"] = pick(table, ~is_id & MASK, "not ID read", readers)
    for bit in (2, 3, 4):
        nets[f"address_{bit}"] = pick(table, address_q[bit], f"ar_address[{bit}]", readers)
    held = registers(instances, "u_control.ar_held")[0]
    nets["not_held"] = pick(table, ~q(held) & MASK, "not ar_held", readers)

    # Read data bit 1 before its hold mux, and bit 0's next state
    bit_one = registers(instances, "u_control.axil_rdata")[1]
    one_d = instances[bit_one][1]["D"]
    one_driver = [(name, pins) for name, (cell, pins) in instances.items()
                  if any(pin in OUTPUTS and net == one_d for pin, net in pins.items())][0]
    held_value = q(held)
    one_data = signatures.get(one_d)
    value_pin = None
    for pin, net in one_driver[1].items():
        if pin in OUTPUTS:
            continue
        value = signatures.get(net)
        if (value ^ one_data) & held_value == 0 and value not in (held_value, ~held_value & MASK):
            value_pin = (pin, net)
            break
    if value_pin is None:
        raise NetError(f"no read value input at {one_driver[0]}")
    nets["read_one_pin"] = [f"{one_driver[0]}/{value_pin[0]}"]
    nets["read_one"] = [value_pin[1]]
    nets["not_read_one"] = pick(table, ~signatures.get(value_pin[1]) & MASK, "not read value bit 1", readers)
    nets["read_zero_d"] = [instances[registers(instances, "u_control.axil_rdata")[0]][1]["D"]]

    # Weights: the QN nets of the S word's weight bits
    word = registers(instances, "u_vout.s_word_q")
    weights = []
    for pixel in range(4):
        for bit in range(4):
            weights.append(instances[word[16 * pixel + 8 + bit]][1]["QN"])
    nets["weights"] = weights

    with open(arguments.output, "w") as stream:
        stream.write(f"# Generated by flow/eco/bypass_nets.py from {arguments.netlist}\n")
        stream.write("set bypass_nets [dict create \\\n")
        for key, values in nets.items():
            quoted = " ".join("{" + net + "}" for net in (values if key == "weights" else values[:12]))
            stream.write(f"  {key} [list {quoted}] \\\n")
        stream.write("]\n")
    for key, values in nets.items():
        print(f"Nets: {key:16s} {len(values):4d}  {' '.join(values[:4])}")


if __name__ == "__main__":
    try:
        main()
    except NetError as error:
        print(f"BYPASS NETS FAIL: {error}")
        sys.exit(1)
