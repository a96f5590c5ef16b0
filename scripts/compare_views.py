#!/usr/bin/env python3
"""Timing views of one level against its layout: setup, hold, recovery, removal and clock-to-output of sampled
ports in sta."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_files import PLATFORM, ROOT

SRAM_LIBS = [PLATFORM / "lib/NLDM/fakeram_256x128.lib", PLATFORM / "lib/NLDM/fakeram_256x64.lib"]


def bits(bus, *indices):
    return [f"{bus}[{index}]" for index in indices]


# Sampled ports and the clock that the level's SDC times each against. The tile has no reset. scan_en is
# left out at both levels, because func holds it at 0 and it then has no path in either source and no arc
# in the views.
TILE_SAMPLE = {"clk": bits("bcast_in", 0, 255, 511, 767) + bits("absorb_in", 0, 31, 63)
               + bits("sbox_out", 0, 31, 63) + bits("digest_out", 0, 31, 63) + ["ctl_keep", "ctl_binv"]
               + bits("scan_in", 0, 7) + bits("scan_out", 0, 7)}
TOP_SCAN_IN = {"clk": bits("scan_in", 0, 95, 96, 142), "fclk": bits("scan_in", 143)}
TOP_SAMPLE = {"clk": ["col_valid", "col_last", "col_ready"] + bits("col_data", 0, 63, 127)
              + ["dig_valid", "dig_ready"] + bits("dig_data", 0, 128, 255) + bits("dig_level", 0, 4)
              + bits("dig_index", 0, 15) + ["rst_n"] + TOP_SCAN_IN["clk"]
              + bits("scan_out", 0, 95, 96, 142),
              "fclk": ["hsel", "hwrite"] + bits("haddr", 0, 7) + bits("hwdata", 0, 10) + bits("hrdata", 0, 31)
              + ["hreadyout", "hresp", "frst_n"] + TOP_SCAN_IN["fclk"] + bits("scan_out", 143)}

# Figures of the inputs that are not plain data, by port and clock
# rst_n clears clk's reset synchronizer, which sta checks as recovery and the views hold as a setup arc. The
# top's SDC takes hold off rst_n, and setup off its scan inputs in func, so the views have no arc for those
# figures. frst_n reaches only the fclk registers' synchronous resets and hreadyout, and is timed as an fclk
# input with setup and hold.
TOP_FIGURES = {("rst_n", "clk"): ("recovery",)}
TOP_FIGURES.update({(port, clock): ("hold",) for clock, ports in TOP_SCAN_IN.items() for port in ports})

LEVELS = {"mkl_tile": {"clocks": {"clk": 680}, "sample": TILE_SAMPLE, "figures": {}},
          "mkl_top": {"clocks": {"clk": 680, "fclk": 2500}, "sample": TOP_SAMPLE, "figures": TOP_FIGURES}}

INPUT_FIGURES = ("setup", "hold")
OUTPUT_FIGURES = ("max", "min")
# A view is a Liberty model, which holds recovery and removal as setup and hold arcs.
VIEW_CHECKS = {"setup": ("setup", "recovery"), "recovery": ("setup", "recovery"),
               "hold": ("hold", "removal"), "removal": ("hold", "removal")}
LINE = re.compile(r"^views: (setup|hold|recovery|removal|max|min) (\S+) (\S+) (-?\d+\.\d+) required (\S+) "
                  r"arrival (-?\d+\.\d+) (?:end (\S+) check (\S+)|start (\S+))$")


class Failure(Exception):
    pass


def module_ports(netlist, level):
    """Direction, range and name of each port of the level's module, in the header's order."""
    text = netlist.read_text()
    start = re.search(rf"^module {re.escape(level)}\s*\(", text, re.M)
    if start is None:
        raise Failure(f"no module {level} in {netlist}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M)
    if not ports:
        raise Failure(f"no ports in module {level} of {netlist}")
    return [(direction, (width or "").strip(), name) for direction, width, name in ports]


def port_bits(ports):
    names = {}
    for direction, width, name in ports:
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                names[f"{name}[{index}]"] = direction
        else:
            names[name] = direction
    return names


def view_pins(view, level):
    """Pins of the level's cell in its Liberty view, with their direction."""
    text = view.read_text()
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(level)}"?\s*\)', text, re.M)
    if cell is None:
        raise Failure(f"no cell {level} in {view}")
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)', text[cell.end():],
                             re.M):
        pins[match.group(1)] = match.group(2)
    return pins


