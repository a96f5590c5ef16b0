#!/usr/bin/env python3
"""SLVT share of the standard cells of one level, from its DEF or netlist."""

import argparse
import sys
from collections import Counter
from pathlib import Path

from layout_files import FLAVOUR, PHYSICAL_ONLY, read_def, read_netlist


def masters_of(path):
    if path.suffix == ".def":
        return [master for master, *_ in read_def(path, want_pins=False).components.values()]
    modules = read_netlist(path)
    # the flat netlist holds one module; a stub or model beside it would be a smaller one
    top = max(modules.values(), key=lambda module: len(module.instances))
    return [master for master, _, _ in top.instances]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True, type=Path, help="DEF or structural Verilog")
    parser.add_argument("--limit-pct", type=float, default=25.0)
    args = parser.parse_args()

    if not args.layout.is_file():
        print(f"FAIL check_slvt {args.level}: {args.layout} is missing")
        return 1

    # Counted: every ASAP7 standard cell (_R, _L, _SL), tie cells and
    # buffers included. Left out: taps, fill and decap cells, and macros.
    counts = Counter()
    left_out = Counter()
    for master in masters_of(args.layout):
        flavour = FLAVOUR.search(master)
        if flavour is None:
            left_out["macros"] += 1
        elif PHYSICAL_ONLY.match(master):
            left_out["taps, fill and decaps"] += 1
        else:
            counts[flavour.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL check_slvt {args.level}: no standard cells in {args.layout}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"cells of {args.layout}: {counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT; "
          + ", ".join(f"{n} {kind}" for kind, n in sorted(left_out.items())) + " left out")
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} check_slvt {args.level}: SLVT {share:.1f}% of {total} cells (limit {args.limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
