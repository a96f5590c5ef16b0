#!/usr/bin/env python3
"""Reference model of the Transomlight-MKL sponge, permutation and tree."""

import argparse
import functools
import json
import os
import random

import mkl_field as field

ELEMENTS = 24
TILES = 12
HALF_ROUNDS = 16
RATE = 16
DIGEST_ELEMENTS = 8
BEATS_PER_BLOCK = 4
MASK32 = 0xFFFFFFFF

CONSTANTS_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mkl_constants.json")


# vectors

def pack(elements):
    value = 0
    for e, element in enumerate(elements):
        value |= element << (32 * e)
    return value


def unpack(value, count=ELEMENTS):
    return [(value >> (32 * e)) & MASK32 for e in range(count)]


# group of twelve affine maps, map 4k + j is y -> w^k y + A[j]

def offsets(beta):
    """A = {0, beta, w beta, w^2 beta}, in the order of j."""
    return [0, beta, field.mul(field.OMEGA, beta), field.mul(field.omega_power(2), beta)]


def gamma_maps(beta):
    return [(k, a) for k in range(3) for a in offsets(beta)]


def apply_map(gmap, y):
    k, a = gmap
    return field.mul(field.omega_power(k), y) ^ a


def compose(first, second):
    """first . second, that is y -> first(second(y))."""
    k1, a1 = first
    k2, a2 = second
    return ((k1 + k2) % 3, field.mul(field.omega_power(k1), a2) ^ a1)


def invert_map(gmap):
    k, a = gmap
    return ((-k) % 3, field.mul(field.omega_power(-k), a))


def orbit(beta, y):
    return {apply_map(gmap, y) for gmap in gamma_maps(beta)}


def pair_map(beta):
    maps = gamma_maps(beta)
    return [[maps.index(compose(g, h)) for h in maps] for g in maps]


def mds_matrix(beta, xi, eta):
    """M[2g + r][2h + q] = 1 / (xi_r + (g^-1 . h)(eta_q))."""
    maps = gamma_maps(beta)
    matrix = [[0] * ELEMENTS for _ in range(ELEMENTS)]
    for g, gmap in enumerate(maps):
        g_inv = invert_map(gmap)
        for h, hmap in enumerate(maps):
            relative = compose(g_inv, hmap)
            for r in range(2):
                for q in range(2):
                    matrix[2 * g + r][2 * h + q] = field.inverse(xi[r] ^ apply_map(relative, eta[q]))
    return matrix


def affine_columns(coefficients):
    """Columns of L(x) = l0 x + l1 x^2 + l2 x^4 + l3 x^8."""
    def linearized(x):
        result = 0
        power = x
        for coefficient in coefficients:
            result ^= field.mul(coefficient, power)
            power = field.square(power)
        return result
    return field.columns_of(linearized)


def matrix_vector(matrix, x):
    result = []
    for row in matrix:
        total = 0
        for coefficient, element in zip(row, x):
            total ^= field.mul(coefficient, element)
        result.append(total)
    return result


def column_tables(matrix):
    """Byte tables of x -> M x, each entry a 768-bit image."""
    tables = []
    for column in range(ELEMENTS):
        images = [0] * 32
        for row in range(ELEMENTS):
            coefficient_columns = field.multiply_by_columns(matrix[row][column])
            for bit in range(32):
                images[bit] |= coefficient_columns[bit] << (32 * row)
        tables.append(field.byte_tables(images))
    return tables


def apply_byte_tables(tables, elements):
    result = 0
    for element_tables, element in zip(tables, elements):
        for table in element_tables:
            result ^= table[element & 0xFF]
            element >>= 8
    return result


# constants

