#!/usr/bin/env python3
"""Draw the Transomlight-MKL constants and write the package and the model's copy."""

import hashlib
import json
import os
import sys

import mkl_field as field
import mkl_model as model

SEED = "Transomlight-MKL constants 1"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_FILE = os.path.join(ROOT, "rtl", "mkl_constants_pkg.sv")
JSON_FILE = os.path.join(ROOT, "model", "mkl_constants.json")

ELEMENTS = model.ELEMENTS
TILES = model.TILES
HALF_ROUNDS = model.HALF_ROUNDS
CAPACITY = ELEMENTS - model.RATE


class CheckFailed(Exception):
    pass


class WordStream:
    """SHAKE-256 of the seed, read as little-endian 32-bit words."""

    def __init__(self, seed):
        self.seed = seed.encode("ascii")
        self.buffer = b""
        self.offset = 0

    def word(self):
        if self.offset + 4 > len(self.buffer):
            self.buffer = hashlib.shake_256(self.seed).digest(max(4096, 2 * len(self.buffer)))
        value = int.from_bytes(self.buffer[self.offset:self.offset + 4], "little")
        self.offset += 4
        return value

    def words(self, count):
        return [self.word() for _ in range(count)]


# draws, in stream order

def draw_beta(stream):
    while True:
        beta = stream.word()
        if beta != 0:
            return beta


def point_acceptable(beta, y, accepted):
    """y lies outside A and outside the orbits of the points already taken."""
    if y in model.offsets(beta):
        return False
    return not any(y in model.orbit(beta, point) for point in accepted)


def draw_points(stream, beta):
    accepted = []
    while len(accepted) < 4:
        y = stream.word()
        if point_acceptable(beta, y, accepted):
            accepted.append(y)
    return accepted[:2], accepted[2:]


def draw_affine(stream):
    while True:
        coefficients = stream.words(4)
        columns = model.affine_columns(coefficients)
        inverse_columns = field.invert_columns(columns)
        if inverse_columns is not None:
            return coefficients, columns, inverse_columns


def draw_capacity(stream):
    cap_leaf = stream.words(CAPACITY)
    while True:
        cap_node = stream.words(CAPACITY)
        if cap_node != cap_leaf:
            return cap_leaf, cap_node


# checks

def cauchy_points(beta, xi, eta):
    maps = model.gamma_maps(beta)
    rows = [model.apply_map(g, point) for g in maps for point in xi]
    columns = [model.apply_map(h, point) for h in maps for point in eta]
    return rows + columns


def check_points_distinct(points):
    if len(points) != 2 * ELEMENTS or len(set(points)) != len(points):
        raise CheckFailed(f"the {len(points)} Cauchy points are not {2 * ELEMENTS} distinct values")


def check_tile_pair_form(matrix, pair_map):
    for g in range(TILES):
        if sorted(pair_map[g]) != list(range(TILES)) or pair_map[g][0] != g:
            raise CheckFailed(f"PAIR_MAP[{g}] is not a permutation with slot 0 = {g}")
        for slot in range(TILES):
            for r in range(2):
                for q in range(2):
                    full = matrix[2 * g + r][2 * pair_map[g][slot] + q]
                    base = matrix[r][2 * slot + q]
                    if full != base:
                        raise CheckFailed(f"M[({g},{r}),({pair_map[g][slot]},{q})] = {full:#010x}"
                                          f" differs from base row {r} slot {slot} = {base:#010x}")


