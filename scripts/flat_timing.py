#!/usr/bin/env python3
"""Flat timing of the top with its twelve tiles in sta, at SS and FF in func: WNS, TNS and the worst hold."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from layout_files import PLATFORM, ROOT

SRAM_LIBS = [PLATFORM / "lib/NLDM/fakeram_256x128.lib", PLATFORM / "lib/NLDM/fakeram_256x64.lib"]
TILES = [f"g_tile[{t}].u_tile" for t in range(12)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--tile-netlist", required=True, type=Path)
    parser.add_argument("--sdc", type=Path, default=Path("constraints/mkl_top.sdc"))
    for level in ("top", "tile"):
        for corner in ("ss", "ff"):
            parser.add_argument(f"--{level}-spef-{corner}", type=Path)
    parser.add_argument("--extra-sdc", type=Path, action="append", default=[], help="read after the SDC")
    parser.add_argument("--work", type=Path, default=Path("build/checks/flat_timing"))
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    args = parser.parse_args()

    spefs = {(level, corner): getattr(args, f"{level}_spef_{corner}") for level in ("top", "tile")
             for corner in ("ss", "ff")}
    given = [path for path in spefs.values() if path]
    if given and len(given) != 4:
        print("FAIL flat_timing: give all four parasitics files (top and tile, ss and ff) or none")
        return 1
    for path in [args.top_netlist, args.tile_netlist, args.sdc] + SRAM_LIBS + given + args.extra_sdc:
        if not Path(path).is_file():
            print(f"FAIL flat_timing: {path} is missing")
            return 1

    parasitics = []
    if given:
        for corner in ("ss", "ff"):
            parasitics += [corner, "-", str(spefs["top", corner].resolve())]
            for tile in TILES:
                parasitics += [corner, tile, str(spefs["tile", corner].resolve())]

    args.work.mkdir(parents=True, exist_ok=True)
    log = args.work / "sta.log"
    environment = dict(os.environ, TOP_NETLIST=str(args.top_netlist.resolve()),
                       TILE_NETLIST=str(args.tile_netlist.resolve()), SDC=str(args.sdc.resolve()),
                       MACRO_LIBS=" ".join(str(path) for path in SRAM_LIBS),
                       SPEFS=" ".join("{" + word + "}" for word in parasitics),
                       EXTRA_SDC=" ".join(str(path.resolve()) for path in args.extra_sdc))
    command = shlex.split(args.sta) + ["-no_splash", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("flat:"):
            print(line)
    figures = re.findall(r"^flat: (ss|ff) setup (\S+) tns (\S+) hold (\S+)", text, re.M)
    if result.returncode != 0 or "flat: done" not in text or len(figures) != 2:
        print(f"FAIL flat_timing: sta stopped (exit {result.returncode}, log {log})")
        return 1

    # With parasitics, every loaded driver of both scenes must be annotated.
    if given:
        annotation = dict(re.findall(r"^flat: (ss|ff) parasitics, (\d+) loaded drivers unannotated", text, re.M))
        if set(annotation) != {"ss", "ff"}:
            print(f"FAIL flat_timing: no annotation count for both scenes (log {log})")
            return 1
        unannotated = {scene: int(count) for scene, count in annotation.items() if int(count)}
        if unannotated:
            print(f"FAIL flat_timing: loaded drivers without parasitics: {unannotated} (log {log})")
            return 1

    results = {scene: (float(setup), float(tns), float(hold)) for scene, setup, tns, hold in figures}
    setup = min(values[0] for values in results.values())
    tns = min(values[1] for values in results.values())
    hold = min(values[2] for values in results.values())
    basis = "with parasitics" if given else "without parasitics, ideal clocks"
    extra = "".join(f", with {path}" for path in args.extra_sdc)
    figure = (f"WNS {setup:.1f} ps, TNS {tns:.1f} ps, worst hold {hold:.1f} ps "
              f"(ss {results['ss'][0]:.1f}/{results['ss'][2]:.1f}, ff {results['ff'][0]:.1f}/{results['ff'][2]:.1f}; "
              f"{basis}{extra})")
    verdict = "PASS" if setup >= 0 and hold >= 0 else "FAIL"
    print(f"{verdict} flat_timing: {figure}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