class Constants:
    def __init__(self, data):
        self.data = data
        self.beta = data["beta"]
        self.xi = data["xi"]
        self.eta = data["eta"]
        self.affine_coefficients = data["affine_coefficients"]
        self.affine_constant = data["affine_constant"]
        self.round_constants = data["round_constants"]
        self.cap_leaf = data["CAP_LEAF"]
        self.cap_node = data["CAP_NODE"]

        # definition side
        self.matrix = mds_matrix(self.beta, self.xi, self.eta)
        self.matrix_tables = column_tables(self.matrix)
        self.l_columns = affine_columns(self.affine_coefficients)
        self.l_inv_columns = field.invert_columns(self.l_columns)
        self.l_tables = field.byte_tables(self.l_columns)
        self.l_inv_tables = field.byte_tables(self.l_inv_columns)
        self.l_inv_constant = field.apply_columns(self.l_inv_columns, self.affine_constant)

        # package side, as the RTL sees it
        self.affine_matrix = data["AFFINE_MATRIX"]
        self.affine_inv_matrix = data["AFFINE_INV_MATRIX"]
        self.package_affine_tables = field.byte_tables(self.affine_matrix)
        self.package_affine_inv_tables = field.byte_tables(self.affine_inv_matrix)
        self.package_affine_const = data["AFFINE_CONST"]
        self.package_affine_inv_const = data["AFFINE_INV_CONST"]
        self.init_const = pack(data["INIT_CONST"])
        self.spine_const = [pack(entry) for entry in data["SPINE_CONST"]]
        self.pair_map = data["PAIR_MAP"]
        self.mds_slot = [[row0 | (row1 << 32) for row0, row1 in slot] for slot in data["MDS_SLOT"]]
        self.slot_tables = [field.byte_tables(slot) for slot in self.mds_slot]

    @classmethod
    def load(cls, path=CONSTANTS_FILE):
        with open(path) as handle:
            return cls(json.load(handle))


@functools.cache
def constants():
    return Constants.load()


# direct definition

def affine(x, inverse_map=False, const=None):
    const = const or constants()
    tables = const.l_inv_tables if inverse_map else const.l_tables
    offset = const.l_inv_constant if inverse_map else const.affine_constant
    return (tables[0][x & 0xFF] ^ tables[1][(x >> 8) & 0xFF]
            ^ tables[2][(x >> 16) & 0xFF] ^ tables[3][x >> 24] ^ offset)


def mds(state, const=None):
    const = const or constants()
    return unpack(apply_byte_tables(const.matrix_tables, state))


def half_round(state, h, const=None):
    const = const or constants()
    binv = h % 2 == 0
    x = [affine(field.inverse(element), binv, const) for element in state]
    x = mds(x, const)
    return [element ^ constant for element, constant in zip(x, const.round_constants[h + 1])]


def permutation(state, const=None):
    const = const or constants()
    x = [element ^ constant for element, constant in zip(state, const.round_constants[0])]
    for h in range(HALF_ROUNDS):
        x = half_round(x, h, const)
    return x


# ring view, from the package values

def sbox(x, binv, const=None):
    """P_out of one element: inverse, then Binv (binv = 1) or B."""
    const = const or constants()
    tables = const.package_affine_inv_tables if binv else const.package_affine_tables
    offset = const.package_affine_inv_const if binv else const.package_affine_const
    y = field.inverse(x)
    return (tables[0][y & 0xFF] ^ tables[1][(y >> 8) & 0xFF]
            ^ tables[2][(y >> 16) & 0xFF] ^ tables[3][y >> 24] ^ offset)


def spine_add(x, h, const=None):
    """SP: the 768 collected bits plus the half-round's spine constant."""
    const = const or constants()
    return x ^ const.spine_const[h]


def tile_bcast(g, spine, const=None):
    """bcast_in of tile g: slot h' carries spine pair PAIR_MAP[g][h']."""
    const = const or constants()
    value = 0
    for slot, pair in enumerate(const.pair_map[g]):
        value |= ((spine >> (64 * pair)) & ((1 << 64) - 1)) << (64 * slot)
    return value


def tile_rows(bcast_in, const=None):
    """The tile's two MDS rows from its own bcast_in, through MDS_SLOT."""
    const = const or constants()
    return apply_byte_tables(const.slot_tables, unpack(bcast_in))


def tile_mds(g, spine, const=None):
    return tile_rows(tile_bcast(g, spine, const), const)


