#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

FLAVORS = ("R", "L", "SL")
SETTLE_CYCLES = 256
PERIOD_NS = 10


def fail(level, message):
    print(f"FAIL scan_shift {level}: {message}")
    sys.exit(1)


# ============================================================================
# Kit cell models
# ============================================================================
# The kit ships Verilog for the RVT cells only, and repeats its primitives in
# every file. One model file is built with each primitive once and each cell
# module in all three threshold flavours, whose function is the same.
def build_models(kit_dir, used_masters, output):
    primitives = {}
    modules = {}
    for path in sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))

    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for flavor in FLAVORS:
        for body in modules.values():
            lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))

    # Physical-only cells carry no logic
    known = {f"{name}_ASAP7_75t_{flavor}" for name in modules for flavor in FLAVORS}
    for master in sorted(used_masters - known):
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            lines.append(f"module {master} ();\nendmodule")
    output.write_text("\n\n".join(lines) + "\n")


# ============================================================================
# Netlist and chain description
# ============================================================================
def read_ports(netlist, top):
    text = netlist.read_text()
    match = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return None, None, text
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports, match.group(2), text


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "input": words[2], "output": words[3],
                           "length": int(words[4]), "inversions": int(words[5])})
    return chains


# ============================================================================
# Testbench
# ============================================================================
def write_bench(path, top, ports, chains, clocks, held_high, level):
    cycles = max(chain["length"] for chain in chains) + SETTLE_CYCLES
    generator = random.Random(7)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]

    # Port signals
    for direction, width, name in ports:
        lines.append(f"  logic {width} {name};")
    lines.append("")
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")
    for direction, width, name in ports:
        if direction == "input" and name not in clocks and name != "scan_in":
            value = "'1" if name in held_high else "'0"
            lines.append(f"  assign {name} = {value};")
    lines.append("")

    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")

    # Patterns, one bit a shift cycle
    for chain in chains:
        bits = "".join(str(generator.randint(0, 1)) for _ in range(cycles))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN{chain['index']} = {cycles}'b{bits[::-1]};")
    lines.append("")

    # Shift and compare: after n edges, scan_out shows the bit that entered
    # 'length' edges earlier, inverted once for every inversion on the way.
    lines.append("  int errors = 0;")
    lines.append("  initial begin")
    lines.append("    scan_in = '0;")
    lines.append(f"    for (int n = 0; n < {cycles}; n++) begin")
    for chain in chains:
        k = chain["index"]
        lines.append(f"      scan_in[{k}] = PATTERN{k}[n];")
    lines.append("      @(posedge " + clocks[0] + ");")
    lines.append("      @(negedge " + clocks[0] + ");")
    for chain in chains:
        k, length, parity = chain["index"], chain["length"], chain["inversions"] % 2
        lines.append(f"      if (n + 1 >= {length} && scan_out[{k}] !== (PATTERN{k}[n + 1 - {length}] ^ 1'b{parity})) begin")
        lines.append(f"        if (errors < 10) $display(\"scan_shift: chain {k} cycle %0d got %b\", n + 1, scan_out[{k}]);")
        lines.append("        errors++;")
        lines.append("      end")
    lines.append("    end")
    summary = ", ".join(f"chain {c['index']} {c['length']} flops" for c in chains)
    lines.append("    if (errors == 0) begin")
    lines.append(f"      $display(\"PASS scan_shift {level}: {summary}, {SETTLE_CYCLES} bits checked past each\");")
    lines.append("    end else begin")
    lines.append(f"      $display(\"FAIL scan_shift {level}: %0d mismatches\", errors);")
    lines.append("      $fatal(1, \"scan chain broken\");")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(name) for name in args.netlist]
    chain_file = Path(args.chains)
    for path in netlists + [chain_file] + [Path(name) for name in args.models]:
        if not path.is_file():
            fail(args.level, f"missing {path}")

    chains = read_chains(chain_file)
    if not chains:
        fail(args.level, f"no chain in {chain_file}")
    ports, _, _ = read_ports(netlists[0], args.top)
    if ports is None:
        fail(args.level, f"no module {args.top} in {netlists[0]}")
    port_names = {name for _, _, name in ports}
    for required in args.clock + args.high + ["scan_in", "scan_out"]:
        if required not in port_names:
            fail(args.level, f"no port {required} on {args.top}")

    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    kit_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = work / "asap7_cell_models.v"
    build_models(kit_dir, used, models)

    bench = work / "scan_shift_tb.sv"
    write_bench(bench, args.top, ports, chains, args.clock, set(args.high), args.level)

    binary = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                       str(models), *args.models, *map(str, netlists), str(bench)]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(args.level, "netlist does not compile")
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or not re.search(rf"^PASS scan_shift {args.level}:", result.stdout, re.M):
        if "FAIL scan_shift" not in result.stdout:
            fail(args.level, "simulation ended without a verdict")
        sys.exit(1)


if __name__ == "__main__":
    main()
