# ============================================================
# test_gf.py   Field arithmetic, matrices and profile decoding
# ============================================================

import itertools
import random

import pytest

from ec_model import gf


def long_division_product(a, b):
    """Carry-less product reduced by x^8 + x^4 + x^3 + x^2 + 1, written apart from the model."""
    product = 0
    for bit in range(8):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(14, 7, -1):
        if product >> bit & 1:
            product ^= 0b1_0001_1101 << (bit - 8)
    return product


# Field

def test_reduction_of_x8():
    assert gf.multiply(0x80, 0x02) == 0x1D
    assert gf.multiply(0x80, 0x04) == 0x3A


def test_two_generates_the_field():
    powers = {gf.power(2, e) for e in range(255)}
    assert len(powers) == 255 and 0 not in powers
    assert gf.power(2, 255) == 1


def test_multiply_exhaustive():
    for a, b in itertools.product(range(256), repeat=2):
        expected = long_division_product(a, b)
        assert gf.multiply(a, b) == expected, (a, b)
        assert gf.fast_multiply(a, b) == expected, (a, b)


def test_inverse():
    for a in range(1, 256):
        assert gf.multiply(a, gf.inverse(a)) == 1
    with pytest.raises(ZeroDivisionError):
        gf.inverse(0)


# Binary matrix

def test_matrix_columns():
    for c in range(256):
        rows = gf.matrix(c)
        for i in range(8):
            column = sum(((rows[k] >> i) & 1) << k for k in range(8))
            assert column == gf.multiply(c, 1 << i)


def test_matrix_vector_exhaustive():
    for c in range(256):
        rows = gf.matrix(c)
        for d in range(256):
            assert gf.matrix_vector(rows, d) == gf.multiply(c, d), (c, d)


def test_identity_matrix():
    assert gf.matrix(1) == [1 << k for k in range(8)]


# Strips

def test_scale_and_xor():
    rng = random.Random(5)
    data = rng.randbytes(4096)
    for c in (0, 1, 0x53, 0xFF):
        assert gf.scale(c, data) == bytes(gf.multiply(c, d) for d in data)
    other = rng.randbytes(4096)
    assert gf.xor_bytes(data, other) == bytes(x ^ y for x, y in zip(data, other))


# Profiles

def test_profile_packing():
    rows = [[16 * r + j + 1 for j in range(8)] for r in range(4)]
    value = gf.pack_profile(rows)
    for r, j in itertools.product(range(4), range(8)):
        assert (value >> (64 * r + 8 * j)) & 0xFF == rows[r][j]
    assert gf.unpack_profile(value) == rows
    assert gf.pack_profile([[0] * 7 + [0xAB]]) == 0xAB << 56
    assert gf.pack_profile([[0]] * 3 + [[0xCD]]) == 0xCD << 192


def test_standard_profile_values():
    assert gf.STANDARD_ROWS[0] == [1] * 8
    assert [row[0] for row in gf.STANDARD_ROWS] == [1] * 4
    assert gf.unpack_profile(gf.STANDARD_PROFILE) == gf.STANDARD_ROWS


def encode_stripe(rows, data_strips, parity_rows, length, seed):
    rng = random.Random(seed)
    data = {j: rng.randbytes(length) for j in range(data_strips)}
    dmask = (1 << data_strips) - 1
    pmask = (1 << parity_rows) - 1
    parity = gf.encode(rows, data, dmask, pmask)
    strips = dict(data)
    strips.update({8 + r: parity[r] for r in range(parity_rows)})
    return data, strips


def check_every_erasure(rows, data_strips, parity_rows):
    data, strips = encode_stripe(rows, data_strips, parity_rows, 16, data_strips * 10 + parity_rows)
    names = sorted(strips)
    for lost in range(parity_rows + 1):
        for erased in itertools.combinations(names, lost):
            surviving = {k: v for k, v in strips.items() if k not in erased}
            assert gf.recover(rows, data_strips, surviving) == data, erased


def test_standard_profile_recovers_any_four():
    check_every_erasure(gf.STANDARD_ROWS, 8, 4)


@pytest.mark.parametrize("data_strips,parity_rows", [(1, 1), (2, 2), (4, 2), (6, 3), (8, 1), (8, 2), (5, 4)])
def test_other_profiles_recover(data_strips, parity_rows):
    rows = gf.cauchy_rows(data_strips, parity_rows)
    assert all(c == 0 for row in rows for c in row[data_strips:])
    assert all(c == 0 for row in rows[parity_rows:] for c in row)
    check_every_erasure(rows, data_strips, parity_rows)


def test_repeated_column_is_not_recoverable():
    rows = [list(row) for row in gf.STANDARD_ROWS]
    for row in rows:
        row[3] = row[2]
    with pytest.raises(gf.SingularMatrix):
        check_every_erasure(rows, 8, 4)


def test_partial_update_matches_full_encode():
    rng = random.Random(9)
    old = {j: rng.randbytes(256) for j in range(8)}
    new = dict(old)
    changed = {j: rng.randbytes(256) for j in (1, 4, 7)}
    new.update(changed)
    before = gf.encode(gf.STANDARD_ROWS, old)
    after = gf.update(gf.STANDARD_ROWS, before, {j: old[j] for j in changed}, changed)
    assert after == gf.encode(gf.STANDARD_ROWS, new)
