import random
import struct

import pytest

from model import siu_model as siu

NAN = siu.CANONICAL_NAN
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
TWO = 0x40000000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
DENORMAL = 0x00000001
FULL_COVERAGE = 0xFFFF


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def exponent_of(bits):
    return bits >> 23 & 0xFF


# PLANE EVALUATION

PLANE_CASES = [
    # 1 + 0.5 * 8/16. S0 = 2^23 * 32 = 2^28 and S1 = 2^23 * 8 = 2^26, both with
    # Y = 127, so K = 127, R = 2^33 + 2^31, L = 33, E = 33 + 127 - 33 = 127 and
    # the mantissa is 0.25 (0x200000).
    ("one term added", (ONE, 0x3F000000, 0, 8, 0), 0x3FA00000),

    # 2 + 1.5 * 6/16 - 0.25 * 10/16. S0 = 2^28 (Y 128), S1 = 3 * 2^22 * 6 =
    # 9 * 2^23 (Y 128), S2 = 10 * 2^23 (Y 126). K = 128, A0 = 2^33, A1 = 9 * 2^28,
    # A2 = 10 * 2^28 / 4 = 5 * 2^27. R = 77 * 2^27, L = 33, E = 128, and the
    # bits below the leading one are 13 * 2^27, so the mantissa is 13 * 2^17.
    ("three terms", (TWO, 0x3FC00000, 0xBE800000, 6, 10), 0x401A0000),

    # Only the y term, 1.0 * 31/16. S2 = 31 * 2^23 (Y 128), A2 = 31 * 2^28,
    # L = 32, E = 32 + 128 - 33 = 127, mantissa 15/16 (0x780000).
    ("y term alone", (0, 0, ONE, 0, 31), 0x3FF80000),

    # 1 - 2^-29 * 1/16. S1 = 2^23 with Y = 98 + 1 = 99, so K - Y = 28 and
    # A1 = 2^28 / 2^28 = 1, which lives only in the guard bits. R = 2^33 - 1,
    # L = 32, E = 126 and the mantissa is all ones, one unit below 1.0. With
    # four guard bits A1 would be 0 and the result 1.0.
    ("guard bits keep the borrow", (ONE, 0xB1000000, 0, 1, 0), 0x3F7FFFFF),

    # The same with signs swapped. Magnitudes are truncated, so the result
    # goes toward zero to -(1 - 2^-24).
    ("negative truncates toward zero", (0xBF800000, 0x31000000, 0, 1, 0), 0xBF7FFFFF),

    # (1 + 2^-23) - 1.0 * 16/16. A0 = (2^23 + 1) * 2^10 / 2 = 2^32 + 2^9 with
    # K = 128 from the gradient, A1 = 2^27 * 32 = 2^32, so R = 2^9, L = 9,
    # E = 9 + 128 - 33 = 104 (2^-23) and the mantissa is filled with zeros.
    ("leading one below bit 23", (0x3F800001, 0xBF800000, 0, 16, 0), 0x34000000),
]

PLANE_SPECIAL_CASES = [
    ("NaN origin", (0x7FC00001, ONE, ONE, 4, 4), NAN),
    ("NaN gradient", (ONE, 0xFFFFFFFF, ONE, 4, 4), NAN),
    ("infinite origin", (NEGATIVE_INFINITY, ONE, ONE, 4, 4), NAN),
    ("infinite gradient", (ONE, ONE, POSITIVE_INFINITY, 4, 4), NAN),
    ("infinite gradient at zero offset", (ONE, POSITIVE_INFINITY, ONE, 0, 4), NAN),
    ("every term zero", (0, ONE, ONE, 0, 0), 0),
    ("negative zero origin alone", (NEGATIVE_ZERO, 0, 0, 5, 5), 0),
    ("denormal origin alone", (0x80000001, ONE, ONE, 0, 0), 0),
    ("denormal origin is zero", (DENORMAL, 0x3F000000, 0, 8, 0), 0x3E800000),
    ("denormal gradient is zero", (ONE, 0x807FFFFF, 0, 31, 0), ONE),
    ("zero offset drops gradient", (ONE, MAX_FINITE, 0xFF7FFFFF, 0, 0), ONE),
    ("cancellation to +0", (ONE, 0xC0000000, 0, 8, 0), 0),
    ("negative cancellation to +0", (0xBF800000, 0, TWO, 0, 8), 0),

    # 2 * MAX_FINITE: A0 = A1 = (2^24 - 1) * 2^9 with K = 255, L = 33, E = 255.
    ("overflow", (MAX_FINITE, MAX_FINITE, 0, 16, 0), POSITIVE_INFINITY),
    ("negative overflow", (0xFF7FFFFF, 0, 0xFF7FFFFF, 0, 16), NEGATIVE_INFINITY),

    # (2^-126 + 2^-149) - 2^-126: R = 2^9 with K = 2, E = 9 + 2 - 33 = -22.
    ("underflow", (0x00800001, 0x80800000, 0, 16, 0), 0),
    ("negative underflow", (0x80800001, MIN_NORMAL, 0, 16, 0), NEGATIVE_ZERO),
]


def check_plane_cases():
    for name, arguments, expected in PLANE_CASES + PLANE_SPECIAL_CASES:
        result = siu.plane_eval(*arguments)
        assert result == expected, f"plane_eval {name}: 0x{result:08X}, expected 0x{expected:08X}"


# RECIPROCAL

