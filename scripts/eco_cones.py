#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of changed registers, for the ECO stage
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="resynthesized netlist")
parser.add_argument("--registers", required=True, help="file of register name patterns")
parser.add_argument("--liberty", action="append", default=[], required=True)
parser.add_argument("--prefix", required=True, help="start of new cell and net names")
parser.add_argument("--output", required=True, help="Tcl file for the ECO stage")
args = parser.parse_args()


def fail(message):
    print(f"ECO CONES FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell pins from Liberty
# ----------------------------------------------------------------------------
# Output pins by cell, and the cells that hold state: a register, latch or
# clock gate ends a cone.
outputs = {}
stateful = set()
cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as stream:
        for line in stream:
            match = cell_pattern.match(line)
            if match:
                cell, pin = match.group(1), None
                outputs.setdefault(cell, set())
                continue
            match = pin_pattern.match(line)
            if match:
                pin = match.group(1)
                continue
            if cell is None:
                continue
            if re.match(r"^\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                stateful.add(cell)
            if pin and re.match(r"^\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
with open(args.netlist) as stream:
    text = stream.read()

module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
if not module:
    fail(f"no module in {args.netlist}")
body = module.group(2)
if re.search(r"^\s*assign\b", body, re.M):
    fail("assign statements are not handled")

ports = set()
for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)

name_token = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
instance_pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+" + name_token + r"\s*\((.*?)\);", re.S | re.M)
connection_pattern = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


instances = {}
drivers = {}
for master, name, connections in instance_pattern.findall(body):
    if master in ("input", "output", "wire", "module"):
        continue
    if master not in outputs:
        fail(f"cell {master} of {plain(name)} is in no Liberty file")
    pins = {pin: plain(net) for pin, net in connection_pattern.findall(connections)}
    instances[plain(name)] = (master, pins)
    for pin, net in pins.items():
        if pin in outputs[master]:
            if net in drivers:
                fail(f"net {net} has two drivers")
            drivers[net] = (plain(name), pin)

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
with open(args.registers) as stream:
    patterns = [line.strip() for line in stream if line.strip() and not line.startswith("#")]

registers = sorted(name for name, (master, _) in instances.items()
                   if master in stateful and any(fnmatch.fnmatchcase(name, p) for p in patterns))
for pattern in patterns:
    if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
        fail(f"pattern {pattern} matches no register")

# ----------------------------------------------------------------------------
# Cones, back to registers and ports
# ----------------------------------------------------------------------------
cone = []
leaves = {}
seen = set()
ends = []


def visit(net):
    if net in seen:
        return
    seen.add(net)
    if net not in drivers:
        if net in ports:
            leaves[net] = ("port", net, "")
            return
        fail(f"net {net} has no driver")
    name, pin = drivers[net]
    master, pins = instances[name]
    if master in stateful:
        leaves[net] = ("register", name, pin)
        return
    cone.append(name)
    for input_pin, input_net in pins.items():
        if input_pin not in outputs[master]:
            visit(input_net)


for register in registers:
    master, pins = instances[register]
    if "D" not in pins:
        fail(f"register {register} has no D pin")
    visit(pins["D"])
    ends.append((register, "D", pins["D"]))

# ----------------------------------------------------------------------------
# Tcl for the ECO stage
# ----------------------------------------------------------------------------
# New cells and nets are numbered in the order of the netlist, so that the
# same netlist gives the same names.
cone.sort(key=lambda name: list(instances).index(name))
net_names = {}
for name in cone:
    master, pins = instances[name]
    for pin, net in pins.items():
        if pin in outputs[master]:
            net_names[net] = f"{args.prefix}_net_{len(net_names)}"


def reference(net):
    if net in net_names:
        return f"new {net_names[net]}"
    kind, owner, pin = leaves[net]
    return f"{kind} {{{owner}}} {pin}".rstrip()


def quoted(name):
    return "{" + name + "}"


with open(args.output, "w") as stream:
    stream.write("# Generated by scripts/eco_cones.py from " + args.netlist + "; do not edit.\n")
    stream.write(f"# {len(registers)} registers, {len(cone)} cells, {len(leaves)} cone inputs\n\n")
    stream.write("set eco_nets {\n")
    for net in net_names.values():
        stream.write(f"  {net}\n")
    stream.write("}\n\nset eco_cells {\n")
    for index, name in enumerate(cone):
        master, pins = instances[name]
        connections = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(pins.items()))
        stream.write(f"  {{{args.prefix}_cell_{index} {master} {{{connections}}}}}\n")
    stream.write("}\n\nset eco_ends {\n")
    for register, pin, net in ends:
        stream.write(f"  {{{quoted(register)} {pin} {{{reference(net)}}}}}\n")
    stream.write("}\n")

print(f"ECO CONES PASS: {len(registers)} registers, {len(cone)} cells, {len(leaves)} cone inputs")
