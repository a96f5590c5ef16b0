#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a level's stitched netlist, with the kit's cell models."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

from layout_files import PLATFORM, ROOT, port_bits, read_netlist

CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_MODELS = {"fakeram_256x128": "tb/models/fakeram_256x128.sv", "fakeram_256x64": "tb/models/fakeram_256x64.sv"}
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SHIFT_PERIOD_PS = 10000


def build_cells(folder):
    """Run-time copies of the platform's RVT models, one for each flavour.

    The flops' outputs get 0.1 ns of delay. With -nospecify every gate is
    zero-delay, and a flop behind more clock buffers than the one before it
    would otherwise take the new bit in the same edge."""
    folder.mkdir(parents=True, exist_ok=True)
    source = "".join((PLATFORM / "verilog" / "stdcell" / name).read_text() + "\n" for name in CELL_MODELS)
    source = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", source)
    paths = []
    for flavour in ("R", "L", "SL"):
        text = re.sub(r"^(module \w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", source, flags=re.M)
        path = folder / f"asap7_{flavour}.v"
        path.write_text(text)
        paths.append(path)
    return paths


def model_outputs(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    return set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text))


def write_stub(module, path):
    """A black box with the ports of the module and nothing inside: its outputs float."""
    lines = [f"module {module.name} ("]
    lines.append(",\n".join(f"  {name}" for name in module.port_order))
    lines.append(");")
    for name in module.port_order:
        direction, width = module.ports[name]
        lines.append(f"  {direction} {'[%d:%d] ' % width if width else ''}{name};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def edge_of(master):
    return "rising" if master.startswith("SDFH") else "falling"


def trace_chains(module, outputs_of, black_boxes):
    """Each scan_out bit traced back to a scan_in bit through buffers, inverters and scan flops (QN to SI)."""
    alias = {}
    for left, right in module.aliases:
        for a, b in zip(left, right):
            alias[a] = b

    def resolve(net):
        seen = 0
        while net in alias and seen < 100:
            net, seen = alias[net], seen + 1
        return net

    driver = {}
    for master, name, connections in module.instances:
        outputs = outputs_of(master)
        for pin, nets in connections.items():
            if pin in outputs:
                for net in nets:
                    driver[resolve(net)] = (master, name, pin, connections)

    scan_in = set(port_bits(module, "scan_in"))
    chains, cut, broken = {}, [], {}
    for out_bit in port_bits(module, "scan_out"):
        net = resolve(out_bit)
        flops, inversions, seen = [], 0, set()
        while True:
            if net in scan_in:
                chains[out_bit] = (net, flops[::-1], inversions % 2)
                break
            if net in seen or net not in driver:
                broken[out_bit] = f"stops at net {net}" + (" (undriven)" if net not in driver else " (a loop)")
                break
            seen.add(net)
            master, name, pin, connections = driver[net]
            if master in black_boxes:
                cut.append(out_bit)
                break
            if re.match(r"^(BUF|HB)", master):
                net = resolve(connections["A"][0])
            elif re.match(r"^(INV|CKINV)", master):
                inversions += 1
                net = resolve(connections["A"][0])
            elif re.match(r"^SDF[HL]", master) and pin == "QN":
                flops.append((name, edge_of(master)))
                inversions += 1
                net = resolve(connections["SI"][0])
            else:
                broken[out_bit] = f"stops at {name} ({master}, pin {pin})"
                break
    return chains, cut, broken


def latency(flops):
    """Shift cycles from a bit driven after a rising edge to the cycle whose end shows it at scan_out.

    Times count half periods: rising edges at even times, falling at odd."""
    time = 0.2
    for _, edge in flops:
        parity = 0 if edge == "rising" else 1
        step = int(time) + 1
        while step % 2 != parity:
            step += 1
        time = step
    # sampled at 1.8 of each cycle
    cycle = 0
    while 2 * cycle + 1.8 < time:
        cycle += 1
    return cycle


TESTBENCH = r"""
`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int WIDTH = __WIDTH__;
  localparam int CYCLES = __CYCLES__;
  localparam int HALF = __HALF__;

  logic clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] stimulus [CYCLES];
  logic [WIDTH-1:0] expected [CYCLES];
  logic [WIDTH-1:0] checked [CYCLES];
  int mismatches [WIDTH];
  int compared [WIDTH];

  always #HALF clk = !clk;

  __DUT__

  initial begin
    $readmemh("__DIR__/stimulus.hex", stimulus);
    $readmemh("__DIR__/expected.hex", expected);
    $readmemh("__DIR__/checked.hex", checked);
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      mismatches[bit_index] = 0;
      compared[bit_index] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(HALF / 5);
      scan_in = stimulus[cycle];
      #(HALF * 8 / 5);
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (checked[cycle][bit_index]) begin
          compared[bit_index]++;
          if (scan_out[bit_index] !== expected[cycle][bit_index]) begin
            if (mismatches[bit_index] < 3) begin
              $display("scan: scan_out[%0d] is %b in cycle %0d, expected %b", bit_index, scan_out[bit_index],
                       cycle, expected[cycle][bit_index]);
            end
            mismatches[bit_index]++;
          end
        end
      end
    end
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (compared[bit_index] > 0) begin
        $display("scan: chain %0d: %0d of %0d bits wrong", bit_index, mismatches[bit_index], compared[bit_index]);
      end
    end
    $display("scan: done");
    $finish;
  end

endmodule
"""


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--black-box", action="append", default=[], metavar="NETLIST",
                        help="a hardened block's netlist, whose module stands as a black box")
    parser.add_argument("--work", type=Path, help="default: build/checks/scan_shift/LEVEL")
    parser.add_argument("--sim", default=os.environ.get("SIM"), required="SIM" not in os.environ)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--pattern-bits", type=int, default=64)
    args = parser.parse_args()

    level = args.level
    for path in [args.netlist] + [Path(p) for p in args.black_box]:
        if not path.is_file():
            print(f"FAIL check_scan_shift {level}: {path} is missing")
            return 1
    work = args.work or Path("build/checks/scan_shift") / level
    work.mkdir(parents=True, exist_ok=True)

    modules = read_netlist(args.netlist)
    if level not in modules:
        print(f"FAIL check_scan_shift {level}: no module {level} in {args.netlist}")
        return 1
    design = modules[level]

    # black boxes, macro models and cell models
    files = [str(path) for path in build_cells(work / "cells")]
    box_outputs = {}
    for path in args.black_box:
        for name, module in read_netlist(path).items():
            stub = work / f"{name}_stub.v"
            write_stub(module, stub)
            files.append(str(stub))
            box_outputs[name] = {port for port, (direction, _) in module.ports.items() if direction == "output"}
    masters = {master for master, _, _ in design.instances}
    macro_outputs = {}
    for master in sorted(masters):
        if master in box_outputs or master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            continue
        if master not in MACRO_MODELS:
            print(f"FAIL check_scan_shift {level}: no model or black box for {master}")
            return 1
        files.append(str(ROOT / MACRO_MODELS[master]))
        macro_outputs[master] = model_outputs(ROOT / MACRO_MODELS[master])

    def outputs_of(master):
        return box_outputs.get(master) or macro_outputs.get(master) or CELL_OUTPUTS

    # chains from the netlist
    chains, cut, broken = trace_chains(design, outputs_of, set(box_outputs))
    scan_flops = {name for master, name, _ in design.instances if re.match(r"^SDF[HL]", master)}
    on_chains = {name for _, flops, _ in chains.values() for name, _ in flops}
    off_chain = sorted(scan_flops - on_chains)
    for out_bit, text in sorted(broken.items(), key=lambda item: bit_index(item[0])):
        print(f"{out_bit}: chain broken, {text}")
    if cut:
        print(f"{len(cut)} chains end in a black box and are tested at their own level")
    if off_chain:
        print(f"{len(off_chain)} scan flops are on no chain, such as {', '.join(off_chain[:3])}")
    if not chains:
        print(f"FAIL check_scan_shift {level}: no chain runs from scan_in to scan_out")
        return 1

    # pattern, expected output and the cycles where it is compared
    width = len(port_bits(design, "scan_out"))
    rng = random.Random(f"scan shift {level}")
    in_width = len(port_bits(design, "scan_in"))
    patterns = {b: [rng.getrandbits(1) for _ in range(args.pattern_bits)] for b in range(in_width)}
    plan = {}
    for out_bit, (in_bit, flops, inverted) in chains.items():
        plan[bit_index(out_bit)] = (bit_index(in_bit), latency(flops), inverted, len(flops))
    cycles = max(lag for _, lag, _, _ in plan.values()) + args.pattern_bits + 2
    stimulus = [0] * cycles
    expected = [0] * cycles
    checked = [0] * cycles
    for b, pattern in patterns.items():
        for cycle, value in enumerate(pattern):
            stimulus[cycle] |= value << b
    for out_index, (in_index, lag, inverted, _) in plan.items():
        for k, value in enumerate(patterns[in_index]):
            expected[k + lag] |= (value ^ inverted) << out_index
            checked[k + lag] |= 1 << out_index
    digits = (width + 3) // 4
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        (work / f"{name}.hex").write_text("".join(f"{row:0{digits}x}\n" for row in rows))

    # testbench: both clocks at the shift period, scan_en high, other inputs low
    connections = []
    for name in design.port_order:
        direction, _ = design.ports[name]
        if name in ("clk", "fclk"):
            value = "clk"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    dut = f"{level} dut (\n" + ",\n".join(connections) + "\n  );"
    bench = work / "scan_shift_tb.sv"
    bench.write_text(TESTBENCH.replace("__WIDTH__", str(width)).replace("__CYCLES__", str(cycles))
                     .replace("__HALF__", str(SHIFT_PERIOD_PS // 2)).replace("__DUT__", dut)
                     .replace("__DIR__", str(work.resolve())).lstrip())
    files += [str(args.netlist), str(bench)]
    (work / "files.f").write_text("\n".join(files) + "\n")

    command = shlex.split(args.sim) + ["-f", str(work / "files.f"), "--top", "scan_shift_tb", "-nospecify",
                                       "--threads", str(args.threads), "--seed", "1"]
    log = work / "sim.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if "scan: done" not in text:
        print(f"FAIL check_scan_shift {level}: the simulation did not finish (exit {result.returncode}, log {log})")
        return 1

    wrong = {int(b): int(n) for b, n, _ in re.findall(r"scan: chain (\d+): (\d+) of (\d+) bits wrong", text)}
    failed = []
    for out_index, (in_index, lag, inverted, length) in sorted(plan.items()):
        errors = wrong.get(out_index)
        state = "missing from the log" if errors is None else f"{errors} of {args.pattern_bits} bits wrong"
        print(f"chain {out_index}: scan_in[{in_index}], {length} flops, "
              f"{'inverted' if inverted else 'not inverted'}, out after {lag} cycles, {state}")
        if errors != 0:
            failed.append(out_index)
    for line in text.splitlines():
        if line.startswith("scan: scan_out"):
            print(line[6:])

    lengths = [length for _, _, _, length in plan.values()]
    figure = (f"{len(plan)} chains of {min(lengths)} to {max(lengths)} flops, {len(on_chains)} scan flops; "
              f"{len(failed)} wrong, {len(broken)} broken, {len(off_chain)} flops off chain")
    if failed or broken or off_chain:
        print(f"FAIL check_scan_shift {level}: {figure}")
        return 1
    print(f"PASS check_scan_shift {level}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
