#!/usr/bin/env python3
"""Finds the cut points of ECO 1 in a routed netlist, by register names and by function."""

import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
BUS = re.compile(r"^\s*bus\s*\(\s*\"?([\w$]+)\"?\s*\)")
DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)\"?")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
STATE = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")


class PointError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """{cell: {"outputs": {pin: function or None}, "inputs": set, "state": bool}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as text:
            for line in text:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": set(), "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if STATE.match(line):
                    cell["state"] = True
                    continue
                match = PIN.match(line) or BUS.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIRECTION.search(line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "output":
                        cell["outputs"].setdefault(pin, None)
                    else:
                        cell["inputs"].add(pin)
                    continue
                match = FUNCTION.match(line)
                if match and pin and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over pin values."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("'", "")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\s+(?=[A-Za-z_(~])", r"\1 & ", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(expression.strip(), text, "eval")
    return names, code


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[\w\[\]$.]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]$.]+)\s*=\s*(\\\S+\s|[\w\[\]$.']+)\s*;")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), inputs and assigns of the top module."""
    text = open(path).read()
    body = text[text.index("module"):text.rindex("endmodule")]
    statements = body.split(";")
    instances, inputs, assigns = [], [], []
    for statement in statements[1:]:
        line = " ".join(statement.split())
        if not line:
            continue
        if line.startswith("input"):
            inputs.extend(expand_declaration(line))
            continue
        if line.startswith(("output", "wire", "inout")):
            continue
        if line.startswith("assign"):
            match = ASSIGN.match(line + ";")
            if not match:
                raise PointError(f"unparsed assign: {line[:120]}")
            assigns.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = INSTANCE.match(line + ";")
        if not match:
            raise PointError(f"unparsed statement: {line[:120]}")
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for position, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{position}]"] = bit
            elif net:
                pins[pin] = clean(net)
        instances.append((match.group(1), clean(match.group(2)), pins))
    return instances, inputs, assigns


def expand_declaration(line):
    match = re.match(r"input\s+(\[(\d+):(\d+)\]\s+)?(.*)", line)
    names = [clean(name) for name in match.group(4).split(",")]
    if not match.group(1):
        return names
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]


