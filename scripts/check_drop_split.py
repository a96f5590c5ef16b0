#!/usr/bin/env python3
"""Holds the static drop of the tile and the top, from their sign-off reports, to their shares of the budget."""

import argparse
import json
import sys
from pathlib import Path


def drop_of(path):
    """ir_drop_pct of a sign-off report, or the reason it can't be had."""
    if not path.is_file():
        return None, f"{path} is missing"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"{path} can't be read ({error})"
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        return None, f"{path} has no ir_drop_pct"
    return float(value), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", type=Path, default=Path("build/signoff/mkl_tile/report.json"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/mkl_top/report.json"))
    parser.add_argument("--tile-limit", type=float, default=0.5, help="% of the supply")
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--total-limit", type=float, default=2.5)
    args = parser.parse_args()

    failures = []
    drops = {}
    for level, path, limit in (("mkl_tile", args.tile, args.tile_limit), ("mkl_top", args.top, args.top_limit)):
        value, problem = drop_of(path)
        if problem:
            print(f"{level}: {problem}")
            failures.append(level)
            continue
        drops[level] = value
        over = value > limit
        print(f"{level}: {value:.3f}% (limit {limit:g}%){' over' if over else ''}")
        if over:
            failures.append(level)

    if len(drops) == 2:
        total = sum(drops.values())
        over = total > args.total_limit
        print(f"together: {total:.3f}% (limit {args.total_limit:g}%){' over' if over else ''}")
        if over:
            failures.append("sum")
        figure = f"{drops['mkl_tile']:.3f}% + {drops['mkl_top']:.3f}% = {total:.3f}% of the supply"
    else:
        figure = "no figure for " + " and ".join(level for level in ("mkl_tile", "mkl_top") if level not in drops)

    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} check_drop_split: {figure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
