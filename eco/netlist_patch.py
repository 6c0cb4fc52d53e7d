#!/usr/bin/env python3
# Netlist patch for a functional ECO

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile

sys.setrecursionlimit(200000)

parser = argparse.ArgumentParser()
parser.add_argument("old", help="synthesized netlist of the frozen release")
parser.add_argument("new", help="synthesized netlist of the changed RTL")
parser.add_argument("database", help="netlist of the frozen routed database")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--prefix", default="eco_clip")
parser.add_argument("--tcl", required=True, help="patch for the ECO script")
parser.add_argument("--summary", required=True)
args = parser.parse_args()


# Read the sequential cells and the output functions from Liberty
def read_liberty(paths):
    sequential = set()
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                sequential.add(cell)
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if cell and pin and found:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = text
    return sequential, functions


sequential_masters, output_functions = read_liberty(args.liberty)
print(f"netlist_patch: {len(sequential_masters)} sequential masters in Liberty")

# Random words for the registers, ports and macro outputs, equal in both netlists. The
# words are drawn in groups with bit densities from 1/64 to 63/64, so that sums that
# stay in range and wide ANDs that become true are among the patterns.
GROUP_WIDTH = 512
WIDTH = 8 * GROUP_WIDTH
MASK = (1 << WIDTH) - 1

# Bit density of each group as the AND (negative) or OR (positive) of that many words
DENSITIES = [-6, -3, 1, 1, 1, 1, 3, 6]


def random_word(text):
    generator = random.Random(hashlib.sha256(text.encode()).digest())
    word = 0
    for density in DENSITIES:
        group = generator.getrandbits(GROUP_WIDTH)
        for _ in range(abs(density) - 1):
            if density < 0:
                group &= generator.getrandbits(GROUP_WIDTH)
            else:
                group |= generator.getrandbits(GROUP_WIDTH)
        word = (word << GROUP_WIDTH) | group
    return word


# Convert each netlist to JSON with Yosys
def read_netlist(path):
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "netlist.json")
        libs = "; ".join(f"read_liberty -lib {lib}" for lib in args.liberty)
        script = f"{libs}; read_verilog {path}; write_json {out}"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        design = json.load(open(out))
    module = design["modules"]["melitaea"]
    return module


class Netlist:
    def __init__(self, path):
        module = read_netlist(path)
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell["port_directions"]
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions[pin] == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not net.get("hide_name"):
                    self.names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)
        self.digests = {}
        self.structures = {}

    # Registers, clock gates and macros end a cone
    def is_sequential(self, name):
        master = self.cells[name]["type"]
        return master in sequential_masters or not master.startswith("sg13g2_")

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, bits[0]) for pin, bits in sorted(cell["connections"].items())
                if cell["port_directions"][pin] == "input"]

    # Structure of a signal's cone back to registers, ports and constants
    def structure(self, bit):
        if bit in self.structures:
            return self.structures[bit]
        if isinstance(bit, str):
            text = f"constant {bit}"
        else:
            source = self.driver.get(bit)
            if source is None:
                text = "undriven"
            elif source[0] == "port":
                text = f"port {source[1]} {source[2]}"
            elif self.is_sequential(source[1]):
                text = f"register {source[1]} {source[2]}"
            else:
                cell = self.cells[source[1]]
                parts = [cell["type"], source[2]]
                parts += [f"{pin}={self.structure(input_bit)}" for pin, input_bit in self.inputs(source[1])]
                text = " ".join(parts)
        value = hashlib.sha1(text.encode()).hexdigest()
        self.structures[bit] = value
        return value

    # Value of a signal over the random words of the registers, ports and constants
    def digest(self, bit):
        if bit in self.digests:
            return self.digests[bit]
        if isinstance(bit, str):
            value = MASK if bit == "1" else 0
        else:
            source = self.driver.get(bit)
            if source is None:
                value = 0
            elif source[0] == "port":
                value = random_word(f"port {source[1]} {source[2]}")
            elif self.is_sequential(source[1]):
                value = random_word(f"register {source[1]} {source[2]}")
            else:
                cell = self.cells[source[1]]
                function = output_functions[(cell["type"], source[2])]
                values = {pin: self.digest(input_bit) for pin, input_bit in self.inputs(source[1])}
                value = eval(function, {}, values) & MASK
        self.digests[bit] = value
        return value

    # Each input pin of a register, gate or macro, and each output port, with its digest
    def endpoints(self):
        result = {}
        for name in self.cells:
            if self.is_sequential(name):
                for pin, bit in self.inputs(name):
                    result[(name, pin)] = self.digest(bit)
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    result[(f"port {name}", index)] = self.digest(bit)
        return result


