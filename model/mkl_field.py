"""GF(2^32) as an iterated quadratic tower, and GF(2) bit matrices."""

import functools

WIDTH = 32


# definition

def tower_t(bits):
    """Generator of the subfield below a level of `bits` bits (t in X^2 = tX + 1)."""
    half = bits // 2
    return 1 if half == 1 else 1 << (half // 2)


def mul_ref(a, b, bits=WIDTH):
    if bits == 1:
        return a & b
    half = bits // 2
    mask = (1 << half) - 1
    a0, a1 = a & mask, a >> half
    b0, b1 = b & mask, b >> half
    low = mul_ref(a0, b0, half) ^ mul_ref(a1, b1, half)
    high = (mul_ref(a0, b1, half) ^ mul_ref(a1, b0, half)
            ^ mul_ref(mul_ref(a1, b1, half), tower_t(bits), half))
    return low | (high << half)


def square_ref(a, bits=WIDTH):
    return mul_ref(a, a, bits)


def inverse_ref(a, bits=WIDTH):
    if bits == 1:
        return a
    half = bits // 2
    mask = (1 << half) - 1
    a0, a1 = a & mask, a >> half
    t = tower_t(bits)
    a1t = mul_ref(a1, t, half)
    norm = square_ref(a0, half) ^ mul_ref(a0, a1t, half) ^ square_ref(a1, half)
    norm_inv = inverse_ref(norm, half)
    return mul_ref(a0 ^ a1t, norm_inv, half) | (mul_ref(a1, norm_inv, half) << half)


# log tables for GF(2^8) and GF(2^16)

def _order_divides(element, exponent, mul_fn):
    result, base = 1, element
    while exponent:
        if exponent & 1:
            result = mul_fn(result, base)
        base = mul_fn(base, base)
        exponent >>= 1
    return result == 1


def _log_tables(bits, mul_fn, prime_factors):
    order = (1 << bits) - 1
    generator = next(g for g in range(2, 1 << bits)
                     if not any(_order_divides(g, order // p, mul_fn) for p in prime_factors))
    exp = [0] * (2 * order)
    log = [0] * (1 << bits)
    value = 1
    for power in range(order):
        exp[power] = value
        exp[power + order] = value
        log[value] = power
        value = mul_fn(value, generator)
    return exp, log


_EXP8, _LOG8 = _log_tables(8, lambda a, b: mul_ref(a, b, 8), (3, 5, 17))


def _mul8(a, b):
    if a == 0 or b == 0:
        return 0
    return _EXP8[_LOG8[a] + _LOG8[b]]


def _mul16_from8(a, b):
    a0, a1 = a & 0xFF, a >> 8
    b0, b1 = b & 0xFF, b >> 8
    high11 = _mul8(a1, b1)
    low = _mul8(a0, b0) ^ high11
    high = _mul8(a0, b1) ^ _mul8(a1, b0) ^ _mul8(high11, tower_t(16))
    return low | (high << 8)


_EXP16, _LOG16 = _log_tables(16, _mul16_from8, (3, 5, 17, 257))
_ORDER16 = 0xFFFF
_LOG_T16 = _LOG16[tower_t(32)]


# fast GF(2^32)

def mul(a, b):
    exp, log = _EXP16, _LOG16
    a0, a1 = a & 0xFFFF, a >> 16
    b0, b1 = b & 0xFFFF, b >> 16
    p00 = exp[log[a0] + log[b0]] if a0 and b0 else 0
    p01 = exp[log[a0] + log[b1]] if a0 and b1 else 0
    p10 = exp[log[a1] + log[b0]] if a1 and b0 else 0
    if a1 and b1:
        log11 = log[a1] + log[b1]
        p11 = exp[log11 % _ORDER16]
        p11t = exp[log11 % _ORDER16 + _LOG_T16]
    else:
        p11 = p11t = 0
    return (p00 ^ p11) | ((p01 ^ p10 ^ p11t) << 16)


def square(a):
    return mul(a, a)


def inverse(a):
    if a == 0:
        return 0
    exp, log = _EXP16, _LOG16
    a0, a1 = a & 0xFFFF, a >> 16
    a1t = exp[log[a1] + _LOG_T16] if a1 else 0
    norm = 0
    if a0:
        norm ^= exp[2 * log[a0]]
        if a1:
            norm ^= exp[log[a0] + log[a1t]]
    if a1:
        norm ^= exp[2 * log[a1]]
    log_norm_inv = _ORDER16 - log[norm]
    low = exp[log[a0 ^ a1t] + log_norm_inv] if a0 ^ a1t else 0
    high = exp[log[a1] + log_norm_inv] if a1 else 0
    return low | (high << 16)


OMEGA = 2


def omega_power(k):
    return (1, OMEGA, mul(OMEGA, OMEGA))[k % 3]


# GF(2) bit matrices, as a list of column images: columns[i] = map(1 << i)

def columns_of(linear_map, width=WIDTH):
    return [linear_map(1 << i) for i in range(width)]


def apply_columns(columns, x):
    result = 0
    i = 0
    while x:
        if x & 1:
            result ^= columns[i]
        x >>= 1
        i += 1
    return result


def invert_columns(columns):
    """Columns of the inverse map, or None where the map is singular."""
    width = len(columns)
    pairs = [[image, 1 << i] for i, image in enumerate(columns)]
    for bit in range(width):
        pivot = next((k for k in range(bit, width) if pairs[k][0] >> bit & 1), None)
        if pivot is None:
            return None
        pairs[bit], pairs[pivot] = pairs[pivot], pairs[bit]
        for k in range(width):
            if k != bit and pairs[k][0] >> bit & 1:
                pairs[k][0] ^= pairs[bit][0]
                pairs[k][1] ^= pairs[bit][1]
    return [pairs[bit][1] for bit in range(width)]


def byte_tables(columns, shift_out=0):
    """Per input byte, the 256 images of a linear map given by its columns."""
    tables = []
    for byte in range(len(columns) // 8):
        basis = [columns[8 * byte + i] << shift_out for i in range(8)]
        table = [0] * 256
        for value in range(1, 256):
            low = value & -value
            table[value] = table[value ^ low] ^ basis[low.bit_length() - 1]
        tables.append(table)
    return tables


@functools.cache
def multiply_by_columns(constant):
    return columns_of(lambda x: mul(constant, x))
