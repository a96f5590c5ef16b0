#!/usr/bin/env python3
"""Power of a level by kind and by unit, from one sign-off power run.

Every figure comes from the run's own per-instance table (power/instances.tsv)
and from its database, parasitics, loads and activity, which
power_breakdown.tcl reads again to split the registers' and the SRAMs' power
into the part that their clock pin draws and the rest. At the top, the SRAMs
add the power that the configuration states for each (power.macro_mw), and
each tile adds the tile run's figure, as sign-off's total does.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from layout_files import PLATFORM, ROOT

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|HB)")

# Units, by the leading part of an instance's name. Cells that synthesis or
# layout added without a unit's name take the unit of the named cells that
# their outputs reach through logic.
TOP_UNITS = [
    ("spine", r"^u_spine\."),
    ("absorb", r"^u_absorb\."),
    ("column memory", r"^u_col_memory\."),
    ("digest store", r"^u_store\."),
    ("digest FIFO", r"^u_dig_fifo\."),
    ("scheduler", r"^u_sched\."),
    ("registers", r"^(u_ahb_regs|u_start_core|u_reset_sync)\."),
]
# Where logic reaches a tile's pin or a port, the pin or port names the unit.
TOP_PINS = [
    ("spine", r"^g_tile\[\d+\]\.u_tile/bcast_in"),
    ("absorb", r"^g_tile\[\d+\]\.u_tile/absorb_in"),
    ("scheduler", r"^g_tile\[\d+\]\.u_tile/ctl_"),
    ("scan", r"^g_tile\[\d+\]\.u_tile/scan_"),
    ("scan", r"^port:scan_"),
    ("column memory", r"^port:col_"),
    ("digest FIFO", r"^port:dig_"),
    ("registers", r"^port:h"),
]
TILE_UNITS = [
    ("port registers", r"^(p_in_q|p_out_q|absorb_q|keep_q|binv_q)\["),
    ("port registers", r"^(keep_q|binv_q)\$"),
    ("inverter", r"^element\[\d+\]\.u_inverse\."),
    ("MDS rows", r"^m\d+_q\["),
    ("state and output registers", r"^(s_q|digest_q)\["),
]
TILE_PINS = [
    ("port registers", r"^port:(sbox_out|digest_out)"),
    ("scan", r"^port:scan_"),
]
# In the tile, logic takes its unit from the registers that it feeds.
TILE_LOGIC = [
    ("affine maps", r"^p_out_q\["),
    ("port registers", r"^(p_in_q|absorb_q)\["),
    ("port registers", r"^(keep_q|binv_q)\$"),
    ("inverter", r"^element\[\d+\]\.u_inverse\."),
    ("MDS rows", r"^(m\d+_q|s_q|digest_q)\["),
]
# A cell whose outputs reach several units goes to the first of them in this order.
TOP_ORDER = ["spine", "absorb", "column memory", "digest store", "digest FIFO", "scheduler", "registers", "scan"]
TILE_ORDER = ["MDS rows", "state and output registers", "inverter", "affine maps", "port registers", "scan"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path, header=True):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if header:
        names = lines[0].split("\t")
        rows = []
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(names):
                fail(f"{path}:{number}: {len(fields)} fields where {len(names)} were due")
            rows.append(dict(zip(names, fields)))
        return rows
    return [line.split("\t") for line in lines]


def unit_of_name(name, units):
    for unit, pattern in units:
        if re.search(pattern, name):
            return unit
    return None


def run_tcl(args, run, work):
    libs = sorted(PLATFORM.glob("lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*"))
    libs = [p for p in libs if re.search(r"_(RVT|LVT|SLVT)_TT_", p.name) and "SRAM" not in p.name]
    libs += sorted((run / "power").glob("macro*.lib"))
    for path in [run / "layout" / "final.odb", run / "parasitics" / "TT.spef", run / "power" / "ports.sdc",
                 run / "activity" / "activity.tcl"]:
        if not path.is_file():
            fail(f"{path} is missing")
    environment = dict(os.environ, LIBS=" ".join(str(p) for p in libs), ODB=str(run / "layout" / "final.odb"),
                       SPEF=str(run / "parasitics" / "TT.spef"), PORTS_SDC=str(run / "power" / "ports.sdc"),
                       ACTIVITY=str(run / "activity" / "activity.tcl"), OUT=str(work),
                       CLOCK_PORTS=" ".join(args.clock_ports))
    command = shlex.split(args.openroad) + ["-no_splash", "-exit", str(ROOT / "scripts" / "power_breakdown.tcl")]
    log = work / "breakdown.log"
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or "breakdown: done" not in text:
        fail(f"the sta run failed (exit {status}); see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, type=Path, help="the folder of a sign-off run that ran power")
    parser.add_argument("--level", required=True, choices=["mkl_tile", "mkl_top"])
    parser.add_argument("--config", type=Path, help="the level's configuration, for power.macro_mw (top)")
    parser.add_argument("--tile-run", type=Path, help="the tile's sign-off run that the top's tiles count with")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--clock-ports", nargs="+", default=["clk"])
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--reuse", action="store_true", help="read the sta run's files already in --work")
    parser.add_argument("--top", type=int, default=15, help="rows in the lists of largest consumers")
    args = parser.parse_args()
    run = args.run.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    top = args.level == "mkl_top"
    units = TOP_UNITS if top else TILE_UNITS
    pins = TOP_PINS if top else TILE_PINS
    order = TOP_ORDER if top else TILE_ORDER

    report = json.loads((run / "report.json").read_text()) if (run / "report.json").is_file() else fail(
        f"{run}/report.json is missing")
    power_check = report.get("checks", {}).get("power")
    if not power_check or "power_mw" not in power_check.get("figures", {}):
        fail(f"{run}/report.json has no power figure")
    signoff_mw = power_check["figures"]["power_mw"]["value"]
    # Sign-off counts each tile with its own run only when that run signed off, and says so in a note.
    tiles_counted = any("each mkl_tile counts with" in note for note in power_check.get("notes", []))

    if not args.reuse:
        run_tcl(args, run, work)

    # per-instance power: sign-off's own table
    power = {}
    for row in read_tsv(run / "power" / "instances.tsv"):
        power[row["instance"]] = {"cell": row["cell"], "internal": float(row["internal_w"]) * 1e3,
                                  "switching": float(row["switching_w"]) * 1e3,
                                  "leakage": float(row["leakage_w"]) * 1e3, "total": float(row["total_w"]) * 1e3}
    sequential = {row["instance"]: row for row in read_tsv(work / "sequential.tsv")}
    clock_nets = {row["net"]: row for row in read_tsv(work / "clock_nets.tsv")}
    nets = read_tsv(work / "nets.tsv", header=False)

    # the clock network's cells: drivers of clock nets other than the ports
    clock_cells = {row["driver"] for row in clock_nets.values() if not row["driver"].startswith("port:")}

    # connectivity: for each instance, the instances and ports that its outputs reach
    fanout = defaultdict(set)
    for fields in nets:
        if len(fields) < 3:
            fields = fields + [""] * (3 - len(fields))
        net, drivers, loads = fields
        load_list = [load for load in loads.split(" ") if load]
        for driver in drivers.split(" "):
            if not driver or driver.startswith("port:"):
                continue
            instance = driver.rsplit("/", 1)[0]
            fanout[instance].update(load_list)

    # units of named instances
    unit = {}
    for name in power:
        found = unit_of_name(name, units)
        if found:
            unit[name] = found

    logic_units = units if top else TILE_LOGIC

    def endpoint_unit(load):
        if load.startswith("port:"):
            return unit_of_name(load, pins)
        instance = load.rsplit("/", 1)[0]
        if instance in unit:
            return unit_of_name(instance, logic_units)
        return unit_of_name(load, pins)

    # unnamed cells: the units that their outputs reach through other unnamed cells
    reach = {}

    def reached(start):
        stack = [(start, iter(sorted(fanout.get(start, ()))))]
        visiting = {start}
        found_here = {start: set()}
        while stack:
            instance, loads = stack[-1]
            advanced = False
            for load in loads:
                target = endpoint_unit(load)
                if target:
                    found_here[instance].add(target)
                    continue
                if load.startswith("port:"):
                    continue
                child = load.rsplit("/", 1)[0]
                if child in reach:
                    found_here[instance] |= reach[child]
                    continue
                if child in visiting or child in clock_cells or child not in power:
                    continue
                visiting.add(child)
                found_here[child] = set()
                stack.append((child, iter(sorted(fanout.get(child, ())))))
                advanced = True
                break
            if not advanced:
                stack.pop()
                reach[instance] = found_here[instance]
                if stack:
                    found_here[stack[-1][0]] |= reach[instance]
        return reach[start]

    for name, row in power.items():
        if name in unit or PHYSICAL.match(row["cell"]) or name in clock_cells:
            continue
        if REGISTER.match(row["cell"]) or CLOCK_GATE.match(row["cell"]):
            continue
        targets = reached(name)
        for candidate in order:
            if candidate in targets:
                unit[name] = candidate
                break
        else:
            unit[name] = "unreached" if not targets else sorted(targets)[0]

    # macros and tiles
    config = tomllib.loads(args.config.read_text()) if args.config else {}
    limits = {}
    if args.config:
        include = config.get("include")
        if include:
            limits = tomllib.loads((ROOT / include).read_text())
    macro_mw = dict(limits.get("power", {}).get("macro_mw", {}))
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    tile_mw = None
    if top:
        if not args.tile_run:
            fail("the top needs --tile-run")
        tile_report = json.loads((args.tile_run / "report.json").read_text())
        tile_mw = tile_report["checks"]["power"]["figures"]["power_mw"]["value"]

    kinds = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    tiles = 0
    for name, row in power.items():
        cell = row["cell"]
        if cell == "mkl_tile":
            tiles += 1
            kinds["tiles"] += tile_mw
            by_unit["tiles"]["total"] += tile_mw
            continue
        if PHYSICAL.match(cell):
            continue
        leakage = row["leakage"]
        dynamic = row["total"] - leakage
        kinds["leakage"] += leakage
        if cell.startswith("fakeram"):
            rest = sequential[name]
            clock_part = float(rest["rest_internal_w"]) * 1e3
            kinds["SRAMs: clock pin"] += clock_part
            kinds["SRAMs: other pins"] += dynamic - clock_part
            stated = macro_mw.get(cell, 0.0)
            kinds["SRAMs: stated per macro"] += stated
            owner = unit.get(name, "unreached")
            by_unit[owner]["SRAMs"] += row["total"] + stated
            by_unit[owner]["total"] += row["total"] + stated
            continue
        owner = unit.get(name)
        if name in clock_cells:
            kind = "clock gates" if CLOCK_GATE.match(cell) else "clock tree buffers"
            kinds[f"clock network: {kind}"] += dynamic
            by_unit["clock network"]["total"] += row["total"]
            continue
        if CLOCK_GATE.match(cell):
            kinds["clock network: clock gates"] += dynamic
            by_unit["clock network"]["total"] += row["total"]
            continue
        if REGISTER.match(cell):
            rest = sequential[name]
            clock_part = float(rest["rest_internal_w"]) * 1e3
            kinds["clock network: register clock pins"] += clock_part
            kinds["registers: data side"] += dynamic - clock_part
            by_unit[owner or "unreached"]["registers"] += row["total"]
            by_unit[owner or "unreached"]["total"] += row["total"]
            continue
        kinds["combinational logic"] += dynamic
        by_unit[owner or "unreached"]["logic"] += row["total"]
        by_unit[owner or "unreached"]["total"] += row["total"]

    # the clock nets' switching split into wire and pins
    wire_share = 0.0
    pin_total = sum(float(r["pin_pf"]) for r in clock_nets.values())
    wire_total = sum(float(r["wire_pf"]) for r in clock_nets.values())
    if pin_total + wire_total > 0:
        wire_share = wire_total / (pin_total + wire_total)
    tree_switching = sum(power[c]["switching"] for c in clock_cells if c in power)
    tree_internal = sum(power[c]["internal"] for c in clock_cells if c in power and not CLOCK_GATE.match(power[c]["cell"]))
    total = sum(kinds.values())

    # largest switching, and registers that hold
    switching = sorted(((row["switching"], name, row["cell"]) for name, row in power.items()), reverse=True)
    driven = {}
    for fields in nets:
        for driver in (fields[1].split(" ") if len(fields) > 1 else []):
            if driver and not driver.startswith("port:"):
                driven.setdefault(driver.rsplit("/", 1)[0], []).append((fields[0], len([x for x in fields[2].split(" ") if x]) if len(fields) > 2 else 0))
    groups = defaultdict(lambda: {"count": 0, "clock_mw": 0.0, "toggles": []})
    for name, rest in sequential.items():
        if not REGISTER.match(rest["cell"]):
            continue
        base = re.sub(r"\[\d+\]", "[*]", name)
        base = re.sub(r"\$.*$", "", base)
        clock_density = float(rest["clock_density"])
        rate = float(rest["output_density"]) / (clock_density / 2) if clock_density > 0 else 0.0
        group = groups[base]
        group["count"] += 1
        group["clock_mw"] += float(rest["rest_internal_w"]) * 1e3
        group["toggles"].append(rate)
        group["unit"] = unit.get(name, "")

    result = {
        "level": args.level, "run": str(args.run), "signoff_power_mw": signoff_mw, "breakdown_total_mw": total,
        "tiles_counted_by_signoff": tiles_counted,
        "kinds": dict(kinds), "units": {k: dict(v) for k, v in by_unit.items()}, "tiles": tiles,
        "tile_mw": tile_mw, "clock_tree": {"buffers_internal_mw": tree_internal, "nets_switching_mw": tree_switching,
                                           "wire_share_of_clock_net_capacitance": wire_share,
                                           "clock_nets": len(clock_nets)},
        "largest_switching": [{"instance": n, "cell": c, "switching_mw": s,
                               "nets": driven.get(n, [])} for s, n, c in switching[:args.top]],
        "holding_registers": sorted(({"registers": k, "count": g["count"], "unit": g["unit"],
                                      "clock_pin_mw": g["clock_mw"], "largest_toggles_per_cycle": max(g["toggles"]),
                                      "mean_toggles_per_cycle": sum(g["toggles"]) / len(g["toggles"])}
                                     for k, g in groups.items()), key=lambda g: -g["clock_pin_mw"]),
    }
    (work / "breakdown.json").write_text(json.dumps(result, indent=1) + "\n")

    # text report
    expected = signoff_mw if (not top or tiles_counted) else signoff_mw + kinds["tiles"]
    lines = [f"Power breakdown of {args.level} from the sign-off run in {args.run}",
             f"sign-off's power_mw {signoff_mw:.2f}; the breakdown adds up to {total:.2f}"]
    if top and not tiles_counted:
        lines.append(f"sign-off counted no tile in this run (no signed-off tile run); the tiles' "
                     f"{kinds['tiles']:.2f} mW are added here from the tile run, for {expected:.2f} mW")
    lines += ["", "By kind (mW):"]
    for kind in sorted(kinds, key=lambda k: -kinds[k]):
        lines.append(f"  {kind:<40} {kinds[kind]:9.3f}  {100 * kinds[kind] / total:5.1f}%")
    lines.append(f"  clock nets: {len(clock_nets)}, wire {100 * wire_share:.0f}% of their capacitance; "
                 f"the tree cells' switching (their nets, the pins included) {tree_switching:.3f} mW, "
                 f"their internal {tree_internal:.3f} mW")
    lines += ["", "By unit (mW, leakage included; the clock network apart):"]
    for name in sorted(by_unit, key=lambda k: -by_unit[k]["total"]):
        parts = ", ".join(f"{k} {v:.3f}" for k, v in sorted(by_unit[name].items()) if k != "total")
        lines.append(f"  {name:<28} {by_unit[name]['total']:9.3f}  {100 * by_unit[name]['total'] / total:5.1f}%  {parts}")
    lines += ["", f"Largest switching power (mW), by driving cell:"]
    for s, n, c in switching[:args.top]:
        nets_text = ", ".join(f"{net} ({count} loads)" for net, count in driven.get(n, []))
        lines.append(f"  {s:7.4f}  {n} ({c}, {unit.get(n, '')}) -> {nets_text}")
    lines += ["", "Registers by group: count, clock pin power (mW), toggles of the output per cycle (largest, mean):"]
    for g in result["holding_registers"][:args.top * 2]:
        lines.append(f"  {g['clock_pin_mw']:7.3f}  {g['count']:5d}  {g['largest_toggles_per_cycle']:.3f} "
                     f"{g['mean_toggles_per_cycle']:.3f}  {g['registers']} ({g['unit']})")
    (work / "breakdown.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    # The parts must add up to the run's own figure: a tile run that sign-off did not count, a table cut
    # short or a cell left out shows here.
    if abs(total - expected) > 0.001 * expected:
        fail(f"the parts add up to {total:.3f} mW, where the run's figure gives {expected:.3f} mW")


if __name__ == "__main__":
    main()
