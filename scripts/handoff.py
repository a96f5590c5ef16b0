#!/usr/bin/env python3
"""Hand-off folder of one level: layout, views, netlists, parasitics, constraints, pin table and manifest."""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from layout_files import ROOT

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def fail(level, message):
    print(f"FAIL handoff {level}: {message}")
    return 1


def pin_table(def_path):
    """Signal pins of a DEF by edge and position: port, direction, edge, position along the edge, layer."""
    text = def_path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = text[text.index("\nPINS "):text.index("END PINS")]
    rows = []
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if "+ SPECIAL" in block:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", block).group(1).lower()
        shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not shape or not place or place.group(3) != "N":
            raise ValueError(f"pin {name} has no shape, no place or a turned shape")
        layer = shape.group(1)
        left, bottom, right, top = (int(v) for v in shape.groups()[1:])
        x = int(place.group(1)) + (left + right) // 2
        y = int(place.group(2)) + (bottom + top) // 2
        edge, position = min((abs(x - x0), "west", y), (abs(x1 - x), "east", y),
                             (abs(y - y0), "south", x), (abs(y1 - y), "north", x))[1:]
        rows.append((edge, position / units, name, direction, layer))
    order = {"south": 0, "west": 1, "north": 2, "east": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--netlists", type=Path, required=True, help="folder with LEVEL.v and LEVEL.pg.v")
    parser.add_argument("--sdc", type=Path, required=True, help="folder with LEVEL_func.sdc and LEVEL_shift.sdc")
    parser.add_argument("--views", type=Path, required=True,
                        help="folder with LEVEL_ss.lib, LEVEL_tt.lib and LEVEL_ff.lib, written on sign-off's parasitics")
    parser.add_argument("--signoff", type=Path, required=True, help="the level's sign-off folder")
    parser.add_argument("--run", required=True, help="name of the hand-off run")
    args = parser.parse_args()
    level = args.level
    build = ROOT / "build" / level
    views = build / "views"

    report_path = args.signoff / "report.json"
    if not report_path.is_file():
        return fail(level, f"no sign-off report at {report_path}")
    report = json.loads(report_path.read_text())
    if report.get("not_run"):
        return fail(level, f"the sign-off report at {report_path} is a partial run ({report.get('verdict')})")

    files = {
        f"{level}.gds": build / "final.gds",
        f"{level}.def": build / "final.def",
        f"{level}.lef": views / f"{level}.lef",
        f"{level}.v": args.netlists / f"{level}.v",
        f"{level}.pg.v": args.netlists / f"{level}.pg.v",
    }
    for corner in CORNERS:
        files[f"{level}_{corner.lower()}.lib"] = args.views / f"{level}_{corner.lower()}.lib"
        files[f"{level}_{corner.lower()}.spef"] = args.signoff / "parasitics" / f"{corner}.spef"
    for mode in MODES:
        files[f"{level}_{mode}.sdc"] = args.sdc / f"{level}_{mode}.sdc"
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        return fail(level, f"missing {', '.join(missing)}")

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for name, source in files.items():
        shutil.copyfile(source, args.out / name)

    # pin order
    try:
        rows = pin_table(build / "final.def")
    except (ValueError, AttributeError) as error:
        return fail(level, f"pin table: {error}")
    with open(args.out / f"{level}_pins.csv", "w") as table:
        table.write("edge,position_um,port,direction,layer\n")
        for edge, position, name, direction, layer in rows:
            table.write(f"{edge},{position:.3f},{name},{direction},{layer}\n")
    edges = sorted({row[0] for row in rows})

    # manifest
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT, capture_output=True,
                           text=True).stdout.strip()
    if not commit:
        return fail(level, "no git commit")
    lines = [f"level {level}", f"run {args.run}", f"commit {commit}{' (with uncommitted changes)' if dirty else ''}",
             f"sign-off {report.get('version', '?')} {report.get('verdict', '?')}"
             f"{' with the release bars' if report.get('release') else ''} ({report_path})",
             "sha256 bytes file"]
    for path in sorted(args.out.iterdir()):
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest} {path.stat().st_size} {path.name}")
    (args.out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"PASS handoff {level}: {len(files) + 1} files in {args.out}, "
          f"{len(rows)} signal pins on the {' and '.join(edges)} edge{'s' if len(edges) > 1 else ''}, sign-off {report.get('verdict')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
