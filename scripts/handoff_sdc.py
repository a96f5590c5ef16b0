#!/usr/bin/env python3
"""Plain SDC of a level in one mode for the hand-off, and the check that it stands alone and times alike."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from layout_files import PLATFORM, ROOT

# What ties an SDC to the sign-off command's helper
HELPER = re.compile(r"sdc\.tcl|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival|^\s*source\b", re.M)
MACRO_LIBS = {corner: [ROOT / f"build/mkl_tile/views/mkl_tile_{corner}.lib", PLATFORM / "lib/NLDM/fakeram_256x128.lib",
                       PLATFORM / "lib/NLDM/fakeram_256x64.lib"] for corner in ("ss", "ff")}


def sta(args, script, sdc, extra):
    libs = MACRO_LIBS if args.level == "mkl_top" else {"ss": [], "ff": []}
    environment = dict(os.environ, NETLIST=str(args.netlist), TOP=args.level, SDC=str(sdc),
                       MACRO_LIBS_SS=" ".join(map(str, libs["ss"])), MACRO_LIBS_FF=" ".join(map(str, libs["ff"])),
                       SPEF_SS=str(args.spef_ss), SPEF_FF=str(args.spef_ff), **extra)
    result = subprocess.run(args.sta.split() + ["-no_splash", "-exit", str(ROOT / "scripts" / script)], cwd=ROOT,
                            env=environment, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def slacks(text, word):
    found = re.search(rf"^{word}: \S+(?: \S+)? setup (-?[\d.]+) hold (-?[\d.]+)$", text, re.M)
    return (float(found.group(1)), float(found.group(2))) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", choices=("func", "shift"))
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--spef-ss", type=Path)
    parser.add_argument("--spef-ff", type=Path)
    parser.add_argument("--out", type=Path, help="folder for LEVEL_MODE.sdc and the logs")
    parser.add_argument("--check-only", type=Path, help="judge this SDC file's text alone")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    args = parser.parse_args()
    label = f"{args.level} {args.mode or ''}".strip()

    if args.check_only:
        if not args.check_only.is_file():
            print(f"FAIL handoff_sdc {label}: {args.check_only} is missing")
            return 1
        names = HELPER.findall(args.check_only.read_text())
        if names:
            print(f"FAIL handoff_sdc {label}: {args.check_only} names the sign-off helper ({names[0].strip()})")
            return 1
        print(f"PASS handoff_sdc {label}: {args.check_only} names no helper")
        return 0

    for path in (args.netlist, args.spef_ss, args.spef_ff):
        if path is None or not path.is_file():
            print(f"FAIL handoff_sdc {label}: {path} is missing")
            return 1
    args.out.mkdir(parents=True, exist_ok=True)
    written = args.out / f"{args.level}_{args.mode}.sdc"

    # the project's SDC, written out plain
    status, text = sta(args, "handoff_sdc.tcl", ROOT / "constraints" / f"{args.level}.sdc",
                       {"MODE": args.mode, "OUT": str(written)})
    (args.out / f"{args.level}_{args.mode}_write.log").write_text(text)
    project = slacks(text, "handoff")
    if status or project is None or not written.is_file():
        print(f"FAIL handoff_sdc {label}: the SDC was not written (log {args.out}/{args.level}_{args.mode}_write.log)")
        return 1
    body = written.read_text()
    header = (f"# {args.level}, mode {args.mode}: the block's constraints as plain SDC, written from the routed layout\n"
              f"# Times in ps, capacitances in fF. Port budgets count from the clock pin of the register named\n"
              f"# in -reference_pin, the one nearest the mean clock arrival at SS and FF.\n")
    written.write_text(header + body)

    # stands alone
    names = HELPER.findall(written.read_text())
    if names:
        print(f"FAIL handoff_sdc {label}: {written} names the sign-off helper ({names[0].strip()})")
        return 1

    # times alike
    status, text = sta(args, "handoff_retime.tcl", written, {})
    (args.out / f"{args.level}_{args.mode}_retime.log").write_text(text)
    alone = slacks(text, "retime")
    if status or alone is None:
        print(f"FAIL handoff_sdc {label}: retiming with {written.name} did not run "
              f"(log {args.out}/{args.level}_{args.mode}_retime.log)")
        return 1
    differences = [abs(a - b) for a, b in zip(project, alone)]
    figures = (f"setup {alone[0]:.2f} ps at SS, hold {alone[1]:.2f} ps at FF, with the project's SDC "
               f"{project[0]:.2f} and {project[1]:.2f}")
    if max(differences) > 0.01:
        print(f"FAIL handoff_sdc {label}: {written.name} times otherwise: {figures}")
        return 1
    print(f"PASS handoff_sdc {label}: {written.name} names no helper and times alike: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
