#!/usr/bin/env python3
"""Golden vectors for the front-half unit testbenches."""

import argparse
import os
import random

POLYNOMIAL = 0x11D
PARITY = 16
LENGTH = 255
BEATS = 64
ELEMENTS = 25
GRAY_ORDER = [0, 1, 3, 2, 6, 7, 5, 4]

# Build log and antilog tables
EXP = [0] * 510
LOG = [0] * 256
value = 1
for exponent in range(255):
    EXP[exponent] = value
    LOG[value] = exponent
    value <<= 1
    if value & 0x100:
        value ^= POLYNOMIAL
for exponent in range(255, 510):
    EXP[exponent] = EXP[exponent - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def alpha(exponent):
    return EXP[exponent % 255]


def inverse(a):
    return EXP[255 - LOG[a]]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest power first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


# Generator with roots alpha^0 to alpha^15, highest power first
GENERATOR = [1]
for root in range(PARITY):
    product = GENERATOR + [0]
    for i, coefficient in enumerate(GENERATOR):
        product[i + 1] ^= mul(coefficient, alpha(root))
    GENERATOR = product


def encode(message):
    """Systematic codeword, position 0 first (coefficient of x^254)."""
    remainder = list(message) + [0] * PARITY
    for i in range(len(message)):
        factor = remainder[i]
        if factor:
            for m, coefficient in enumerate(GENERATOR):
                remainder[i + m] ^= mul(coefficient, factor)
    return list(message) + remainder[-PARITY:]


def syndromes(symbols):
    result = [0] * PARITY
    for j in range(PARITY):
        for position, symbol in enumerate(symbols):
            result[j] ^= mul(symbol, alpha(j * (254 - position)))
    return result


def track(reliabilities, weak):
    """Three least reliable positions, ties to the lower position."""
    order = sorted(range(LENGTH), key=lambda p: (reliabilities[p], p))[:3]
    return [(position, weak[position]) for position in order]


def delta_row(position, weak):
    return [alpha(weak + j * (254 - position)) for j in range(PARITY)]


def test_vector_syndromes(base, entries, vector):
    result = list(base)
    for k in range(3):
        if vector >> k & 1:
            result = [a ^ b for a, b in zip(result, delta_row(*entries[k]))]
    return result


def ribm(syndrome_list):
    delta = list(syndrome_list) + [0] * 8 + [1]
    theta = list(delta)
    gamma = 1
    k = 0
    for _ in range(PARITY):
        d0 = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [mul(gamma, shifted[i]) ^ mul(d0, theta[i]) for i in range(ELEMENTS)]
        if d0 != 0 and k >= 0:
            theta = shifted
            gamma = d0
            k = -k - 1
        else:
            k += 1
        delta = new_delta
    return delta[8:17], delta[0:8], (PARITY - k) // 2


def roots(locator):
    return [p for p in range(LENGTH) if poly_eval(locator, alpha(p + 1)) == 0]


def degree(locator):
    nonzero = [n for n, coefficient in enumerate(locator) if coefficient]
    return nonzero[-1] if nonzero else 0


def forney(locator, evaluator, position):
    x_inverse = alpha(position + 1)
    odd = [c if n % 2 else 0 for n, c in enumerate(locator)]
    numerator = mul(alpha(16 * (position + 1)), poly_eval(evaluator, x_inverse))
    return mul(numerator, inverse(poly_eval(odd, x_inverse)))


def check_decoder(received, errors):
    """Check that the golden RiBM corrects the hard decisions it is given."""
    locator, evaluator, length = ribm(syndromes(received))
    found = roots(locator)
    assert sorted(found) == sorted(errors), (found, errors)
    assert degree(locator) == length == len(errors)
    for position in found:
        assert forney(locator, evaluator, position) == errors[position]


def make_codeword(rng, kind):
    message = [rng.randrange(256) for _ in range(239)]
    reliabilities = [rng.randrange(1, 16) for _ in range(LENGTH)]
    weak = [rng.randrange(8) for _ in range(LENGTH)]
    error_positions = []
    if kind == "zero":
        symbols = [0] * LENGTH
    elif kind == "all_ff":
        symbols = [0xFF] * LENGTH
    else:
        symbols = encode(message)
        assert not any(syndromes(symbols))
        if kind == "error_first":
            error_positions = [0]
        elif kind == "error_last":
            error_positions = [254]
        elif kind == "error_ends":
            error_positions = [0, 254, rng.randrange(1, 254)]
        elif kind == "eight":
            error_positions = rng.sample(range(LENGTH), 8)
        elif kind == "nine":
            error_positions = rng.sample(range(LENGTH), 9)
        elif kind == "random":
            error_positions = rng.sample(range(LENGTH), rng.randrange(0, 9))
    errors = {}
    for position in error_positions:
        errors[position] = rng.randrange(1, 256)
        symbols[position] ^= errors[position]

    # Give the tracker edge cases
    if kind == "ties_all":
        reliabilities = [7] * LENGTH
    elif kind == "ties_spread":
        reliabilities = [9] * LENGTH
        for position in (200, 9, 7, 3, 130):
            reliabilities[position] = 1
    elif kind == "ties_lanes":
        reliabilities = [12] * LENGTH
        for position in (41, 42, 43, 44):
            reliabilities[position] = 2
        reliabilities[40] = 3
    elif kind == "tail":
        reliabilities = [15] * LENGTH
        for position in (252, 253, 254):
            reliabilities[position] = 1
    elif kind == "tail_tie":
        reliabilities = [4] * LENGTH
        reliabilities[254] = 0
        reliabilities[251] = 0
    elif kind == "head":
        reliabilities[0] = 0
        reliabilities[1] = 0
    elif kind in ("eight", "nine", "error_ends"):
        for position in error_positions[:3]:
            reliabilities[position] = 0
    elif kind == "descending":
        reliabilities = [max(0, 15 - p // 16) for p in range(LENGTH)]
    elif kind == "ties_third":
        reliabilities = [rng.randrange(3, 16) for _ in range(LENGTH)]
        reliabilities[100] = 0
        reliabilities[200] = 1
        for position in (254, 50, 180):
            reliabilities[position] = 2
    elif kind == "ties_last":
        reliabilities = [rng.randrange(3, 16) for _ in range(LENGTH)]
        reliabilities[254] = 1
        reliabilities[3] = 1
        reliabilities[253] = 2
    elif kind == "two_levels":
        reliabilities = [9] * LENGTH
        reliabilities[77] = 5
        reliabilities[254] = 5
    elif kind == "one_low":
        reliabilities = [15] * LENGTH
        reliabilities[128] = 0
    elif kind == "last_only":
        reliabilities[254] = 0

    if kind != "all_ff" and len(errors) <= 8:
        check_decoder(symbols, errors)
    return symbols, reliabilities, weak


def hex_line(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


def corrupt(value, rng, bits):
    return value ^ (1 << rng.randrange(bits))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected value per file")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.outdir, exist_ok=True)

    kinds = ["zero", "all_ff", "error_first", "error_last", "error_ends",
             "eight", "nine", "ties_all", "ties_spread", "ties_lanes",
             "tail", "tail_tie", "head", "descending", "ties_third", "ties_last",
             "two_levels", "one_low", "last_only"]
    kinds += ["random"] * 10
    codewords = [make_codeword(rng, kind) for kind in kinds]
    print("golden: {} codewords".format(len(codewords)))

    # Write the beat stream, back to back with a few idle gaps
    beat_lines = []
    for number, (symbols, reliabilities, weak) in enumerate(codewords):
        gap = 0 if number % 3 else rng.randrange(0, 4)
        for _ in range(gap):
            garbage = rng.getrandbits(66)
            beat_lines.append(hex_line(garbage & ((1 << 66) - 1), 72))
        for beat in range(BEATS):
            hard = 0
            rel = 0
            weak_bits = 0
            for lane in range(4):
                position = 4 * beat + lane
                if position < LENGTH:
                    hard |= symbols[position] << (8 * lane)
                    rel |= reliabilities[position] << (4 * lane)
                    weak_bits |= weak[position] << (3 * lane)
                else:
                    weak_bits |= rng.randrange(8) << (3 * lane)
            word = (1 << 68) | (int(beat == 0) << 67) | (int(beat == BEATS - 1) << 66)
            word |= beat << 60 | hard << 28 | rel << 12 | weak_bits
            beat_lines.append(hex_line(word, 72))
    beat_lines += [hex_line(0, 72)] * 8

    # Expected syndromes and tracker entries
    syndrome_lines = []
    meta_lines = []
    tracked = []
    for symbols, reliabilities, weak in codewords:
        base = syndromes(symbols)
        entries = track(reliabilities, weak)
        tracked.append((base, entries))
        syndrome_lines.append(sum(s << (8 * j) for j, s in enumerate(base)))
        position_bits = sum(e[0] << (8 * k) for k, e in enumerate(entries))
        weak_bits = sum(e[1] << (3 * k) for k, e in enumerate(entries))
        meta_lines.append(position_bits << 9 | weak_bits)

    # Updater runs: the tracked codewords, then edge positions and weak bits
    runs = [(base, entries, None) for base, entries in tracked]
    edge_entries = [
        [(0, 0), (254, 7), (127, 3)],
        [(254, 0), (253, 7), (252, 0)],
        [(252, 7), (0, 7), (1, 0)],
        [(253, 0), (254, 0), (0, 0)],
        [(0, 7), (252, 7), (254, 7)],
    ]
    for entries in edge_entries:
        runs.append(([rng.randrange(256) for _ in range(PARITY)], entries, None))
    for _ in range(8):
        positions = rng.sample(range(LENGTH), 3)
        entries = [(p, rng.randrange(8)) for p in positions]
        runs.append(([rng.randrange(256) for _ in range(PARITY)], entries, None))
    runs.append(([0] * PARITY, [(254, 7), (0, 0), (253, 3)], None))

    # Insert runs with a core reset during a step, given as the step and the
    # cycle within it, which the testbench caps at the step length
    for step, phase in ((3, 5), (0, 0), (6, 15)):
        positions = rng.sample(range(LENGTH), 3)
        entries = [(p, rng.randrange(8)) for p in positions]
        runs.insert(rng.randrange(4, len(runs) - 2),
                    ([rng.randrange(256) for _ in range(PARITY)], entries, (step, phase)))

    updater_stimulus = []
    updater_expect = []
    after_reset = [0, 2, 5]
    for number, (base, entries, reset) in enumerate(runs):
        if number > 0 and runs[number - 1][2] is not None:
            gap = after_reset.pop(0)
        else:
            gap = 0 if number % 4 else rng.randrange(1, 6)
        reset_bits = 0 if reset is None else 0x80 | reset[0] << 4 | reset[1]
        position_bits = sum(e[0] << (8 * k) for k, e in enumerate(entries))
        weak_bits = sum(e[1] << (3 * k) for k, e in enumerate(entries))
        base_bits = sum(s << (8 * j) for j, s in enumerate(base))
        updater_stimulus.append(gap << 176 | reset_bits << 168 | weak_bits << 152
                                | position_bits << 128 | base_bits)
        for vector in GRAY_ORDER:
            step = test_vector_syndromes(base, entries, vector)
            updater_expect.append(sum(s << (8 * j) for j, s in enumerate(step)))
    print("golden: {} updater runs, 3 with a core reset".format(len(runs)))

    # Engine loads: every test vector of every codeword, then special cases
    engine_loads = []
    for base, entries in tracked:
        for vector in GRAY_ORDER:
            engine_loads.append((test_vector_syndromes(base, entries, vector), vector))
    engine_loads.append(([0] * PARITY, 0))
    engine_loads.append(([0xFF] + [0] * 15, 1))
    engine_loads.append(([0] * 15 + [0x37], 2))
    engine_loads.append(([0] * 14 + [0x05, 0x09], 3))
    engine_loads.append(([0] * 10 + [0x03] + [0] * 5, 4))
    for _ in range(6):
        engine_loads.append(([rng.randrange(256) for _ in range(PARITY)], rng.randrange(8)))
    engine_stimulus = []
    engine_expect = []
    lengths = set()
    for number, (syndrome_list, vector) in enumerate(engine_loads):
        gap = 0 if number % 5 else rng.randrange(1, 20)
        tag = rng.randrange(4)
        locator, evaluator, length = ribm(syndrome_list)
        lengths.add(length)
        bits = sum(s << (8 * j) for j, s in enumerate(syndrome_list))
        engine_stimulus.append(gap << 136 | tag << 131 | vector << 128 | bits)
        expect = sum(c << (8 * n) for n, c in enumerate(locator))
        expect |= sum(c << (72 + 8 * n) for n, c in enumerate(evaluator))
        expect |= length << 136 | tag << 141 | vector << 143
        engine_expect.append(expect)
    locator, evaluator, length = ribm([0xFF] + [0] * 15)
    assert length == 1 and degree(locator) == 0 and locator[0] != 0
    print("golden: {} engine loads, lengths {}".format(len(engine_loads), sorted(lengths)))

    if arguments.corrupt:
        syndrome_lines[2] = corrupt(syndrome_lines[2], rng, 128)
        meta_lines[5] = corrupt(meta_lines[5], rng, 33)
        updater_expect[11] = corrupt(updater_expect[11], rng, 128)
        engine_expect[17] = corrupt(engine_expect[17], rng, 141)
        print("golden: one expected value per file corrupted")

    files = {
        "beats.hex": beat_lines,
        "syndrome_expect.hex": [hex_line(v, 128) for v in syndrome_lines],
        "tracker_meta.hex": [hex_line(v, 36) for v in meta_lines],
        "updater_stimulus.hex": [hex_line(v, 184) for v in updater_stimulus],
        "updater_expect.hex": [hex_line(v, 128) for v in updater_expect],
        "engine_stimulus.hex": [hex_line(v, 144) for v in engine_stimulus],
        "engine_expect.hex": [hex_line(v, 148) for v in engine_expect],
        "counts.hex": [hex_line(len(codewords), 32), hex_line(len(runs), 32),
                       hex_line(len(engine_loads), 32), hex_line(len(beat_lines), 32)],
    }
    for name, lines in files.items():
        with open(os.path.join(arguments.outdir, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("golden: vectors written to {}".format(arguments.outdir))


if __name__ == "__main__":
    main()
