#!/usr/bin/env python3
"""Slice port budgets from the flat engine's port context.

Reads the files that scripts/port_context.tcl writes (MODE_CORNER.txt) and
prints the budget tables of doc/budget.rst: by interface, the worst outside
delay over the eight placements and the budget derived from it, and the
handshake loops per placement.
"""
import argparse
import fnmatch
import math
import os
import re
import sys

# INTERFACES
# Each port of pws_slice belongs to exactly one interface. The two handshake
# loops are budgeted from their parts, apart from the rest.
INTERFACES = [
    ("request", "input", ["req_valid", "req_kind", "req_addr", "req_operand", "req_cond", "req_index"]),
    ("request ready", "output", ["req_ready"]),
    ("snoop in", "input", ["snp_valid", "snp_addr", "snp_id"]),
    ("snoop response", "output", ["snp_rsp_valid", "snp_rsp_id", "snp_rsp_hit", "snp_rsp_armed", "snp_rsp_filling"]),
    ("refill request", "output", ["rfq_entry", "rfq_addr"]),
    ("refill request valid", "output", ["rfq_valid"]),
    ("refill request ready", "input", ["rfq_ready"]),
    ("refill data", "input", ["rfd_valid", "rfd_entry", "rfd_data"]),
    ("refill data ready", "output", ["rfd_ready"]),
    ("notification", "output", ["ntf_index", "ntf_status", "ntf_value"]),
    ("notification valid", "output", ["ntf_valid"]),
    ("notification ready", "input", ["ntf_ready"]),
    ("configuration", "input", ["cfg_retry_limit"]),
    ("status", "output", ["stat_update_hit", "stat_update_miss", "stat_merge", "stat_fire", "stat_set_full",
                          "stat_retry", "stat_refill", "stat_snoop_hit"]),
    ("idle", "output", ["idle"]),
    ("reset", "input", ["rst_n"]),
    ("test", "input", ["test_mode", "scan_en"]),
    ("scan in", "input", ["scan_in"]),
    ("scan out", "output", ["scan_out"]),
]
LOOPS = {"notification": ("ntf_valid", "ntf_ready"), "refill request": ("rfq_valid", "rfq_ready")}

PERIOD = {"func": 1204.8, "shift": 10000.0}
SETUP_UNCERTAINTY = 36.0


def read_context(path):
    """{port: [(placement, figure)]} and the loop lines of one context file."""
    if not os.path.exists(path):
        sys.exit(f"budget_table: missing {path}")
    ports = {}
    loops = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "loop":
                if len(fields) != 8:
                    sys.exit(f"budget_table: unread line in {path}: {line.strip()}")
                loops.append(fields[1:])
                continue
            if len(fields) != 4:
                sys.exit(f"budget_table: unread line in {path}: {line.strip()}")
            placement, port, _direction, figure = fields
            base = port.split("[")[0]
            ports.setdefault(base, [])
            if figure != "-":
                ports[base].append((placement, float(figure)))
    if not ports:
        sys.exit(f"budget_table: no port in {path}")
    return ports, loops


def extreme(ports, names, latest):
    found = None
    for name in names:
        for placement, figure in ports.get(name, []):
            if found is None or (figure > found[1] if latest else figure < found[1]):
                found = (placement, figure, name)
    return found


def up(value, step):
    return step * math.ceil(value / step - 1e-9)


def down(value, step):
    return step * math.floor(value / step + 1e-9)


def list_table(title, headers, rows):
    """A reStructuredText list table."""
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [headers] + rows:
        for column, cell in enumerate(row):
            print(("   * - " if column == 0 else "     - ") + str(cell))
    print()


