# GF(2^8) arithmetic

FIELD_POLYNOMIAL = 0x11D
ORDER = 255


def build_tables(polynomial):
    exponent = [0] * (2 * ORDER)
    logarithm = [0] * 256
    value = 1
    for power in range(ORDER):
        exponent[power] = value
        logarithm[value] = power
        value <<= 1
        if value & 0x100:
            value ^= polynomial
    for power in range(ORDER, 2 * ORDER):
        exponent[power] = exponent[power - ORDER]
    return exponent, logarithm


EXP, LOG = build_tables(FIELD_POLYNOMIAL)


def alpha(power):
    return EXP[power % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[ORDER - LOG[a]]


def div(a, b):
    return mul(a, inverse(b))


# Polynomials are lists of coefficients, lowest power first

def degree(poly):
    for power in range(len(poly) - 1, -1, -1):
        if poly[power]:
            return power
    return -1


def evaluate(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            product[i + j] ^= mul(ai, bj)
    return product


def poly_add(a, b):
    size = max(len(a), len(b))
    return [(a[i] if i < len(a) else 0) ^ (b[i] if i < len(b) else 0) for i in range(size)]


def poly_scale(poly, factor):
    return [mul(coefficient, factor) for coefficient in poly]


def derivative(poly):
    # keep the odd powers only, since 2 = 0 in this field
    return [poly[power] if power % 2 == 1 else 0 for power in range(1, len(poly))]