RECIPROCAL_CASES = [
    # q = 1.0: t = 0, Y0 = 1020, D1 = (2048 - 1020) * 2^23 >> 14 = 1028 * 2^9,
    # Y1 = 1020 * 1028 / 4 = 262140, D2 = (2^19 - 262140) * 2^23 >> 13 =
    # 262148 * 2^10, Y2 = (2^18 - 4)(2^18 + 4) >> 10 = (2^36 - 16) >> 10 =
    # 2^26 - 1. Bit 25 set, mantissa all ones, E = 253 - 127 = 126.
    ("one", ONE, 0x3F7FFFFF),

    # q = -2.0: the same significand with e = 128, so E = 125 and the sign kept.
    ("minus two", 0xC0000000, 0xBEFFFFFF),

    # q = 1.5: X = 3 * 2^22, t = 64, Y0 = round(2^18 / 385) = 681,
    # D1 = (4096 - 2043) * 2^22 >> 14 = 2053 * 2^8, Y1 = 681 * 2053 >> 3 = 174761,
    # D2 = (2^20 - 524283) * 2^22 >> 13 = 524293 * 2^9,
    # Y2 = 174761 * 524293 >> 11 = 174761 * 2^8 + (873805 >> 11) = 44739242.
    # Y2 >> 2 = 0xAAAAAA, so the mantissa is 0x2AAAAA with E = 126.
    ("one and a half", 0x3FC00000, 0x3F2AAAAA),

    # q = 1 + 2^-12 + 2^-18: X = 2^23 + 2^11 + 2^5, t = 0, Y0 = 1020,
    # D1 = (1028 * 2^23 - 1020 * 2^11 - 1020 * 2^5) >> 14 = 526206,
    # Y1 = 1020 * 526206 >> 11 = 262075, X * Y1 = 2^41 - 33697952,
    # D2 = (2^41 + 33697952) >> 13 = 2^28 + 4113,
    # Y2 = 262075 * 2^8 + (262075 * 4113 >> 20) = 67091200 + 1027 = 67092227.
    # Y2 >> 2 = 0xFFEFC0, E = 126. A seed one higher or lower gives 0xFFEFC1.
    ("seed sensitive", 0x3F800820, 0x3F7FEFC0),

    # q = 2 - 2^-23: X = 2^24 - 1, t = 127, Y0 = 513, D1 = 511 * 2^10,
    # Y1 = 513 * 511 >> 1 = 131071, D2 = 131073 * 2^11 + 15,
    # Y2 = ((2^34 - 1) * 2^11 + 131071 * 15) >> 20 = 2^25 + 1.
    # Mantissa bits 24:2 are zero, so w = 0.5 exactly.
    ("just below two", 0x3FFFFFFF, 0x3F000000),

    # q = 2^125: Y2 = 2^26 - 1 as for 1.0, E = 253 - 252 = 1.
    ("smallest normal result", 0x7E000000, 0x00FFFFFF),

    # q = 2^-126: Y2 = 2^26 - 1 again and E = 253 - 1 = 252, so the largest
    # result is finite and a reciprocal never overflows.
    ("largest result", MIN_NORMAL, 0x7E7FFFFF),
]

RECIPROCAL_SPECIAL_CASES = [
    ("NaN", 0x7F800001, NAN),
    ("negative NaN", 0xFFC00000, NAN),
    ("infinity", POSITIVE_INFINITY, 0),
    ("negative infinity", NEGATIVE_INFINITY, NEGATIVE_ZERO),
    ("zero", 0, POSITIVE_INFINITY),
    ("negative zero", NEGATIVE_ZERO, NEGATIVE_INFINITY),
    ("denormal", 0x007FFFFF, POSITIVE_INFINITY),
    ("negative denormal", 0x80000001, NEGATIVE_INFINITY),
    ("underflow at E = 0", 0x7E800000, 0),
    ("negative underflow", 0xFF7FFFFF, NEGATIVE_ZERO),
]


def check_reciprocal_cases():
    for name, argument, expected in RECIPROCAL_CASES + RECIPROCAL_SPECIAL_CASES:
        result = siu.reciprocal(argument)
        assert result == expected, f"reciprocal {name}: 0x{result:08X}, expected 0x{expected:08X}"


def check_seed_table():
    # 2^18 / 257 = 1020.02, 2^18 / 385 = 680.89 and 2^18 / 511 = 513.00
    assert len(siu.SEED_TABLE) == 128
    assert min(siu.SEED_TABLE) == 513
    assert max(siu.SEED_TABLE) == 1020
    assert siu.SEED_TABLE[0] == 1020
    assert siu.SEED_TABLE[64] == 681
    assert siu.SEED_TABLE[127] == 513


def check_reciprocal_bounds():
    rng = random.Random(7)
    mantissas = [t << 16 for t in range(128)] + [t << 16 | 0xFFFF for t in range(128)]
    mantissas += [rng.getrandbits(23) for _ in range(4000)]

    for mantissa in mantissas:
        exponent = rng.randint(1, 252)
        q = exponent << 23 | mantissa
        w = siu.reciprocal(q)
        exponent_w = exponent_of(w)
        assert 1 <= exponent_w <= 254, f"reciprocal of 0x{q:08X} is not normal"

        # Exact 1/q in units of the last place of w is 2^(300 - e(q) - e(w)) / M(q).
        product = (1 << 23 | w & 0x7FFFFF) * (1 << 23 | mantissa)
        exact_scaled = 1 << (300 - exponent - exponent_w)
        assert product <= exact_scaled, f"reciprocal of 0x{q:08X} is above the exact value"
        assert exact_scaled - product < 2 * (1 << 23 | mantissa), f"reciprocal of 0x{q:08X} is 2 ulp or more low"


# FINAL MULTIPLIES

