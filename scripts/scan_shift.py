#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist through every chain."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Netlist reader
# place.v is flat structural Verilog: ports, wires and one instance per statement, no assigns.

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.insts = {}

    def bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{i}]" for i in range(high, low + step, step)]


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expression_bits(text, module):
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(expression_bits(part, module))
        return bits
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", text):
        return ["const"] * int(text.split("'")[0])
    name = clean(text)
    if not text.startswith("\\") and name in module.ports and module.ports[name][1] is not None:
        return module.bits(name)
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            body = match.group(3)
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                if declaration:
                    width = None
                    if declaration.group(2) is not None:
                        width = (int(declaration.group(2)), int(declaration.group(3)))
                    for name in declaration.group(4).split(","):
                        module.ports[clean(name)] = (declaration.group(1), width)
                        module.port_order.append(clean(name))
                    continue
                if re.match(r"(wire|reg|assign)\b", statement):
                    if statement.startswith("assign"):
                        raise SystemExit(f"FAIL: {path}: assign statements are not read: {statement[:80]}")
                    continue
                instance = re.match(rf"({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    raise SystemExit(f"FAIL: {path}: statement not understood: {statement[:80]}")
                pins = {}
                for connection in split_top(instance.group(3)):
                    pin = re.match(r"\s*\.(\S+?)\s*\((.*)\)\s*$", connection, re.S)
                    if not pin:
                        raise SystemExit(f"FAIL: {path}: connection not understood: {connection[:80]}")
                    if pin.group(2).strip():
                        pins[pin.group(1)] = expression_bits(pin.group(2), module)
                module.insts[clean(instance.group(2))] = (clean(instance.group(1)), pins)
            modules[module.name] = module
    return modules


# Chain trace
# From each scan input the trace follows buffers, inverters and lock-up latches to the next scan input pin,
# counting flops and inversions, and steps into partitions through their scan ports.

def index_module(module, modules):
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in module.insts.items():
        sub = modules.get(cell)
        for pin, bits in pins.items():
            if sub is not None:
                sub_bits = sub.bits(pin)
                output = sub.ports[pin][0] == "output"
                for position, net in enumerate(bits):
                    (drivers.__setitem__(net, (name, sub_bits[position])) if output
                     else loads[net].append((name, sub_bits[position])))
            elif pin in CELL_OUTPUTS:
                for net in bits:
                    drivers[net] = (name, pin)
            else:
                for net in bits:
                    loads[net].append((name, pin))
    return loads, drivers


def trace_chain(module, modules, indexes, start_net, members, path):
    """Returns (flops, inversions, output port) of the chain from start_net, or raises on a fault."""
    loads, _ = indexes[module.name]
    out_ports = {bit: True for port in module.ports if module.ports[port][0] == "output"
                 for bit in module.bits(port)}
    flops, inversions, net, visited = 0, 0, start_net, set()
    while True:
        if net in visited:
            raise ChainFault(f"{path}: chain loops back at net {net}")
        visited.add(net)
        steps, frontier, seen = [], [(net, 0)], set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in out_ports and current.startswith("scan_out["):
                steps.append(("out", current, parity, None))
            for inst, pin in loads.get(current, []):
                cell, pins = module.insts[inst]
                if cell.startswith("SDFH") and pin == "SI":
                    steps.append(("flop", inst, parity, pins.get("QN", [None])[0]))
                elif cell in modules and pin.startswith("scan_in["):
                    steps.append(("part", inst, parity, pin))
                elif re.match(r"(BUF|HB\d)", cell) and pin == "A":
                    frontier.extend((bit, parity) for bit in pins.get("Y", []))
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    frontier.extend((bit, parity ^ 1) for bit in pins.get("Y", []))
                elif cell.startswith("DLL") and pin == "D":
                    frontier.extend((bit, parity) for bit in pins.get("Q", []))
        if not steps:
            raise ChainFault(f"{path}: chain broken after {flops} flops, net {net} reaches no scan input or scan output")
        if len(steps) > 1:
            names = ", ".join(step[1] for step in steps[:4])
            raise ChainFault(f"{path}: chain forks after {flops} flops at net {net} ({names})")
        kind, target, parity, detail = steps[0]
        inversions += parity
        if kind == "out":
            return flops, inversions, target
        if kind == "flop":
            if detail is None:
                raise ChainFault(f"{path}: flop {target} has no QN net")
            flops += 1
            inversions += 1
            members.append(target)
            net = detail
            continue
        cell, pins = module.insts[target]
        sub = modules[cell]
        sub_flops, sub_inversions, sub_out = trace_chain(sub, modules, indexes, detail, [],
                                                         f"{path}/{target}.{detail}")
        flops += sub_flops
        inversions += sub_inversions
        out_bits = dict(zip(sub.bits(sub_out.split("[")[0]), pins.get(sub_out.split("[")[0], [])))
        if sub_out not in out_bits:
            raise ChainFault(f"{path}: {target}.{sub_out} is not connected")
        net = out_bits[sub_out]


class ChainFault(Exception):
    pass


def balanced(count, chains):
    return [(c + 1) * count // chains - c * count // chains for c in range(chains)]


def scan_flop_count(module):
    return sum(1 for cell, _ in module.insts.values() if cell.startswith("SDFH"))


# Cell models
# The kit ships behavioural models of its RVT cells only. The other threshold flavours have the same function,
# so their models are the RVT text under the flavour's suffix. Modules that a model of our own replaces, and the
# kit's simplified flop file, are left out.

def write_cell_library(kit_dir, netlists, replaced, path):
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            used.update(re.findall(r"_ASAP7_75t_(R|L|SL)\b", handle.read()))
    sources = sorted(f for f in os.listdir(kit_dir) if f.endswith(".v") and f != "dff.v")
    if not sources:
        raise SystemExit(f"FAIL: no cell models in {kit_dir}")
    blocks = []
    for flavour in ["R"] + sorted(used - {"R"}):
        for source in sources:
            with open(os.path.join(kit_dir, source)) as handle:
                text = handle.read()
            if flavour != "R":
                text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            for name in replaced:
                text = re.sub(rf"\bmodule\s+{name}\b.*?\bendmodule\b", "", text, flags=re.S)
            blocks.append(text)
    with open(path, "w") as handle:
        handle.write("\n".join(blocks))


def module_names(paths):
    names = []
    for path in paths:
        with open(path) as handle:
            names += re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
    return names


# Harness
# Shift mode at 10 ns, every clock port on the same edge. The pattern on each chain is a flush of zeros,
# a flush of ones, then random bits for twice the chain length; every scan output is printed once a cycle, just before the edge.

def write_harness(path, module, chain_ports, length, seed):
    lines = ["`timescale 1ns/1ps", "module scan_shift_harness;"]
    clocks = [p for p in ("clk", "clk_reg") if p in module.ports]
    for port in module.port_order:
        direction, width = module.ports[port]
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{port};")
    lines.append(f"  {module.name} dut (" + ", ".join(f".{p}({p})" for p in module.port_order) + ");")
    lines += ["  integer cycle;", "  integer flush;", f"  integer seed = {seed};", "  initial begin"]
    for port in module.port_order:
        direction, _ = module.ports[port]
        if direction == "input" and port not in clocks:
            value = "'1" if port in ("scan_en", "test_mode", "rst_n", "rst_reg_n") else "'0"
            lines.append(f"    {port} = {value};")
    lines += [f"    {clock} = 0;" for clock in clocks]
    lines += [f"    flush = {length};", f"    for (cycle = 0; cycle < {4 * length + 8}; cycle = cycle + 1) begin"]
    for port in chain_ports:
        lines.append(f"      scan_in[{port}] = cycle < flush ? 1'b0 : cycle < 2 * flush ? 1'b1 : $random(seed) & 1;")
    lines.append("      #9.5;")
    fields = " ".join(["%b%b"] * len(chain_ports))
    arguments = ", ".join(f"scan_in[{p}], scan_out[{p}]" for p in chain_ports)
    lines.append(f'      $display("SHIFT %0d {fields}", cycle, {arguments});')
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines.append("      #0.5;")
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines += ["    end", '    $display("SHIFT END");', "    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="own chain ports, FIRST:COUNT")
    parser.add_argument("--through", default="", help="PORTS:MODULE:COUNT,... chains that run through partitions")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros and of cells we replace")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that takes a file list, a seed and the top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    args.netlist = [os.path.abspath(path) for path in args.netlist]
    args.models = [os.path.abspath(path) for path in args.models]

    started = time.time()
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"FAIL: module {args.top} not found in {args.netlist}")
    top = modules[args.top]
    indexes = {name: index_module(module, modules) for name, module in modules.items()}

    # Expected chains
    expected = {}
    first, count = (int(x) for x in args.chains.split(":"))
    for offset, length in enumerate(balanced(scan_flop_count(top), count)):
        expected[first + offset] = length
    for group in filter(None, args.through.split(",")):
        ports, module_name, sub_count = group.split(":")
        low, high = (int(x) for x in ports.split("-"))
        if module_name not in modules:
            raise SystemExit(f"FAIL: partition {module_name} not in the netlists")
        lengths = balanced(scan_flop_count(modules[module_name]), int(sub_count))
        for port in range(low, high + 1):
            expected[port] = lengths[(port - low) % int(sub_count)]

    failures = []
    results = {}
    for port in sorted(expected):
        try:
            flops, inversions, out = trace_chain(top, modules, indexes, f"scan_in[{port}]", [],
                                                 f"{args.top}.scan_in[{port}]")
            if out != f"scan_out[{port}]":
                failures.append(f"chain {port}: scan_in[{port}] arrives at {out}")
            results[port] = (flops, inversions % 2)
        except ChainFault as fault:
            failures.append(f"chain {port}: {fault}")
            results[port] = (None, 0)
    total = sum(expected.values())
    print(f"{args.top}: {len(expected)} chains, {total} scan flops expected on them")

    # Simulation
    os.makedirs(args.work, exist_ok=True)
    harness = os.path.join(args.work, "scan_shift_harness.sv")
    longest = max(expected.values())
    write_harness(harness, top, sorted(expected), longest + 2, args.seed)
    cells = os.path.join(args.work, "cells.v")
    write_cell_library(args.kit_models, args.netlist, module_names(args.models), cells)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([cells] + args.models + args.netlist + [harness]) + "\n")
    command = args.simulate.split() + [file_list, str(args.seed), "scan_shift_harness"]
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path, "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.work)
    with open(log_path) as log:
        samples = [line.split() for line in log if line.startswith("SHIFT")]
    if run.returncode != 0 or not samples or samples[-1] != ["SHIFT", "END"]:
        failures.append(f"simulation did not finish (exit {run.returncode}), see {log_path}")
        samples = []
    samples = [s for s in samples if s[1] != "END"]

    # Compare each scan output with its input, delayed by the expected length and inverted as traced
    ports = sorted(expected)
    rows = []
    for index, port in enumerate(ports):
        sent = [s[2 + index][0] for s in samples]
        seen = [s[2 + index][1] for s in samples]
        length = expected[port]
        polarity = results[port][1]
        flip = {"0": "1", "1": "0"} if polarity else {"0": "0", "1": "1"}
        mismatches = [n for n in range(length, len(samples)) if seen[n] != flip.get(sent[n - length], "?")]
        measured = None
        for delay in range(1, len(samples) // 2):
            if all(seen[n] == flip.get(sent[n - delay], "?") for n in range(delay, len(samples))):
                measured = delay
                break
        traced = results[port][0]
        if traced is not None and traced != length:
            failures.append(f"chain {port}: {traced} flops traced in the netlist, {length} expected")
        if not samples:
            status = "not run"
        elif mismatches:
            first_bad = mismatches[0]
            detail = f"measured length {measured}" if measured else "no delay reproduces the input"
            failures.append(f"chain {port}: scan_out[{port}] differs in {len(mismatches)} of "
                            f"{len(samples) - length} cycles from cycle {first_bad} "
                            f"(saw {seen[first_bad]}), {detail}, expected {length}")
            status = "FAIL"
        else:
            status = "pass"
        rows.append(f"{port:5d} {length:8d} {str(traced):>8} {'yes' if polarity else 'no':>9} "
                    f"{str(measured):>9}  {status}")

    elapsed = time.time() - started
    with open(args.report, "w") as report:
        report.write(f"scan shift of {args.top}, {len(samples)} shift cycles, seed {args.seed}\n")
        report.write("chain expected   traced  inverted  measured  result\n")
        report.write("\n".join(rows) + "\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        verdict = "FAIL" if failures else "PASS"
        report.write(f"SCAN SHIFT {verdict} {args.top} ({len(ports)} chains, {elapsed:.0f} s)\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
