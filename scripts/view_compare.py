#!/usr/bin/env python3
"""Compare the port slacks of a block's timing view with those of its netlists."""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.realpath(__file__)))
from shown_paths import shown  # noqa: E402


def read_slacks(path):
    """{port bit: (direction, setup, hold)}, None where no path is timed."""
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(shown(f"VIEW ERROR: {error}"))
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output", "bidirect"):
            sys.exit(shown(f"VIEW ERROR: {path}:{number}: cannot read '{line}'"))
        values = []
        for text in fields[2:]:
            try:
                values.append(None if text == "-" else float(text))
            except ValueError:
                sys.exit(shown(f"VIEW ERROR: {path}:{number}: '{text}' is not a slack"))
        slacks[fields[0]] = (fields[1], *values)
    if not slacks:
        sys.exit(shown(f"VIEW ERROR: {path} lists no port"))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", action="append", required=True,
                        help="CORNER:NETLIST_REPORT:VIEW_REPORT")
    parser.add_argument("--exclude", action="append", default=[],
                        help="PORT=REASON, a port that the view cannot time as the netlist does")
    parser.add_argument("--optimism", type=float, default=5.0,
                        help="ps by which the view may read better than the netlists")
    parser.add_argument("--pessimism", type=float, default=20.0,
                        help="ps by which the view may read worse than the netlists")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    excluded = dict(item.split("=", 1) for item in args.exclude)
    lines = [f"VIEW TIMING, view slack less netlist slack in ps (limits +{args.optimism:g} and -{args.pessimism:g})"]
    misses = []
    notes = []

    for pair in args.pair:
        corner, netlist_path, view_path = pair.split(":")
        netlist = read_slacks(netlist_path)
        view = read_slacks(view_path)
        if set(netlist) != set(view):
            only = sorted(set(netlist) ^ set(view))
            misses.append(f"{corner}: ports on one side only, first {', '.join(only[:5])}")
            continue

        # Worst difference of each check over the bits of a port
        groups = defaultdict(lambda: {"setup": [], "hold": []})
        for port, (direction, setup, hold) in netlist.items():
            base = re.sub(r"\[\d+\]$", "", port)
            if base in excluded:
                for check, index, value in (("setup", 1, setup), ("hold", 2, hold)):
                    other = view[port][index]
                    if value is not None and other is not None:
                        notes.append(f"{corner} {port} {check}: netlist {value:.1f}, view {other:.1f} ({excluded[base]})")
                continue
            for check, index, value in (("setup", 1, setup), ("hold", 2, hold)):
                other = view[port][index]
                if (value is None) != (other is None):
                    misses.append(f"{corner} {port} {check}: timed on one side only")
                elif value is not None:
                    groups[base][check].append((other - value, port))

        lines.append("")
        lines.append(f"corner {corner}")
        lines.append(f"{'port':<16} {'bits':>5} {'setup min':>10} {'max':>7} {'hold min':>10} {'max':>7}")
        worst = {"setup": [], "hold": []}
        for base in sorted(groups):
            row = [base, max(len(groups[base]["setup"]), len(groups[base]["hold"]))]
            for check in ("setup", "hold"):
                values = groups[base][check]
                worst[check] += values
                if values:
                    row += [f"{min(values)[0]:+.1f}", f"{max(values)[0]:+.1f}"]
                else:
                    row += ["-", "-"]
            lines.append(f"{row[0]:<16} {row[1]:>5} {row[2]:>10} {row[3]:>7} {row[4]:>10} {row[5]:>7}")
        for check in ("setup", "hold"):
            if not worst[check]:
                misses.append(f"{corner} {check}: no port is timed")
                continue
            high, high_port = max(worst[check])
            low, low_port = min(worst[check])
            lines.append(f"{check}: {len(worst[check])} bits, from {low:+.1f} ({low_port}) to {high:+.1f} ({high_port})")
            if high > args.optimism:
                misses.append(f"{corner} {check} {high_port}: view {high:+.1f} ps better")
            if low < -args.pessimism:
                misses.append(f"{corner} {check} {low_port}: view {-low:.1f} ps worse")

    if notes:
        lines.append("")
        lines.append("not compared")
        lines.extend(notes)
    lines.append("")
    if misses:
        lines.append(f"VIEW FAIL: {len(misses)} misses, first {'; '.join(misses[:5])}")
    else:
        lines.append("VIEW PASS")
    text = shown("\n".join(lines))
    print(text)
    with open(args.output, "w") as file:
        file.write(text + "\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