def ring_half_round(state, h, const=None):
    const = const or constants()
    collected = pack([sbox(element, h % 2 == 0, const) for element in state])
    spine = spine_add(collected, h, const)
    rows = 0
    for g in range(TILES):
        rows |= tile_mds(g, spine, const) << (64 * g)
    return unpack(rows)


def ring_permutation(state, const=None):
    const = const or constants()
    x = unpack(pack(state) ^ const.init_const)
    for h in range(HALF_ROUNDS):
        x = ring_half_round(x, h, const)
    return x


# sponge

def block_count(length):
    return length // BEATS_PER_BLOCK + 1


def padded_blocks(beats, length):
    """Blocks of a column of `length` beats, as lists of 16 elements.

    Missing beats are taken as zero and beats past `length` are dropped,
    as the column memory does after an early or a late col_last.
    """
    column = list(beats[:length]) + [0] * max(0, length - len(beats))
    column.append(1)
    column += [0] * (BEATS_PER_BLOCK * block_count(length) - len(column))
    blocks = []
    for start in range(0, len(column), BEATS_PER_BLOCK):
        elements = []
        for beat in column[start:start + BEATS_PER_BLOCK]:
            elements += unpack(beat, 4)
        blocks.append(elements)
    return blocks


def leaf_digest(beats, length, const=None):
    const = const or constants()
    state = [0] * RATE + list(const.cap_leaf)
    for block in padded_blocks(beats, length):
        for e in range(RATE):
            state[e] ^= block[e]
        state = permutation(state, const)
    return pack(state[:DIGEST_ELEMENTS])


def node_digest(left, right, const=None):
    const = const or constants()
    state = unpack(left, DIGEST_ELEMENTS) + unpack(right, DIGEST_ELEMENTS) + list(const.cap_node)
    return pack(permutation(state, const)[:DIGEST_ELEMENTS])


def tree(columns, k, length=None, const=None):
    """Every digest of a tree of 2^k leaves, keyed by (level, index)."""
    const = const or constants()
    if len(columns) != 1 << k:
        raise ValueError(f"a tree of TREE_LOG {k} takes {1 << k} columns, got {len(columns)}")
    length = len(columns[0]) if length is None else length
    digests = {}
    for index, column in enumerate(columns):
        digests[(0, index)] = leaf_digest(column, length, const)
    for level in range(1, k + 1):
        for index in range(1 << (k - level)):
            digests[(level, index)] = node_digest(digests[(level - 1, 2 * index)],
                                                  digests[(level - 1, 2 * index + 1)], const)
    return digests


# command line

def demo():
    rng = random.Random(1)
    zero = [0] * ELEMENTS
    print("permutation(0):")
    print("  " + " ".join(f"{e:08x}" for e in permutation(zero)))
    state = [rng.getrandbits(32) for _ in range(ELEMENTS)]
    print("state:")
    print("  " + " ".join(f"{e:08x}" for e in state))
    print("permutation(state):")
    print("  " + " ".join(f"{e:08x}" for e in permutation(state)))
    print("half-round outputs of state, element 0 and 23:")
    x = [e ^ c for e, c in zip(state, constants().round_constants[0])]
    for h in range(HALF_ROUNDS):
        x = half_round(x, h)
        print(f"  h={h:2d} {x[0]:08x} {x[23]:08x}")
    beats = [rng.getrandbits(128) for _ in range(5)]
    print(f"leaf_digest(5 beats, L=5) = {leaf_digest(beats, 5):064x}")
    print(f"leaf_digest([0], L=1)     = {leaf_digest([0], 1):064x}")
    columns = [[rng.getrandbits(128) for _ in range(3)] for _ in range(4)]
    digests = tree(columns, 2)
    for (level, index), digest in sorted(digests.items()):
        print(f"tree k=2 L=3 ({level},{index}) {digest:064x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--demo", action="store_true", help="print a few vectors")
    parser.add_argument("--permute", metavar="HEX", nargs=ELEMENTS,
                        help="print permutation() of 24 elements given in hex, element 0 first")
    args = parser.parse_args()
    if args.permute:
        print(" ".join(f"{e:08x}" for e in permutation([int(v, 16) for v in args.permute])))
    elif args.demo:
        demo()
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
