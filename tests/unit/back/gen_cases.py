#!/usr/bin/env python3
"""Write the vector files of the back-end unit tests."""

import argparse
import os
import sys

import rs_model as rs


def pack(fields):
    """Pack (value, width) pairs, first pair in the low bits."""
    word = 0
    shift = 0
    for value, width in fields:
        assert 0 <= value < (1 << width), (value, width)
        word |= value << shift
        shift += width
    return word


def hex_line(word, bits):
    return format(word, "0{}x".format((bits + 3) // 4))


def poly_word(coefs):
    return pack([(c, 8) for c in coefs])


def lane_beats(values, pad_value):
    """Split 255 per-position values into 64 beats of four lanes."""
    padded = list(values) + [pad_value]
    return [padded[4 * m:4 * m + 4] for m in range(64)]


def locator_from_positions(rng, positions):
    """Locator with roots at the given positions, times a random constant."""
    locator = [rng.randrange(1, 256)]
    for p in positions:
        x = rs.alpha(254 - p)
        nxt = locator + [0]
        for n in range(len(locator)):
            nxt[n + 1] ^= rs.mul(locator[n], x)
        locator = nxt
    return locator + [0] * (rs.TERMS - len(locator))


def winner_of(cands, rel, hard_only):
    """Chase winner: successful candidate with the smallest metric."""
    best = None
    for vector, (locator, _, length, flipped) in enumerate(cands):
        if hard_only and vector:
            continue
        hit = [p in flipped for p in range(rs.N)]
        roots, changed, metric, deg, _ = rs.chien_counts(locator, length, rel, hit)
        if roots == deg == length:
            if best is None or metric < best[1]:
                best = (vector, metric, changed)
    return best


# Chien root counter

def chien_cases(rng, count):
    cases = []

    def add(locator, length, hit_positions):
        rel = [rng.randrange(16) for _ in range(rs.N)]
        hit = [p in hit_positions for p in range(rs.N)]
        cases.append((locator, length, rel, hit))

    # Special locators
    add([0] * rs.TERMS, 0, set())
    add([0] * rs.TERMS, 3, {0, 254})
    add([0x5A] + [0] * 8, 1, set())
    add(locator_from_positions(rng, [0]), 1, set())
    add(locator_from_positions(rng, [254]), 1, {254})
    add(locator_from_positions(rng, [0, 1, 2, 3, 251, 252, 253, 254]), 8, {0, 100})

    # Real decodes, eight candidates each
    while len(cases) < count // 2:
        errors = rng.randrange(0, 12)
        _, hard, rel, weak = rs.received_word(rng, errors, min(errors, rng.randrange(4)))
        for locator, _, length, flipped in rs.candidates(hard, rel, weak):
            hit = [p in flipped for p in range(rs.N)]
            cases.append((locator, length, rel, hit))

    # Random locators
    while len(cases) < count:
        kind = rng.randrange(3)
        if kind == 0:
            locator = [rng.randrange(256) for _ in range(rs.TERMS)]
        elif kind == 1:
            top = rng.randrange(rs.TERMS)
            locator = [rng.randrange(256) for _ in range(top + 1)]
            locator += [0] * (rs.TERMS - len(locator))
        else:
            roots = rng.sample(range(rs.N), rng.randrange(0, 9))
            locator = locator_from_positions(rng, roots)
        hits = set(rng.sample(range(rs.N), rng.randrange(0, 4)))
        add(locator, rng.randrange(32), hits)

    return cases[:count]


def write_chien(rng, folder, count):
    cases = chien_cases(rng, count)
    with open(os.path.join(folder, "chien_poly.hex"), "w") as poly_file, \
         open(os.path.join(folder, "chien_beat.hex"), "w") as beat_file, \
         open(os.path.join(folder, "chien_expect.hex"), "w") as expect_file:
        for locator, length, rel, hit in cases:
            poly_file.write(hex_line(pack([(poly_word(locator), 72), (length, 5)]), 80) + "\n")
            rel_beats = lane_beats(rel, rng.randrange(16))
            hit_beats = lane_beats([int(h) for h in hit], rng.randrange(2))
            for m in range(64):
                valid = 0x7 if m == 63 else 0xF
                rel_word = pack([(r, 4) for r in rel_beats[m]])
                hit_word = pack([(h, 1) for h in hit_beats[m]])
                beat_file.write(hex_line(pack([(rel_word, 16), (hit_word, 4), (valid, 4)]), 24) + "\n")
            roots, changed, metric, deg, length_out = rs.chien_counts(locator, length, rel, hit)
            expect = pack([(roots, 8), (changed, 8), (metric, 12), (deg, 4), (length_out, 5)])
            expect_file.write(hex_line(expect, 40) + "\n")
    return len(cases)


# Winner select

def winner_expect(entries, hard_only, bypass, protocol):
    if protocol:
        return 0, 1, 0, 0
    if bypass:
        return 0, 0, 0, 0
    best = None
    for vector, (roots, changed, metric, deg, length) in enumerate(entries):
        if hard_only and vector:
            continue
        if roots == deg == length:
            if best is None or metric < best[1]:
                best = (vector, metric, changed)
    if best is None:
        return 0, 1, 0, 0
    return best[0], 0, best[2] & 0xF, 1


def winner_cases(rng, count):
    cases = []
    while len(cases) < count:
        entries = []
        shared_metric = rng.randrange(4096)
        for _ in range(8):
            deg = rng.randrange(9)
            roots = deg
            length = deg
            style = rng.randrange(8)
            if style == 0:
                roots = rng.choice([deg + 1, max(deg - 1, 0), deg + 16, 255])
            elif style == 1:
                length = rng.choice([deg + 1, max(deg - 1, 0), deg + 16])
            elif style == 2:
                deg = rng.randrange(9, 16)
                roots = deg
                length = deg
            changed = min(roots, 255) + rng.randrange(4)
            changed = min(changed, 255)
            if rng.randrange(3) == 0:
                metric = shared_metric
            else:
                metric = rng.randrange(4096)
            entries.append((roots, changed, metric, deg, length))
        if rng.randrange(6) == 0:
            entries = [(1, 1, 7, 0, 0)] * 8
        modes = rng.randrange(16)
        hard_only = int(modes == 1 or modes == 5)
        bypass = int(modes == 2 or modes == 5 or modes == 6)
        protocol = int(modes == 3 or modes == 6)
        cases.append((entries, hard_only, bypass, protocol))

    # Ties and single winners
    tie = [(2, 3, 100, 2, 2)] * 8
    cases[0] = (tie, 0, 0, 0)
    cases[1] = ([(0, 0, 5, 1, 1)] + [(2, 3, 5, 2, 2)] * 7, 1, 0, 0)
    cases[2] = ([(1, 1, 4095, 1, 1)] * 7 + [(3, 5, 0, 3, 3)], 0, 0, 0)
    cases[3] = ([(1, 1, 4095, 1, 1)] * 7 + [(3, 5, 0, 3, 3)], 1, 0, 0)
    return cases


def write_winner(rng, folder, count):
    cases = winner_cases(rng, count)
    with open(os.path.join(folder, "winner_in.hex"), "w") as in_file, \
         open(os.path.join(folder, "winner_expect.hex"), "w") as expect_file:
        for entries, hard_only, bypass, protocol in cases:
            fields = []
            for roots, changed, metric, deg, length in entries:
                fields += [(roots, 8), (changed, 8), (metric, 12), (deg, 4), (length, 5)]
            fields += [(hard_only, 1), (bypass, 1), (protocol, 1)]
            in_file.write(hex_line(pack(fields), 300) + "\n")
            vector, fail, corrections, apply = winner_expect(entries, hard_only, bypass, protocol)
            expect_file.write(hex_line(pack([(vector, 3), (fail, 1), (corrections, 4), (apply, 1)]), 12) + "\n")
    return len(cases)


# Forney

def forney_cases(rng, count):
    cases = []
    decoded = 0
    while len(cases) < count:
        kind = len(cases) % 4
        if kind == 3:
            # Arbitrary polynomials, including a locator with even terms only
            locator = [rng.randrange(256) for _ in range(rs.TERMS)]
            if rng.randrange(2):
                locator = [c if n % 2 == 0 else 0 for n, c in enumerate(locator)]
            evaluator = [rng.randrange(256) for _ in range(rs.T)]
            hard = [rng.randrange(256) for _ in range(rs.N)]
            flips = [1 << rng.randrange(8) if rng.randrange(80) == 0 else 0 for _ in range(rs.N)]
            cases.append((locator, evaluator, rng.randrange(2), hard, flips))
            continue

        # Real decode; more than eight errors need the test vectors
        errors = rng.choice([0, 1, 2, 5, 8, 8, 9, 10, 11])
        weak_errors = min(errors, max(0, errors - 8) + rng.randrange(2))
        codeword, hard, rel, weak = rs.received_word(rng, errors, weak_errors)
        if len(cases) < 4:
            # Errors at the first and last positions
            codeword = rs.encode([rng.randrange(256) for _ in range(rs.K)])
            hard = list(codeword)
            hard[0] ^= rng.randrange(1, 256)
            hard[254] ^= rng.randrange(1, 256)
            rel = [rng.randrange(16) for _ in range(rs.N)]
            weak = [rng.randrange(8) for _ in range(rs.N)]
            errors = 2
        cands = rs.candidates(hard, rel, weak)
        best = winner_of(cands, rel, False)
        if best is None:
            locator, evaluator, _, _ = cands[0]
            cases.append((locator, evaluator, 0, hard, [0] * rs.N))
            continue
        locator, evaluator, _, flipped = cands[best[0]]
        flips = [flipped.get(p, 0) for p in range(rs.N)]
        out = rs.forney_output(locator, evaluator, 1, hard, flips)
        if errors <= 8:
            assert out == codeword, "model decode differs from the codeword"
        if out == codeword:
            decoded += 1
        cases.append((locator, evaluator, 1, hard, flips))
    return cases, decoded


def write_forney(rng, folder, count):
    cases, decoded = forney_cases(rng, count)
    with open(os.path.join(folder, "forney_poly.hex"), "w") as poly_file, \
         open(os.path.join(folder, "forney_beat.hex"), "w") as beat_file, \
         open(os.path.join(folder, "forney_expect.hex"), "w") as expect_file:
        for locator, evaluator, apply, hard, flips in cases:
            word = pack([(poly_word(locator), 72), (poly_word(evaluator), 64), (apply, 1)])
            poly_file.write(hex_line(word, 140) + "\n")
            out = rs.forney_output(locator, evaluator, apply, hard, flips)
            hard_beats = lane_beats(hard, rng.randrange(256))
            flip_beats = lane_beats(flips, rng.randrange(256))
            out_beats = lane_beats(out, 0)
            for m in range(64):
                valid = 0x7 if m == 63 else 0xF
                hard_word = pack([(h, 8) for h in hard_beats[m]])
                flip_word = pack([(f, 8) for f in flip_beats[m]])
                beat_file.write(hex_line(pack([(hard_word, 32), (flip_word, 32), (valid, 4)]), 68) + "\n")
                expect_file.write(hex_line(pack([(o, 8) for o in out_beats[m]]), 32) + "\n")
    return len(cases), decoded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=["chien", "winner", "forney"])
    parser.add_argument("folder")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected value")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    rng = rs.make_rng(args.seed)
    if args.unit == "chien":
        written = write_chien(rng, args.folder, args.count)
        print("wrote {} Chien cases".format(written))
    elif args.unit == "winner":
        written = write_winner(rng, args.folder, args.count)
        print("wrote {} winner cases".format(written))
    else:
        written, decoded = write_forney(rng, args.folder, args.count)
        print("wrote {} Forney cases, {} decode to the sent codeword".format(written, decoded))

    # Flip the lowest bit of one expected word, which every bench compares
    if args.corrupt:
        path = os.path.join(args.folder, args.unit + "_expect.hex")
        with open(path) as handle:
            lines = handle.read().split()
        number = rng.randrange(len(lines))
        lines[number] = format(int(lines[number], 16) ^ 1, "0{}x".format(len(lines[number])))
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("corrupted expected line {}".format(number))
    return 0


if __name__ == "__main__":
    sys.exit(main())