MULTIPLY_CASES = [
    # 1.5 * 1.5: P = 9 * 2^44, bit 47 set, bits 46:24 = 9 * 2^20 without its
    # leading one = 0x100000, E = 127 + 127 - 126 = 128.
    ("bit 47 set", (0x3FC00000, 0x3FC00000), 0x40100000),

    # 1.5 * (1 + 2^-23): P = 3 * 2^45 + 3 * 2^22, bit 47 clear, bits 45:23 =
    # 0xC00001 without its leading one = 0x400001, E = 127. The exact value is
    # half way to 0x3FC00002, which rounding would give.
    ("truncates a half", (0x3FC00000, 0x3F800001), 0x3FC00001),

    # (2 - 2^-23)^2: P = 2^48 - 2^25 + 1, bits 46:24 = 0x7FFFFE, E = 128.
    ("largest significands", (0x3FFFFFFF, 0x3FFFFFFF), 0x407FFFFE),

    # 1.0 * x: P = 2^23 * M(x), bit 47 clear, so x comes back unchanged.
    ("identity", (ONE, 0x92345678), 0x92345678),
    ("sign", (0xC0000000, 0x3FC00000), 0xC0400000),
]

MULTIPLY_SPECIAL_CASES = [
    ("NaN operand", (0x7FC00000, ONE), NAN),
    ("NaN times zero", (0, 0xFF800001), NAN),
    ("zero times infinity", (0, POSITIVE_INFINITY), NAN),
    ("infinity times denormal", (NEGATIVE_INFINITY, DENORMAL), NAN),
    ("infinity", (POSITIVE_INFINITY, 0xC0000000), NEGATIVE_INFINITY),
    ("infinity squared", (NEGATIVE_INFINITY, NEGATIVE_INFINITY), POSITIVE_INFINITY),
    ("zero", (NEGATIVE_ZERO, TWO), NEGATIVE_ZERO),
    ("denormal is zero", (DENORMAL, 0x40400000), 0),
    ("negative denormal is zero", (0x807FFFFF, 0x40400000), NEGATIVE_ZERO),

    # 2^127 * 2: P = 2^46, E = 254 + 128 - 127 = 255.
    ("overflow", (0x7F000000, TWO), POSITIVE_INFINITY),
    ("negative overflow", (MAX_FINITE, 0xC0000000), NEGATIVE_INFINITY),
    ("largest finite", (MAX_FINITE, ONE), MAX_FINITE),

    # 2^-126 * 0.5: P = 2^46, E = 1 + 126 - 127 = 0.
    ("underflow", (MIN_NORMAL, 0x3F000000), 0),
    ("negative underflow", (0x80800000, 0x3F000000), NEGATIVE_ZERO),
]


def check_multiply_cases():
    for name, arguments, expected in MULTIPLY_CASES + MULTIPLY_SPECIAL_CASES:
        result = siu.fmul_trunc(*arguments)
        assert result == expected, f"fmul_trunc {name}: 0x{result:08X}, expected 0x{expected:08X}"


# ROUNDING OF THE ECO REVISION

ROUNDING_CASES = [
    # The truncation case above: the significand 0xC00001 is odd and the rest
    # is exactly half, so it goes up to 0xC00002.
    ("tie rounds odd up", (0x3FC00000, 0x3F800001), 0x3FC00001, 0x3FC00002),
    ("negative tie", (0xBFC00000, 0x3F800001), 0xBFC00001, 0xBFC00002),

    # (1 + 3 * 2^-23) * 1.5: P = 3 * 2^45 + 9 * 2^22, bits 45:23 = 0xC00004
    # and the rest 2^22, a tie with an even significand, which stays.
    ("tie keeps even", (0x3F800003, 0x3FC00000), 0x3FC00004, 0x3FC00004),

    # (1.5 + 2^-22) * 1.5: P = 9 * 2^44 + 3 * 2^23, bit 47 set, bits 47:24 =
    # 9 * 2^20 + 1 and the rest 2^23, a tie that goes up to an even 0x900002.
    ("tie with bit 47 set", (0x3FC00002, 0x3FC00000), 0x40100001, 0x40100002),

    # (1.5 + 2^-23) * 1.5: P = 9 * 2^44 + 3 * 2^22, bit 47 set. The guard is
    # bit 23 and bit 22 alone makes the rest more than half.
    ("bit 22 is sticky with bit 47 set", (0x3FC00001, 0x3FC00000), 0x40100000, 0x40100001),

    # (1 + 2^-23)^2: P = 2^46 + 2^24 + 1, the guard bit 22 is clear.
    ("below half", (0x3F800001, 0x3F800001), 0x3F800002, 0x3F800002),

    # (1 + 2^-23) * (2 - 2^-22): P = 2^47 - 2, bits 46:23 all ones with the
    # guard set. The significand carries out and becomes 2^23 one exponent up.
    ("carry into the exponent", (0x3F800001, 0x3FFFFFFE), 0x3FFFFFFF, 0x40000000),

    # M = 0x842108 and 0xF80000: P = 2^47 - 2^22 exactly, a tie on an odd
    # significand that carries out.
    ("tie carries out", (0x3F842108, 0x3FF80000), 0x3FFFFFFF, 0x40000000),

    # The carry case with E = 254 + 127 - 127 = 254 before rounding and 255
    # after it.
    ("overflow after rounding", (0x7F000001, 0x3FFFFFFE), MAX_FINITE, POSITIVE_INFINITY),
    ("negative overflow after rounding", (0x7F000001, 0xBFFFFFFE), 0xFF7FFFFF, NEGATIVE_INFINITY),

    # The carry case with E = 1 + 126 - 127 = 0 before rounding, a zero when
    # truncated, and the smallest normal after it.
    ("smallest normal after rounding", (0x00800001, 0x3F7FFFFE), 0, MIN_NORMAL),
    ("negative smallest normal after rounding", (0x80800001, 0x3F7FFFFE), NEGATIVE_ZERO, 0x80800000),

    # The same carry one exponent lower, E = -1 before rounding and 0 after
    # it, stays a zero.
    ("carry below the smallest normal", (0x00800001, 0x3EFFFFFE), 0, 0),
    ("negative carry below the smallest normal", (0x80800001, 0x3EFFFFFE), NEGATIVE_ZERO, NEGATIVE_ZERO),

    # The odd tie of 1.5 * (1 + 2^-23) at both ends of the exponent range
    # rounds up without a carry and stays finite and normal.
    ("tie at the largest exponent", (0x7F400000, 0x3F800001), 0x7F400001, 0x7F400002),
    ("tie at the smallest exponent", (0x00C00000, 0x3F800001), 0x00C00001, 0x00C00002),
]


