"""RS(544,514) encoder and the decoder as the tile computes it."""

from gf import mul, inv, alpha_pow, poly_eval

N = 544
K = 514
NPAR = N - K
T = NPAR // 2
PE_COUNT = 3 * T + 1


def _generator():
    gen = [1]
    for j in range(NPAR):
        root = alpha_pow(j)
        product = [0] * (len(gen) + 1)
        for i, coeff in enumerate(gen):
            product[i + 1] ^= coeff
            product[i] ^= mul(coeff, root)
        gen = product
    return gen


GENERATOR = _generator()


def encode(message):
    """message[0] is c_543 (first sent); returns the codeword in the same order."""
    assert len(message) == K
    remainder = [0] * NPAR
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(NPAR):
                remainder[i] ^= mul(feedback, GENERATOR[NPAR - 1 - i])
    return list(message) + remainder


def coefficients(word):
    """Sent order (c_543 first) to coefficient order (index i is c_i)."""
    return list(reversed(word))


def syndromes(word):
    coeffs = coefficients(word)
    return [poly_eval(coeffs, alpha_pow(j)) for j in range(NPAR)]


def ribm(synd):
    """Reformulated inversionless Berlekamp-Massey, 30 iterations on 46 elements.

    Returns lambda (16 coefficients), omega (15), the register length and k.
    """
    delta = list(synd) + [0] * T + [1]
    theta = list(delta)
    gamma = 1
    k = 0
    length = 0
    for r in range(NPAR):
        d0 = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [mul(gamma, shifted[i]) ^ mul(d0, theta[i]) for i in range(PE_COUNT)]
        if d0 != 0 and k >= 0:
            theta = shifted
            gamma = d0
            k = -k - 1
            length = r + 1 - length
        else:
            k = k + 1
        delta = new_delta
    assert length == (NPAR - k) // 2
    lam = delta[T:2 * T + 1]
    omega = delta[:T]
    return lam, omega, length, k


def degree(poly):
    """Index of the highest nonzero coefficient, -1 for the zero polynomial."""
    for i in range(len(poly) - 1, -1, -1):
        if poly[i]:
            return i
    return -1


def odd_part(poly):
    return [c if i % 2 else 0 for i, c in enumerate(poly)]


# The riBM's omega lacks a factor z^30 against the classical Omega, so the error value
# at z = alpha^-i is z^30 omega(z) / lambda_odd(z).
FORNEY_SHIFT = 30


def decode(word):
    """Decode a received word (sent order). Returns (output word, status dict).

    A flagged word, early or late, leaves as received with a count of 0.
    """
    synd = syndromes(word)
    lam, omega, length, _ = ribm(synd)
    lam_degree = degree(lam)
    early = lam_degree != length or length > T
    status = {"length": length, "lambda_degree": lam_degree, "early": early,
              "count": 0, "late": False, "uncorrectable": early, "roots": []}
    if early:
        return list(word), status

    lam_odd = odd_part(lam)
    roots = []
    for position in range(N - 1, -1, -1):
        z = alpha_pow(-position)
        if poly_eval(lam, z) != 0:
            continue
        value = mul(mul(poly_eval(omega, z), alpha_pow(-position * FORNEY_SHIFT)), inv(poly_eval(lam_odd, z)))
        roots.append((position, value))
    late = len(roots) != length
    status.update(late=late, uncorrectable=late, roots=roots)
    if late:
        return list(word), status

    output = list(word)
    for position, value in roots:
        output[N - 1 - position] ^= value
    status["count"] = len(roots)
    return output, status
