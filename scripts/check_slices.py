#!/usr/bin/env python3
"""Distance of each bit-slice register from its slice line, by the placement script's own definitions."""

import argparse
import re
import sys
from pathlib import Path

from layout_files import CELL_LEFS, ROOT, read_def, read_lef_sizes, tcl_list, tcl_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--settings", type=Path, help="default: flow/LEVEL.tcl")
    parser.add_argument("--limit-um", type=float, help="default: the settings' slice_tolerance")
    args = parser.parse_args()

    settings_path = args.settings or ROOT / "flow" / f"{args.level}.tcl"
    for path in (args.def_path, settings_path):
        if not path.is_file():
            print(f"FAIL check_slices {args.level}: {path} is missing")
            return 1
    settings = tcl_settings(settings_path)
    axis = settings["slice_axis"]
    limit = args.limit_um if args.limit_um is not None else float(settings["slice_tolerance"])
    groups = [tcl_list(entry) for entry in tcl_list(settings["slice_registers"])]

    design = read_def(args.def_path)
    sizes = read_lef_sizes(CELL_LEFS)
    units = design.units

    # registers of each group by bit
    members = {port: {} for _, port in groups}
    patterns = [(re.compile(pattern), port) for pattern, port in groups]
    for name, (master, status, x, y, orient) in design.components.items():
        for pattern, port in patterns:
            match = pattern.search(name)
            if match:
                members[port][int(match.group(1))] = (name, master, status, x, y)

    failures = []
    worst = (0.0, None)
    centre_x = (design.die[0] + design.die[2]) / 2
    pitch = float(settings.get("trunk_pitch", 0)) * units
    for pattern, port in groups:
        registers = members[port]
        if not registers:
            print(f"{port}: no register matches {pattern}")
            failures.append(f"no {port} registers")
            continue
        over = []
        group_worst = 0.0
        for bit, (name, master, status, x, y) in sorted(registers.items()):
            if status is None:
                over.append((float("inf"), name, "not placed"))
                continue
            width, height = sizes[master]
            if axis == "y":
                # tile: the row of the pin of the same bit
                pin = design.pins.get(f"{port}[{bit}]")
                if pin is None:
                    over.append((float("inf"), name, f"no pin {port}[{bit}]"))
                    continue
                offset = abs(y + height * units / 2 - pin[1]) / units
            else:
                # spine: the trunk of the bit, in bit order across the die's centre
                line = centre_x + round((bit - (len(registers) - 1) / 2) * pitch)
                offset = abs(x + width * units / 2 - line) / units
            group_worst = max(group_worst, offset)
            if offset > worst[0]:
                worst = (offset, name)
            if offset > limit:
                over.append((offset, name, f"{offset:.2f} um off"))
        print(f"{port}: {len(registers)} registers, worst {group_worst:.2f} um, {len(over)} over {limit:g} um")
        for offset, name, text in sorted(over, reverse=True)[:10]:
            print(f"  {name}: {text}")
        if over:
            failures.append(f"{len(over)} {port} registers")

    count = sum(len(registers) for registers in members.values())
    figure = f"{count} registers, worst {worst[0]:.2f} um from its line (limit {limit:g} um)"
    if failures:
        print(f"FAIL check_slices {args.level}: {figure}; " + ", ".join(failures) + " off")
        return 1
    print(f"PASS check_slices {args.level}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
