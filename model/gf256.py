# -----------------------------------------------------------------------------
# gf256.py  GF(2^8) arithmetic, polynomial 0x11D
# -----------------------------------------------------------------------------

POLY = 0x11D

# Exponent table is doubled so that a sum of two logarithms needs no reduction.
EXP = [0] * 510
LOG = [0] * 256

value = 1
for power_index in range(255):
    EXP[power_index] = value
    EXP[power_index + 255] = value
    LOG[value] = power_index
    value <<= 1
    if value & 0x100:
        value ^= POLY
del value, power_index


def alpha(i):
    return EXP[i % 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return EXP[LOG[a] + 255 - LOG[b]]


def inv(a):
    return div(1, a)


# Polynomials, highest degree first
def poly_eval(coefficients, x):
    result = 0
    for coefficient in coefficients:
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(p, q):
    product = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            product[i + j] ^= mul(a, b)
    return product
