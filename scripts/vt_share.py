#!/usr/bin/env python3
"""Count the threshold flavours of the standard cells in a netlist or DEF."""

import argparse
import collections
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
DEF_CELL = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def masters(path):
    in_components = False
    with open(path) as text:
        for line in text:
            if path.endswith(".def"):
                if line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    in_components = False
                elif in_components:
                    match = DEF_CELL.match(line)
                    if match:
                        yield match.group(2)
            else:
                match = VERILOG_CELL.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                    yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or placed DEF (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    for master in masters(args.design):
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[NAMES[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no standard cells found in {args.design}", file=sys.stderr)
        return 2

    share = 100.0 * counts["SLVT"] / total
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f}%")
    print(f"cells {total:7d}")
    verdict = "within" if share <= args.limit else "over"
    print(f"SLVT share {share:.1f}% is {verdict} the limit of {args.limit:.0f}%")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
