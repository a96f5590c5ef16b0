#!/usr/bin/env python3
"""Writes the lint's bad cases as patches of rtl/mkl_tile.sv into the folder given."""

import difflib
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent.parent
SOURCE = "rtl/mkl_tile.sv"
SCAN_OUT = "  assign scan_out = '0;\n"

# A four-bit constant on the eight-bit scan_out is a message that no waiver covers, and
# reading scan_en leaves the waiver of its unused port with nothing to match.
CASES = {
    "width": "  assign scan_out = 4'h0;\n",
    "scan_en_read": "  assign scan_out = {8{scan_en}};\n",
}


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    before = (ROOT / SOURCE).read_text()
    if before.count(SCAN_OUT) != 1:
        sys.exit(f"generate: the tie of scan_out is no longer in {SOURCE} as expected")

    for name, line in CASES.items():
        after = before.replace(SCAN_OUT, line)
        diff = difflib.unified_diff(before.splitlines(keepends=True), after.splitlines(keepends=True),
                                    f"a/{SOURCE}", f"b/{SOURCE}")
        (out / f"{name}.patch").write_text("".join(diff))


if __name__ == "__main__":
    main()
