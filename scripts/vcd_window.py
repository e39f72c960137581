#!/usr/bin/env python3
"""Cut windows of a simulation's VCD into VCDs of their own, each starting at zero."""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE\s+(\S+)\s+(\S+)")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def figures(log):
    found = {}
    with open(log) as text:
        for line in text:
            match = FIGURE.match(line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def header(vcd):
    """The definitions up to $enddefinitions, and the length of a time step in ns."""
    lines = []
    for line in vcd:
        lines.append(line)
        if "$enddefinitions" in line:
            break
    else:
        raise ValueError("the dump has no $enddefinitions")
    match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", "".join(lines))
    if not match:
        raise ValueError("the dump has no $timescale")
    return lines, int(match.group(1)) * UNITS[match.group(2)]


class Window:
    def __init__(self, name, start_ns, end_ns, output):
        self.name, self.start_ns, self.end_ns, self.output = name, start_ns, end_ns, output
        self.changes = 0

    def open(self, definitions, values):
        """Writes the header and every signal's value at the window's start."""
        self.file = open(self.output, "w", buffering=1 << 20)
        self.file.writelines(definitions)
        self.file.write("#0\n$dumpvars\n")
        self.file.writelines(values.values())
        self.file.write("$end\n")

    def close(self, signals):
        self.file.write(f"#{self.end - self.start}\n")
        self.file.close()
        print(f"{self.name}: {self.start_ns:.3f} to {self.end_ns:.3f} ns, "
              f"{self.changes} changes of {signals} signals, {self.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="the whole run's dump")
    parser.add_argument("log", help="the run's log, with its FIGURE lines")
    parser.add_argument("windows", nargs="+", help="NAME:START_FIGURE:END_FIGURE:OUTPUT")
    args = parser.parse_args()

    found = figures(args.log)
    windows = []
    for entry in args.windows:
        name, start, end, output = entry.split(":", 3)
        for figure in (start, end):
            if figure not in found:
                print(f"vcd_window: the log {args.log} gives no FIGURE {figure}", file=sys.stderr)
                return 2
        if found[end] <= found[start]:
            print(f"vcd_window: window {name} is empty ({found[start]} to {found[end]} ns)", file=sys.stderr)
            return 2
        windows.append(Window(name, found[start], found[end], output))
    windows.sort(key=lambda window: window.start_ns)
    for earlier, later in zip(windows, windows[1:]):
        if later.start_ns < earlier.end_ns:
            print(f"vcd_window: windows {earlier.name} and {later.name} overlap", file=sys.stderr)
            return 2

    with open(args.vcd, buffering=1 << 20) as vcd:
        definitions, step_ns = header(vcd)
        for window in windows:
            window.start = round(window.start_ns / step_ns)
            window.end = round(window.end_ns / step_ns)

        # Each signal's last value change, kept as its whole line.
        values = {}
        pending = list(windows)
        current = None
        last = 0
        for line in vcd:
            first = line[0]
            if first == "#":
                now = int(line[1:])
                if now < last:
                    print(f"vcd_window: time runs backwards at #{now}", file=sys.stderr)
                    return 2
                last = now
                if current and now >= current.end:
                    current.close(len(values))
                    current = None
                    if not pending:
                        break
                if not current and pending and now >= pending[0].start:
                    if now >= pending[0].end:
                        print(f"vcd_window: the dump has no time step inside window {pending[0].name}", file=sys.stderr)
                        return 2
                    current = pending.pop(0)
                    current.open(definitions, values)
                if current and now > current.start:
                    current.file.write(f"#{now - current.start}\n")
                continue
            if first in "01xXzZ":
                values[line[1:]] = line
            elif first in "bBrR":
                values[line[line.index(" ") + 1:]] = line
            else:
                continue
            if current:
                current.file.write(line)
                current.changes += 1

        if current:
            print(f"vcd_window: the dump ends at {last * step_ns:.3f} ns, inside window {current.name}",
                  file=sys.stderr)
            return 2
        if pending:
            print(f"vcd_window: the dump ends at {last * step_ns:.3f} ns, before window {pending[0].name}",
                  file=sys.stderr)
            return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
