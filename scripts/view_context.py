#!/usr/bin/env python3
"""Write a Verilog wrapper that holds one instance of a block's timing view."""
import argparse
import re
import sys


def ports_of(netlist, module):
    """Port declarations of a module, as (direction, range, name)."""
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"error: module {module} not found in {netlist}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w$]+)\s*;", body, re.M)
    if not declarations:
        sys.exit(f"error: no port declarations in module {module}")
    return declarations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = ports_of(args.netlist, args.module)
    lines = [f"module {args.wrapper} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {args.module} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(ports)} ports of {args.module}")


if __name__ == "__main__":
    main()