def write_wrapper(path, level, ports):
    names = [name for _, _, name in ports]
    lines = [f"// written by scripts/compare_views.py: {level} once, every port to a port of the same name",
             f"module {level}_wrapper ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {level} u_block ({connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def run_sta(sta, environment, log):
    command = shlex.split(sta) + ["-no_splash", "-exit", str(ROOT / "scripts" / "compare_views.tcl")]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                    timeout=3600)
        except subprocess.TimeoutExpired:
            return f"sta timed out (log {log})"
        except OSError as error:
            return f"sta did not start: {error}"
    text = log.read_text()
    if result.returncode != 0 or not re.search(r"^views: done$", text, re.M):
        return f"sta stopped (exit {result.returncode}, log {log})"
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        return f"sta reported {errors[0]!r} (log {log})"
    return None


def read_figures(log, sample, source, corner):
    """{(port, clock, figure): (value, end of the path), or None without a path} from one session's log;
    anything not understood is a failure."""
    figures = {}
    for line in log.read_text().splitlines():
        if not line.startswith("views:") or line == "views: done":
            continue
        if line.startswith("views: derate ") or line.startswith("views: annotation "):
            continue
        none = re.match(r"^views: none (setup|hold|recovery|removal|max|min) (\S+) (\S+)$", line)
        match = none or LINE.match(line)
        if match is None:
            raise Failure(f"unparsed line in {log}: {line!r}")
        figure, port, clock = match.group(1, 2, 3)
        if figure not in sample.get((port, clock), ()):
            raise Failure(f"{source} at {corner} gives {figure} of {port} against {clock}, which is not in the sample "
                          f"(log {log})")
        if none:
            figures[port, clock, figure] = None
            continue
        value, end, check, start = match.group(4, 7, 8, 9)

        # The layout must check the figure that the sample names, and the view the arc that stands for it.
        if check is not None:
            allowed = VIEW_CHECKS[figure] if source == "view" else (figure,)
            if check not in allowed:
                raise Failure(f"{source} at {corner} times {figure} of {port} against {clock} as a {check} check "
                              f"at {end} (log {log})")
        figures[port, clock, figure] = (float(value), end or start)
    return figures


def annotation(log):
    match = re.search(r"^views: annotation (\d+) (\d+)$", log.read_text(), re.M)
    if match is None:
        raise Failure(f"no parasitics annotation count in {log}")
    return int(match.group(1)), int(match.group(2))


def pessimistic(figure, difference):
    # the view errs on the safe side when it asks more of the integrator: a later setup or hold
    # requirement, a later latest output or an earlier earliest output
    return difference < 0 if figure == "min" else difference > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--views", type=Path, help="folder of LEVEL_CORNER.lib (default build/LEVEL/views)")
    parser.add_argument("--signoff-dir", type=Path, default=Path("build/signoff"),
                        help="sign-off's folder, holding LEVEL/layout/final.v and LEVEL/parasitics/CORNER.spef")
    parser.add_argument("--tile-views", type=Path, default=Path("build/mkl_tile/views"),
                        help="the tile's views, which the top's layout links")
    parser.add_argument("--sdc", type=Path, help="default constraints/LEVEL.sdc, read only for its derates")
    parser.add_argument("--derates", choices=["sdc", "none"], default="sdc",
                        help="derates in both sessions: those of the level's SDC, under which the views were written, or none")
    parser.add_argument("--transition", type=float, default=20.0, help="ps on every input, an index of the tables")
    parser.add_argument("--load", type=float, default=4.0, help="fF on every output, as in the SDC")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    args = parser.parse_args()

    level = args.level
    try:
        lines, verdict = compare(args, level)
    except Failure as failure:
        print(f"FAIL compare_views {level}: {failure}")
        return 1
    for line in lines:
        print(line)
    print(verdict)
    return 0 if verdict.startswith("PASS") else 1