@pytest.mark.parametrize("name, operands, truncated, rounded", ROUNDING_CASES,
                         ids=[case[0] for case in ROUNDING_CASES])
def test_rounding_cases(name, operands, truncated, rounded):
    assert siu.fmul_trunc(*operands) == truncated
    assert siu.fmul(*operands) == truncated
    assert siu.fmul_round(*operands) == rounded
    assert siu.fmul(*operands, round_nearest=True) == rounded


def test_rounding_leaves_exact_and_special_products():
    for name, arguments, expected in MULTIPLY_SPECIAL_CASES + MULTIPLY_CASES[2:]:
        result = siu.fmul_round(*arguments)
        assert result == expected, f"fmul_round {name}: 0x{result:08X}, expected 0x{expected:08X}"


def random_normal(rng):
    return rng.getrandbits(1) << 31 | rng.randint(1, 254) << 23 | rng.getrandbits(23)


# The product of two FP32 values is exact in double precision, and packing a
# double into FP32 rounds to nearest even, so it checks fmul_round wherever
# the result is normal.
def test_rounding_against_ieee():
    rng = random.Random(7)
    checked = 0
    for _ in range(100000):
        a = random_normal(rng)
        b = random_normal(rng)
        exact = value_of(a) * value_of(b)
        if not 2.0**-126 <= abs(exact) < 2.0**128 - 2.0**103:
            continue
        assert siu.fmul_round(a, b) == bits_of(exact), f"0x{a:08X} * 0x{b:08X}"
        truncated = siu.fmul_trunc(a, b)
        assert abs(value_of(truncated)) <= abs(exact)
        checked += 1
    assert checked > 40000


def check_rounding_cases():
    for name, operands, truncated, rounded in ROUNDING_CASES:
        result = siu.fmul_round(*operands)
        assert result == rounded, f"fmul_round {name}: 0x{result:08X}, expected 0x{rounded:08X}"


# A carry can only come from bit 47 clear, since (2^24 - 1)^2 < 2^48 - 2^24.
# Products just below 2^47 carry when their guard bit is set.
def check_rounding_carry():
    rng = random.Random(11)
    carries = 0
    for _ in range(4000):
        significand_a = rng.randrange(1 << 23, 1 << 24)
        for significand_b in ((1 << 47) - 1) // significand_a, rng.randrange(1 << 23, 1 << 24):
            a = rng.randint(100, 150) << 23 | significand_a & 0x7FFFFF
            b = rng.randint(100, 150) << 23 | significand_b & 0x7FFFFF
            product = significand_a * significand_b
            truncated = siu.fmul_trunc(a, b)
            rounded = siu.fmul_round(a, b)
            carry = product >> 22 == 0x1FFFFFF
            if carry:
                assert exponent_of(rounded) == exponent_of(truncated) + 1 and rounded & 0x7FFFFF == 0
                carries += 1
            else:
                assert exponent_of(rounded) == exponent_of(truncated)
    assert carries > 200


# ACCURACY ON PERSPECTIVE TRIANGLES

