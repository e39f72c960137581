#!/usr/bin/env python3
"""Counts the repair buffers of a routed netlist by the step that put them in
and, for hold and slew repair, by what they serve.

The flow names each inserted cell after its step: load_slew (slew,
capacitance and fanout repair), rebuffer (setup repair), hold (hold repair),
wire and max_length (long wires), input and output (port buffers), clkbuf
and clock_delay (clock tree).

With --power, the sign-off power check's table of instance power
(power/instances.tsv of a sign-off run) is summed for the top's own
standard cells and for each step's buffers.
"""
import argparse
import collections
import re
import sys

STEPS = ["load_slew", "rebuffer", "hold", "wire", "max_length", "split", "input", "output", "clkbuf", "clock_delay"]
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def step_of(name):
    match = re.match(r"\\?(" + "|".join(STEPS) + r")", name)
    return match.group(1) if match else None


def is_register(cell):
    return "DFF" in cell or cell.startswith("SDF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", default="pws_slice", help="module of the hardened blocks")
    parser.add_argument("--power", help="instance power table of a sign-off run (instances.tsv)")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    buffer_input = {}
    buffer_output = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[name] = cell
        pins = CONNECTION.findall(body)
        for pin, net in pins:
            if not net:
                continue
            if cell != args.block and pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        if step_of(name) and (cell.startswith("BUF") or cell.startswith("HB")):
            connected = dict(pins)
            buffer_input[name] = connected.get("A")
            buffer_output[name] = connected.get("Y")
    if not cells:
        sys.exit(f"buffer_causes: no instance read from {args.netlist}")

    # BY STEP
    by_step = collections.Counter(step_of(name) for name in cells if step_of(name))
    logic = sum(1 for name, cell in cells.items()
                if cell != args.block and not cell.startswith(("FILLER", "DECAP", "TAP", "FILL")) and "TAPCELL" not in name
                and not name.lstrip("\\").startswith(("FILLER", "TAP", "PHY")))
    repair = sum(by_step[step] for step in ("load_slew", "rebuffer", "hold", "wire", "max_length", "split"))
    print(f"netlist: {args.netlist}")
    print(f"placed logic cells: {logic}, repair buffers: {repair} ({100.0 * repair / logic:.1f}%)")
    print("by step:")
    for step in STEPS:
        print(f"  {step:12s} {by_step[step]:6d}")

    # HOLD CHAINS
    # A chain runs from a driver that is not a hold buffer to its loads
    # through hold buffers; it is classed by what it feeds and where from.
    def follow(net, steps, depth=0):
        """Buffers of these steps below a net, and the loads where they end."""
        count = 0
        ends = []
        for name, pin in loads.get(net, []):
            if step_of(name) in steps and name in buffer_output and depth < 200:
                below, more = follow(buffer_output[name], steps, depth + 1)
                count += 1 + below
                ends += more
            else:
                ends.append((name, pin))
        return count, ends

    def source_of(net):
        driver = drivers.get(net)
        if driver is None:
            blocks = [name for name, _pin in loads.get(net, []) if cells.get(name) == args.block]
            return "a block output" if blocks else "an input port"
        cell = cells.get(driver[0], "")
        if is_register(cell):
            return "a register"
        return "logic"

    # The nets into a gate, for a short look back from a chain's driver.
    inputs_of = collections.defaultdict(list)
    for net, pins in loads.items():
        for name, _pin in pins:
            inputs_of[name].append(net)

    def from_port(net, depth=0):
        driver = drivers.get(net)
        if driver is None:
            return not any(cells.get(name) == args.block for name, _pin in loads.get(net, []))
        if depth >= 3 or is_register(cells.get(driver[0], "")):
            return False
        return any(from_port(source, depth + 1) for source in inputs_of.get(driver[0], []))

    hold_classes = collections.Counter()
    hold_heads = collections.Counter()
    for name in buffer_input:
        if step_of(name) != "hold":
            continue
        net = buffer_input[name]
        driver = drivers.get(net)
        if driver and step_of(driver[0]) == "hold":
            continue
        count, ends = follow(buffer_output[name], {"hold"})
        count += 1
        sinks = set()
        for end, pin in ends:
            cell = cells.get(end, "")
            if cell == args.block:
                sinks.add("slice input")
            elif is_register(cell):
                sinks.add("scan input" if pin == "SI" else "register data")
            else:
                sinks.add("logic")
        if not sinks:
            kind = "no load"
        elif sinks == {"scan input"}:
            kind = "scan shift path (QN to SI)"
        elif "slice input" in sinks:
            kind = "slice input"
        elif from_port(net):
            kind = "from an input port, within 3 gates"
        else:
            kind = "/".join(sorted(sinks)) + f" from {source_of(net)}"
        hold_classes[kind] += count
        hold_heads[kind] += 1
    print("hold buffers by what they serve (buffers, chains):")
    for kind, count in hold_classes.most_common():
        print(f"  {kind:40s} {count:6d} {hold_heads[kind]:6d}")

    # SLEW AND SETUP TREES
    # Each tree of load_slew, rebuffer, wire and max_length buffers from
    # its driver, by whether it reaches a slice and by its driver.
    tree_steps = {"load_slew", "rebuffer", "wire", "max_length", "split"}

    tree_classes = collections.Counter()
    tree_nets = collections.Counter()
    seen = set()
    for name in buffer_input:
        if step_of(name) not in tree_steps:
            continue
        net = buffer_input[name]
        driver = drivers.get(net)
        if driver and step_of(driver[0]) in tree_steps:
            continue
        if net in seen:
            continue
        seen.add(net)
        count, ends = follow(net, tree_steps)
        to_block = any(cells.get(end) == args.block for end, _pin in ends)
        fanout = len(ends)
        kind = ("into slices" if to_block else "top only") + (", fanout over 16" if fanout > 16 else "") + \
            f", from {source_of(net)}"
        tree_classes[kind] += count
        tree_nets[kind] += 1
    print("slew and setup buffers by net (buffers, nets):")
    for kind, count in tree_classes.most_common():
        print(f"  {kind:40s} {count:6d} {tree_nets[kind]:6d}")

    if args.power:
        print_power(args.power, cells, args.block)


def print_power(path, cells, block):
    """Power of the top's standard cells and of each step's buffers (mW)."""
    own = 0.0
    by_step = collections.Counter()
    rows = 0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"buffer_causes: {path} is not an instance power table")
        total = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"buffer_causes: unread line in {path}: {line.strip()}")
            name, cell = fields[0], fields[1]
            rows += 1
            if "/" in name or cell == block or cell.startswith("fakeram"):
                continue
            watts = float(fields[total])
            own += watts
            step = step_of(name)
            if step:
                by_step[step] += watts
    if not rows:
        sys.exit(f"buffer_causes: no instance in {path}")
    repair = sum(by_step[step] for step in ("load_slew", "rebuffer", "hold", "wire", "max_length", "split"))
    print(f"power: {path}")
    print(f"  top's standard cells {1e3 * own:8.3f} mW, repair buffers {1e3 * repair:.3f} mW")
    for step in STEPS:
        print(f"  {step:12s} {1e3 * by_step[step]:8.3f} mW")


if __name__ == "__main__":
    main()
