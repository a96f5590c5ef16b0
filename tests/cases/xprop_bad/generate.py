#!/usr/bin/env python3
"""Writes the patches of the four-state bad cases, each taking one reset off a register."""

import difflib
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent

# The digest FIFO's out_valid_q is cleared on the first edge after the core reset,
# before the check samples, but the unknown pop on that edge leaves the FIFO's
# count of committed entries unknown, so can_reserve goes unknown and the tree stalls.
FIFO_VALID = ("rtl/mkl_dig_fifo.sv", """    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
""", """    if (rst) begin
      skid_valid_q <= 1'b0;
""")

# error_second_q drives hresp through one gate and is first written on the fclk edge
# after frst_n rises, so hresp is unknown for that cycle after reset.
AHB_RESP = ("rtl/mkl_ahb_regs.sv", """      size_error_q   <= 1'b0;
      error_second_q <= 1'b0;
""", """      size_error_q   <= 1'b0;
""")

PATCHES = {"no_reset.patch": FIFO_VALID, "hresp_no_reset.patch": AHB_RESP}


def main():
    for patch, (source, reset, no_reset) in PATCHES.items():
        before = (ROOT / source).read_text()
        if before.count(reset) != 1:
            sys.exit(f"generate: the reset that {patch} takes off is no longer in {source} as expected")
        after = before.replace(reset, no_reset)
        diff = difflib.unified_diff(before.splitlines(keepends=True), after.splitlines(keepends=True),
                                    f"a/{source}", f"b/{source}")
        (HERE / patch).write_text("".join(diff))


if __name__ == "__main__":
    main()
