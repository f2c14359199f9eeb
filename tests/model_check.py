#!/usr/bin/env python3
import filecmp
import math
import os
import random
import struct
import subprocess
import sys
import tempfile

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import hru_model as model  # noqa: E402
import generate  # noqa: E402

# lane shapes as tabulated: (m, k) -> (b, r, R, C)
SHAPE_TABLE = {(1, 3): (0, 1, 2, 1)}
SHAPE_TABLE.update({(1, k): (k - 3, 1, 2, 1 << (k - 3)) for k in range(4, 11)})
SHAPE_TABLE.update({(1, k): (7, k - 9, 1 << (k - 9), 128) for k in (11, 12, 13)})
SHAPE_TABLE.update({(12, k): (k - 2, 0, 12, 1 << (k - 2)) for k in range(3, 10)})
SHAPE_TABLE[(12, 10)] = (7, 1, 24, 128)
SHAPE_TABLE.update({(m, k): (k - 2, 0, m, 1 << (k - 2)) for m in (20, 28) for k in range(3, 10)})

results = []


def check(name, condition):
    results.append((name, bool(condition)))
    if not condition:
        print("FAILED", name)


def bf16_round_float32(value):
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    bits += 0x7FFF + ((bits >> 16) & 1)
    return (bits >> 16) & 0xFFFF


def random_vector(rng, header, style="dense"):
    elements = [generate.random_element(rng, header.block_exp, style) for _ in range(header.n)]
    mask = [rng.getrandbits(1) for _ in range(header.n)]
    return elements, mask


def legal_headers():
    for code, k in generate.LEGAL_SIZES:
        yield code, k


# stored matrices and constants

def check_matrices():
    for m, matrix in model.MATRICES.items():
        check("H_%d is Hadamard" % m, model.is_hadamard(matrix))
        broken = matrix.copy()
        broken[-1, -1] = -broken[-1, -1]
        check("H_%d with one entry flipped is rejected" % m, m == 1 or not model.is_hadamard(broken))
    check("H_4 is Sylvester", np.array_equal(model.H4, [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]))
    check("M and e_M table", model.check_scale_table())
    saved = model.SCALE_TABLE[(20, 1)]
    model.SCALE_TABLE[(20, 1)] = (saved[0] + 1, saved[1])
    check("altered M is rejected", not model.check_scale_table())
    model.SCALE_TABLE[(20, 1)] = saved


def check_shapes():
    for code, k in legal_headers():
        m = model.M_BY_CODE[code]
        b, r, rows, columns = model.lane_shape(m, k)
        check("shape m=%d k=%d" % (m, k), (b, r, rows, columns) == SHAPE_TABLE[(m, k)])
        check("R*C = n/4 for m=%d k=%d" % (m, k), rows * columns * 4 == m << k and rows % 2 == 0 and rows <= 28)


# conversion

def check_conversion():
    cases = [
        ((0, 0, 0), 130, 0),
        ((1, 0, 5), 130, 0),
        ((0, 255, 0), 130, 255),
        ((1, 255, 3), 130, -255),
        ((0, 131, 0), 130, 255),
        ((1, 130, 0x55), 130, -(128 + 0x55)),
        ((0, 129, 0x01), 130, (129 + 1) >> 1),
        ((0, 129, 0x00), 130, 64),
        ((1, 128, 0x7F), 130, -((255 + 2) >> 2)),
        ((0, 122, 0x7F), 130, 1),
        ((0, 122, 0x7E), 130, 1),
        ((0, 121, 0x7F), 130, 0),
        ((0, 0, 0), 0, 0),
        ((0, 1, 0), 0, 255),
    ]
    for (sign, exponent, fraction), block_exp, expected in cases:
        value = generate.bf16(sign, exponent, fraction)
        check("convert %04x B=%d" % (value, block_exp), model.convert(value, block_exp) == expected)
    # round half away from zero against exact arithmetic
    rng = random.Random(11)
    for _ in range(2000):
        block_exp = rng.randint(1, 254)
        exponent = rng.randint(1, block_exp)
        fraction = rng.getrandbits(7)
        sign = rng.getrandbits(1)
        exact = (128 + fraction) / 2 ** (block_exp - exponent)
        magnitude = math.floor(exact + 0.5) if block_exp - exponent <= 8 else 0
        got = model.convert(generate.bf16(sign, exponent, fraction), block_exp)
        if got != (-magnitude if sign else magnitude):
            check("convert against exact rounding", False)
            return
    check("convert against exact rounding", True)


# scaling and rounding