print(f"netlist_patch: reading {args.old}")
old = Netlist(args.old)
print(f"netlist_patch: reading {args.new}")
new = Netlist(args.new)

print(f"netlist_patch: reading {args.database}")
database = Netlist(args.database)
database_drivers = {}
for bit, source in database.driver.items():
    if source[0] == "cell" and bit in database.names:
        database_drivers[database.names[bit]] = source[1]

old_endpoints = old.endpoints()
new_endpoints = new.endpoints()
old_registers = {name for name in old.cells if old.is_sequential(name)}
new_registers = {name for name in new.cells if new.is_sequential(name)}

added_registers = sorted(new_registers - old_registers)
removed_registers = sorted(old_registers - new_registers)
changed = sorted(key for key, value in new_endpoints.items()
                 if key[0] in old_registers and old_endpoints.get(key) != value
                 or key[0].startswith("port ") and old_endpoints.get(key) != value)
print(f"netlist_patch: {len(added_registers)} registers added, {len(removed_registers)} removed, "
      f"{len(changed)} endpoints changed")
for name in added_registers:
    print(f"netlist_patch: added {name} ({new.cells[name]['type']})")
for name in removed_registers:
    print(f"netlist_patch: removed {name}")
for key in changed:
    print(f"netlist_patch: changed {key[0]} {key[1]}")

if any(key[0].startswith("port ") for key in changed):
    sys.exit("netlist_patch: an output port's logic changed, which this patch does not handle")
if removed_registers:
    sys.exit("netlist_patch: a register was removed, which this patch does not handle")

# Collect the cone cells of the changed and added endpoints
cone = []
seen = set()
reused = set()


# Look through the synthesis buffers, which the ECO's own repair replaces where needed
def unbuffered(bit):
    while True:
        source = new.driver.get(bit)
        if isinstance(bit, str) or source is None or source[0] == "port":
            return bit
        if not new.cells[source[1]]["type"].startswith("sg13g2_buf_"):
            return bit
        bit = dict(new.inputs(source[1]))["A"]


# Signals of the frozen netlist by value, for the cone to reuse
# Reuse a signal of the frozen netlist only where its cone has the same cells in the same
# order, because equal values on random words do not prove equal logic, and only where
# the routed database still has its net on the same driver
reusable = {}
for bit, source in old.driver.items():
    if source[0] == "cell" and not old.is_sequential(source[1]) and bit in old.names:
        if old.cells[source[1]]["type"].startswith(("sg13g2_tie", "sg13g2_buf_")):
            continue
        if database_drivers.get(old.names[bit]) != source[1]:
            continue
        reusable.setdefault(old.structure(bit), []).append(old.names[bit])


def collect(bit, target, data):
    bit = unbuffered(bit)
    source = new.driver.get(bit)
    if isinstance(bit, str) or source is None:
        return
    reaches_frozen = source[0] == "port" or new.is_sequential(source[1]) or new.structure(bit) in reusable
    if data and reaches_frozen:
        inputs_of.setdefault(target, set()).add(bit)
    if source[0] == "port":
        return
    if new.structure(bit) in reusable:
        reused.add(bit)
        return
    name = source[1]
    if new.is_sequential(name) or name in seen:
        return
    seen.add(name)
    anchors[name] = target
    for _, input_bit in new.inputs(name):
        collect(input_bit, target, data)
    cone.append(name)


# Each cone cell is anchored to the register or endpoint that first reaches it
anchors = {}
inputs_of = {}
targets = [(name, pin, bit) for name in added_registers for pin, bit in new.inputs(name)]
targets += [(name, pin, dict(new.inputs(name))[pin]) for name, pin in changed]
for name, pin, bit in targets:
    collect(bit, name, pin not in ("CLK", "RESET_B"))
print(f"netlist_patch: {len(cone)} cone cells, {len(reused)} signals reused")

# Names as the database keeps them, with the brackets of non-bus names escaped
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Name the new cells and nets
cell_names = {name: f"{args.prefix}_{index}" for index, name in enumerate(cone)}
net_names = {}


