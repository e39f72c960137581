#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ["clock network", "clock gates", "registers", "repair buffers", "port buffers", "other logic"]
APART = ["memories", "fill, decap, tap"]
KIT_CELL = re.compile(r".+_ASAP7_75t_(L|R|SL)$")
CLOCK_NAME = re.compile(r"(clkbuf|clkload|clock_delay)")
REPAIR_NAME = re.compile(r"(load_slew|rebuffer|hold|wire|max_length|split)\d+$")
PORT_NAME = re.compile(r"(input|output)\d+$")


# The table holds no clock nets, so the clock network is known by the
# clock tree builder's names alone.
def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "memories"
    if not KIT_CELL.match(cell):
        return None
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, decap, tap"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if CLOCK_NAME.match(name):
        return "clock network"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    if PORT_NAME.match(name):
        return "port buffers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instance power table of a sign-off run (power/instances.tsv)")
    args = parser.parse_args()

    # READ
    cells = dict.fromkeys(GROUPS + APART, 0)
    total = dict.fromkeys(GROUPS + APART, 0.0)
    leakage = dict.fromkeys(GROUPS + APART, 0.0)
    unclassed = []
    try:
        table = open(args.table)
    except OSError as error:
        sys.exit(f"power_groups: {error}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header or "leakage_w" not in header:
            sys.exit(f"power_groups: {args.table} is not an instance power table")
        total_column = header.index("total_w")
        leakage_column = header.index("leakage_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                watts = float(fields[total_column])
                leaking = float(fields[leakage_column])
            except ValueError:
                sys.exit(f"power_groups: unread line in {args.table}: {line.strip()}")
            name, cell = fields[0].lstrip("\\"), fields[1]
            group = group_of(name, cell)
            if group is None:
                unclassed.append(f"{name} ({cell})")
                continue
            cells[group] += 1
            total[group] += watts
            leakage[group] += leaking
    if unclassed:
        sys.exit(f"power_groups: {len(unclassed)} cells fit no group, first {', '.join(unclassed[:5])}")
    if not sum(cells.values()):
        sys.exit(f"power_groups: no instance in {args.table}")

    # REPORT
    cells_total = sum(total[group] for group in GROUPS)
    print(f"power table: {args.table}")
    print("groups, first match wins: memories; fill, decap and tap cells; clock gates (ICG);")
    print("  registers (DFF, SDF, DHL, DLL); clock network (named clkbuf, clkload, clock_delay);")
    print("  repair buffers (named load_slew, rebuffer, hold, wire, max_length, split and a number);")
    print("  port buffers (named input or output and a number); other logic")
    print()
    row = "{:<24s} {:>7s} {:>9s} {:>7s} {:>11s}"
    print(row.format("group", "cells", "mW", "share", "leakage mW"))
    for group in GROUPS:
        share = f"{100.0 * total[group] / cells_total:.1f}%" if cells_total > 0 else "-"
        print(row.format(group, str(cells[group]), f"{1e3 * total[group]:.3f}", share, f"{1e3 * leakage[group]:.3f}"))
    print(row.format("std cells", str(sum(cells[group] for group in GROUPS)), f"{1e3 * cells_total:.3f}", "100.0%",
                     f"{1e3 * sum(leakage[group] for group in GROUPS):.3f}"))
    for group in APART:
        print(row.format(f"{group} (apart)", str(cells[group]), f"{1e3 * total[group]:.3f}", "",
                         f"{1e3 * leakage[group]:.3f}"))


if __name__ == "__main__":
    main()
