# ============================================================
# gf.py   GF(2^8) arithmetic and coefficient profiles
# ============================================================

POLYNOMIAL = 0x11D
ROWS = 4
STRIPS = 8


class SingularMatrix(ValueError):
    pass


# Field arithmetic

def multiply(a, b, polynomial=POLYNOMIAL):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= polynomial
    return product


def _build_tables():
    exp = [0] * 512
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value = multiply(value, 2)
    for power in range(255, 512):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = _build_tables()


def fast_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("0 has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def power(a, exponent):
    result = 1
    for _ in range(exponent):
        result = fast_multiply(result, a)
    return result


# Binary matrix of a coefficient

def matrix(coefficient):
    """Rows of the 8x8 matrix: bit i of row k is bit k of coefficient * x^i."""
    columns = [multiply(coefficient, 1 << i) for i in range(8)]
    return [sum(((columns[i] >> k) & 1) << i for i in range(8)) for k in range(8)]


def matrix_vector(rows, data):
    result = 0
    for k, row in enumerate(rows):
        result |= (bin(row & data).count("1") & 1) << k
    return result


# Whole strips

_SCALE = [bytes(fast_multiply(c, d) for d in range(256)) for c in range(256)]


def scale(coefficient, data):
    return data.translate(_SCALE[coefficient])


def xor_bytes(a, b):
    if len(a) != len(b):
        raise ValueError("strips differ in length")
    return (int.from_bytes(a, "little") ^ int.from_bytes(b, "little")).to_bytes(len(a), "little")


# Profiles

def pack_profile(rows):
    value = 0
    for r, row in enumerate(rows):
        for j, coefficient in enumerate(row):
            if not 0 <= coefficient <= 255 or r >= ROWS or j >= STRIPS:
                raise ValueError("profile entry out of range")
            value |= coefficient << (64 * r + 8 * j)
    return value


def unpack_profile(value):
    return [[(value >> (64 * r + 8 * j)) & 0xFF for j in range(STRIPS)] for r in range(ROWS)]


def cauchy_rows(data_strips, parity_rows):
    """Cauchy rows scaled so that row 0 and column 0 are all ones, zero outside k x m.

    Scaling whole rows and columns keeps every square submatrix nonsingular, so any
    parity_rows erasures of the data_strips + parity_rows strips can be recovered.
    """
    if not 1 <= data_strips <= STRIPS or not 1 <= parity_rows <= ROWS:
        raise ValueError("profile size out of range")
    rows = [[inverse(r ^ (parity_rows + j)) for j in range(data_strips)] for r in range(parity_rows)]
    for j in range(data_strips):
        column_scale = inverse(rows[0][j])
        for r in range(parity_rows):
            rows[r][j] = fast_multiply(rows[r][j], column_scale)
    for r in range(parity_rows):
        row_scale = inverse(rows[r][0])
        rows[r] = [fast_multiply(c, row_scale) for c in rows[r]]
    padded = [row + [0] * (STRIPS - data_strips) for row in rows]
    return padded + [[0] * STRIPS for _ in range(ROWS - parity_rows)]


def cauchy_profile(data_strips, parity_rows):
    return pack_profile(cauchy_rows(data_strips, parity_rows))


STANDARD_ROWS = cauchy_rows(8, 4)
STANDARD_PROFILE = pack_profile(STANDARD_ROWS)


# Encoding

def encode(rows, strips, dmask=0xFF, pmask=0xF):
    """Parity of a full-stripe write. strips maps data strip index to bytes."""
    length = len(next(iter(strips.values())))
    parity = {}
    for r in range(ROWS):
        if not pmask >> r & 1:
            continue
        accumulator = 0
        for j in range(STRIPS):
            if dmask >> j & 1:
                accumulator ^= int.from_bytes(scale(rows[r][j], strips[j]), "little")
        parity[r] = accumulator.to_bytes(length, "little")
    return parity


def update(rows, old_parity, old_data, new_data, pmask=0xF):
    """Parity after a partial write. old_data and new_data map changed strips to bytes."""
    parity = {}
    for r in range(ROWS):
        if not pmask >> r & 1:
            continue
        accumulator = int.from_bytes(old_parity[r], "little")
        for j, new in new_data.items():
            delta = xor_bytes(old_data[j], new)
            accumulator ^= int.from_bytes(scale(rows[r][j], delta), "little")
        parity[r] = accumulator.to_bytes(len(old_parity[r]), "little")
    return parity


# Decoding

def invert_matrix(square):
    size = len(square)
    work = [list(row) + [int(i == k) for k in range(size)] for i, row in enumerate(square)]
    for column in range(size):
        pivot = next((i for i in range(column, size) if work[i][column]), None)
        if pivot is None:
            raise SingularMatrix("matrix is singular")
        work[column], work[pivot] = work[pivot], work[column]
        pivot_scale = inverse(work[column][column])
        work[column] = [fast_multiply(x, pivot_scale) for x in work[column]]
        for i in range(size):
            factor = work[i][column]
            if i != column and factor:
                work[i] = [x ^ fast_multiply(factor, y) for x, y in zip(work[i], work[column])]
    return [row[size:] for row in work]


def recover(rows, data_strips, surviving):
    """Rebuild data strips 0 .. data_strips-1 from any data_strips surviving strips.

    surviving maps a strip index (0 to 7 data, 8 + r parity row r) to bytes.
    """
    chosen = sorted(surviving)[:data_strips]
    if len(chosen) < data_strips:
        raise SingularMatrix("too few strips survive")
    generator = []
    for index in chosen:
        if index < STRIPS:
            generator.append([int(index == j) for j in range(data_strips)])
        else:
            generator.append(rows[index - STRIPS][:data_strips])
    solution = invert_matrix(generator)
    length = len(surviving[chosen[0]])
    data = {}
    for j in range(data_strips):
        accumulator = 0
        for k, index in enumerate(chosen):
            accumulator ^= int.from_bytes(scale(solution[j][k], surviving[index]), "little")
        data[j] = accumulator.to_bytes(length, "little")
    return data
