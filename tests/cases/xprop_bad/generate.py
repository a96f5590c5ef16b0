#!/usr/bin/env python3
"""Writes a patch that takes the reset off the digest FIFO's output valid register."""

import difflib
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
SOURCE = "rtl/mkl_dig_fifo.sv"

RESET = """    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
"""
NO_RESET = """    if (rst) begin
      skid_valid_q <= 1'b0;
"""


def main():
    before = (ROOT / SOURCE).read_text()
    if before.count(RESET) != 1:
        sys.exit(f"generate: the reset of out_valid_q is no longer in {SOURCE} as expected")
    after = before.replace(RESET, NO_RESET)
    diff = difflib.unified_diff(before.splitlines(keepends=True), after.splitlines(keepends=True),
                                f"a/{SOURCE}", f"b/{SOURCE}")
    (HERE / "no_reset.patch").write_text("".join(diff))


if __name__ == "__main__":
    main()
