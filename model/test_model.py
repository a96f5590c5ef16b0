import copy
import json
import random

import pytest

import gen_constants as gen
import mkl_field as field
import mkl_model as model

RNG_SEED = 20240611


@pytest.fixture(scope="module")
def const():
    return model.constants()


@pytest.fixture(scope="module")
def generated():
    return gen.generate()


def random_state(rng):
    return [rng.getrandbits(32) for _ in range(model.ELEMENTS)]


class ListStream:
    def __init__(self, words):
        self.values = list(words)

    def word(self):
        return self.values.pop(0)

    def words(self, count):
        return [self.word() for _ in range(count)]


# field

def test_small_levels():
    assert field.mul_ref(2, 2, 2) == 3
    assert field.mul_ref(2, 3, 2) == 1
    for bits in (2, 4, 8, 16, 32):
        half = bits // 2
        x = 1 << half
        t = field.tower_t(bits)
        assert field.mul_ref(x, x, bits) == (t << half) ^ 1


def test_inverse_edges():
    assert field.inverse(0) == 0
    assert field.inverse(1) == 1
    assert field.inverse_ref(0) == 0
    assert field.inverse_ref(1) == 1
    for a in (2, 3, 0xFFFF, 0x10000, 0xFFFF0000, 0xFFFFFFFF, 0x80000000, 0x00010001):
        assert field.mul(a, field.inverse(a)) == 1
        assert field.inverse(a) == field.inverse_ref(a)


def test_inverse_random():
    rng = random.Random(RNG_SEED)
    for _ in range(5000):
        a = rng.getrandbits(32) or 1
        assert field.mul(a, field.inverse(a)) == 1
        assert field.inverse(field.inverse(a)) == a


def test_fast_field_matches_definition():
    rng = random.Random(RNG_SEED + 1)
    for _ in range(300):
        a, b = rng.getrandbits(32), rng.getrandbits(32)
        assert field.mul(a, b) == field.mul_ref(a, b)
        assert field.square(a) == field.square_ref(a)
        assert field.inverse(a) == field.inverse_ref(a)


# affine map

def test_affine_matrix_is_the_polynomial(const):
    rng = random.Random(RNG_SEED + 2)
    l0, l1, l2, l3 = const.affine_coefficients
    for _ in range(200):
        x = rng.getrandbits(32)
        x2 = field.square(x)
        x4 = field.square(x2)
        x8 = field.square(x4)
        expected = field.mul(l0, x) ^ field.mul(l1, x2) ^ field.mul(l2, x4) ^ field.mul(l3, x8)
        assert field.apply_columns(const.affine_matrix, x) == expected


def test_affine_inverse(const):
    rng = random.Random(RNG_SEED + 3)
    inputs = [0, 1, 0xFFFFFFFF] + [rng.getrandbits(32) for _ in range(2000)]

    def b_map(x):
        return field.apply_columns(const.affine_matrix, x) ^ const.package_affine_const

    def b_inv_map(x):
        return field.apply_columns(const.affine_inv_matrix, x) ^ const.package_affine_inv_const

    for x in inputs:
        assert b_map(b_inv_map(x)) == x
        assert b_inv_map(b_map(x)) == x
        assert model.affine(x, False, const) == b_map(x)
        assert model.affine(x, True, const) == b_inv_map(x)


# MDS and the ring

def test_tile_wiring_equals_full_matrix(const):
    rng = random.Random(RNG_SEED + 4)
    vectors = [[0] * model.ELEMENTS] + [[0] * e + [1] + [0] * (23 - e) for e in range(24)]
    vectors += [random_state(rng) for _ in range(50)]
    for x in vectors:
        spine = model.pack(x)
        rows = 0
        for g in range(model.TILES):
            rows |= model.tile_mds(g, spine, const) << (64 * g)
        assert model.unpack(rows) == model.matrix_vector(const.matrix, x)


def test_package_matrix_matches_definition(const):
    assert const.data["MDS"] == const.matrix
    assert const.pair_map == model.pair_map(const.beta)


def test_spine_form(const):
    rng = random.Random(RNG_SEED + 5)
    for h in range(model.HALF_ROUNDS):
        x = random_state(rng)
        shifted = model.unpack(model.spine_add(model.pack(x), h, const))
        left = model.matrix_vector(const.matrix, shifted)
        right = [y ^ k for y, k in zip(model.matrix_vector(const.matrix, x), const.round_constants[h + 1])]
        assert left == right


def test_ring_equals_definition(const):
    rng = random.Random(RNG_SEED + 6)
    states = [[0] * model.ELEMENTS] + [random_state(rng) for _ in range(20)]
    for state in states:
        for h in range(model.HALF_ROUNDS):
            assert model.ring_half_round(state, h, const) == model.half_round(state, h, const)
        assert model.ring_permutation(state, const) == model.permutation(state, const)


def test_permutation_is_a_bijection_sample(const):
    rng = random.Random(RNG_SEED + 7)
    outputs = {tuple(model.permutation(random_state(rng), const)) for _ in range(200)}
    assert len(outputs) == 200


# sponge and tree

@pytest.mark.parametrize("length, blocks", [(1, 1), (3, 1), (4, 2), (5, 2), (1023, 256)])
def test_padding_blocks(length, blocks):
    assert model.block_count(length) == blocks
    beats = [(b + 1) << 100 for b in range(length)]
    padded = model.padded_blocks(beats, length)
    assert len(padded) == blocks
    flat = [element for block in padded for element in block]
    assert flat[4 * length] == 1
    assert not any(flat[4 * length + 1:])
    assert model.unpack(beats[-1], 4) == flat[4 * length - 4:4 * length]


