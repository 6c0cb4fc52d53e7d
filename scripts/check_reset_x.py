#!/usr/bin/env python3
# Reset X check of the top level

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

CONTROL_OUTPUTS = [
    "rx_tready",
    "tx_tvalid",
    "symbol_tvalid",
    "symbol_tlast",
    "carrier_tready",
    "estimate_tvalid",
    "estimate_tlast",
    "tap_tready",
    "ahb_hreadyout",
    "ahb_hresp",
    "scan_out",
]

IDLE_CYCLES = 400

BENCH = """`timescale 1ns/1ps
module reset_x_bench;
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n;
    logic hresetn;
    int failures = 0;
    int samples = 0;
    bit checking = 1'b0;

    always #4.255 clk = ~clk;
    always #10.0 hclk = ~hclk;

    wire [7:0] scan_out;
    wire rx_tready, tx_tvalid, symbol_tvalid, symbol_tlast, carrier_tready;
    wire estimate_tvalid, estimate_tlast, tap_tready, ahb_hreadyout, ahb_hresp;
    wire [23:0] tx_tdata, symbol_tdata;
    wire [19:0] estimate_tdata;
    wire [31:0] ahb_hrdata;

    melitaea dut (
        .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
        .test_mode(1'b0), .scan_enable(1'b0), .scan_in(8'h00), .scan_out(scan_out),
        .rx_tvalid(1'b0), .rx_tready(rx_tready), .rx_tdata(24'h0), .rx_tuser(2'b00),
        .tx_tvalid(tx_tvalid), .tx_tready(1'b1), .tx_tdata(tx_tdata),
        .symbol_tvalid(symbol_tvalid), .symbol_tready(1'b1), .symbol_tdata(symbol_tdata), .symbol_tlast(symbol_tlast),
        .carrier_tvalid(1'b0), .carrier_tready(carrier_tready), .carrier_tdata(20'h0), .carrier_tuser(11'h0), .carrier_tlast(1'b0),
        .estimate_tvalid(estimate_tvalid), .estimate_tready(1'b1), .estimate_tdata(estimate_tdata), .estimate_tlast(estimate_tlast),
        .tap_tvalid(1'b0), .tap_tready(tap_tready), .tap_tdata(24'h0), .tap_tlast(1'b0),
        .ahb_hsel(1'b0), .ahb_haddr(8'h00), .ahb_htrans(2'b00), .ahb_hwrite(1'b0), .ahb_hsize(3'b010),
        .ahb_hwdata(32'h0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp)
    );

    task automatic check(input string name, input logic [7:0] value, input int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                failures++;
                if (failures <= 20) $display("X/Z on %s[%0d] at %0t: %b", name, bit_index, $time, value[bit_index]);
            end
        end
    endtask

    task automatic check_all;
        samples++;
%CHECKS%
    endtask

    always @(negedge clk) if (checking) check_all();
    always @(negedge hclk) if (checking) check_all();

    initial begin
        $timeformat(-9, 1, " ns", 0);
        // Assert both resets from an unknown start
        #1;
        rst_n = 1'b0;
        hresetn = 1'b0;
        $display("resets asserted");
        repeat (8) @(posedge hclk);
        checking = 1'b1;
        #1;
        hresetn = 1'b1;
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        $display("resets released at %0t, running %0d idle clk cycles", $time, %CYCLES%);
        repeat (%CYCLES%) @(posedge clk);
        $display("samples %0d, failures %0d", samples, failures);
        if (failures == 0 && samples > 0) $display("RESET X CHECK PASS");
        else $display("RESET X CHECK FAIL");
        $finish;
    end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs")
    parser.add_argument("--root", default=str(pathlib.Path(__file__).resolve().parent.parent))
    parser.add_argument("--work", default=None)
    parser.add_argument("--design", default="design.json", help="design file, relative to the root")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    work = pathlib.Path(args.work).resolve() if args.work else root / "build" / "check_reset_x"
    work.mkdir(parents=True, exist_ok=True)

    # Collect sources
    design = json.loads((root / args.design).read_text())
    sources = [root / name for name in design["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        print("missing RTL: " + ", ".join(missing))
        return 1

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        print("PDK_ROOT is not set")
        return 1
    kit = pathlib.Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    sram_dir = kit / "sg13g2_sram" / "verilog"
    cell_dir = kit / "sg13g2_stdcell" / "verilog"
    models = [
        sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        sram_dir / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        sram_dir / "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        cell_dir / "sg13g2_udp.v",
        cell_dir / "sg13g2_stdcell.v",
    ]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        print("missing kit models: " + ", ".join(missing))
        return 1

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(tool + " not found")
            return 1

    # Write the bench
    checks = []
    for name in CONTROL_OUTPUTS:
        width = 8 if name == "scan_out" else 1
        checks.append(f'        check("{name}", {name}, {width});')
    bench_text = BENCH.replace("%CHECKS%", "\n".join(checks)).replace("%CYCLES%", str(IDLE_CYCLES))
    bench = work / "reset_x_bench.sv"
    bench.write_text(bench_text)

    # Compile
    image = work / "reset_x_bench.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "reset_x_bench", "-o", str(image), str(bench)]
    command += [str(path) for path in sources] + [str(path) for path in models]
    print(f"compiling {len(sources)} RTL files with the kit models")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print("compile timed out")
        return 1
    # Drop the two notes that Icarus prints for every kit cell and every part-select in always_comb
    harmless = ("ifnone with an edge-sensitive path", "constant selects in always_* processes")
    messages = [line for line in result.stderr.splitlines() if not any(note in line for note in harmless)]
    for line in messages[:40]:
        print(line)
    if result.returncode != 0:
        print("compile failed")
        return 1

    # Simulate
    print("simulating")
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout, cwd=root)
    except subprocess.TimeoutExpired:
        print("simulation timed out")
        return 1
    print(result.stdout.rstrip())
    if result.stderr.strip():
        print(result.stderr.rstrip())
    if result.returncode != 0 or "RESET X CHECK PASS" not in result.stdout:
        print("FAIL: a control output is unknown after reset")
        return 1
    print("PASS: every control output is known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
