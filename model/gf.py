# GF(2^8) arithmetic and RS(255,239) encoder

PRIMITIVE = 0x11D
ORDER = 255
CODE_LENGTH = 255
MESSAGE_LENGTH = 239
PARITY_LENGTH = 16

# Build log and antilog tables
EXP = [0] * (2 * ORDER)
LOG = [0] * 256
_value = 1
for _i in range(ORDER):
    EXP[_i] = _value
    LOG[_value] = _i
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _i in range(ORDER, 2 * ORDER):
    EXP[_i] = EXP[_i - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def alpha_pow(exponent):
    return EXP[exponent % ORDER]


def inv(a):
    # Inverse of 0 is 0, as in the RTL package
    if a == 0:
        return 0
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inv(b))


def mul_alpha(a, exponent):
    if a == 0:
        return 0
    return EXP[(LOG[a] + exponent) % ORDER]


def poly_eval(coefficients, x):
    # Coefficient n multiplies x^n
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_eval_alpha(coefficients, exponent, shift=0):
    # Sum of coefficient_n * alpha^((n + shift) * exponent)
    result = 0
    for n, coefficient in enumerate(coefficients):
        if coefficient:
            result ^= EXP[(LOG[coefficient] + (n + shift) * exponent) % ORDER]
    return result


def _generator():
    # Product of (x + alpha^i), i = 0 .. 15, highest power first
    generator = [1]
    for i in range(PARITY_LENGTH):
        root = alpha_pow(i)
        product = generator + [0]
        for n in range(len(generator)):
            product[n + 1] ^= mul(generator[n], root)
        generator = product
    return generator


GENERATOR = _generator()


def encode(message):
    # Systematic: message in positions 0 .. 238, parity in 239 .. 254
    if len(message) != MESSAGE_LENGTH:
        raise ValueError("message must hold 239 symbols")
    remainder = [0] * PARITY_LENGTH
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for n in range(PARITY_LENGTH):
                remainder[n] ^= mul(feedback, GENERATOR[n + 1])
    return list(message) + remainder


def syndromes(word):
    # S_j = sum of word[p] * alpha^(j * (254 - p)), direct form
    values = []
    for j in range(PARITY_LENGTH):
        total = 0
        for p, symbol in enumerate(word):
            total ^= mul_alpha(symbol, j * (CODE_LENGTH - 1 - p))
        values.append(total)
    return values