def net_of(bit):
    bit = unbuffered(bit)
    if bit in net_names:
        return net_names[bit]
    source = new.driver.get(bit)
    if isinstance(bit, str):
        return f"constant {bit}"
    if source is None:
        raise SystemExit(f"netlist_patch: undriven bit {bit}")
    if bit in reused:
        names = sorted(reusable[new.structure(bit)])[:8]
        reference = f"existing {{{' '.join('{' + escaped(name) + '}' for name in names)}}}"
    elif source[0] == "port":
        reference = f"port {{{source[1]}}} {source[2]} {len(new.ports[source[1]]['bits'])}"
    elif new.is_sequential(source[1]):
        reference = f"pin {{{escaped(source[1])}}} {source[2]}"
    else:
        reference = f"net {{{args.prefix}_net_{len(net_names)}}}"
    net_names[bit] = reference
    return reference


# Flop pins that a signal reaches through synthesis buffers
def flop_loads(bit):
    result = []
    for load in new.loads.get(bit, []):
        if load[0] != "cell":
            continue
        master = new.cells[load[1]]["type"]
        if master.startswith("sg13g2_buf_"):
            result += flop_loads(new.cells[load[1]]["connections"]["X"][0])
        elif master.startswith("sg13g2_dfrbp"):
            result.append(load)
    return result


# Write the patch
lines = ["# Generated by eco/netlist_patch.py from the two synthesized netlists", ""]
lines.append("# Registers added")
for name in added_registers:
    lines.append(f"eco_register {{{escaped(name)}}} {new.cells[name]['type']}")
lines.append("")
lines.append("# Cone cells")
for name in cone:
    lines.append(f"eco_cell {cell_names[name]} {new.cells[name]['type']} {{{escaped(anchors[name])}}}")
lines.append("")
lines.append("# Cone connections")
for name in cone:
    cell = new.cells[name]
    for pin, bits in sorted(cell["connections"].items()):
        lines.append(f"eco_connect {cell_names[name]} {pin} {net_of(bits[0])}")
lines.append("")
lines.append("# Register inputs")
for name in added_registers:
    for pin, bit in new.inputs(name):
        bit = unbuffered(bit)
        source = new.driver.get(bit)
        siblings = set()
        tied = source is not None and source[0] == "cell" and new.cells[source[1]]["type"].startswith("sg13g2_tie")
        if pin in ("CLK", "RESET_B") and not isinstance(bit, str) and not tied:
            for load in flop_loads(bit):
                if load[2] == pin and load[1] in old_registers:
                    siblings.add(load[1])
        if siblings:
            module = name.split(".")[0]
            siblings = sorted(siblings, key=lambda sibling: (sibling.split(".")[0] != module, sibling))
            lines.append(f"eco_attach {{{escaped(name)}}} {pin} {{{' '.join('{' + escaped(s) + '}' for s in siblings)}}}")
        else:
            lines.append(f"eco_connect {{{escaped(name)}}} {pin} {net_of(bit)}")
lines.append("")
lines.append("# Frozen inputs of each register's cone, which place it")
for name in added_registers:
    references = []
    for bit in sorted(inputs_of.get(name, ()), key=str):
        source = new.driver[bit]
        if source[0] == "cell" and source[1] in added_registers:
            continue
        references.append("{" + net_of(bit) + "}")
    lines.append(f"eco_place {{{escaped(name)}}} {{{' '.join(references)}}}")
lines.append("")
lines.append("# Changed endpoints")
for name, pin in changed:
    bit = dict(new.inputs(name))[pin]
    lines.append(f"eco_reconnect {{{escaped(name)}}} {pin} {net_of(bit)}")
open(args.tcl, "w").write("\n".join(lines) + "\n")

types = {}
for name in cone:
    types[new.cells[name]["type"]] = types.get(new.cells[name]["type"], 0) + 1
summary = {
    "registers_added": added_registers,
    "endpoints_changed": [f"{name}/{pin}" for name, pin in changed],
    "cone_cells": len(cone),
    "cone_nets": sum(1 for reference in net_names.values() if reference.startswith("net ")),
    "cone_types": dict(sorted(types.items())),
}
json.dump(summary, open(args.summary, "w"), indent=2)
print(f"netlist_patch: wrote {args.tcl}")
