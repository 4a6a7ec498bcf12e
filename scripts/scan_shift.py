#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, chain by chain."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
EXTRA_CYCLES = 160
HELD_HIGH = ("test_mode", "scan_en", "rst_n", "apb_rst_n")


class CheckError(Exception):
    pass


def read_modules(path):
    """Ports and instances of every module in a structural netlist."""
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        for direction, width, names in re.findall(
                r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                ports[port.strip()] = (direction, width or "")
        instances = []
        for cell, inst, pins in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", body, re.M | re.S):
            if cell in ("input", "output", "inout", "wire", "assign"):
                continue
            connections = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S))
            instances.append((cell, inst, connections))
        aliases = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
        modules[name] = {"ports": ports, "instances": instances, "aliases": aliases}
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def read_kit(kit_dir):
    """Pin directions of the kit's cells, and which of them hold state."""
    cells = {}
    for name in KIT_FILES:
        text = (Path(kit_dir) / name).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            cell, header, body = match.groups()
            order = [pin.strip() for pin in (header or "").split(",") if pin.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            cells[cell] = {
                "order": order,
                "directions": directions,
                "state": "altos_dff" in body or "altos_latch" in body,
            }
    return cells


def kit_name(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


def cell_kind(cell, kit):
    base = kit_name(cell)
    if base not in kit:
        return None
    if base.startswith("ICG"):
        return "gate"
    if kit[base]["state"]:
        return "scan" if "SI" in kit[base]["directions"] else "flop"
    if re.match(r"(BUF|HB|INV|CKINV)", base):
        return "buffer"
    return "logic"


def write_models(cells, kit, own_models, path):
    """Each LVT or SLVT cell as the kit's RVT model. Flop and latch outputs get
    10 ps, so that a zero-delay clock tree cannot race the shift."""
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        if cell in own_models or not VT_SUFFIX.search(cell):
            continue
        base = kit_name(cell)
        if base not in kit:
            raise CheckError(f"no kit model for {cell}")
        model = kit[base]
        delayed = model["state"]
        lines.append(f"module {cell} ({', '.join(model['order'])});")
        for pin in model["order"]:
            lines.append(f"  {model['directions'][pin]} {pin};")
        connections = []
        for pin in model["order"]:
            if delayed and model["directions"][pin] == "output":
                lines.append(f"  wire {pin}_cell;")
                lines.append(f"  assign #0.01 {pin} = {pin}_cell;")
                connections.append(f".{pin}({pin}_cell)")
            else:
                connections.append(f".{pin}({pin})")
        lines.append(f"  {base} u_cell ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def trace_clock(net, drivers, aliases, kit):
    """The top port that clocks a net, through buffers, inverters and clock gates."""
    for _ in range(200):
        net = aliases.get(net, net)
        if net not in drivers:
            return net
        cell, inst, connections = drivers[net]
        kind = cell_kind(cell, kit)
        if kind == "buffer":
            net = connections.get("A")
        elif kind == "gate":
            net = connections.get("CLK")
        else:
            raise CheckError(f"clock net {net} is driven by {inst} ({cell}), not a clock cell")
        if not net:
            raise CheckError(f"{inst} ({cell}) has no clock input connected")
    raise CheckError(f"the clock trace from {net} does not end")


def count_flops(module, kit, blocks):
    """Scan flops of a module by the clock port that reaches them, and of each
    block instance by its name. Fails on a flop without a scan input."""
    drivers = {}
    for cell, inst, connections in module["instances"]:
        base = kit_name(cell)
        if base in kit:
            for pin, net in connections.items():
                if kit[base]["directions"].get(pin) == "output" and net:
                    drivers[net] = (cell, inst, connections)
    aliases = {left: right for left, right in module["aliases"]}
    groups = {}
    for cell, inst, connections in module["instances"]:
        kind = cell_kind(cell, kit)
        if kind == "flop":
            raise CheckError(f"{inst} ({cell}) is a flop without a scan input")
        if kind == "scan":
            clock = trace_clock(connections.get("CLK", ""), drivers, aliases, kit)
            groups[clock] = groups.get(clock, 0) + 1
        elif cell in blocks:
            groups[inst.lstrip("\\")] = sum(count_flops(blocks[cell], kit, {}).values())
    return groups


def chain_plan(text):
    """'clk=0:8 apb_clk=36:1' as {group: (first chain, chain count)}."""
    plan = {}
    for word in text.split():
        match = re.fullmatch(r"([\w\[\]]+)=(\d+):(\d+)", word)
        if not match:
            raise CheckError(f"chain plan entry '{word}' is not GROUP=FIRST:COUNT")
        plan[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return plan


def write_bench(top, ports, clocks, width, cycles, pattern_file, path):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  logic [{width - 1}:0] pattern [{cycles}];")
    lines.append(f"  logic [{width - 1}:0] scan_in_drive;")
    lines.append(f"  wire [{width - 1}:0] scan_out_seen;")
    connections = []
    for port, (direction, bus) in ports.items():
        if port == "scan_in":
            connections.append(".scan_in(scan_in_drive)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out_seen)")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port in clocks:
            lines.append(f"  logic {port} = 1'b0;")
            connections.append(f".{port}({port})")
        else:
            value = "'1" if port in HELD_HIGH else "'0"
            lines.append(f"  logic {bus} {port}_drive = {value};")
            connections.append(f".{port}({port}_drive)")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Shift clocks at 100 MHz, rising at 5 ns into each cycle")
    lines.append("  initial begin")
    lines.append("    forever begin")
    lines.append("      #5;")
    lines.append("      " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    lines.append("      #5;")
    lines.append("      " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      #1 scan_in_drive = pattern[cycle];")
    lines.append("      #3 $display(\"SHIFT %0d %b\", cycle, scan_out_seen);")
    lines.append("      #6;")
    lines.append("    end")
    lines.append("    $display(\"SHIFT END\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def judge(samples, patterns, plan, counts):
    """Length and pattern of each chain, and each group's total against its flops."""
    failures = []
    rows = []
    cycles = len(samples)
    for group, (first, count) in sorted(plan.items(), key=lambda item: item[1][0]):
        flops = counts.get(group, 0)
        lengths = []
        for chain in range(first, first + count):
            seen = "".join(sample[chain] for sample in samples)
            sent = patterns[chain]
            flipped = sent.translate(str.maketrans("01", "10"))

            # The chain's length is the delay at which scan_out repeats scan_in.
            length = next((delay for delay in range(cycles - EXTRA_CYCLES // 2 + 1)
                           if seen[delay:] in (sent[:cycles - delay], flipped[:cycles - delay])), None)
            if length is None:
                known = re.search("[01]", seen)
                if known:
                    failures.append(f"chain {chain}: no delay repeats the pattern, first known bit "
                                    f"after {known.start()} cycles")
                else:
                    failures.append(f"chain {chain}: scan_out is never known")
                rows.append((chain, group, "-", "broken"))
                continue
            lengths.append(length)
            rows.append((chain, group, length, "upright" if seen[length:] == sent[:cycles - length]
                         else "inverted"))

        share = flops / count
        for chain, length in zip(range(first, first + count), lengths):
            if abs(length - share) >= 1:
                failures.append(f"chain {chain}: {length} flops, where an even share of {group} "
                                f"is {share:.1f}")
        if len(lengths) == count and sum(lengths) != flops:
            failures.append(f"{group}: the chains hold {sum(lengths)} flops, the netlist has {flops}")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block instantiated by the level")
    parser.add_argument("--plan", required=True, help="chains as 'GROUP=FIRST:COUNT ...'")
    parser.add_argument("--models", required=True, help="folder of the macros' and clock gate's models")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, *args.block]:
        if not Path(path).is_file():
            raise CheckError(f"missing netlist {path}")

    # Netlists and cells
    kit = read_kit(args.kit)
    modules = read_modules(args.netlist)
    blocks = {}
    for path in args.block:
        blocks.update(read_modules(path))
    if args.top not in modules:
        raise CheckError(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    cells = {cell for module in [*modules.values(), *blocks.values()]
             for cell, _, _ in module["instances"]}
    own_models = sorted(Path(args.models).glob("*.sv"))
    own_names = module_names(own_models)
    unknown = sorted(cell for cell in cells
                     if cell not in own_names and cell not in blocks and cell not in modules
                     and kit_name(cell) not in kit)
    if unknown:
        raise CheckError(f"no model for {', '.join(unknown[:10])}")

    # Flops by group, against the chain plan
    plan = chain_plan(args.plan)
    counts = count_flops(top, kit, blocks)
    clocks = sorted(group for group in counts if group in top["ports"])
    strays = sorted(set(counts) - set(plan))
    if strays:
        raise CheckError(f"scan flops on {', '.join(strays)}, which the chain plan lacks")
    if "scan_in" not in top["ports"] or "scan_out" not in top["ports"]:
        raise CheckError(f"{args.top} has no scan_in or scan_out port")
    bus = re.fullmatch(r"\[(\d+):0\]", top["ports"]["scan_in"][1])
    width = int(bus.group(1)) + 1 if bus else 1
    planned = sorted(chain for first, count in plan.values() for chain in range(first, first + count))
    if planned != list(range(width)):
        raise CheckError(f"the chain plan covers chains {planned}, the ports have {width}")

    # Patterns and bench
    longest = max(-(-counts.get(group, 0) // count) for group, (first, count) in plan.items())
    cycles = longest + EXTRA_CYCLES
    draw = random.Random(args.seed)
    patterns = ["".join(draw.choice("01") for _ in range(cycles)) for _ in range(width)]
    pattern_file = out / "pattern.mem"
    pattern_file.write_text("".join(
        "".join(patterns[chain][cycle] for chain in reversed(range(width))) + "\n"
        for cycle in range(cycles)))
    write_models(cells, kit, own_names, out / "cells.v")
    write_bench(args.top, top["ports"], clocks, width, cycles, pattern_file.resolve(),
                out / "scan_shift_tb.sv")
    files = [out / "cells.v", *[Path(args.kit) / name for name in KIT_FILES], *own_models,
             *[Path(path) for path in args.block], Path(args.netlist), out / "scan_shift_tb.sv"]
    (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))

    # Simulation
    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        raise CheckError("SIM names no simulator")
    command = [*simulator, *shlex.split(os.environ.get("SIM_OPTS", "")),
               *shlex.split(os.environ.get("SIM_NETLIST_OPTS", "")),
               "-f", str(out / "files.f"), "--top", "scan_shift_tb"]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    with open(out / "sim.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out).returncode
    lines = (out / "sim.log").read_text().splitlines()
    samples = [line.split()[2][::-1] for line in lines if re.match(r"SHIFT \d+ [01xzXZ]+$", line)]
    if status != 0 or "SHIFT END" not in lines or len(samples) != cycles:
        tail = "\n".join(lines[-10:])
        raise CheckError(f"the simulation did not finish (exit {status}, {len(samples)} of {cycles} "
                         f"cycles), see {out / 'sim.log'}:\n{tail}")
    samples = [sample.lower() for sample in samples]

    # Verdict
    rows, failures = judge(samples, patterns, plan, counts)
    print(f"{args.top}: {sum(counts.values())} scan flops, {width} chains, {cycles} shift cycles")
    for group in sorted(counts):
        print(f"  {group}: {counts[group]} flops")
    print(f"  {'chain':>5}  {'group':<12} {'length':>6}  result")
    for chain, group, length, result in rows:
        print(f"  {chain:>5}  {group:<12} {length:>6}  {result}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}: {args.top}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