def check_scaling():
    check("T = 0 gives +0", model.scale_round(0, 28, 9, 130) == 0)
    check("smallest result flushes to signed zero", model.scale_round(-1, 28, 9, 1) == 0x8000)
    check("largest result saturates to infinity", model.scale_round(-(1 << 22), 1, 3, 255) == 0xFF80)
    check("T=1, m=1, k=4, B=134 gives 0.25", model.scale_round(1, 1, 4, 134) == 0x3E80)
    check("tie to even down", model.scale_round(257, 1, 4, 134) == bf16_round_float32(257 / 4))
    check("tie to even up", model.scale_round(259, 1, 4, 134) == bf16_round_float32(259 / 4))
    check("carry out of the rounding", model.scale_round(511, 1, 4, 134) == 0x4300)

    # m = 1 with even k scales by a power of two, so float32 rounding is exact
    rng = random.Random(12)
    bad = 0
    for _ in range(20000):
        total = rng.randint(-(1 << 22), 1 << 22)
        k = rng.choice([4, 6, 8, 10, 12])
        block_exp = rng.randint(100, 170)
        exact = total * 2.0 ** (block_exp - 134 - k // 2)
        expected = bf16_round_float32(exact) if total else 0
        if model.scale_round(total, 1, k, block_exp) != expected:
            bad += 1
    check("power-of-two scaling against float32 rounding", bad == 0)

    # other factors stay within half an ulp plus the error of M
    bad = 0
    for _ in range(20000):
        code, k = rng.choice(list(legal_headers()))
        m = model.M_BY_CODE[code]
        total = rng.randint(-(1 << 22), 1 << 22)
        if total == 0:
            continue
        block_exp = rng.randint(110, 160)
        exact = total * 2.0 ** (block_exp - 134) / math.sqrt(m << k)
        result = model.scale_round(total, m, k, block_exp)
        error = model.rounding_error([result], [exact])
        if error > 0.5 + 2 ** -7:
            bad += 1
    check("scaling within half an ulp", bad == 0)


# datapath

def direct_unscaled(header, elements, mask):
    values = np.array(model.fixed_inputs(header, elements, mask), dtype=np.int64).reshape(header.m, header.p)
    left = model.MATRICES[header.m] @ values
    if header.p <= 1024:
        return (left @ model.sylvester(header.p)).reshape(-1)
    # exact in float64, since every sum stays below 2^23
    return np.rint(model.walsh_hadamard_rows(left)).astype(np.int64).reshape(-1)


def check_datapath():
    rng = random.Random(13)
    for code, k in legal_headers():
        for style in ("dense", "sparse", "plain"):
            header = model.Header(code, k, rng.randint(118, 140), 0)
            elements, mask = random_vector(rng, header, style)
            lanes = model.unscaled(header, elements, mask)
            check("lanes equal direct product m=%d k=%d %s" % (header.m, k, style),
                  np.array_equal(lanes, direct_unscaled(header, elements, mask)))

    # worst case magnitudes stay inside the stated widths
    for code, k in [(3, 9), (1, 10), (0, 13)]:
        header = model.Header(code, k, 130, 0)
        elements = [generate.bf16(0, 255, 0)] * header.n
        try:
            model.unscaled(header, elements, [0] * header.n)
            check("full-scale input fits m=%d k=%d" % (header.m, k), True)
        except OverflowError:
            check("full-scale input fits m=%d k=%d" % (header.m, k), False)


def check_tiles():
    for code, k in legal_headers():
        header = model.Header(code, k, 130, 0)
        seen = []
        for address in range(header.n // 8):
            seen.extend(model.tile_elements(header, address))
        check("tiles cover m=%d k=%d once" % (header.m, k), sorted(seen) == list(range(header.n)))


# floating-point reference

def check_reference():
    rng = random.Random(14)
    worst = 0.0
    worst_input = 0.0
    for code, k in legal_headers():
        for trial in range(3):
            style = ["dense", "sparse", "plain"][trial]
            header = model.Header(code, k, rng.randint(118, 140), 0)
            elements, mask = random_vector(rng, header, style)
            result = model.rotate(header, elements, mask)
            reference = model.float_reference(header, model.dequantized(header, elements, mask))
            error = model.rounding_error(result, reference)
            worst = max(worst, error)
            check("within rounding m=%d k=%d %s" % (header.m, k, style), error <= 0.5 + 2 ** -7)
            if style == "plain":
                # against the unquantized input the error is that of the 9-bit conversion
                floats = model.float_reference(header, model.masked_floats(elements, mask))
                got = np.array([model.bf16_to_float(value) for value in result])
                relative = np.linalg.norm(got - floats) / np.linalg.norm(floats)
                worst_input = max(worst_input, relative)
                check("close to the unquantized input m=%d k=%d" % (header.m, k), relative < 0.02)
            if trial == 0:
                broken = list(result)
                position = rng.randrange(len(broken))
                while (broken[position] >> 7) & 255 in (0, 255):
                    position = rng.randrange(len(broken))
                broken[position] ^= 1
                check("one flipped bit is caught m=%d k=%d" % (header.m, k),
                      model.rounding_error(broken, reference) > 0.5 + 2 ** -7)
    print("worst error against the reference: %.4f ulp, against the unquantized input: %.4f" % (worst, worst_input))


def check_case_files():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(ROOT, "tests", "cases", "generate.py"), folder], check=True)
        for name in sorted(os.listdir(folder)):
            committed = os.path.join(ROOT, "tests", "cases", name)
            check("%s matches its generator" % name,
                  os.path.exists(committed) and filecmp.cmp(committed, os.path.join(folder, name), shallow=False))


def main():
    check_matrices()
    check_shapes()
    check_conversion()
    check_scaling()
    check_datapath()
    check_tiles()
    check_reference()
    if "--no-cases" not in sys.argv:
        check_case_files()
    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