# SIMULATION
class Netlist:
    def __init__(self, path, liberty):
        instances, inputs, assigns = read_netlist(path)
        self.liberty = liberty
        self.instances = instances
        self.inputs = inputs
        self.assigns = assigns
        self.registers = {}
        self.pins = {name: pins for cell, name, pins in instances}
        self.driver = {}
        self.loads = {}
        for cell, name, pins in instances:
            if cell not in liberty:
                raise PointError(f"cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if pin.split("[")[0] in liberty[cell]["outputs"]:
                    self.driver[net] = (cell, name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, name, pin))
            if liberty[cell]["state"] and "D" in pins:
                self.registers[name.split("$")[0]] = (cell, name, pins)

    def register(self, name):
        if name not in self.registers:
            raise PointError(f"no register {name} in the netlist")
        return self.registers[name]

    def register_output(self, name):
        """(net, inverted) of a register's output"""
        cell, instance, pins = self.register(name)
        if "QN" in pins:
            return pins["QN"], True
        if "Q" in pins:
            return pins["Q"], False
        raise PointError(f"register {instance} has no connected output")

    def simulate(self, values):
        """values: {net: int} for free nets; every other free net is drawn at random."""
        rng = random.Random(1)
        nets = dict(values)
        for name in self.inputs:
            nets.setdefault(name, rng.getrandbits(WIDTH))
        pending = []
        compiled = {}
        for cell, name, pins in self.instances:
            info = self.liberty[cell]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in info["outputs"] and (info["state"] or info["outputs"][base] is None):
                    nets.setdefault(net, rng.getrandbits(WIDTH))
            if info["state"]:
                continue
            for pin, function in info["outputs"].items():
                net = pins.get(pin)
                if net is None or function is None:
                    continue
                if function not in compiled:
                    compiled[function] = compile_function(function)
                pending.append((compiled[function], pins, net, name))
        for left, right in self.assigns:
            if right in ("1'b0", "1'b1"):
                nets[left] = MASK if right == "1'b1" else 0
        # Evaluate in waves until every output is known.
        assigns = list(self.assigns)
        while pending or assigns:
            progress = False
            rest = []
            for (names, code), pins, net, name in pending:
                try:
                    scope = {pin: nets[pins[pin]] for pin in names}
                except KeyError:
                    rest.append(((names, code), pins, net, name))
                    continue
                scope["MASK"] = MASK
                nets[net] = eval(code, {}, scope) & MASK
                progress = True
            pending = rest
            rest = []
            for left, right in assigns:
                if right in nets:
                    nets[left] = nets[right]
                    progress = True
                elif left not in nets:
                    rest.append((left, right))
            assigns = rest
            if not progress:
                break
        if pending:
            raise PointError(f"{len(pending)} cells could not be evaluated (a loop or an undriven input), "
                             f"first {pending[0][3]}")
        return nets


def pattern(rng, probability):
    """WIDTH bits, each 1 with the given probability"""
    bits = 0
    for position in range(WIDTH):
        if rng.random() < probability:
            bits |= 1 << position
    return bits


def register_values(netlist, values):
    """{register: int} as the free nets of their outputs"""
    nets = {}
    for name, bits in values.items():
        net, inverted = netlist.register_output(name)
        nets[net] = (~bits & MASK) if inverted else bits
    return nets


def matches(nets, reference):
    """Nets equal to the reference or to its complement, as (net, inverted)."""
    inverse = ~reference & MASK
    found = []
    for net, bits in nets.items():
        if bits == reference:
            found.append((net, False))
        elif bits == inverse:
            found.append((net, True))
    return found


def roots(netlist, found):
    """Matches that are not fed by another match through a buffer or an inverter."""
    matched = {net for net, _ in found}
    top = []
    for net, inverted in found:
        driver = netlist.driver.get(net)
        if driver:
            cell, name, pin = driver
            pins = netlist.pins[name]
            sources = [pins[p] for p in netlist.liberty[cell]["inputs"] if p in pins]
            if len(sources) == 1 and sources[0] in matched:
                continue
        top.append((net, inverted))
    return top


# LEVELS
def words(rng, count):
    return [rng.getrandbits(64) for _ in range(count)]


def slice_points(netlist, out):
    """The net of the wait condition's result (met) in the evaluation stage."""
    rng = random.Random(7)
    value = [0] * 64
    operand = [0] * 64
    # The word and operand are drawn so that each condition is met about half
    # the time: equal, superset, subset, disjoint or near values.
    conditions = {name: 0 for name in ("eval_cond", "after_cond", "eval_line_cond")}
    control = {"eval_arm": 0, "eval_forward": 0}
    met = 0
    for position in range(WIDTH):
        w = rng.getrandbits(64) & rng.getrandbits(64)
        kind = rng.randrange(6)
        if kind == 0:
            v = w
        elif kind == 1:
            v = w | rng.getrandbits(64)
        elif kind == 2:
            v = w & rng.getrandbits(64)
        elif kind == 3:
            v = rng.getrandbits(64) & ~w
        elif kind == 4:
            v = (w + rng.choice([-1, 1])) & (2 ** 64 - 1)
        else:
            v = rng.getrandbits(64)
        if rng.random() < 0.1:
            w = 0
        codes = {name: rng.randrange(4) for name in conditions}
        flags = {name: rng.randrange(2) for name in control}
        condition = codes["eval_cond"] if flags["eval_arm"] else (
            codes["after_cond"] if flags["eval_forward"] else codes["eval_line_cond"])
        result = [v == w, v >= w, v != w, (v & w) == w][condition]
        met |= int(result) << position
        for bit in range(64):
            value[bit] |= ((v >> bit) & 1) << position
            operand[bit] |= ((w >> bit) & 1) << position
        for name in conditions:
            conditions[name] |= codes[name] << (2 * position)
        for name in control:
            control[name] |= flags[name] << position
    values = {}
    for bit in range(64):
        values[f"u_atomic.result_value[{bit}]"] = value[bit]
        values[f"u_atomic.result_wait_operand[{bit}]"] = operand[bit]
    for name, codes in conditions.items():
        for bit in range(2):
            values[f"u_wait_eval.{name}[{bit}]"] = sum(((codes >> (2 * p + bit)) & 1) << p for p in range(WIDTH))
    for name, flags in control.items():
        values[f"u_wait_eval.{name}"] = flags
    nets = netlist.simulate(register_values(netlist, values))
    found = roots(netlist, matches(nets, met))
    if not found:
        raise PointError("no net carries the wait condition's result (met)")
    out.write("# nets that carry the wait condition's result, as (net, inverted)\n")
    out.write("set eco_met_nets {\n")
    for net, inverted in found:
        out.write(f"  {{{net} {int(inverted)}}}\n")
    out.write("}\n")
    print(f"met: {len(found)} root net(s): {found}")


def engine_points(netlist, out):
    """The write strobe of each counter, the write data handshake and the
    write data registers that synthesis kept."""
    rng = random.Random(11)
    values = {}
    values["u_axi.request"] = pattern(rng, 0.8)
    values["u_csr.done"] = pattern(rng, 0.2)
    values["u_clkrst.core_ready"] = pattern(rng, 0.8)
    values["u_clkrst.core_reset"] = pattern(rng, 0.2)
    # state 1 (WRITE_REQUEST) in about half the patterns
    write_state = pattern(rng, 0.5)
    state = [pattern(rng, 0.5) | write_state, pattern(rng, 0.5) & ~write_state, pattern(rng, 0.5) & ~write_state]
    for bit in range(3):
        values[f"u_axi.state[{bit}]"] = state[bit] & MASK
    word = [rng.choice(range(4, 14)) if rng.random() < 0.8 else rng.getrandbits(10) for _ in range(WIDTH)]
    for bit in range(10):
        values[f"u_axi.aw_word[{bit}]"] = sum(((word[p] >> bit) & 1) << p for p in range(WIDTH))
    strobe = [pattern(rng, 0.6) for _ in range(4)]
    for bit in range(4):
        values[f"u_axi.request_wstrb[{bit}]"] = strobe[bit]
    nets = netlist.simulate(register_values(netlist, values))

    execute = values["u_axi.request"] & ~values["u_csr.done"] & values["u_clkrst.core_ready"] & MASK
    write_request = state[0] & ~state[1] & ~state[2] & MASK
    any_strobe = strobe[0] | strobe[1] | strobe[2] | strobe[3]
    write_enable = execute & write_request & any_strobe
    reset = values["u_clkrst.core_reset"]
    out.write("# each counter's write strobe, alone or with the reset, as (net, inverted)\n")
    for counter in range(10):
        selected = MASK
        for bit in range(10):
            column = values[f"u_axi.aw_word[{bit}]"]
            selected &= column if ((4 + counter) >> bit) & 1 else ~column & MASK
        write = write_enable & selected
        if write == 0:
            raise PointError(f"counter {counter}: no pattern writes it")
        # Synthesis may keep the strobe alone or joined with the reset.
        for form, reference in (("write", write), ("clear", write | reset)):
            found = roots(netlist, matches(nets, reference))
            if found:
                break
        if len(found) != 1:
            raise PointError(f"counter {counter}: {len(found)} nets carry its write strobe: {found}")
        net, inverted = found[0]
        # The old next value must be 0 in a cycle of reset or write.
        for bit in range(32):
            register = f"u_csr.counter[{counter}][{bit}]"
            cell, instance, pins = netlist.register(register)
            if nets[pins["D"]] & (reset | write):
                raise PointError(f"{register}: its next value is not 0 under reset or a write")
        out.write(f"set eco_counter_{form}({counter}) {{{net} {int(inverted)}}}\n")
        print(f"counter {counter}: {form} {net} inverted {inverted}")

    # The write data handshake loads the kept write data registers.
    wvalid = nets["s_axi_wvalid"]
    wready = nets["s_axi_wready"]
    found = roots(netlist, matches(nets, wvalid & wready))
    if len(found) != 1:
        raise PointError(f"{len(found)} nets carry the write data handshake: {found}")
    net, inverted = found[0]
    out.write(f"set eco_write_handshake {{{net} {int(inverted)}}}\n")
    print(f"write data handshake {net} inverted {inverted}")
    kept = [bit for bit in range(32) if f"u_axi.request_wdata[{bit}]" in netlist.registers]
    out.write(f"set eco_kept_wdata {{{' '.join(str(bit) for bit in kept)}}}\n")
    print(f"write data registers kept by synthesis: {kept}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["pws_slice", "pws_engine"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        liberty = read_liberty(args.libs)
        netlist = Netlist(args.netlist, liberty)
        print(f"{len(netlist.instances)} instances, {len(netlist.registers)} registers")
        with open(args.output, "w") as out:
            if args.level == "pws_slice":
                slice_points(netlist, out)
            else:
                engine_points(netlist, out)
    except PointError as error:
        print(f"ECO POINTS ERROR: {error}")
        return 1
    print(f"ECO POINTS DONE: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
