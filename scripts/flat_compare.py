#!/usr/bin/env python3
"""Slack by placement of two flat timing reports side by side.

Reads the reports that scripts/flat_timing.tcl writes (one section a mode
and corner) and prints, for every mode and corner, the setup and hold
slack into, out of and inside each placement, first assembly beside
reassembly, and the clock arrival offsets.
"""
import argparse
import re
import sys

HEADER = re.compile(r"^FLAT TIMING \S+, mode (\S+), corner (\S+),")
ROW = re.compile(r"^(u_slice_\d+)\s+(\S+)" + r"\s+(\S+)" * 6 + r"\s*$")
ARRIVAL = re.compile(r"^core_clk\s+(u_slice_\d+)\s+registers\s+\d+\s+\S+\s+(\S+)\s+\S+\s*$")
TOP = re.compile(r"^core_clk\s+top\s+registers\s+\d+\s+\S+\s+(\S+)\s+\S+\s*$")
AXI = re.compile(r"^axi_clk\s+top\s+registers\s+\d+\s+\S+\s+(\S+)\s+\S+\s*$")


def read(path):
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if match:
                current = sections.setdefault(match.groups(), {"rows": {}, "arrival": {}})
                continue
            if current is None:
                continue
            match = ROW.match(line)
            if match:
                current["rows"][match.group(1)] = (match.group(2),) + match.groups()[2:]
                continue
            match = ARRIVAL.match(line)
            if match:
                current["arrival"][match.group(1)] = float(match.group(2))
                continue
            match = TOP.match(line)
            if match:
                current["top"] = float(match.group(1))
            match = AXI.match(line)
            if match:
                current["axi"] = float(match.group(1))
    if not sections:
        sys.exit(f"flat_compare: no flat timing section in {path}")
    for key, section in sections.items():
        if len(section["rows"]) != 8 or len(section["arrival"]) != 8 or "top" not in section:
            sys.exit(f"flat_compare: {path} {key} lacks placements or arrivals")
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="flat timing of the first assembly")
    parser.add_argument("second", help="flat timing of the reassembly")
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    args = parser.parse_args()
    first = read(args.first)
    second = read(args.second)
    for key in sorted(first):
        if key not in second:
            sys.exit(f"flat_compare: {args.second} has no section {key}")
        mode, corner = key
        print(f"mode {mode}, corner {corner}: slack in ps, {args.names[0]} / {args.names[1]}")
        print(f"{'placement':10s} {'orient':7s} {'setup in':>15s} {'out':>15s} {'inside':>15s} "
              f"{'hold in':>15s} {'out':>15s} {'inside':>15s} {'arrival':>15s}")
        for placement in sorted(first[key]["rows"]):
            old = first[key]["rows"][placement]
            new = second[key]["rows"].get(placement)
            if new is None:
                sys.exit(f"flat_compare: {placement} missing in {args.second}")
            cells = [f"{a} / {b}" for a, b in zip(old[1:], new[1:])]
            offsets = [f"{section['arrival'][placement] - section['top']:+.1f}"
                       for section in (first[key], second[key])]
            print(f"{placement:10s} {new[0]:7s} " + " ".join(f"{cell:>15s}" for cell in cells)
                  + f" {offsets[0] + ' / ' + offsets[1]:>15s}")
        if mode == "func":
            axi = [f"{section['axi'] - section['top']:+.1f}" for section in (first[key], second[key]) if "axi" in section]
            print(f"axi_clk registers against the top's core_clk registers: {' / '.join(axi)}")
        print()


if __name__ == "__main__":
    main()
