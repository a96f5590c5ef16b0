#!/usr/bin/env python3
"""Four-state run of mkl_top's RTL from an all-X start: no control output may be X or Z once reset is over."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from layout_files import ROOT

OUTPUTS = ["col_ready", "dig_valid", "hreadyout", "hresp"]
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv"]

TESTBENCH = r"""
`timescale 1ps / 1ps

module xprop_tb;

  localparam int CLK_HALF = 340;
  localparam int FCLK_HALF = 1250;
  localparam int TIMEOUT_CYCLES = __TIMEOUT__;
  localparam int TAIL_CYCLES = __TAIL__;

  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n;
  logic frst_n;

  always #CLK_HALF clk = !clk;

  initial begin
    #97;
    forever #FCLK_HALF fclk = !fclk;
  end

  logic         col_valid = 1'b0;
  logic         col_ready;
  logic [127:0] col_data = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
  logic         col_last = 1'b0;
  logic         dig_valid;
  logic         dig_ready = 1'b1;
  logic [255:0] dig_data;
  logic [4:0]   dig_level;
  logic [15:0]  dig_index;
  logic         hsel = 1'b0;
  logic [7:0]   haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  mkl_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fclk      (fclk),
    .frst_n    (frst_n),
    .col_valid (col_valid),
    .col_ready (col_ready),
    .col_data  (col_data),
    .col_last  (col_last),
    .dig_valid (dig_valid),
    .dig_ready (dig_ready),
    .dig_data  (dig_data),
    .dig_level (dig_level),
    .dig_index (dig_index),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'b010),
    .hburst    (3'b000),
    .hprot     (4'b0011),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  // Samples after every edge of either clock, once both resets are over
  logic checking = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  int   unknown_by_output [4] = '{0, 0, 0, 0};

  task automatic sample(input string edge_name);
    logic [3:0] values;
    values = {col_ready, dig_valid, hreadyout, hresp};
    samples++;
    for (int output_bit = 0; output_bit < 4; output_bit++) begin
      if ($isunknown(values[3 - output_bit])) unknown_by_output[output_bit]++;
    end
    if ($isunknown(values)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("xprop: at %0t ps after %s: col_ready=%b dig_valid=%b hreadyout=%b hresp=%b",
                 $time, edge_name, col_ready, dig_valid, hreadyout, hresp);
      end
    end
  endtask

  always @(clk) if (checking) begin #1; sample("clk"); end
  always @(fclk) if (checking) begin #1; sample("fclk"); end

  // one AHB transfer with its data phase
  task automatic ahb(input logic write, input logic [7:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    @(posedge fclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge fclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge fclk);
    while (hreadyout !== 1'b1) @(posedge fclk);
    read_data = hrdata;
  endtask

  initial begin
    logic [31:0] status;
    int cycles;
    bit digest_seen;
    string stalled_at;

    // Both resets fall from X and stay low over their minimum number of rising edges
    #10;
    rst_n = 1'b0;
    frst_n = 1'b0;
    repeat (2) @(posedge fclk);
    #1 frst_n = 1'b1;
    wait (rst_n === 1'b1);
    checking = 1'b1;

    // one tree of one leaf with one beat
    ahb(1'b1, 8'h08, 32'd1, status);
    ahb(1'b1, 8'h0C, 32'd0, status);
    ahb(1'b1, 8'h00, 32'd1, status);
    @(posedge clk);
    #1;
    col_valid = 1'b1;
    col_last = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (col_ready !== 1'b1 && cycles < TIMEOUT_CYCLES);
    stalled_at = col_ready === 1'b1 ? "" : "col_ready";
    #1;
    col_valid = 1'b0;
    col_last = 1'b0;

    digest_seen = 0;
    cycles = 0;
    while (!digest_seen && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      digest_seen = dig_valid === 1'b1 && dig_ready;
      cycles++;
    end
    if (stalled_at == "" && !digest_seen) stalled_at = "dig_valid";
    status = 32'd1;
    for (int reads = 0; reads < 20 && status[1] !== 1'b1; reads++) begin
      ahb(1'b0, 8'h04, 32'd0, status);
    end
    repeat (TAIL_CYCLES) @(posedge clk);
    if (stalled_at != "") $display("xprop: stalled waiting for %s", stalled_at);
    $display("xprop: samples with X or Z by output: col_ready %0d, dig_valid %0d, hreadyout %0d, hresp %0d",
             unknown_by_output[0], unknown_by_output[1], unknown_by_output[2], unknown_by_output[3]);
    $display("xprop: tree %s, STATUS %h, %0d samples, %0d with X or Z",
             digest_seen ? "done" : "not done", status, samples, unknown);
    $finish;
  end

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=ROOT / "designs" / "mkl_top.json")
    parser.add_argument("--rtl-dir", type=Path, help="a copy of rtl/ to run in its place")
    parser.add_argument("--work", type=Path, default=Path("build/checks/xprop"))
    parser.add_argument("--sim", default=os.environ.get("SIM"), required="SIM" not in os.environ)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout-cycles", type=int, default=2000)
    parser.add_argument("--tail-cycles", type=int, default=50)
    args = parser.parse_args()

    files = [Path(name) for name in json.loads(args.design.read_text())["files"]]
    if args.rtl_dir:
        files = [args.rtl_dir / name.relative_to("rtl") if name.parts[0] == "rtl" else name for name in files]
    files = [name if name.is_absolute() or name.exists() else ROOT / name for name in files]
    files = [str(name) for name in files] + [str(ROOT / name) for name in MODELS]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print(f"FAIL check_xprop mkl_top: {missing[0]} is missing")
        return 1

    args.work.mkdir(parents=True, exist_ok=True)
    bench = args.work / "xprop_tb.sv"
    bench.write_text(TESTBENCH.replace("__TIMEOUT__", str(args.timeout_cycles))
                     .replace("__TAIL__", str(args.tail_cycles)).lstrip())
    (args.work / "files.f").write_text("\n".join(files + [str(bench)]) + "\n")

    # four states: no --two-state, so every register starts at X
    command = shlex.split(args.sim) + ["-f", str(args.work / "files.f"), "--top", "xprop_tb",
                                       "--threads", str(args.threads), "--seed", "1"]
    log = args.work / "sim.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("xprop:"):
            print(line)

    summary = re.search(r"xprop: tree (done|not done), STATUS (\S+), (\d+) samples, (\d+) with X or Z", text)
    by_output = re.search(r"xprop: samples with X or Z by output: " +
                          ", ".join(rf"{name} (\d+)" for name in OUTPUTS), text)
    if summary is None or by_output is None:
        print(f"FAIL check_xprop mkl_top: the simulation ended without a summary (exit {result.returncode}, log {log})")
        return 1
    tree, status, samples, unknown = summary.group(1), summary.group(2), int(summary.group(3)), int(summary.group(4))
    counts = dict(zip(OUTPUTS, map(int, by_output.groups())))
    stall = re.search(r"xprop: stalled waiting for (\w+)", text)
    figure = f"{unknown} of {samples} samples with X or Z on {', '.join(OUTPUTS)}; tree {tree}"
    exit_note = f", exit {result.returncode}" if result.returncode else ""

    # One verdict, by the first cause that applies: an unknown on an output is what
    # this check is for, and a stall or a failed assertion can follow from it.
    if unknown:
        named = ", ".join(f"{name} in {count} samples" for name, count in counts.items() if count)
        print(f"FAIL check_xprop mkl_top: X or Z on a control output after reset ({named}); {figure}{exit_note}")
        return 1
    if tree != "done":
        waited = stall.group(1) if stall else "dig_valid"
        print(f"FAIL check_xprop mkl_top: stall, no {waited} within {args.timeout_cycles} cycles; {figure}{exit_note}")
        return 1
    if result.returncode != 0:
        print(f"FAIL check_xprop mkl_top: the simulation failed (exit {result.returncode}, log {log}); {figure}")
        return 1
    print(f"PASS check_xprop mkl_top: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
