#!/usr/bin/env python3
"""Checks the reference model against independent arithmetic and re-decodes the stored vectors.

With --bad-input a corrupted codeword, a wrong expected value and a changed flagged output are fed in,
and the run must fail three checks.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import frame  # noqa: E402
import gf  # noqa: E402
import rs  # noqa: E402

CASES = os.path.join(HERE, "cases")
BAD_INPUT = "--bad-input" in sys.argv
results = []


def check(name):
    def wrap(function):
        try:
            function()
            results.append((name, None))
        except Exception as error:  # a check that raises counts as failed
            results.append((name, "%s: %s" % (type(error).__name__, error)))
        return function
    return wrap


# bitwise field arithmetic, independent of the model's tables

def slow_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x400:
            a ^= 0x409
    return product


def slow_pow(a, n):
    result = 1
    for _ in range(n):
        result = slow_mul(result, a)
    return result


def slow_eval(word, x):
    """Value of the received word (c_543 first) at x."""
    value = 0
    for symbol in word:
        value = slow_mul(value, x) ^ symbol
    return value


def slow_syndromes(word):
    return [slow_eval(word, slow_pow(2, j)) for j in range(rs.NPAR)]


def require(condition, message):
    if not condition:
        raise AssertionError(message)


rng = random.Random(20)


@check("alpha has order 1023 and alpha^10 = x^3 + 1")
def _():
    require(slow_pow(2, 1023) == 1, "alpha^1023 != 1")
    require(gf.alpha_pow(1023) == 1 and gf.alpha_pow(10) == 0x009, "table powers")
    require(len(set(gf.EXP[:1023])) == 1023 and 0 not in gf.EXP[:1023], "alpha is not primitive")


@check("multiply table equals bitwise multiply")
def _():
    for _ in range(20000):
        a, b = rng.randrange(1024), rng.randrange(1024)
        require(gf.mul(a, b) == slow_mul(a, b), "mul(%03x, %03x)" % (a, b))


@check("inverse table, inv(0) = 0")
def _():
    require(gf.inv(0) == 0, "inv(0)")
    for a in range(1, 1024):
        require(slow_mul(a, gf.inv(a)) == 1, "inv(%03x)" % a)


@check("generator is monic of degree 30 with roots alpha^0..alpha^29")
def _():
    gen = rs.GENERATOR
    require(len(gen) == 31 and gen[30] == 1, "degree or leading coefficient")
    for j in range(rs.NPAR):
        x = slow_pow(2, j)
        value = 0
        for coeff in reversed(gen):
            value = slow_mul(value, x) ^ coeff
        require(value == 0, "g(alpha^%d) != 0" % j)


messages = [[rng.randrange(1024) for _ in range(rs.K)] for _ in range(12)]
codewords = [rs.encode(m) for m in messages]


@check("encoder output is systematic and a codeword")
def _():
    for message, word in zip(messages, codewords):
        if BAD_INPUT:
            word = list(word)
            word[rs.N - 1] ^= 0x001
        require(word[:rs.K] == message, "message not preserved")
        require(all(s == 0 for s in slow_syndromes(word)), "nonzero syndrome")


@check("decoder restores 0 to 15 random symbol errors")
def _():
    for count in range(rs.T + 1):
        for trial in range(3):
            sent = codewords[(count + trial) % len(codewords)]
            received = list(sent)
            for position in rng.sample(range(rs.N), count):
                received[rs.N - 1 - position] ^= rng.randrange(1, 1024)
            output, status = rs.decode(received)
            expected = list(sent)
            if BAD_INPUT and count == 7:
                expected[0] ^= 0x200
            require(output == expected, "%d errors: output differs" % count)
            require(status["count"] == count and status["length"] == count, "%d errors: count" % count)
            require(not status["uncorrectable"], "%d errors: flagged" % count)


@check("register length equals (30 - k) / 2 and deg Lambda on correctable words")
def _():
    for count in range(rs.T + 1):
        received = list(codewords[0])
        for position in rng.sample(range(rs.N), count):
            received[rs.N - 1 - position] ^= rng.randrange(1, 1024)
        lam, _, length, k = rs.ribm(rs.syndromes(received))
        require(length == (rs.NPAR - k) // 2 == rs.degree(lam) == count, "count %d" % count)


@check("riBM error value z^30 omega / Lambda_odd equals the classical Forney value")
def _():
    for count in range(1, rs.T + 1):
        received = list(codewords[2])
        positions = rng.sample(range(rs.N), count)
        for position in positions:
            received[rs.N - 1 - position] ^= rng.randrange(1, 1024)
        synd = slow_syndromes(received)
        lam, omega, _, _ = rs.ribm(synd)
        classical = [0] * rs.NPAR
        for i, s_i in enumerate(synd):
            for j, l_j in enumerate(lam):
                if i + j < rs.NPAR:
                    classical[i + j] ^= slow_mul(s_i, l_j)
        odd = rs.odd_part(lam)
        for position in positions:
            z = gf.alpha_pow(-position)
            denominator = gf.inv(gf.poly_eval(odd, z))
            ribm_value = slow_mul(slow_mul(gf.poly_eval(omega, z), gf.alpha_pow(-30 * position)), denominator)
            classical_value = slow_mul(gf.poly_eval(classical, z), denominator)
            sent_value = received[rs.N - 1 - position] ^ codewords[2][rs.N - 1 - position]
            require(ribm_value == classical_value == sent_value, "%d errors at %d" % (count, position))


@check("Chien registers with the stated load and step constants match direct evaluation")
def _():
    for count in (1, 8, 15):
        sent = codewords[count % len(codewords)]
        received = list(sent)
        for position in rng.sample(range(rs.N), count):
            received[rs.N - 1 - position] ^= rng.randrange(1, 1024)
        lam, omega, _, _ = rs.ribm(rs.syndromes(received))
        lam_regs = [slow_mul(lam[j], gf.alpha_pow(-543 * j)) for j in range(16)]
        omega_regs = [slow_mul(omega[j], gf.alpha_pow(-543 * (j + 30))) for j in range(15)]
        output = list(received)
        for cycle in range(frame.BEATS):
            for lane in range(8):
                position = rs.N - 1 - 8 * cycle - lane
                terms = [slow_mul(lam_regs[j], gf.alpha_pow(lane * j)) for j in range(16)]
                lam_value = 0
                odd_value = 0
                for j, term in enumerate(terms):
                    lam_value ^= term
                    if j % 2:
                        odd_value ^= term
                omega_value = 0
                for j in range(15):
                    omega_value ^= slow_mul(omega_regs[j], gf.alpha_pow(lane * (j + 30)))
                if lam_value == 0:
                    output[rs.N - 1 - position] ^= slow_mul(omega_value, gf.inv(odd_value))
            lam_regs = [slow_mul(lam_regs[j], gf.alpha_pow(8 * j)) for j in range(16)]
            omega_regs = [slow_mul(omega_regs[j], gf.alpha_pow(8 * (j + 30))) for j in range(15)]
        require(output == sent, "%d errors: register form differs" % count)


@check("beat, header and flit bit order")
def _():
    word = codewords[1]
    beats = frame.beats(word)
    require(len(beats) == 68 and frame.from_beats(beats) == word, "beat round trip")
    require(beats[0] >> 70 == word[0] and (beats[0] >> 60) & 0x3FF == word[1], "beat 0 symbols")
    require(beats[67] & 0x3FF == word[-1], "c_0 in beat 67 bits 9:0")
    require(frame.header(word) == (word[0] << 10) | word[1], "header")
    flits = frame.flit_beats(word)
    require(flits[0] >> 70 == word[2], "flit beat 0 starts with c_541")
    require(flits[0] == ((beats[0] & ((1 << 60) - 1)) << 20) | (beats[1] >> 60), "flit beat 0 spans beats 0 and 1")
    require(flits[63] & 0x3FF == word[rs.K - 1], "flit beat 63 ends with c_30")


@check("alignment marker properties and marker codeword")
def _():
    checks = frame.marker_checks()
    require(checks["passed"], str(checks))
    marker = frame.marker_codeword()
    require(frame.beats(marker)[0] == frame.ALIGNMENT_MARKER, "first beat")
    require(all(s == 0 for s in slow_syndromes(marker)), "not a codeword")
    require(all(s == 0 for s in marker[8:rs.K]), "message tail")


def read_hex(name):
    path = os.path.join(CASES, name)
    with open(path) as source:
        lines = source.read().splitlines()
    require(lines[0].startswith("// Generated by model/make_cases.py"), name + " lacks the generator line")
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


@check("marker.hex")
def _():
    require(read_hex("marker.hex") == frame.beats(frame.marker_codeword()), "marker beats differ")


@check("tile vectors re-decode to the stored output and status")
def _():
    received = read_hex("tile_rx.hex")
    output = read_hex("tile_out.hex")
    status = read_hex("tile_status.hex")
    words = len(status)
    require(words > 0 and len(received) == len(output) == 68 * words, "file lengths")
    for index in range(words):
        word = frame.from_beats(received[68 * index:68 * index + 68])
        decoded, result = rs.decode(word)
        require(frame.beats(decoded) == output[68 * index:68 * index + 68], "output of codeword %d" % index)
        packed = (result["uncorrectable"] << 11) | (result["early"] << 10) | result["count"]
        require(packed == status[index], "status of codeword %d" % index)


@check("every flagged codeword leaves unchanged with a count of 0")
def _():
    received = read_hex("tile_rx.hex")
    output = read_hex("tile_out.hex")
    status = read_hex("tile_status.hex")
    flagged = [index for index, word in enumerate(status) if word >> 11 & 1]
    require(flagged, "no flagged tile vector")
    if BAD_INPUT:
        output[68 * flagged[-1] + 67] ^= 0x001
    for index in flagged:
        beats = slice(68 * index, 68 * index + 68)
        require(output[beats] == received[beats], "tile codeword %d changed" % index)
        require(status[index] & 0x3FF == 0, "tile codeword %d count %d" % (index, status[index] & 0x3FF))

    # flits of flagged lane codewords are the received flit beats
    for name in ("clean", "light", "full", "heavy"):
        words = read_hex("lane_%s_cw.hex" % name)
        flits = read_hex("lane_%s_flits.hex" % name)
        kinds = read_hex("lane_%s_kind.hex" % name)
        data = [index for index, kind in enumerate(kinds) if not kind]
        for number, index in enumerate(data):
            stored = flits[65 * number:65 * number + 65]
            if stored[64] >> 20 & 1:
                word = frame.from_beats(words[68 * index:68 * index + 68])
                require(stored[:64] == frame.flit_beats(word) and stored[64] & 0xFFFFF == frame.header(word),
                        "lane %s codeword %d changed" % (name, index))

    # fresh words with 16 to 20 errors, decoded by the model
    seen = 0
    for trial in range(60):
        word = list(codewords[trial % len(codewords)])
        for position in rng.sample(range(rs.N), 16 + trial % 5):
            word[rs.N - 1 - position] ^= rng.randrange(1, 1024)
        decoded, result = rs.decode(word)
        if result["uncorrectable"]:
            seen += 1
            require(decoded == word and result["count"] == 0, "random flagged word %d changed" % trial)
    require(seen > 0, "no random word flagged")


@check("lane vectors re-decode to the stored flits")
def _():
    names = sorted(f[5:-7] for f in os.listdir(CASES) if f.startswith("lane_") and f.endswith("_cw.hex"))
    require(names, "no lane files")
    for name in names:
        received = read_hex("lane_%s_cw.hex" % name)
        flits = read_hex("lane_%s_flits.hex" % name)
        kinds = read_hex("lane_%s_kind.hex" % name)
        require(len(received) == 68 * len(kinds), name + ": codeword count")
        expected = []
        for index, kind in enumerate(kinds):
            word = frame.from_beats(received[68 * index:68 * index + 68])
            if kind:
                marker = frame.marker_codeword()
                first_beat = received[68 * index]
                require(word[8:] == marker[8:], "%s: marker %d beyond its first beat" % (name, index))
                require(bin(first_beat ^ frame.ALIGNMENT_MARKER).count("1") <= 4, "%s: marker %d" % (name, index))
                require(rs.decode(word)[0] == marker, "%s: marker %d does not decode" % (name, index))
                continue
            decoded, result = rs.decode(word)
            expected += frame.flit_beats(decoded)
            expected.append((result["uncorrectable"] << 20) | frame.header(decoded))
        require(expected == flits, name + ": flits differ")


failed = [(name, error) for name, error in results if error]
for name, error in results:
    print("%s  %s%s" % ("FAIL" if error else "pass", name, "  (" + error + ")" if error else ""))
print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
sys.exit(1 if failed else 0)
