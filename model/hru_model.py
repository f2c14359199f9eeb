import math

import numpy as np

M_BY_CODE = {0: 1, 1: 12, 2: 20, 3: 28}
K_RANGE = {0: (3, 13), 1: (3, 10), 2: (3, 9), 3: (3, 9)}
N_MAX = 14336
MASK_WORDS = N_MAX // 64

# (m, k mod 2) -> (M, e_M) as tabulated
SCALE_TABLE = {
    (1, 0): (0x8000, 0),
    (1, 1): (0xB505, -1),
    (12, 0): (0x93CD, -2),
    (12, 1): (0xD106, -3),
    (20, 0): (0xE4F9, -3),
    (20, 1): (0xA1E9, -3),
    (28, 0): (0xC185, -3),
    (28, 1): (0x88D6, -3),
}


class Header:
    def __init__(self, m_code, k, block_exp, slot):
        self.m_code = m_code
        self.k = k
        self.block_exp = block_exp
        self.slot = slot

    @classmethod
    def decode(cls, word):
        return cls(word & 3, (word >> 2) & 15, (word >> 6) & 255, (word >> 14) & 3)

    def encode(self):
        return self.m_code | (self.k << 2) | (self.block_exp << 6) | (self.slot << 14)

    @property
    def m(self):
        return M_BY_CODE[self.m_code]

    @property
    def p(self):
        return 1 << self.k

    @property
    def n(self):
        return self.m * self.p

    def legal(self):
        low, high = K_RANGE[self.m_code]
        return low <= self.k <= high


# stored matrices

