#!/usr/bin/env python3
"""Faulted copies of a placed slice netlist for the scan shift check."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift import index_module, read_netlists, trace_chain  # noqa: E402


def reconnect(text, instance, net):
    """Connects the SI pin of one instance to another net."""
    pattern = re.compile(r"(\s" + re.escape(instance) + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    result, count = pattern.subn(lambda m: f"{m.group(1)}.SI({net})", text, count=1)
    if count != 1:
        raise SystemExit(f"instance {instance} not found")
    return result


def si_net(module, instance):
    return module.insts[instance][1]["SI"][0]


def escaped(name):
    return "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name


source, out_dir = sys.argv[1], sys.argv[2]
modules = read_netlists([source])
top = modules["l1d_slice"]
indexes = {"l1d_slice": index_module(top, modules)}
chains = []
for port in (0, 1):
    members = []
    trace_chain(top, modules, indexes, f"scan_in[{port}]", members, f"scan_in[{port}]")
    chains.append(members)
with open(source) as handle:
    text = handle.read()

# Cut: the 1,000th flop of chain 1 takes its scan input from a new, undriven wire.
victim = chains[1][999]
cut = reconnect(text, escaped(victim), "scan_cut_open")
cut = re.sub(r"(\n\s*wire\s)", r"\n wire scan_cut_open;\1", cut, count=1)
with open(os.path.join(out_dir, "scan_cut.v"), "w") as handle:
    handle.write(cut)
print(f"cut: {victim} on chain 1 (flop 1000) now has an open scan input")

# Swap: flop 1,000 of chain 0 and flop 2,000 of chain 1 exchange their scan inputs, so chain 0 loses
# 1,000 flops and chain 1 gains them.
first, second = chains[0][999], chains[1][1999]
first_net, second_net = si_net(top, first), si_net(top, second)
swapped = reconnect(text, escaped(first), escaped(second_net))
swapped = reconnect(swapped, escaped(second), escaped(first_net))
with open(os.path.join(out_dir, "scan_swap.v"), "w") as handle:
    handle.write(swapped)
print(f"swap: {first} (chain 0, flop 1000) and {second} (chain 1, flop 2000) exchange scan inputs")