def matrix_inverse(matrix):
    """Gauss-Jordan inverse over GF(2^32), or None where the matrix is singular."""
    size = len(matrix)
    work = [list(row) + [int(i == j) for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = next((r for r in range(column, size) if work[r][column]), None)
        if pivot is None:
            return None
        work[column], work[pivot] = work[pivot], work[column]
        scale = field.inverse(work[column][column])
        work[column] = [field.mul(scale, v) for v in work[column]]
        for r in range(size):
            factor = work[r][column]
            if r != column and factor:
                work[r] = [v ^ field.mul(factor, p) for v, p in zip(work[r], work[column])]
    return [row[size:] for row in work]


def check_invertible(matrix):
    inverse = matrix_inverse(matrix)
    if inverse is None:
        raise CheckFailed("M is singular over GF(2^32)")
    size = len(matrix)
    for i in range(size):
        unit = [int(i == j) for j in range(size)]
        if model.matrix_vector(matrix, [row[i] for row in inverse]) != unit:
            raise CheckFailed(f"M times column {i} of Minv is not unit vector {i}")
    return inverse


def check_affine_inverse(forward, inverse):
    for i in range(32):
        if field.apply_columns(forward, inverse[i]) != 1 << i:
            raise CheckFailed(f"L(Linv(e{i})) != e{i}")
        if field.apply_columns(inverse, forward[i]) != 1 << i:
            raise CheckFailed(f"Linv(L(e{i})) != e{i}")


# everything

def generate():
    stream = WordStream(SEED)
    beta = draw_beta(stream)
    xi, eta = draw_points(stream, beta)
    coefficients, l_columns, l_inv_columns = draw_affine(stream)
    c = stream.word()
    round_constants = [stream.words(ELEMENTS) for _ in range(HALF_ROUNDS + 1)]
    cap_leaf, cap_node = draw_capacity(stream)

    check_points_distinct(cauchy_points(beta, xi, eta))
    matrix = model.mds_matrix(beta, xi, eta)
    pairs = model.pair_map(beta)
    check_tile_pair_form(matrix, pairs)
    matrix_inv = check_invertible(matrix)
    check_affine_inverse(l_columns, l_inv_columns)

    spine_const = [model.matrix_vector(matrix_inv, round_constants[h + 1]) for h in range(HALF_ROUNDS)]
    mds_slot = []
    for slot in range(ELEMENTS):
        row0 = field.multiply_by_columns(matrix[0][slot])
        row1 = field.multiply_by_columns(matrix[1][slot])
        mds_slot.append([[row0[bit], row1[bit]] for bit in range(32)])

    return {
        "_generated_by": "generated by model/gen_constants.py, do not edit",
        "seed": SEED,
        "ELEMENTS": ELEMENTS,
        "TILES": TILES,
        "HALF_ROUNDS": HALF_ROUNDS,
        "omega": field.OMEGA,
        "beta": beta,
        "xi": xi,
        "eta": eta,
        "affine_coefficients": coefficients,
        "affine_constant": c,
        "round_constants": round_constants,
        "MDS": matrix,
        "AFFINE_MATRIX": l_columns,
        "AFFINE_INV_MATRIX": l_inv_columns,
        "AFFINE_CONST": c,
        "AFFINE_INV_CONST": field.apply_columns(l_inv_columns, c),
        "MDS_SLOT": mds_slot,
        "INIT_CONST": round_constants[0],
        "CAP_LEAF": cap_leaf,
        "CAP_NODE": cap_node,
        "SPINE_CONST": spine_const,
        "PAIR_MAP": pairs,
    }


# package text

def word_list(values, width, labels, indent="    "):
    """One sized hex literal a line, highest index first, as a packed concatenation wants."""
    digits = (width + 3) // 4
    lines = []
    for position, (value, label) in reversed(list(enumerate(zip(values, labels)))):
        comma = "," if position else " "
        lines.append(f"{indent}{width}'h{value:0{digits}x}{comma}  // {label}")
    return lines


def element_rows(elements, indent, per_line=6):
    """A 32-bit-element vector as {e[n-1], ..., e[0]} over several lines."""
    literals = [f"32'h{e:08x}" for e in reversed(elements)]
    rows = [", ".join(literals[i:i + per_line]) for i in range(0, len(literals), per_line)]
    return [f"{indent}{row}," if i < len(rows) - 1 else f"{indent}{row}" for i, row in enumerate(rows)]


def package_text(values):
    out = []
    add = out.append
    add("// Generated by model/gen_constants.py. Do not edit.")
    add(f"// Values drawn from SHAKE-256 of \"{SEED}\".")
    add("")
    add("package mkl_constants_pkg;")
    add("")
    add(f"  localparam int unsigned ELEMENTS = {ELEMENTS};")
    add(f"  localparam int unsigned TILES = {TILES};")
    add(f"  localparam int unsigned HALF_ROUNDS = {HALF_ROUNDS};")
    add("")

    add("  // L, [i] = L(e_i)")
    add("  localparam logic [31:0][31:0] AFFINE_MATRIX = {")
    out.extend(word_list(values["AFFINE_MATRIX"], 32, [f"[{i}]" for i in range(32)]))
    add("  };")
    add("")
    add("  // Linv, [i] = Linv(e_i)")
    add("  localparam logic [31:0][31:0] AFFINE_INV_MATRIX = {")
    out.extend(word_list(values["AFFINE_INV_MATRIX"], 32, [f"[{i}]" for i in range(32)]))
    add("  };")
    add("")
    add(f"  localparam logic [31:0] AFFINE_CONST = 32'h{values['AFFINE_CONST']:08x};")
    add(f"  localparam logic [31:0] AFFINE_INV_CONST = 32'h{values['AFFINE_INV_CONST']:08x};")
    add("")

    add("  // MDS base rows, [s][i] = image of bit i of bcast_in element s, row 1 in 63:32")
    add("  localparam logic [23:0][31:0][63:0] MDS_SLOT = {")
    for slot in reversed(range(ELEMENTS)):
        add(f"    // slot element {slot}")
        entries = [row0 | (row1 << 32) for row0, row1 in values["MDS_SLOT"][slot]]
        lines = word_list(entries, 64, [f"[{slot}][{i}]" for i in range(32)])
        if slot == 0:
            out.extend(lines)
        else:
            out.extend(lines[:-1])
            last = lines[-1]
            code, comment = last.split("  //", 1)
            add(code.rstrip() + ",  //" + comment)
    add("  };")
    add("")

    add("  // K0, element e at [32e+31:32e]")
    add("  localparam logic [767:0] INIT_CONST = {")
    out.extend(element_rows(values["INIT_CONST"], "    "))
    add("  };")
    add("")
    add("  // capacity, element 16 at [31:0]")
    add("  localparam logic [255:0] CAP_LEAF = {")
    out.extend(element_rows(values["CAP_LEAF"], "    ", per_line=4))
    add("  };")
    add("  localparam logic [255:0] CAP_NODE = {")
    out.extend(element_rows(values["CAP_NODE"], "    ", per_line=4))
    add("  };")
    add("")

    add("  // [h] = Minv K[h+1], element e at [32e+31:32e]")
    add("  localparam logic [15:0][767:0] SPINE_CONST = {")
    for h in reversed(range(HALF_ROUNDS)):
        add(f"    // [{h}]")
        add("    {")
        out.extend(element_rows(values["SPINE_CONST"][h], "      "))
        add("    }" + ("," if h else ""))
    add("  };")
    add("")

    add("  // [g][h'] = index of g.h'")
    add("  localparam logic [11:0][11:0][3:0] PAIR_MAP = {")
    for g in reversed(range(TILES)):
        row = ", ".join(f"4'h{v:x}" for v in reversed(values["PAIR_MAP"][g]))
        add(f"    {{{row}}}{',' if g else ' '}  // [{g}]")
    add("  };")
    add("")
    add("endpackage")
    return "\n".join(out) + "\n"


def json_text(values):
    """One key a line, and one row a line for tables."""
    lines = []
    for key, value in values.items():
        name = json.dumps(key)
        if isinstance(value, list) and value and isinstance(value[0], list):
            rows = [f"  {json.dumps(row)}" for row in value]
            lines.append(f"{name}: [\n" + ",\n".join(rows) + "\n ]")
        else:
            lines.append(f"{name}: {json.dumps(value)}")
    return "{" + ",\n ".join(lines) + "\n}\n"


def main():
    try:
        values = generate()
    except CheckFailed as failure:
        print(f"gen_constants: check failed: {failure}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(PACKAGE_FILE), exist_ok=True)
    with open(PACKAGE_FILE, "w") as handle:
        handle.write(package_text(values))
    with open(JSON_FILE, "w") as handle:
        handle.write(json_text(values))
    print(f"wrote {os.path.relpath(PACKAGE_FILE, ROOT)} and {os.path.relpath(JSON_FILE, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
