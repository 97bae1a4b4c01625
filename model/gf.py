"""GF(2^10) arithmetic on p(x) = x^10 + x^3 + 1 with alpha = x."""

POLY = 0x409
ORDER = 1023

EXP = [0] * (2 * ORDER)
LOG = [0] * 1024

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x400:
        value ^= POLY
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    # The decoder takes the inverse of zero as zero, and so does the model.
    if a == 0:
        return 0
    return EXP[(ORDER - LOG[a]) % ORDER]


def alpha_pow(n):
    return EXP[n % ORDER]


def poly_eval(coeffs, x):
    """Evaluate sum coeffs[i] x^i by Horner's rule."""
    result = 0
    for coeff in reversed(coeffs):
        result = mul(result, x) ^ coeff
    return result
