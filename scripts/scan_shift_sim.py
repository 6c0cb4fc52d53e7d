#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

CHAINS = 8
EXTRA_CYCLES = 256

# Sequential cells with a register delay, so that a zero-delay clock tree shifts one
# place per edge. The kit's models update Q in the same time step as the clock, and
# flops behind a deeper branch of the tree then take the new value.
CELL_MODELS = {
    "sg13g2_sdfrbpq_1": "scan_flop",
    "sg13g2_sdfrbpq_2": "scan_flop",
    "sg13g2_slgcp_1": "clock_gate",
}

SCAN_FLOP = """module {name} (output reg Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B) Q <= #0.1 1'b0;
        else Q <= #0.1 (SCE ? SCD : D);
endmodule
"""

CLOCK_GATE = """module {name} (output GCLK, input GATE, input CLK, input SCE);
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
"""

BENCH = """`timescale 1ns/1ps
module scan_shift_bench;
    reg clk = 1'b0;
    reg [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;
    reg [7:0] pattern [0:%CYCLES%-1];
    integer cycle;
    integer log;

    melitaea dut (
%PORTS%
    );

    initial begin
        $readmemb("%PATTERN%", pattern);
        log = $fopen("%OUTPUT%", "w");
        for (cycle = 0; cycle < %CYCLES%; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #20 clk = 1'b1;
            #20 clk = 1'b0;
            $fdisplay(log, "%b", scan_out);
            if (cycle % 500 == 0) $display("shift cycle %0d", cycle);
        end
        $fclose(log);
        $display("shift done");
        $finish;
    end
endmodule
"""


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+melitaea\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module melitaea in {path}")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", body):
        aliases[left.strip()] = right.strip()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for statement in body.split(";"):
        found = pattern.match(statement)
        if not found or found.group(1) in ("input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(found.group(3))}
        instances.append((found.group(1), found.group(2).strip(), pins))
    return ports, aliases, instances


def trace_chains(aliases, instances):
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads.setdefault(net, []).append((cell, name, pin, pins))
    for left, right in aliases.items():
        loads.setdefault(right, []).append(("assign", left, "A", {"X": left}))

    # Follow a net through buffers and delay cells to the next SCD pin or to a port
    def next_stop(net, port):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == port:
                return None, port
            for cell, name, pin, pins in loads.get(current, []):
                if pin == "SCD":
                    return (name, pins), None
                if cell == "assign" or re.match(r"sg13g2_(buf|dlygate|clkbuf|and2)", cell):
                    frontier.append(pins.get("X"))
        return None, None

    chains = []
    for index in range(CHAINS):
        flops = []
        net = f"scan_in[{index}]"
        port = f"scan_out[{index}]"
        while True:
            flop, end = next_stop(net, port)
            if end:
                break
            if not flop:
                fail(f"chain {index} breaks after {len(flops)} flops at net {net}")
            name, pins = flop
            if name in flops:
                fail(f"chain {index} loops at {name}")
            flops.append(name)
            net = pins.get("Q")
            if not net:
                fail(f"chain {index}: {name} has no Q net")
        chains.append(flops)
        print(f"chain {index}: {len(flops)} flops, {flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")
    return chains


def cell_library(kit_file, used_cells):
    text = open(kit_file).read()
    blocks = re.split(r"(?=^`timescale)", text, flags=re.M)
    kept = []
    for block in blocks:
        found = re.search(r"^module\s+(\w+)", block, re.M)
        if not found:
            kept.append(block)
            continue
        name = found.group(1)
        sequential = "ihp_dff" in block or "ihp_latch" in block
        if name in CELL_MODELS:
            continue
        if sequential and name in used_cells:
            fail(f"no shift model for the sequential cell {name}")
        kept.append(block)
    models = []
    for name, kind in CELL_MODELS.items():
        template = SCAN_FLOP if kind == "scan_flop" else CLOCK_GATE
        models.append("`timescale 1ns/1ps\n" + template.format(name=name))
    return "".join(kept) + "\n" + "\n".join(models)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/scan_shift_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Find the tools and the kit's models
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = pathlib.Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    cell_file = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    udp_file = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
    sram_dir = kit / "sg13g2_sram" / "verilog"
    sram_files = [sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                  sram_dir / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                  sram_dir / "RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
    for path in [pathlib.Path(args.netlist), cell_file, udp_file] + sram_files:
        if not path.is_file():
            fail(f"{path} does not exist")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Trace the chains in the netlist
    print(f"reading {args.netlist}")
    ports, aliases, instances = read_netlist(args.netlist)
    print(f"{len(instances)} instances")
    chains = trace_chains(aliases, instances)
    scan_flops = {name for cell, name, pins in instances if cell in CELL_MODELS and "SCD" in pins}
    stitched = [name for chain in chains for name in chain]
    if len(stitched) != len(scan_flops) or set(stitched) != scan_flops:
        fail(f"the chains hold {len(stitched)} flops, the netlist has {len(scan_flops)} scan flops")

    # Write the cell models and the bench
    used_cells = {cell for cell, name, pins in instances}
    (work / "cells.v").write_text(cell_library(cell_file, used_cells))
    cycles = max(len(chain) for chain in chains) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (work / "pattern.txt").write_text("".join(f"{value:08b}\n" for value in pattern))
    held = {"test_mode": "1'b1", "scan_enable": "1'b1", "rst_n": "1'b1", "hresetn": "1'b1",
            "clk": "clk", "hclk": "clk", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for name, (direction, width) in ports.items():
        if name in held:
            connections.append(f"        .{name}({held[name]})")
        elif direction == "input":
            connections.append(f"        .{name}('0)")
        else:
            connections.append(f"        .{name}()")
    output_file = work / "scan_out.txt"
    bench = (BENCH.replace("%PORTS%", ",\n".join(connections)).replace("%CYCLES%", str(cycles))
             .replace("%PATTERN%", str((work / "pattern.txt").resolve()))
             .replace("%OUTPUT%", str(output_file.resolve())))
    (work / "bench.v").write_text(bench)

    # Compile and shift
    image = work / "bench.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_bench", "-o", str(image),
               str(work / "bench.v"), args.netlist, str(work / "cells.v"), str(udp_file)] + [str(path) for path in sram_files]
    print(f"compiling with iverilog, {cycles} shift cycles")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("compile timed out")
    if result.returncode != 0:
        print("\n".join(result.stderr.splitlines()[:40]))
        fail("compile failed")
    print("simulating")
    if output_file.exists():
        output_file.unlink()
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    print(result.stdout.rstrip())
    if result.returncode != 0 or "shift done" not in result.stdout:
        print(result.stderr.rstrip())
        fail("simulation did not finish")

    # Compare every chain's output with its input, delayed by its length
    observed = output_file.read_text().split()
    if len(observed) != cycles:
        fail(f"{len(observed)} output samples for {cycles} cycles")
    misses = 0
    for index, chain in enumerate(chains):
        length = len(chain)
        wrong = 0
        first = None
        for cycle in range(length - 1, cycles):
            expected = (pattern[cycle + 1 - length] >> index) & 1
            seen = observed[cycle][CHAINS - 1 - index]
            if seen != str(expected):
                wrong += 1
                if first is None:
                    first = cycle
        compared = cycles - length + 1
        if wrong:
            misses += 1
            print(f"MISS chain {index}: {wrong} of {compared} bits wrong, first at cycle {first}")
        else:
            print(f"ok   chain {index}: {compared} bits out of {length} flops as shifted in")
    if misses:
        fail(f"{misses} of {CHAINS} chains do not shift")
    print(f"PASS: all {CHAINS} chains shift, {len(stitched)} flops")


if __name__ == "__main__":
    main()