def against(args, tables):
    """Each budget row of the SDC beside the worst context of its ports."""
    text = open(args.against).read()
    rows = re.findall(r"^\s*(?:lappend budgets )?((?:\{\{[^}]*\}|\{?\S+)(?:\s+-?\d+){4}\}?.*)$", text, re.M)
    budget_rows = re.findall(r"\{(\{[^}]*\}|\S+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\}", text)
    if not budget_rows:
        sys.exit(f"budget_table: no budget row in {args.against}")
    table = []
    failed = 0
    for patterns, func_max, func_min, _shift_max, _shift_min in budget_rows:
        patterns = patterns.strip("{}").split()
        names = [port for port in tables["func", "SS"][0] if any(fnmatch.fnmatch(port, p.rstrip("*") + "*")
                 if p.endswith("*") else port == p for p in patterns)]
        latest = extreme(tables["func", "SS"][0], names, True)
        least = extreme(tables["func", "FF"][0], names, False)
        if latest is None:
            table.append([" ".join(patterns), func_max, "no path", "-", "-", func_min, "no path", "-", "-"])
            continue
        setup_margin = float(func_max) - latest[1]
        hold_margin = least[1] - float(func_min)
        failed += setup_margin < 0 or hold_margin < 0
        table.append([" ".join(f"``{p}``" for p in patterns), func_max, f"{latest[1]:.1f}", latest[0],
                      f"{setup_margin:.1f}", func_min, f"{least[1]:.1f}", least[0], f"{hold_margin:.1f}"])
    list_table(f"Functional budgets against the context of {args.run} (ps)",
               ["Ports", "Budget, max", "Worst at SS", "Placement", "Left", "Budget, min", "Least at FF",
                "Placement", "Left"], table)
    print(f"{failed} budget rows exceeded by their context")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("context", help="folder of port_context.tcl's files")
    parser.add_argument("--setup-margin", type=float, default=50.0)
    parser.add_argument("--hold-margin", type=float, default=20.0)
    parser.add_argument("--run", default="first assembly", help="name of the run, for the loop table")
    parser.add_argument("--loops-only", action="store_true", help="print the loop table alone")
    parser.add_argument("--against", help="the slice's SDC: print the context of each budget row against it")
    args = parser.parse_args()

    tables = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            tables[mode, corner] = read_context(os.path.join(args.context, f"{mode}_{corner}.txt"))

    # HANDSHAKE LOOPS
    # The slice's launch part gets its worst figure plus the margin, the top
    # its worst part plus the margin, and the capture side what is left.
    span = PERIOD["func"] - SETUP_UNCERTAINTY
    loop_rows = tables["func", "SS"][1]
    loop_budget = {}
    for name, (valid, ready) in LOOPS.items():
        rows = [row for row in loop_rows if row[1] == valid]
        if len(rows) != 8:
            sys.exit(f"budget_table: {len(rows)} loop lines for {valid}")
        launch = max(float(row[3]) for row in rows)
        top = max(float(row[4]) for row in rows)
        output_delay = down(span - (launch + args.setup_margin), 10)
        input_delay = up(top + args.setup_margin + span - output_delay, 10)
        loop_budget[valid] = output_delay
        loop_budget[ready] = input_delay

    # LOOPS BY PLACEMENT
    loop_table = [[row[0], f"``{row[1]}`` to ``{row[2]}``"] + row[3:] for row in sorted(loop_rows)]
    loop_headers = ["Placement", "Loop", "Slice to valid pin", "Top, valid to ready pin", "Ready pin to register",
                    "Slack"]
    if args.loops_only:
        list_table(f"Handshake loops at SS, {args.run} (ps)", loop_headers, loop_table)
        return
    if args.against:
        against(args, tables)
        return

    # BUDGETS BY INTERFACE
    budgets = []
    rows = []
    for interface, direction, names in INTERFACES:
        latest = extreme(tables["func", "SS"][0], names, True)
        least = extreme(tables["func", "FF"][0], names, False)
        before_max = {"ntf_valid": 950, "rfq_valid": 950, "ntf_ready": 800, "rfq_ready": 800}.get(names[0], 450)
        if latest is None:
            after_max = "-"
            after_min = "-"
        else:
            if names[0] in loop_budget:
                after_max = loop_budget[names[0]]
            else:
                after_max = up(latest[1] + args.setup_margin, 10)
            after_min = down(least[1] - args.hold_margin, 5)
        budgets.append((interface, names, after_max, after_min))
        rows.append([interface, ", ".join(f"``{name}``" for name in names), before_max,
                     f"{latest[1]:.1f}" if latest else "no path", latest[0] if latest else "-", after_max, 0,
                     f"{least[1]:.1f}" if least else "no path", least[0] if least else "-", after_min])
    list_table("Functional mode, after the rebudget (ps)",
               ["Interface", "Ports", "Before, max", "Worst at SS", "Placement", "After, max",
                "Before, min", "Least at FF", "Placement", "After, min"], rows)

    # SHIFT MODE
    shift_default = 0.4 * PERIOD["shift"]
    shift_budgets = []
    rows = []
    for interface, direction, names in INTERFACES:
        latest = extreme(tables["shift", "SS"][0], names, True)
        least = extreme(tables["shift", "FF"][0], names, False)
        after_max = "-"
        after_min = "-"
        if latest:
            after_max = max(shift_default, up(latest[1] + args.setup_margin, 10))
            after_min = down(least[1] - args.hold_margin, 5)
        shift_budgets.append((interface, names, after_max, after_min))
        if after_max == shift_default or after_max == "-":
            continue
        rows.append([interface, f"{latest[1]:.1f}", latest[0], after_max, f"{least[1]:.1f}", least[0], after_min])
    list_table("Shift mode, interfaces whose latest delay is not 40% of the period (ps)",
               ["Interface", "Worst at SS", "Placement", "After, max", "Least at FF", "Placement", "After, min"], rows)

    list_table(f"Handshake loops at SS, {args.run} (ps)", loop_headers, loop_table)
    for valid in ("ntf_valid", "rfq_valid"):
        ready = LOOPS["notification" if valid == "ntf_valid" else "refill request"][1]
        top = loop_budget[valid] + loop_budget[ready] - span
        print(f"loop {valid}/{ready}: output {loop_budget[valid]}, input {loop_budget[ready]}, "
              f"slice launch {span - loop_budget[valid]:.1f}, top {top:.1f}, slice capture {span - loop_budget[ready]:.1f}")
    for interface, names, after_max, after_min in budgets:
        print(f"budget func {interface}: {' '.join(names)} max {after_max} min {after_min}")
    for interface, names, after_max, after_min in shift_budgets:
        print(f"budget shift {interface}: {' '.join(names)} max {after_max} min {after_min}")


if __name__ == "__main__":
    main()
