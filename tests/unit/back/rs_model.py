"""RS(255,239) arithmetic for the back-end unit tests."""

import random

POLY = 0x11D
N = 255
K = 239
T = 8
TERMS = T + 1

EXP = [0] * 512
LOG = [0] * 256
value = 1
for index in range(255):
    EXP[index] = value
    LOG[value] = index
    value <<= 1
    if value & 0x100:
        value ^= POLY
for index in range(255, 512):
    EXP[index] = EXP[index - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def alpha(e):
    return EXP[e % 255]


def poly_eval(coefs, x):
    """Evaluate sum coefs[n] x^n."""
    result = 0
    power = 1
    for coef in coefs:
        result ^= mul(coef, power)
        power = mul(power, x)
    return result


def degree(coefs):
    top = 0
    for n, coef in enumerate(coefs):
        if coef:
            top = n
    return top


# Codeword handling: symbol p is the coefficient of x^(254-p)

def generator():
    gen = [1]
    for root in range(2 * T):
        nxt = [0] * (len(gen) + 1)
        for n, coef in enumerate(gen):
            nxt[n] ^= mul(coef, alpha(root))
            nxt[n + 1] ^= coef
        gen = nxt
    return gen


GENERATOR = generator()


def encode(message):
    """Systematic encoder, message symbols first."""
    assert len(message) == K
    remainder = [0] * (2 * T)
    for symbol in message:
        feedback = symbol ^ remainder[-1]
        for n in range(2 * T - 1, 0, -1):
            remainder[n] = remainder[n - 1] ^ mul(feedback, GENERATOR[n])
        remainder[0] = mul(feedback, GENERATOR[0])
    return list(message) + remainder[::-1]


def syndromes(word):
    result = []
    for j in range(2 * T):
        total = 0
        for p, symbol in enumerate(word):
            total ^= mul(symbol, alpha(j * (254 - p)))
        result.append(total)
    return result


def ribm(synd):
    """Reformulated inversionless Berlekamp-Massey, as the specification states."""
    pes = 3 * T + 1
    delta = list(synd) + [0] * (pes - 2 * T - 1) + [1]
    theta = list(delta)
    k = 0
    gamma = 1
    for _ in range(2 * T):
        d0 = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [mul(gamma, shifted[i]) ^ mul(d0, theta[i]) for i in range(pes)]
        if d0 != 0 and k >= 0:
            theta = shifted
            gamma = d0
            k = -k - 1
        else:
            k = k + 1
        delta = new_delta
    assert (16 - k) % 2 == 0
    locator = delta[8:8 + TERMS]
    evaluator = delta[0:T]
    return locator, evaluator, (16 - k) // 2


def roots(locator):
    return [p for p in range(N) if poly_eval(locator, alpha(p + 1)) == 0]


def error_value(locator, evaluator, p):
    """Forney value with first root alpha^0 applied to the RiBM evaluator."""
    x = alpha(p + 1)
    numerator = 0
    for n, coef in enumerate(evaluator):
        numerator ^= mul(coef, alpha((n + 16) * (p + 1)))
    odd = 0
    for n in range(1, TERMS, 2):
        odd ^= mul(locator[n], alpha(n * (p + 1)))
    return mul(numerator, inv(odd))


def forney_output(locator, evaluator, apply, hard, flips):
    """Corrected symbols as the Forney unit forms them."""
    out = []
    for p in range(N):
        x = alpha(p + 1)
        root = poly_eval(locator, x) == 0
        correction = 0
        if apply:
            correction = flips[p]
            if root:
                correction ^= error_value(locator, evaluator, p)
        out.append(hard[p] ^ correction)
    return out


def chien_counts(locator, length, rel, hit):
    """Root count, changed count, metric, degree and length of one pass."""
    root_count = 0
    changed_count = 0
    metric = 0
    for p in range(N):
        root = poly_eval(locator, alpha(p + 1)) == 0
        changed = root or hit[p]
        root_count += root
        changed_count += changed
        if changed:
            metric += rel[p]
    return root_count, changed_count, metric, degree(locator), length


# Soft-decision received word and the Chase candidates

def least_reliable(rel):
    order = sorted(range(N), key=lambda p: (rel[p], p))
    return order[:3]


def received_word(rng, errors, weak_errors):
    """Random codeword with errors; weak_errors of them sit in a weak bit."""
    message = [rng.randrange(256) for _ in range(K)]
    codeword = encode(message)
    hard = list(codeword)
    rel = [rng.randrange(3, 16) for _ in range(N)]
    weak = [rng.randrange(8) for _ in range(N)]
    positions = rng.sample(range(N), errors)
    for index, p in enumerate(positions):
        if index < weak_errors:
            bit = rng.randrange(8)
            hard[p] ^= 1 << bit
            weak[p] = bit
            rel[p] = rng.randrange(0, 3)
        else:
            hard[p] ^= rng.randrange(1, 256)
            rel[p] = rng.randrange(0, 16)
    return codeword, hard, rel, weak


def candidates(hard, rel, weak):
    """Locator, evaluator, length and flipped positions of all eight vectors."""
    tracked = least_reliable(rel)
    result = []
    for vector in range(8):
        word = list(hard)
        flipped = {}
        for entry in range(3):
            if vector >> entry & 1:
                p = tracked[entry]
                flipped[p] = 1 << weak[p]
                word[p] ^= flipped[p]
        locator, evaluator, length = ribm(syndromes(word))
        result.append((locator, evaluator, length, flipped))
    return result


def make_rng(seed):
    return random.Random(seed)
