import argparse
import pathlib
import re
import sys

VT_SUFFIXES = ("R", "L", "SL")


# CELL MODELS
# The kit ships its models for RVT only. The L and SL cells have the same
# function, so their modules are copies under the other names. Flop and
# latch outputs get a small delay because the clock tree and the clock
# gates have none in simulation: without it a flop behind more buffers
# would take the new value of the flop before it.
def write_models(kit_dir, output, delay_ns):
    sources = sorted(pathlib.Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"no cell models in {kit_dir}")
    text = ["`timescale 1ns/10ps\n"]
    primitives = {}
    for source in sources:
        content = source.read_text()
        if "_SEQ_" in source.name:
            content = delay_storage_outputs(content, delay_ns)
        for primitive in re.findall(r"^primitive\b.*?^endprimitive\n?", content, re.S | re.M):
            primitives.setdefault(primitive.split("(")[0].split()[1], primitive)
        modules = "".join(re.findall(r"`celldefine.*?`endcelldefine\n?", content, re.S))
        for suffix in VT_SUFFIXES:
            text.append(modules.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} "))
    text[1:1] = primitives.values()
    pathlib.Path(output).write_text("".join(text))


def delay_storage_outputs(content, delay_ns):
    pieces = re.split(r"(?=^module )", content, flags=re.M)
    delayed = []
    for piece in pieces:
        if piece.startswith("module ") and not piece.startswith("module ICG"):
            piece = re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf #({delay_ns}) (\2, ", piece, flags=re.M)
        delayed.append(piece)
    return "".join(delayed)


# CHAIN LENGTHS
# A stitching report has one line a scan flop: the chain, then the instance.
def read_report(path):
    lengths = {}
    names = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) != 2:
            continue
        chain = int(fields[0])
        lengths[chain] = lengths.get(chain, 0) + 1
        names.setdefault(chain, []).append(re.sub(r"\\(.)", r"\1", fields[1].strip()))
    if not lengths:
        sys.exit(f"no scan flops in {path}")
    return lengths, names


# Chains that run on through a partition take its chains in series, behind
# a lockup latch that adds no cycle.
def chain_lengths(report, through_report, through_chains):
    lengths, _ = read_report(report)
    if through_report:
        partition, _ = read_report(through_report)
        for chain in range(through_chains):
            lengths[chain] = lengths.get(chain, 0) + sum(partition.values())
    return [lengths[chain] for chain in sorted(lengths)]


# PORTS OF THE TOP
def read_ports(netlist, top):
    text = pathlib.Path(netlist).read_text()
    match = re.search(rf"^module {re.escape(top)}\b.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"no module {top} in {netlist}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


# TESTBENCH
# Every chain shifts a random pattern with scan_en held high. Each SDFH has
# only QN, so a chain of odd length gives the pattern back inverted. After
# a chain's length in clock cycles, every bit at scan_out must equal the bit
# shifted in that many cycles before, known and of the right polarity.
def write_bench(args):
    lengths = chain_lengths(args.report, args.through_report, args.through_chains)
    ports = read_ports(args.netlist, args.top)
    held = dict(item.split("=") for item in args.hold)
    chains = len(lengths)
    longest = max(lengths)
    cycles = longest + args.extra
    half = args.period_ns / 2

    lines = ["module scan_shift_tb;", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};")
    lines.append("")
    connections = []
    for direction, width, name in ports:
        if direction == "output":
            declaration = f"wire {width} {name};"
        elif name in args.clock:
            declaration = f"logic {name} = 1'b0;"
        else:
            declaration = f"logic {width} {name} = '{held.pop(name, '0')};"
        lines.append("  " + " ".join(declaration.split()))
        connections.append(f"    .{name}({name})")
    if held or not any(name == "scan_out" for _, _, name in ports):
        sys.exit(f"{args.top} has no scan_out or no port {', '.join(held)}")
    lines.append("")
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    clocks = " ".join(f"{name} = level;" for name in args.clock)
    lines += [
        "  bit          pattern [CHAINS][CYCLES];",
        "  int          checked [CHAINS];",
        "  int          failures [CHAINS];",
        "  logic [31:0] state = 32'h1D87_2B41;",
        "",
        "  task automatic clock_level(logic level);",
        f"    {clocks}",
        "  endtask",
        "",
        "  initial begin",
        "    int  source;",
        "    bit  expected;",
        "",
        "    // PATTERNS",
        "    foreach (pattern[chain, cycle]) begin",
        "      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "      pattern[chain][cycle] = state[0];",
        "    end",
        "",
        "    // SHIFT",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];",
        f"      #{half};",
        "      clock_level(1'b1);",
        f"      #{half};",
        "      clock_level(1'b0);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        source = cycle - LENGTH[chain] + 1;",
        "        if (source < 0) continue;",
        "        expected = pattern[chain][source] ^ LENGTH[chain][0];",
        "        checked[chain]++;",
        "        if (scan_out[chain] !== expected) begin",
        "          if (failures[chain] < 5) begin",
        "            $display(\"MISMATCH chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)\",",
        "                     chain, cycle + 1, scan_out[chain], expected, source);",
        "          end",
        "          failures[chain]++;",
        "        end",
        "      end",
        "    end",
        "",
        "    // RESULT",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d: %0d flops, %0d of %0d bits out as shifted in\", chain, LENGTH[chain],",
        "               checked[chain] - failures[chain], checked[chain]);",
        "    end",
        "    if (failures.sum() != 0 || checked.sum() == 0) begin",
        "      $error(\"SCAN SHIFT FAIL\");",
        "    end else begin",
        "      $display(\"SCAN SHIFT PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")


# CUT LINK
# A copy of the netlist in which one flop of a chain loses its scan input,
# for the simulation to fail on.
def write_cut(args):
    _, names = read_report(args.report)
    chain = names[args.chain]
    victim = chain[len(chain) // 2]
    text = pathlib.Path(args.netlist).read_text()
    escaped = "\\" + victim + " " if re.search(r"[^A-Za-z0-9_]", victim) else victim + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"no instance {victim} in {args.netlist}")
    end = text.index(";", start)
    instance, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"instance {victim} has no scan input to cut")
    pathlib.Path(args.output).write_text(text[:start] + instance + text[end:])
    print(f"chain {args.chain} cut at {victim}, flop {len(chain) // 2 + 1} of {len(chain)}")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a placed netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="cell models for the netlist simulation")
    models.add_argument("kit_dir")
    models.add_argument("output")
    models.add_argument("--delay-ns", default="0.02")

    bench = commands.add_parser("bench", help="testbench that shifts through every chain")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--report", required=True, help="stitching report of the top")
    bench.add_argument("--through-report", help="stitching report of a partition")
    bench.add_argument("--through-chains", type=int, default=0, help="top chains that pass through a partition")
    bench.add_argument("--clock", action="append", default=[])
    bench.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input, others are held at 0")
    bench.add_argument("--period-ns", type=float, default=10.0)
    bench.add_argument("--extra", type=int, default=128, help="cycles beyond the longest chain")
    bench.add_argument("--output", required=True)

    cut = commands.add_parser("cut", help="netlist with one chain link cut")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--report", required=True)
    cut.add_argument("--chain", type=int, default=1)
    cut.add_argument("--output", required=True)

    args = parser.parse_args()
    {"models": lambda: write_models(args.kit_dir, args.output, args.delay_ns),
     "bench": lambda: write_bench(args),
     "cut": lambda: write_cut(args)}[args.command]()


if __name__ == "__main__":
    main()