def random_triangle(rng):
    while True:
        xs = [rng.uniform(0, 2048) for _ in range(3)]
        ys = [rng.uniform(0, 2048) for _ in range(3)]
        area = (xs[1] - xs[0]) * (ys[2] - ys[0]) - (xs[2] - xs[0]) * (ys[1] - ys[0])
        if abs(area) > 32:
            break
    ws = [2 ** rng.uniform(-1, 6) for _ in range(3)]

    def plane(values):
        delta_1 = values[1] - values[0]
        delta_2 = values[2] - values[0]
        d_dx = (delta_1 * (ys[2] - ys[0]) - delta_2 * (ys[1] - ys[0])) / area
        d_dy = ((xs[1] - xs[0]) * delta_2 - (xs[2] - xs[0]) * delta_1) / area
        return lambda x, y: values[0] + d_dx * (x - xs[0]) + d_dy * (y - ys[0]), d_dx, d_dy

    planes = [plane([1 / ws[0], 0, 0]), plane([0, 1 / ws[1], 0]), plane([1 / w for w in ws])]

    # Quad origin on even pixel coordinates at a random point of the triangle
    weights = [rng.random() for _ in range(3)]
    inside_x = sum(weight * vertex for weight, vertex in zip(weights, xs)) / sum(weights)
    inside_y = sum(weight * vertex for weight, vertex in zip(weights, ys)) / sum(weights)
    quad_x = 2 * int(inside_x // 2)
    quad_y = 2 * int(inside_y // 2)

    origins = [bits_of(evaluate(quad_x, quad_y)) for evaluate, _, _ in planes]
    gradients = [bits_of(gradient) for _, d_dx, d_dy in planes for gradient in (d_dx, d_dy)]
    return origins, gradients


def plane_reference(origin, d_dx, d_dy, ox, oy):
    terms = [value_of(origin), value_of(d_dx) * ox / 16, value_of(d_dy) * oy / 16]
    value = sum(terms)
    return value, abs(value) >= max(abs(term) for term in terms) / 64


def check_accuracy():
    rng = random.Random(2026)
    bound = 2.0**-18
    checked = 0
    model = siu.SiuModel()

    for _ in range(1500):
        for pixel in range(4):
            model.ahb_write(siu.SAMPLE_POS + 4 * pixel, rng.getrandbits(32))
        model.commit()
        origins, gradients = random_triangle(rng)
        model.setup(siu.setup_packet(0, gradients))
        lanes = model.quad(siu.quad_packet(0xFFFF, 0, 0, *origins))

        for word in lanes:
            lane = siu.lane_fields(word)
            ox, oy = siu.sample_offset(model.shadow_sample_pos, lane["pixel"], lane["sample"])
            i_over_w, i_clean = plane_reference(origins[0], gradients[0], gradients[1], ox, oy)
            j_over_w, j_clean = plane_reference(origins[1], gradients[2], gradients[3], ox, oy)
            q, q_clean = plane_reference(origins[2], gradients[4], gradients[5], ox, oy)
            if not (i_clean and j_clean and q_clean):
                continue
            if not all(1 <= exponent_of(lane[name]) <= 254 for name in ("i", "j")):
                continue

            for name, reference in (("i", i_over_w / q), ("j", j_over_w / q)):
                error = abs(value_of(lane[name]) - reference)
                assert error <= bound * abs(reference), (
                    f"{name} = 0x{lane[name]:08X} against {reference!r} at offset ({ox}, {oy})")
            checked += 1

    assert checked > 20000


ARITHMETIC_CHECKS = [
    check_plane_cases,
    check_reciprocal_cases,
    check_seed_table,
    check_reciprocal_bounds,
    check_multiply_cases,
    check_accuracy,
]


@pytest.mark.parametrize("check", ARITHMETIC_CHECKS, ids=lambda check: check.__name__)
def test_arithmetic(check):
    check()


# SAMPLE POSITIONS

def test_reset_sample_offsets():
    grid = [(6, 2), (14, 6), (2, 10), (10, 14)]
    registers = [siu.SAMPLE_POS_RESET] * 4
    for pixel in range(4):
        for sample, (x, y) in enumerate(grid):
            expected = (x + 16 * (pixel & 1), y + 16 * (pixel >> 1))
            assert siu.sample_offset(registers, pixel, sample) == expected


def test_programmed_sample_offsets():
    registers = [0x00000000, 0xFFFFFFFF, 0x12345678, 0xF00F0FF0]
    assert siu.sample_offset(registers, 0, 2) == (0, 0)
    assert siu.sample_offset(registers, 1, 3) == (31, 15)
    assert siu.sample_offset(registers, 2, 0) == (8, 23)
    assert siu.sample_offset(registers, 2, 3) == (2, 17)
    assert siu.sample_offset(registers, 3, 0) == (16, 31)
    assert siu.sample_offset(registers, 3, 1) == (31, 16)


# PACKETS AND SAMPLE ORDER

GRADIENTS_A = [0x3E000000, 0xBE000000, 0x3D800000, 0x3D800000, 0x3C800000, 0xBC000000]
GRADIENTS_B = [0xBD800000, 0x3E800000, 0x3E000000, 0xBD000000, 0xBC800000, 0x3C000000]
ORIGINS = [0x3E800000, 0x3E000000, 0x3F000000]


def expected_lanes(coverage, tag, origins, gradients, registers):
    covered = [index for index in range(16) if coverage >> index & 1]
    lanes = []
    for index in covered:
        pixel, sample = index >> 2, index & 3
        ox, oy = siu.sample_offset(registers, pixel, sample)
        i_over_w = siu.plane_eval(origins[0], gradients[0], gradients[1], ox, oy)
        j_over_w = siu.plane_eval(origins[1], gradients[2], gradients[3], ox, oy)
        w = siu.reciprocal(siu.plane_eval(origins[2], gradients[4], gradients[5], ox, oy))
        last = int(index == covered[-1])
        lanes.append(siu.lane_word(last, tag, pixel, sample, siu.fmul_trunc(i_over_w, w), siu.fmul_trunc(j_over_w, w)))
    return lanes


def test_packet_fields():
    # Fields placed by hand: coverage 15:0, slot 21:16, tag 27:22, origins from bit 32
    q_data = 1 << 13 | 45 << 16 | 0x2A << 22 | ONE << 32 | TWO << 64 | ONE << 96
    s_data = 45 | ONE << 32 | 0x3F000000 << 96

    # Reserved bits set
    q_data |= 0xF << 28 | 0xFF << 152
    s_data |= 0x3FFFFFF << 6

    model = siu.SiuModel()
    model.setup(s_data)
    [word] = model.quad(q_data)

    # Pixel 3 sample 1 sits at (30, 22), so i/w = 1 + 30/16 and j/w = 2 + 15/16
    # while 1/w stays 1.0, whose reciprocal is 0x3F7FFFFF.
    lane = siu.lane_fields(word)
    assert word >> 76 == 0
    assert (lane["valid"], lane["last"], lane["tag"], lane["pixel"], lane["sample"]) == (1, 1, 0x2A, 3, 1)
    assert lane["i"] == siu.fmul_trunc(bits_of(1 + 30 / 16), 0x3F7FFFFF)
    assert lane["j"] == siu.fmul_trunc(bits_of(2 + 15 / 16), 0x3F7FFFFF)
    assert lane["i"] == 0x4037FFFF
    assert word == 1 << 75 | 1 << 74 | 0x2A << 68 | 3 << 66 | 1 << 64 | 0x4037FFFF << 32 | lane["j"]


def test_sample_order():
    model = siu.SiuModel()
    model.setup(siu.setup_packet(9, GRADIENTS_A))
    coverage = 0b1000_0110_0000_1001

    lanes = model.quad(siu.quad_packet(coverage, 9, 17, *ORIGINS))
    fields = [siu.lane_fields(word) for word in lanes]
    assert [(lane["pixel"], lane["sample"]) for lane in fields] == [(0, 0), (0, 3), (2, 1), (2, 2), (3, 3)]
    assert [lane["last"] for lane in fields] == [0, 0, 0, 0, 1]
    assert all(lane["tag"] == 17 and lane["valid"] == 1 for lane in fields)
    assert lanes == expected_lanes(coverage, 17, ORIGINS, GRADIENTS_A, [siu.SAMPLE_POS_RESET] * 4)

    assert model.quad(siu.quad_packet(0, 9, 18, *ORIGINS)) == []
    assert model.quad(siu.quad_packet(0, 50, 19, *ORIGINS)) == []
    with pytest.raises(ValueError):
        model.quad(siu.quad_packet(1, 50, 20, *ORIGINS))


# ORDERING AND CONFIGURATION

def quad_item(coverage, slot, tag):
    return siu.stimulus_word(siu.COMMAND_QUAD, siu.quad_packet(coverage, slot, tag, *ORIGINS))


def setup_item(slot, gradients):
    return siu.stimulus_word(siu.COMMAND_SETUP, siu.setup_packet(slot, gradients))


def check_setup_order():
    words = [
        setup_item(5, GRADIENTS_A),
        quad_item(0xFFFF, 5, 1),
        setup_item(5, GRADIENTS_B),
        quad_item(0x00F0, 5, 2),
        setup_item(6, GRADIENTS_A),
        quad_item(0x8001, 5, 3),
        quad_item(0x0F00, 6, 4),
    ]
    reset = [siu.SAMPLE_POS_RESET] * 4
    expected = expected_lanes(0xFFFF, 1, ORIGINS, GRADIENTS_A, reset)
    expected += expected_lanes(0x00F0, 2, ORIGINS, GRADIENTS_B, reset)
    expected += expected_lanes(0x8001, 3, ORIGINS, GRADIENTS_B, reset)
    expected += expected_lanes(0x0F00, 4, ORIGINS, GRADIENTS_A, reset)
    assert siu.run_stimulus(words) == expected

    # Idle and drain items and everything after the end item change nothing
    gaps = [siu.stimulus_word(siu.COMMAND_IDLE, 40), siu.stimulus_word(siu.COMMAND_DRAIN)]
    spaced = [item for word in words for item in [word, *gaps]]
    tail = [siu.stimulus_word(siu.COMMAND_END), setup_item(5, GRADIENTS_A), quad_item(0xFFFF, 5, 9)]
    assert siu.run_stimulus(spaced + tail) == expected


def check_configuration_at_commit():
    moved = [siu.SAMPLE_POS_RESET, 0x00000000, siu.SAMPLE_POS_RESET, 0xFFFFFFFF]
    words = [
        setup_item(2, GRADIENTS_A),
        siu.write_item(siu.SAMPLE_POS + 4, 0x00000000),
        siu.write_item(siu.SAMPLE_POS + 12, 0xFFFFFFFF),
        siu.read_item(siu.SAMPLE_POS + 4, 0x00000000),
        quad_item(0xFFFF, 2, 1),
        siu.stimulus_word(siu.COMMAND_COMMIT),
        quad_item(0xFFFF, 2, 2),
        siu.write_item(siu.MODE, 1),
        siu.write_item(siu.SAMPLE_POS + 4, siu.SAMPLE_POS_RESET),
        quad_item(0xFFFF, 2, 3),
        siu.stimulus_word(siu.COMMAND_COMMIT),
        siu.read_item(siu.MODE, 1),
        siu.read_item(siu.STATUS, 0),
        quad_item(0xFFFF, 2, 4),
    ]
    reset = [siu.SAMPLE_POS_RESET] * 4
    expected = expected_lanes(0xFFFF, 1, ORIGINS, GRADIENTS_A, reset)
    expected += expected_lanes(0xFFFF, 2, ORIGINS, GRADIENTS_A, moved)
    expected += expected_lanes(0xFFFF, 3, ORIGINS, GRADIENTS_A, moved)
    moved[1] = siu.SAMPLE_POS_RESET
    expected += expected_lanes(0xFFFF, 4, ORIGINS, GRADIENTS_A, moved)
    assert siu.run_stimulus(words) == expected


ORDERING_CHECKS = [check_setup_order, check_configuration_at_commit]


@pytest.mark.parametrize("check", ORDERING_CHECKS, ids=lambda check: check.__name__)
def test_ordering(check):
    check()


def test_stimulus_errors():
    with pytest.raises(ValueError):
        siu.run_stimulus([siu.read_item(siu.SAMPLE_POS, 0x12345678)])
    with pytest.raises(ValueError):
        siu.run_stimulus([siu.write_item(siu.COMMIT, 1)])
    with pytest.raises(ValueError):
        siu.run_stimulus([siu.stimulus_word(0x08)])
    with pytest.raises(ValueError):
        siu.run_stimulus([quad_item(0x0001, 3, 0)])


# WHOLE-PIXEL ISSUE OF THE ECO REVISION

def check_whole_pixel_beats():
    assert siu.issue_beats([0x7777], "eco") == [3, 3, 3, 3]
    assert siu.issue_beats([FULL_COVERAGE], "eco") == [4, 4, 4, 4]
    assert siu.issue_beats([0x3333, 0x0001], "eco") == [4, 4, 1]
    assert siu.issue_beats([0x137F], "eco") == [4, 3, 3]
    assert siu.issue_beats([0x0000, 0x8000], "eco") == [1]

    # Every coverage: beats of one to four whole pixels, as many as fit
    for coverage in range(1 << 16):
        counts = siu.pixel_counts(coverage)
        beats = siu.issue_beats([coverage], "eco")
        assert all(1 <= size <= 4 for size in beats)
        cut = 0
        for index, size in enumerate(beats):
            taken = 0
            while taken < size:
                taken += counts[cut]
                cut += 1
            assert taken == size, f"coverage 0x{coverage:04X} splits a pixel"
            if index + 1 < len(beats):
                assert size + counts[cut] > 4, f"coverage 0x{coverage:04X} ends beat {index} early"
        assert cut == len(counts)


def check_pixel_splits():
    model = siu.SiuModel(revision="eco")
    model.setup(siu.setup_packet(9, GRADIENTS_A))
    coverages = [0x7777, 0x0001, 0x3333, FULL_COVERAGE, 0x137F]
    lanes = [word for tag, coverage in enumerate(coverages)
             for word in model.quad(siu.quad_packet(coverage, 9, tag, *ORIGINS))]
    assert siu.pixel_splits(lanes, siu.issue_beats(coverages, "eco")) == 0

    # The base revision cuts pixels of 0x7777 after samples 4 and 8, and of 0x137F after 8
    assert siu.issue_beats(coverages, "base") == [4, 4, 4, 1, 4, 4, 4, 4, 4, 4, 4, 4, 2]
    assert siu.pixel_splits(lanes, siu.issue_beats(coverages, "base")) == 3

    # A last sample of one quad and a first of the next in the same pixel is no split
    assert siu.pixel_splits(lanes[:13], [12, 1]) == 0
    with pytest.raises(ValueError):
        siu.pixel_splits(lanes, [4])


ECO_CHECKS = [check_rounding_cases, check_rounding_carry, check_whole_pixel_beats, check_pixel_splits]


@pytest.mark.parametrize("check", ECO_CHECKS, ids=lambda check: check.__name__)
def test_eco_revision(check):
    check()


# REGISTERS AND RESETS

def test_round_mode_by_revision():
    with pytest.raises(ValueError):
        siu.SiuModel(revision="next")

    words = [
        setup_item(3, GRADIENTS_B),
        siu.write_item(siu.MODE, 1),
        quad_item(0xFFFF, 3, 1),
        siu.stimulus_word(siu.COMMAND_COMMIT),
        quad_item(0xFFFF, 3, 2),
        siu.write_item(siu.MODE, 0),
        siu.stimulus_word(siu.COMMAND_COMMIT),
        quad_item(0xFFFF, 3, 3),
    ]
    base = siu.run_stimulus(words)
    eco = siu.run_stimulus(words, revision="eco")
    assert base == siu.run_stimulus(words, revision="base")

    # Only the quad accepted while the shadow holds ROUND differs, and only in i and j
    assert eco[:16] == base[:16]
    assert eco[32:] == base[32:]
    assert [word >> 64 for word in eco[16:32]] == [word >> 64 for word in base[16:32]]
    assert eco[16:32] != base[16:32]

    model = siu.SiuModel(revision="eco")
    model.ahb_write(siu.MODE, 1)
    model.commit()
    model.setup(siu.setup_packet(3, GRADIENTS_B))
    reset = [siu.SAMPLE_POS_RESET] * 4
    for word in model.quad(siu.quad_packet(0xFFFF, 3, 2, *ORIGINS)):
        lane = siu.lane_fields(word)
        ox, oy = siu.sample_offset(reset, lane["pixel"], lane["sample"])
        w = siu.reciprocal(siu.plane_eval(ORIGINS[2], GRADIENTS_B[4], GRADIENTS_B[5], ox, oy))
        i_over_w = siu.plane_eval(ORIGINS[0], GRADIENTS_B[0], GRADIENTS_B[1], ox, oy)
        j_over_w = siu.plane_eval(ORIGINS[1], GRADIENTS_B[2], GRADIENTS_B[3], ox, oy)
        assert lane["i"] == siu.fmul_round(i_over_w, w)
        assert lane["j"] == siu.fmul_round(j_over_w, w)


def test_registers():
    model = siu.SiuModel()
    assert model.ahb_read(siu.MODE) == 0
    assert model.ahb_read(siu.STATUS) == 0
    assert [model.ahb_read(siu.SAMPLE_POS + 4 * pixel) for pixel in range(4)] == [siu.SAMPLE_POS_RESET] * 4

    model.ahb_write(siu.MODE, 0xFFFFFFFF)
    assert model.ahb_read(siu.MODE) == 1
    model.ahb_write(siu.SAMPLE_POS + 8 + 3, 0x01234567)
    assert model.ahb_read(siu.SAMPLE_POS + 8) == 0x01234567
    model.ahb_write(siu.SAMPLE_POS, 0x55555555, size=1)
    assert model.ahb_read(siu.SAMPLE_POS) == siu.SAMPLE_POS_RESET

    model.ahb_write(siu.STATUS, 1)
    model.ahb_write(0x0C, 0xFFFFFFFF)
    assert model.ahb_read(siu.STATUS) == 0
    assert model.ahb_read(0x0C) == 0
    assert model.ahb_read(siu.COMMIT) == 0

    assert model.shadow_mode == 0
    model.ahb_write(siu.COMMIT, 0)
    assert model.ahb_read(siu.STATUS) == 0
    model.ahb_write(siu.COMMIT, 1)
    assert model.ahb_read(siu.STATUS) == 1
    model.commit()
    assert model.ahb_read(siu.STATUS) == 0
    assert model.shadow_mode == 1
    assert model.shadow_sample_pos[2] == 0x01234567


def test_resets():
    model = siu.SiuModel()
    model.setup(siu.setup_packet(4, GRADIENTS_A))
    model.ahb_write(siu.SAMPLE_POS, 0x11111111)
    model.ahb_write(siu.MODE, 1)

    # Fabric reset: registers and shadow back to reset values, gradients kept
    model.reset_fabric()
    assert model.ahb_read(siu.SAMPLE_POS) == siu.SAMPLE_POS_RESET
    assert model.shadow_sample_pos == [siu.SAMPLE_POS_RESET] * 4
    assert model.ahb_read(siu.MODE) == 0 and model.shadow_mode == 0
    assert model.quad(siu.quad_packet(1, 4, 0, *ORIGINS))

    # Core reset: the core loads the programmed registers, gradients are lost
    model.ahb_write(siu.SAMPLE_POS, 0x11111111)
    model.reset_core()
    assert model.ahb_read(siu.SAMPLE_POS) == 0x11111111
    assert model.shadow_sample_pos[0] == 0x11111111
    with pytest.raises(ValueError):
        model.quad(siu.quad_packet(1, 4, 0, *ORIGINS))


# HEX FILES

def test_hex_files(tmp_path):
    words = [
        setup_item(1, GRADIENTS_B),
        quad_item(0x0421, 1, 33),
        siu.stimulus_word(siu.COMMAND_END),
    ]
    stimulus = tmp_path / "order.stim.hex"
    siu.write_hex(stimulus, words)
    lines = stimulus.read_text().split()
    assert len(lines) == 3 and all(len(line) == 64 for line in lines)
    assert lines[0][:2] == "02" and lines[2] == "0" * 64
    assert siu.read_hex(stimulus) == words

    expected = tmp_path / "order.exp.hex"
    assert siu.main([str(stimulus), str(expected)]) == 0
    lines = expected.read_text().split()
    assert lines[0] == "0" * 19 + "3"
    assert all(len(line) == 20 for line in lines)
    assert siu.read_hex(expected) == siu.run_stimulus(words)
    assert all(int(line, 16) >> 75 == 1 for line in lines[1:])

    expected.write_text(lines[0] + "\n" + "\n".join(lines[1:3]) + "\n")
    with pytest.raises(ValueError):
        siu.read_hex(expected)


# WRONG MODELS

# Every variant but the reference must fail one of the checks. The strict
# xfail turns a variant that passes them all into a failed test.
@pytest.fixture(params=[
    "reference",
    pytest.param("one-guard-bit-fewer", marks=pytest.mark.xfail(raises=AssertionError, strict=True)),
    pytest.param("seed-one-high", marks=pytest.mark.xfail(raises=AssertionError, strict=True)),
    pytest.param("seed-one-low", marks=pytest.mark.xfail(raises=AssertionError, strict=True)),
    pytest.param("configuration-at-write", marks=pytest.mark.xfail(raises=AssertionError, strict=True)),
])
def model_variant(request, monkeypatch):
    if request.param == "one-guard-bit-fewer":
        monkeypatch.setattr(siu, "GUARD_BITS", siu.GUARD_BITS - 1)
    elif request.param == "seed-one-high":
        monkeypatch.setattr(siu, "SEED_TABLE", tuple(seed + 1 for seed in siu.SEED_TABLE))
    elif request.param == "seed-one-low":
        monkeypatch.setattr(siu, "SEED_TABLE", tuple(seed - 1 for seed in siu.SEED_TABLE))
    elif request.param == "configuration-at-write":
        write = siu.SiuModel.ahb_write

        def write_and_load(model, addr, data, size=2):
            write(model, addr, data, size)
            model._load_shadow()

        monkeypatch.setattr(siu.SiuModel, "ahb_write", write_and_load)
    return request.param


def test_checks_reject_wrong_models(model_variant):
    for check in ARITHMETIC_CHECKS + ORDERING_CHECKS:
        check()


@pytest.fixture(params=[
    "reference",
    pytest.param("ties-away-from-zero", marks=pytest.mark.xfail(raises=AssertionError, strict=True)),
    pytest.param("ties-toward-zero", marks=pytest.mark.xfail(raises=AssertionError, strict=True)),
    pytest.param("carry-keeps-exponent", marks=pytest.mark.xfail(raises=AssertionError, strict=True)),
    pytest.param("sticky-without-bit-22", marks=pytest.mark.xfail(raises=AssertionError, strict=True)),
    pytest.param("eco-beats-as-base", marks=pytest.mark.xfail(raises=AssertionError, strict=True)),
    pytest.param("eco-beats-end-early", marks=pytest.mark.xfail(raises=AssertionError, strict=True)),
])
def eco_variant(request, monkeypatch):
    round_nearest_even = siu._round_nearest_even
    issue_beats = siu.issue_beats
    if request.param == "ties-away-from-zero":
        monkeypatch.setattr(siu, "_round_nearest_even",
                            lambda significand, exponent, guard, sticky: round_nearest_even(significand, exponent, guard, True))
    elif request.param == "ties-toward-zero":
        monkeypatch.setattr(siu, "_round_nearest_even",
                            lambda significand, exponent, guard, sticky: round_nearest_even(significand, exponent, guard and sticky, sticky))
    elif request.param == "carry-keeps-exponent":
        monkeypatch.setattr(siu, "_round_nearest_even",
                            lambda *arguments: (round_nearest_even(*arguments)[0], arguments[1]))
    elif request.param == "sticky-without-bit-22":
        fmul = siu.fmul

        # With bit 47 set, guard bit 23 and bit 22 alone below it round like a tie
        def fmul_short_sticky(a, b, round_nearest=False):
            product = (1 << 23 | a & 0x7FFFFF) * (1 << 23 | b & 0x7FFFFF)
            if round_nearest and product >> 47 and product & 0xFFFFFF == 3 << 22 and not product >> 24 & 1:
                return fmul(a, b)
            return fmul(a, b, round_nearest)

        monkeypatch.setattr(siu, "fmul_round", lambda a, b: fmul_short_sticky(a, b, True))
    elif request.param == "eco-beats-as-base":
        monkeypatch.setattr(siu, "issue_beats", lambda coverages, revision="base": issue_beats(coverages, "base"))
    elif request.param == "eco-beats-end-early":
        monkeypatch.setattr(siu, "issue_beats",
                            lambda coverages, revision="base": [size for coverage in coverages
                                                                for size in siu.pixel_counts(coverage)])
    return request.param


def test_eco_checks_reject_wrong_models(eco_variant):
    for check in ECO_CHECKS:
        check()
