#!/usr/bin/env python3
"""Skew and mean insertion delay of a level's clock tree at the slow and fast corners."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import FLAVOUR, PLATFORM, ROOT

VIEWS = ROOT / "build" / "mkl_tile" / "views"
MACROS = {
    "mkl_tile": ([], {"SS": [], "FF": []}),
    "mkl_top": ([VIEWS / "mkl_tile.lef", PLATFORM / "lef/fakeram_256x128.lef", PLATFORM / "lef/fakeram_256x64.lef"],
                {corner: [VIEWS / f"mkl_tile_{corner.lower()}.lib", PLATFORM / "lib/NLDM/fakeram_256x128.lib",
                          PLATFORM / "lib/NLDM/fakeram_256x64.lib"] for corner in ("SS", "FF")}),
}


def internal_latency(liberty_files):
    """{cell: {min or max: (slews, delays)}} of the rising clock tree path that a macro's view states."""
    found = {}
    for path in liberty_files:
        text = Path(path).read_text()
        templates = {name: [float(v) for v in values.split(",")] for name, values in re.findall(
            r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*\"([^\"]*)\"", text)}
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for k, cell in enumerate(cells):
            body = text[cell.end():cells[k + 1].start() if k + 1 < len(cells) else len(text)]
            for kind, table, values in re.findall(
                    r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*"
                    r"values\s*\(\s*\"([^\"]*)\"", body):
                delays = [float(v) for v in values.split(",")]
                slews = templates.get(table, [0.0]) if len(delays) > 1 else [0.0]
                found.setdefault(cell.group(1), {})[kind] = (slews, delays)
    return found


def at_slew(table, slew):
    slews, delays = table
    if len(delays) == 1 or slew <= slews[0]:
        return delays[0]
    for k in range(1, len(slews)):
        if slew <= slews[k] or k == len(slews) - 1:
            share = (slew - slews[k - 1]) / (slews[k] - slews[k - 1])
            return delays[k - 1] + share * (delays[k] - delays[k - 1])


