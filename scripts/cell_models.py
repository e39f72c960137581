#!/usr/bin/env python3
"""Functional Verilog models of the standard cells, from their Liberty views."""

import argparse
import gzip
import re
import subprocess
import sys
import tempfile

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
GATING = re.compile(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
ROLE = re.compile(r"clock_gate_(enable|test|clock|out)_pin\s*:\s*true")

# Latch-based gate that opens while the clock is low, as the kit's
# latch_posedge_precontrol cells do.
CLOCK_GATE = """module {name} ({out}, {enable}, {test}, {clock});
  output {out};
  input {enable}, {test}, {clock};
  reg enabled;
  always @({clock} or {enable} or {test})
    if (!{clock}) enabled = {enable} | {test};
  assign {out} = {clock} & enabled;
endmodule
"""


def clock_gates(path):
    """{cell: {role: pin}} of the integrated clock gates in one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    gates = {}
    cell = pin = None
    with opener(path, "rt") as text:
        for line in text:
            match = CELL.match(line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = GATING.search(line)
            if match and cell:
                if match.group(1) != "latch_posedge_precontrol":
                    raise ValueError(f"{cell} in {path} is a {match.group(1)} gate, which has no model here")
                gates[cell] = {}
                continue
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            match = ROLE.search(line)
            if match and cell in gates and pin:
                gates[cell][match.group(1)] = pin
    for cell, roles in gates.items():
        if set(roles) != {"enable", "test", "clock", "out"}:
            raise ValueError(f"{cell} in {path} names only the pins {roles}")
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libs", nargs="+", help="Liberty files, plain or gzipped")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    gates = {}
    for lib in args.libs:
        gates.update(clock_gates(lib))

    # Yosys builds every cell with a function, flip-flops and latches
    # included, and leaves the clock gates out.
    with tempfile.NamedTemporaryFile(suffix=".v") as functions:
        script = f"read_liberty -ignore_miss_func {' '.join(args.libs)}; write_verilog -noattr {functions.name}"
        result = subprocess.run([args.yosys, "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr, file=sys.stderr)
            return 1
        models = open(functions.name).read()

    defined = set(re.findall(r"^module\s+(\w+)", models, re.M))
    with open(args.output, "w") as out:
        out.write(models)
        for name in sorted(gates):
            if name in defined:
                continue
            roles = gates[name]
            out.write(CLOCK_GATE.format(name=name, out=roles["out"], enable=roles["enable"],
                                        test=roles["test"], clock=roles["clock"]))
    print(f"{len(defined)} cells from their functions and {len(gates)} clock gates in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
