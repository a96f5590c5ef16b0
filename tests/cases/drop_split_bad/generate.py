#!/usr/bin/env python3
"""Writes the two levels' sign-off reports with the tile's drop over its share."""

import json
from pathlib import Path

HERE = Path(__file__).resolve().parent

# The top is within its 2.0%, and the tile's 0.05 points over its 0.5%
# also take the sum over 2.5%.
DROPS = {"mkl_tile": 0.55, "mkl_top": 1.98}


def main():
    for level, drop in DROPS.items():
        report = {"name": level, "top": level, "verdict": "FAIL",
                  "figures": {"ir_drop_pct": drop, "ir_drop_mv": round(drop * 7.0, 2)},
                  "checks": {"ir": {"status": "fail", "figures": {"ir_drop_pct": drop}}}}
        folder = HERE / level
        folder.mkdir(exist_ok=True)
        (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")


if __name__ == "__main__":
    main()