def run_corner(args, corner, spef, macro_lefs, macro_libs, work):
    arrivals = work / f"arrivals_{corner.lower()}.tsv"
    log = work / f"clock_{corner.lower()}.log"
    environment = dict(os.environ, CORNER=corner, DEF=str(args.def_path), SDC=str(args.sdc), SPEF=str(spef or ""),
                       MACRO_LEFS=" ".join(str(p) for p in macro_lefs),
                       MACRO_LIBS=" ".join(str(p) for p in macro_libs), ARRIVALS=str(arrivals))
    command = shlex.split(args.openroad) + ["-no_splash", "-exit", str(ROOT / "scripts" / "clock_report.tcl")]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    text = log.read_text()
    if result.returncode != 0 or "clock: arrivals in" not in text:
        return None, f"openroad stopped at {corner} (exit {result.returncode}, log {log})"
    skews = re.findall(r"^Clock (\S+)\n(?:.*\n)*?\s*([-\d.]+) (setup|hold) skew", text, re.M)
    return (arrivals, skews), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="a placed DEF with a built tree")
    parser.add_argument("--sdc", type=Path, help="default: constraints/LEVEL.sdc")
    parser.add_argument("--spef-ss", type=Path)
    parser.add_argument("--spef-ff", type=Path)
    parser.add_argument("--max-skew-ps", type=float, required=True,
                        help="largest spread of the sinks' clock arrival at either corner")
    parser.add_argument("--max-latency-ps", type=float, help="largest mean insertion delay at either corner")
    parser.add_argument("--work", type=Path, help="default: build/checks/clock/LEVEL")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()

    level = args.level
    args.sdc = args.sdc or Path("constraints") / f"{level}.sdc"
    macro_lefs, macro_libs = MACROS.get(level, ([], {"SS": [], "FF": []}))
    needed = [args.def_path, args.sdc] + macro_lefs + macro_libs["SS"] + macro_libs["FF"]
    needed += [path for path in (args.spef_ss, args.spef_ff) if path]
    for path in needed:
        if not Path(path).is_file():
            print(f"FAIL check_clock {level}: {path} is missing")
            return 1
    args.def_path, args.sdc = args.def_path.resolve(), args.sdc.resolve()
    work = (args.work or Path("build/checks/clock") / level).resolve()
    work.mkdir(parents=True, exist_ok=True)

    failures = []
    worst_skew, worst_latency = 0.0, 0.0
    for corner, spef in (("SS", args.spef_ss), ("FF", args.spef_ff)):
        outcome, problem = run_corner(args, corner, spef and spef.resolve(), macro_lefs, macro_libs[corner], work)
        if problem:
            print(f"FAIL check_clock {level}: {problem}")
            return 1
        arrivals, skews = outcome
        stated = internal_latency(macro_libs[corner])

        # sinks by clock: the middle of early and late, with a macro's stated insertion added
        sinks = defaultdict(list)
        direct = defaultdict(list)
        for line in arrivals.read_text().splitlines():
            clock, pin, cell, on_port, early, late, slew = line.split("\t")
            early, late = float(early), float(late)
            is_macro = FLAVOUR.search(cell) is None
            if is_macro and cell in stated:
                tables = stated[cell]
                early += at_slew(tables.get("min", tables.get("max")), float(slew))
                late += at_slew(tables.get("max", tables.get("min")), float(slew))
            sinks[clock].append(((early + late) / 2, pin, cell if is_macro else "registers"))
            if on_port == "1":
                direct[clock].append(pin)
        if not sinks:
            print(f"FAIL check_clock {level}: no clock reaches a register at {corner}")
            return 1

        for clock, times in sorted(sinks.items()):
            values = [time for time, _, _ in times]
            mean = sum(values) / len(values)
            first, last = min(times), max(times)
            spread = last[0] - first[0]
            worst_skew = max(worst_skew, spread)
            worst_latency = max(worst_latency, mean)
            tool = ", ".join(f"{kind} {value} ps" for name, value, kind in skews if name == clock)
            offset = max(mean - first[0], last[0] - mean)
            print(f"{corner} {clock}: {len(values)} sinks, mean insertion {mean:.1f} ps, "
                  f"{first[0]:.1f} to {last[0]:.1f} ps, skew {spread:.1f} ps, {offset:.1f} ps at most from the mean")
            print(f"  earliest {first[1]}, latest {last[1]}")
            kinds = sorted({kind for _, _, kind in times})
            if len(kinds) > 1:
                for kind in kinds:
                    group = [time for time, _, other in times if other == kind]
                    print(f"  {kind}: {len(group)}, mean {sum(group) / len(group):.1f} ps, "
                          f"{min(group):.1f} to {max(group):.1f} ps")
            if tool:
                print(f"  report_clock_skew, with uncertainty: {tool}")
            view = VIEWS / f"{level}_{corner.lower()}.lib"
            if level == "mkl_tile" and view.is_file() and level in internal_latency([view]):
                tables = internal_latency([view])[level]
                print(f"  the view for the top ({view.name}) states {at_slew(tables['min'], 0):.1f} to "
                      f"{at_slew(tables['max'], 0):.1f} ps at a sharp edge")
            if spread > args.max_skew_ps:
                failures.append(f"{clock} skew at {corner}")
            if args.max_latency_ps is not None and mean > args.max_latency_ps:
                failures.append(f"{clock} insertion at {corner}")
            if direct[clock]:
                print(f"  {len(direct[clock])} sinks hang on the clock port with no buffer, such as {direct[clock][0]}")
                failures.append(f"{clock} untreed sinks at {corner}")

    limits = f"limit {args.max_skew_ps:g} ps" + (f", {args.max_latency_ps:g} ps insertion"
                                                 if args.max_latency_ps is not None else "")
    figure = f"skew {worst_skew:.1f} ps, mean insertion up to {worst_latency:.1f} ps ({limits})"
    if failures:
        print(f"FAIL check_clock {level}: {figure}; " + ", ".join(sorted(set(failures))))
        return 1
    print(f"PASS check_clock {level}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