def compare(args, level):
    settings = LEVELS[level]
    views = args.views or Path(f"build/{level}/views")
    sdc = args.sdc or Path(f"constraints/{level}.sdc")
    netlist = args.signoff_dir / level / "layout" / "final.v"
    work = args.work or Path(f"build/checks/compare_views/{level}")
    corners = list(dict.fromkeys(args.corners))

    files = {"netlist": netlist, "sdc": sdc}
    for corner in corners:
        files[f"view {corner}"] = views / f"{level}_{corner.lower()}.lib"
        files[f"parasitics {corner}"] = args.signoff_dir / level / "parasitics" / f"{corner}.spef"
        if level == "mkl_top":
            files[f"tile view {corner}"] = args.tile_views / f"mkl_tile_{corner.lower()}.lib"
    if level == "mkl_top":
        for path in SRAM_LIBS:
            files[path.name] = path
    for path in files.values():
        if not path.is_file() or path.stat().st_size == 0:
            raise Failure(f"{path} is missing")

    # Ports of the netlist, of every view, and of the sample
    ports = module_ports(netlist, level)
    netlist_bits = port_bits(ports)
    sample = {}
    for clock, names in settings["sample"].items():
        for port in names:
            if port not in netlist_bits:
                raise Failure(f"sampled port {port} is not a port of {netlist}")
            if (port, clock) in sample:
                raise Failure(f"{port} is sampled twice against {clock}")
            plain = INPUT_FIGURES if netlist_bits[port] == "input" else OUTPUT_FIGURES
            sample[port, clock] = settings["figures"].get((port, clock), plain)
    if not sample:
        raise Failure("empty sample")
    for (port, clock), figures in settings["figures"].items():
        if sample.get((port, clock)) != figures:
            raise Failure(f"{port} against {clock} has figures {figures} but is not in the sample")
        if netlist_bits[port] != "input" or not set(figures) <= set(VIEW_CHECKS):
            raise Failure(f"{port} against {clock}: {figures} are not the figures of an input")
    for clock in settings["clocks"]:
        if netlist_bits.get(clock) != "input":
            raise Failure(f"clock {clock} is not an input of {netlist}")
    for corner in corners:
        view = files[f"view {corner}"]
        pins = view_pins(view, level)
        if pins != netlist_bits:
            missing = sorted(set(netlist_bits) - set(pins))
            extra = sorted(set(pins) - set(netlist_bits))
            turned = sorted(name for name in set(pins) & set(netlist_bits) if pins[name] != netlist_bits[name])
            raise Failure(f"{view} and {netlist} differ in their ports: {len(missing)} missing from the view "
                          f"{missing[:3]}, {len(extra)} extra {extra[:3]}, {len(turned)} of another direction "
                          f"{turned[:3]}")

    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / f"{level}_wrapper.v"
    write_wrapper(wrapper, level, ports)

    common = dict(os.environ, FLOW_HOME=str(PLATFORM.parent.parent), LEVEL=level,
                  CLOCKS=" ".join(f"{clock} {period}" for clock, period in settings["clocks"].items()),
                  SAMPLE=" ".join(f"{{{port}}} {clock} {{{' '.join(figures)}}}"
                                  for (port, clock), figures in sample.items()),
                  TRANSITION=f"{args.transition:g}", LOAD=f"{args.load:g}", DERATES=args.derates)
    sessions = {}
    for corner in corners:
        macros = [files[f"tile view {corner}"]] + SRAM_LIBS if level == "mkl_top" else []
        session = dict(common, CORNER=corner, SDC=str(sdc.resolve()),
                       MACRO_LIBS=" ".join(str(Path(path).resolve()) for path in macros))
        sessions[corner, "view"] = dict(session, SOURCE="view", VIEW=str(files[f"view {corner}"].resolve()),
                                        WRAPPER=str(wrapper.resolve()))
        sessions[corner, "layout"] = dict(session, SOURCE="layout", NETLIST=str(netlist.resolve()),
                                          SPEF=str(files[f"parasitics {corner}"].resolve()))
    logs = {key: work / f"{key[0].lower()}_{key[1]}.log" for key in sessions}
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        results = dict(zip(sessions, pool.map(lambda key: run_sta(args.sta, sessions[key], logs[key]), sessions)))
    for key, problem in results.items():
        if problem:
            raise Failure(f"{key[1]} at {key[0]}: {problem}")

    # Figures of both sources
    expected = {(port, clock, figure) for (port, clock), figures in sample.items() for figure in figures}
    figures = {}
    for key, log in logs.items():
        figures[key] = read_figures(log, sample, key[1], key[0])
        if set(figures[key]) != expected:
            missing = sorted(expected - set(figures[key]))
            raise Failure(f"{key[1]} at {key[0]} gives {len(figures[key])} of {len(expected)} figures, "
                          f"missing {missing[:3]} (log {log})")
        if key[1] == "layout":
            loaded, partial = annotation(log)
            if loaded or partial:
                raise Failure(f"layout at {key[0]}: {loaded} loaded drivers without parasitics and {partial} "
                              f"partly without (log {log})")

    # Differences
    lines = [f"{'corner':6} {'figure':8} {'port':16} {'clock':5} {'view':>9} {'layout':>9} {'diff':>8} {'diff%':>7}"
             f"  {'view errs':11} end of the layout's path"]
    flagged = []
    unmatched = []
    worst = None
    for corner in corners:
        for (port, clock), port_figures in sample.items():
            for figure in port_figures:
                view_figure = figures[corner, "view"][port, clock, figure]
                layout_figure = figures[corner, "layout"][port, clock, figure]
                if view_figure is None and layout_figure is None:
                    raise Failure(f"{port} has no {figure} path against {clock} at {corner} in the view or the "
                                  f"layout: a port to leave out of the sample")
                if view_figure is None or layout_figure is None:
                    absent = "view" if view_figure is None else "layout"
                    unmatched.append((corner, figure, port, absent))
                    lines.append(f"{corner:6} {figure:8} {port:16} {clock:5} no path in the {absent}  FLAG")
                    continue
                view, _ = view_figure
                layout, point = layout_figure
                difference = view - layout
                percent = 100.0 * difference / abs(layout) if layout else float("inf")
                tolerance = max(0.5, 0.01 * abs(layout))
                side = "pessimistic" if pessimistic(figure, difference) else "optimistic"
                if difference == 0:
                    side = "-"
                over = abs(difference) > tolerance
                entry = (abs(difference) / tolerance, corner, figure, port, view, layout, difference, percent, side)
                if over:
                    flagged.append(entry)
                if worst is None or entry[0] > worst[0]:
                    worst = entry
                lines.append(f"{corner:6} {figure:8} {port:16} {clock:5} {view:9.2f} {layout:9.2f} {difference:8.2f} "
                             f"{percent:6.1f}%  {side:11} {point}{'  FLAG' if over else ''}")

    def describe(entry):
        _, corner, figure, port, view, layout, difference, percent, side = entry
        return (f"{port} {figure} at {corner}: view {view:.2f} ps, layout {layout:.2f} ps, "
                f"diff {difference:+.2f} ps ({percent:+.1f}%, {side})")

    count = len(lines) - 1
    basis = (f"{len({port for port, _ in sample})} ports at {', '.join(corners)}, {args.transition:g} ps in, "
             f"{args.load:g} fF out, derates {args.derates}")
    problems = []
    if flagged:
        problems.append(f"{len(flagged)} differences over the tolerance, worst "
                        f"{describe(max(flagged, key=lambda entry: entry[0]))}")
    if unmatched:
        corner, figure, port, absent = unmatched[0]
        problems.append(f"{len(unmatched)} figures with a path in one source only, first {port} {figure} at {corner}: "
                        f"no path in the {absent}")
    if problems:
        verdict = f"FAIL compare_views {level}: {'; '.join(problems)}; {basis}"
    else:
        verdict = f"PASS compare_views {level}: {count} figures within max(0.5 ps, 1%), worst {describe(worst)}; {basis}"
    return lines, verdict


if __name__ == "__main__":
    sys.exit(main())