def quadratic_character(a, q):
    a %= q
    if a == 0:
        return 0
    return 1 if pow(a, (q - 1) // 2, q) == 1 else -1


def paley_core(q, first):
    s = np.zeros((q + 1, q + 1), dtype=np.int64)
    s[0, 1:] = 1
    s[1:, 0] = -1 if first else 1
    for a in range(q):
        for b in range(q):
            s[a + 1, b + 1] = quadratic_character(b - a, q)
    return s


def paley_first(q):
    assert q % 4 == 3
    return np.eye(q + 1, dtype=np.int64) + paley_core(q, True)


def paley_second(q):
    assert q % 4 == 1
    s = paley_core(q, False)
    zero_block = np.array([[1, -1], [-1, -1]], dtype=np.int64)
    one_block = np.array([[1, 1], [1, -1]], dtype=np.int64)
    size = 2 * (q + 1)
    h = np.zeros((size, size), dtype=np.int64)
    for a in range(q + 1):
        for b in range(q + 1):
            block = zero_block if s[a, b] == 0 else s[a, b] * one_block
            h[2 * a:2 * a + 2, 2 * b:2 * b + 2] = block
    return h


def stored_matrix(m):
    if m == 1:
        return np.ones((1, 1), dtype=np.int64)
    if m == 12:
        return paley_second(5)
    if m == 20:
        return paley_first(19)
    if m == 28:
        return paley_second(13)
    raise ValueError(m)


def is_hadamard(h):
    order = h.shape[0]
    if h.shape != (order, order) or not np.all(np.abs(h) == 1):
        return False
    return np.array_equal(h @ h.T, order * np.eye(order, dtype=np.int64))


def sylvester(order):
    matrix = np.ones((1, 1), dtype=np.int64)
    while matrix.shape[0] < order:
        matrix = np.block([[matrix, matrix], [matrix, -matrix]])
    return matrix


def walsh_hadamard_rows(matrix):
    # natural-order transform along each row, for orders too large for a dense matrix
    values = np.array(matrix, dtype=np.float64)
    order = values.shape[1]
    span = 1
    while span < order:
        shaped = values.reshape(values.shape[0], -1, 2, span)
        low = shaped[:, :, 0, :].copy()
        high = shaped[:, :, 1, :].copy()
        shaped[:, :, 0, :] = low + high
        shaped[:, :, 1, :] = low - high
        values = shaped.reshape(values.shape[0], order)
        span <<= 1
    return values


MATRICES = {m: stored_matrix(m) for m in (1, 12, 20, 28)}
H4 = sylvester(4)


# scale constants

def scale_constant(m, parity):
    factor = 1.0 / math.sqrt(m * (1 << parity))
    exponent = math.floor(math.log2(factor))
    mantissa = round(factor * 2.0 ** (15 - exponent))
    return mantissa, exponent


def check_scale_table():
    for (m, parity), entry in SCALE_TABLE.items():
        if scale_constant(m, parity) != entry:
            return False
    return True


# lane shapes

def lane_shape(m, k):
    b = min(7, k - 3) if m == 1 else min(7, k - 2)
    r = k - 2 - b
    return b, r, m << r, 1 << b


# conversion

def convert(bf16, block_exp):
    sign = (bf16 >> 15) & 1
    exponent = (bf16 >> 7) & 255
    fraction = bf16 & 127
    shift = block_exp - exponent
    if exponent == 0:
        magnitude = 0
    elif exponent == 255:
        magnitude = 255
    elif exponent > block_exp:
        magnitude = 255
    elif shift == 0:
        magnitude = 128 + fraction
    elif shift <= 8:
        magnitude = (128 + fraction + (1 << (shift - 1))) >> shift
    else:
        magnitude = 0
    return -magnitude if sign else magnitude


def apply_mask(elements, mask_bits):
    return [value ^ (bit << 15) for value, bit in zip(elements, mask_bits)]


# scaling and rounding

def scale_round(total, m, k, block_exp):
    if total == 0:
        return 0
    sign = 0x8000 if total < 0 else 0
    mantissa, exp_m = SCALE_TABLE[(m, k & 1)]
    product = abs(total) * mantissa
    lead = product.bit_length() - 1
    if lead <= 7:
        kept = product << (7 - lead)
    else:
        drop = lead - 7
        kept = product >> drop
        rest = product & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 256:
            kept = 128
            lead += 1
    biased = lead - 15 + exp_m + block_exp - 7 - (k >> 1)
    if biased >= 255:
        return sign | 0x7F80
    if biased <= 0:
        return sign
    return sign | (biased << 7) | (kept & 127)


# lane datapath

def fits(values, bits):
    limit = 1 << (bits - 1)
    return bool(np.all(values >= -limit) and np.all(values < limit))


def lane_butterfly(stream, columns):
    values = np.array(stream, dtype=np.int64)
    stage = 1
    while stage < columns:
        shaped = values.reshape(-1, 2 * stage)
        low = shaped[:, :stage].copy()
        high = shaped[:, stage:].copy()
        shaped[:, :stage] = low + high
        shaped[:, stage:] = low - high
        values = shaped.reshape(-1)
        if not fits(values, 16):
            raise OverflowError("butterfly exceeds 16 bits")
        stage <<= 1
    return values


def lane_matrix(m, r):
    return np.kron(MATRICES[m], sylvester(1 << r))


def lane_sums(lane_values, m, k):
    b, r, rows, columns = lane_shape(m, k)
    butterfly = lane_butterfly(lane_values, columns).reshape(rows, columns)
    sums = lane_matrix(m, r) @ butterfly
    if not fits(sums, 21):
        raise OverflowError("array sum exceeds 21 bits")
    return sums


def cross_lane(sums_by_lane, m, k):
    b, r, rows, columns = lane_shape(m, k)
    stacked = np.stack(sums_by_lane)
    mixed = np.einsum("ls,lrc->rcs", H4, stacked)
    if not fits(mixed, 23):
        raise OverflowError("cross-lane sum exceeds 23 bits")
    # rows of the R x 4C view, column 4c + s
    return mixed.reshape(rows, 4 * columns).reshape(-1)


def fixed_inputs(header, elements, mask_bits):
    flipped = apply_mask(elements, mask_bits)
    return [convert(value, header.block_exp) for value in flipped]


def unscaled(header, elements, mask_bits):
    m, k = header.m, header.k
    values = np.array(fixed_inputs(header, elements, mask_bits), dtype=np.int64)
    matrix = values.reshape(m, header.p)
    sums = []
    for lane in range(4):
        columns = matrix[:, lane::4]
        sums.append(lane_sums(columns.reshape(-1), m, k))
    return cross_lane(sums, m, k)


def rotate(header, elements, mask_bits):
    totals = unscaled(header, elements, mask_bits)
    return [scale_round(int(total), header.m, header.k, header.block_exp) for total in totals]


# tile mapping

def tile_elements(header, address):
    b, r, rows, columns = lane_shape(header.m, header.k)
    column = address // (rows // 2)
    pair = address % (rows // 2)
    width = 4 * columns
    upper = [(2 * pair + 1) * width + 4 * column + s for s in range(4)]
    lower = [2 * pair * width + 4 * column + s for s in range(4)]
    return lower + upper


def tiles(header, result):
    words = []
    for address in range(header.n // 8):
        word = 0
        for position, element in enumerate(tile_elements(header, address)):
            word |= result[element] << (16 * position)
        words.append(word)
    return words


def beats(elements):
    words = []
    for start in range(0, len(elements), 8):
        word = 0
        for position in range(8):
            word |= elements[start + position] << (16 * position)
        words.append(word)
    return words


def mask_bits_from_words(words, count):
    return [(words[e // 64] >> (e % 64)) & 1 for e in range(count)]


# floating-point reference

def bf16_to_float(value):
    sign = -1.0 if value & 0x8000 else 1.0
    exponent = (value >> 7) & 255
    fraction = value & 127
    if exponent == 255:
        return sign * math.inf if fraction == 0 else math.nan
    if exponent == 0:
        return sign * fraction * 2.0 ** -133
    return sign * (1 + fraction / 128) * 2.0 ** (exponent - 127)


def float_reference(header, signed_inputs):
    m, p = header.m, header.p
    x = np.array(signed_inputs, dtype=np.float64)
    if header.n <= 2048:
        full = np.kron(MATRICES[m].astype(np.float64), sylvester(p).astype(np.float64))
        return full @ x / math.sqrt(m * p)
    left = MATRICES[m].astype(np.float64) @ x.reshape(m, p)
    if p <= 1024:
        product = left @ sylvester(p).astype(np.float64)
    else:
        product = walsh_hadamard_rows(left)
    return product.reshape(-1) / math.sqrt(m * p)


def dequantized(header, elements, mask_bits):
    scale = 2.0 ** (header.block_exp - 134)
    return [value * scale for value in fixed_inputs(header, elements, mask_bits)]


def masked_floats(elements, mask_bits):
    return [bf16_to_float(value) for value in apply_mask(elements, mask_bits)]


def rounding_error(result, reference):
    # largest error in units of the last place of the rounded result, over
    # elements that are neither flushed nor saturated
    worst = 0.0
    for value, exact in zip(result, reference):
        exponent = (value >> 7) & 255
        if exponent in (0, 255):
            continue
        ulp = 2.0 ** (exponent - 127 - 7)
        worst = max(worst, abs(bf16_to_float(value) - exact) / ulp)
    return worst