def test_padding_of_short_and_long_columns():
    assert model.padded_blocks([7], 3) == model.padded_blocks([7, 0, 0], 3)
    assert model.padded_blocks([7, 8, 9, 10], 3) == model.padded_blocks([7, 8, 9], 3)


def test_tree_of_four(const):
    rng = random.Random(RNG_SEED + 8)
    length = 6
    columns = [[rng.getrandbits(128) for _ in range(length)] for _ in range(4)]
    digests = model.tree(columns, 2, const=const)

    leaves = []
    for column in columns:
        beats = column + [1, 0]
        state = [0] * 16 + list(const.cap_leaf)
        for start in (0, 4):
            block = []
            for beat in beats[start:start + 4]:
                block += [(beat >> (32 * i)) & 0xFFFFFFFF for i in range(4)]
            state = model.permutation([s ^ b for s, b in zip(state, block + [0] * 8)], const)
        leaves.append(state[:8])

    def node(left, right):
        return model.permutation(left + right + list(const.cap_node), const)[:8]

    level1 = [node(leaves[0], leaves[1]), node(leaves[2], leaves[3])]
    root = node(level1[0], level1[1])
    expected = {(0, i): model.pack(leaves[i]) for i in range(4)}
    expected[(1, 0)] = model.pack(level1[0])
    expected[(1, 1)] = model.pack(level1[1])
    expected[(2, 0)] = model.pack(root)
    assert digests == expected


def test_single_leaf_tree(const):
    column = [5, 6]
    assert model.tree([column], 0, const=const) == {(0, 0): model.leaf_digest(column, 2, const)}


# generator

def test_generated_files_are_current(generated):
    with open(gen.JSON_FILE) as handle:
        assert json.load(handle) == json.loads(gen.json_text(generated))
    with open(gen.PACKAGE_FILE) as handle:
        assert handle.read() == gen.package_text(generated)


def test_generator_checks_pass(generated):
    gen.check_points_distinct(gen.cauchy_points(generated["beta"], generated["xi"], generated["eta"]))
    gen.check_tile_pair_form(generated["MDS"], generated["PAIR_MAP"])
    gen.check_invertible(generated["MDS"])
    gen.check_affine_inverse(generated["AFFINE_MATRIX"], generated["AFFINE_INV_MATRIX"])


def test_check_points_distinct_fails(generated):
    points = gen.cauchy_points(generated["beta"], generated["xi"], generated["eta"])
    points[30] = points[3]
    with pytest.raises(gen.CheckFailed):
        gen.check_points_distinct(points)


def test_check_tile_pair_form_fails_on_matrix(generated):
    matrix = copy.deepcopy(generated["MDS"])
    matrix[7][11] ^= 1
    with pytest.raises(gen.CheckFailed):
        gen.check_tile_pair_form(matrix, generated["PAIR_MAP"])


def test_check_tile_pair_form_fails_on_pair_map(generated):
    pairs = copy.deepcopy(generated["PAIR_MAP"])
    pairs[5][2], pairs[5][3] = pairs[5][3], pairs[5][2]
    with pytest.raises(gen.CheckFailed):
        gen.check_tile_pair_form(generated["MDS"], pairs)


def test_check_invertible_fails(generated):
    matrix = copy.deepcopy(generated["MDS"])
    matrix[9] = list(matrix[4])
    with pytest.raises(gen.CheckFailed):
        gen.check_invertible(matrix)


def test_check_affine_inverse_fails(generated):
    inverse = list(generated["AFFINE_INV_MATRIX"])
    inverse[17] ^= 1 << 3
    with pytest.raises(gen.CheckFailed):
        gen.check_affine_inverse(generated["AFFINE_MATRIX"], inverse)


def test_generator_exits_nonzero_on_failure(monkeypatch, capsys):
    def broken(matrix):
        raise gen.CheckFailed("forced")
    monkeypatch.setattr(gen, "check_invertible", broken)
    assert gen.main() == 1
    assert "check failed: forced" in capsys.readouterr().err


def test_draw_rejections(generated):
    beta = generated["beta"]
    assert gen.draw_beta(ListStream([0, 0, 9])) == 9

    in_a = field.mul(field.OMEGA, beta)
    assert not gen.point_acceptable(beta, 0, [])
    assert not gen.point_acceptable(beta, in_a, [])
    xi0 = generated["xi"][0]
    same_orbit = model.apply_map(model.gamma_maps(beta)[7], xi0)
    assert not gen.point_acceptable(beta, same_orbit, [xi0])
    assert gen.point_acceptable(beta, generated["xi"][1], [xi0])

    singular = [1 << i for i in range(32)]
    singular[12] = singular[4]
    assert field.invert_columns(singular) is None

    cap = list(range(8))
    assert gen.draw_capacity(ListStream(cap + cap + cap[::-1])) == (cap, cap[::-1])


def test_seed_stream():
    stream = gen.WordStream(gen.SEED)
    first = stream.words(3000)
    digest = gen.hashlib.shake_256(gen.SEED.encode("ascii")).digest(12000)
    assert first == [int.from_bytes(digest[4 * i:4 * i + 4], "little") for i in range(3000)]
