#!/usr/bin/env python3
"""Write the mutated copy of a module for a proof against the RTL."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"{where}: expected one match of {old!r}, found {count}")
    return text.replace(old, new)


def read(name):
    return (ROOT / "rtl" / name).read_text()


# Mutant 3: the register more_blocks of context 7 inverted. Its readers and its
# own hold path all see the inverted value, as in the sign-off netlist.
def sched(hold):
    context = read("mkl_sched_context.sv")
    context = replace_once(context, "module mkl_sched_context\n", "module mkl_sched_context_mutant\n", "context")
    context = replace_once(context, "  import mkl_top_pkg::*;\n(\n",
                           "  import mkl_top_pkg::*;\n#(\n  parameter bit ACTIVE = 1'b0\n)\n(\n", "context")
    context = replace_once(context, ");\n\n  always_ff @(posedge clk) begin\n",
                           ");\n\n  logic more_blocks_q;\n\n"
                           "  assign more_blocks = more_blocks_q ^ ACTIVE;\n\n"
                           f"  always_ff @(posedge clk) begin\n    more_blocks_q <= {hold};\n", "context")
    context, count = re.subn(r"\bmore_blocks(\s*)<=", r"more_blocks_q\1<=", context)
    if count != 5:
        sys.exit(f"context: expected five loads of more_blocks, found {count}")

    top = read("mkl_sched.sv")
    top = replace_once(top, "module mkl_sched\n", "module mkl_sched_mutant\n", "sched")
    top = replace_once(top, "    mkl_sched_context u_context (",
                       "    mkl_sched_context_mutant #(.ACTIVE(p == 7)) u_context (", "sched")
    return context + "\n" + top


# Mutant 91: issue_left inverted as the load condition of current_tag_q alone.
def store(register):
    text = read("mkl_store.sv")
    text = replace_once(text, "module mkl_store (", "module mkl_store_mutant (", "store")
    right = "      right_address_q <= {head_node.row, head_node.tag.index[2:0], 1'b1};\n"
    tag = "      current_tag_q <= head_node.tag;\n"
    moved = tag if register == "current_tag_q" else right
    kept = right if register == "current_tag_q" else tag
    return replace_once(text,
                        "    if (issue_left) begin\n" + right + tag + "    end\n",
                        "    if (issue_left) begin\n" + kept + "    end\n"
                        "    if (!issue_left) begin\n" + moved + "    end\n", "store")


# Bad copy of the START mend: frst_n gates the write itself and req loads on
# that write, so the held configuration reads frst_n as well as req.
def naive_start():
    text = read("mkl_ahb_regs.sv")
    text = replace_once(text, "  assign start_write     = write_ctrl && !error_now && hwdata[0];\n",
                        "  assign start_write     = write_ctrl && !error_now && hwdata[0] && frst_n;\n", "regs")
    return replace_once(text, "    end else if (start_taken) begin\n      req <= 1'b1;\n",
                        "    end else if (start_write) begin\n      req <= 1'b1;\n", "regs")


# Bad copy of the two-edge proof, the design of af19d72: busy_state_q loads on
# start_taken and so samples frst_n on its own, apart from req.
def busy_on_taken():
    text = read("mkl_ahb_regs.sv")
    return replace_once(text,
                        "  // busy_state_q takes the START without frst_n, like the held configuration, so that a\n"
                        "  // req that rises as frst_n falls always refuses the next START at the following edge.\n"
                        "  always_ff @(posedge fclk) begin\n"
                        "    word_q       <= haddr[7:2];\n"
                        "    busy_state_q <= req || start_write || ack_sync;\n",
                        "  always_ff @(posedge fclk) begin\n"
                        "    word_q       <= haddr[7:2];\n"
                        "    busy_state_q <= req || start_taken || ack_sync;\n", "regs")


# Each bad copy changes the ports, so its proof must fail. bad_3 inverts only
# what the readers see and keeps the true value in the hold path. bad_91 inverts
# the same condition in the logic of right_address_q instead.
MUTANTS = {
    "mutant_3": lambda: sched("more_blocks"),
    "bad_3": lambda: sched("more_blocks_q"),
    "mutant_91": lambda: store("current_tag_q"),
    "bad_91": lambda: store("right_address_q"),
    "bad_start_edge": naive_start,
    "bad_start_two_edges": busy_on_taken,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(f"// {args.mutant}, written by tests/proofs/make_mutant.py\n" + MUTANTS[args.mutant]())


if __name__ == "__main__":
    main()
