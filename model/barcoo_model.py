#!/usr/bin/env python3
# Barcoo-RSD reference model

import collections
import sys

import gf

LANES = 4
BEATS = 64
POSITIONS = 255
PADDING = 255
NUM_SYNDROMES = 16
NUM_PE = 25
T_CORRECT = 8
NUM_TRACKED = 3
NUM_VECTORS = 8
GRAY_ORDER = (0, 1, 3, 2, 6, 7, 5, 4)

NORMAL = "normal"
HARD_ONLY = "hard_only"
BYPASS = "bypass"
MODES = (NORMAL, HARD_ONLY, BYPASS)

CONTROL_BYPASS = 0x1
CONTROL_HARD_ONLY = 0x2

COUNTER_NAMES = ("codewords", "corrected", "failed", "protocol", "dropped")
CODEWORDS, CORRECTED, FAILED, PROTOCOL, DROPPED = range(5)
COUNTER_MASK = 0xFFFFFFFF

Candidate = collections.namedtuple(
    "Candidate",
    "vector flips syndromes locator evaluator length degree roots success metric")

Decoding = collections.namedtuple(
    "Decoding", "symbols fail corrections winner tracked candidates")

StreamOutput = collections.namedtuple(
    "StreamOutput", "valid start data fail corrections winner")

IDLE_OUTPUT = StreamOutput(0, 0, 0, 0, 0, 0)


def mode_from_control(control):
    # Bypass takes precedence when both bits are set
    if control & CONTROL_BYPASS:
        return BYPASS
    if control & CONTROL_HARD_ONLY:
        return HARD_ONLY
    return NORMAL


# Beat packing

def pack_beat(hard, rel, weak):
    return (weak & 0xFFF) << 48 | (rel & 0xFFFF) << 32 | (hard & 0xFFFFFFFF)


def unpack_beat(beat):
    return beat & 0xFFFFFFFF, (beat >> 32) & 0xFFFF, (beat >> 48) & 0xFFF


def beats_from_symbols(hard, rel, weak, padding=(0, 0, 0)):
    # Lists of 255 symbols; padding is the raw (hard, rel, weak) of lane 3 of beat 63
    hard = list(hard) + [padding[0]]
    rel = list(rel) + [padding[1]]
    weak = list(weak) + [padding[2]]
    beats = []
    for b in range(BEATS):
        hard_word = 0
        rel_word = 0
        weak_word = 0
        for lane in range(LANES):
            p = LANES * b + lane
            hard_word |= (hard[p] & 0xFF) << (8 * lane)
            rel_word |= (rel[p] & 0xF) << (4 * lane)
            weak_word |= (weak[p] & 0x7) << (3 * lane)
        beats.append(pack_beat(hard_word, rel_word, weak_word))
    return beats


def symbols_from_beats(beats):
    # Split into 256 slots and force the padding slot to zero
    if len(beats) != BEATS:
        raise ValueError("a codeword has 64 beats")
    hard = []
    rel = []
    weak = []
    for beat in beats:
        hard_word, rel_word, weak_word = unpack_beat(beat)
        for lane in range(LANES):
            hard.append((hard_word >> (8 * lane)) & 0xFF)
            rel.append((rel_word >> (4 * lane)) & 0xF)
            weak.append((weak_word >> (3 * lane)) & 0x7)
    hard[PADDING] = 0
    rel[PADDING] = 0
    weak[PADDING] = 0
    return hard, rel, weak


def data_beats(symbols):
    # Pack 255 output symbols into 64 data words, padding lane zero
    padded = list(symbols[:POSITIONS]) + [0]
    words = []
    for b in range(BEATS):
        word = 0
        for lane in range(LANES):
            word |= padded[LANES * b + lane] << (8 * lane)
        words.append(word)
    return words


# Syndromes

def beat_syndromes(hard):
    # Horner's rule four symbols a beat, three on the last beat
    accumulators = [0] * NUM_SYNDROMES
    for b in range(BEATS):
        lanes = hard[LANES * b:LANES * b + LANES]
        if b == BEATS - 1:
            lanes = lanes[:LANES - 1]
        count = len(lanes)
        for j in range(NUM_SYNDROMES):
            value = gf.mul_alpha(accumulators[j], count * j)
            for lane, symbol in enumerate(lanes):
                value ^= gf.mul_alpha(symbol, j * (count - 1 - lane))
            accumulators[j] = value
    return accumulators


# Tracker

def track_weakest(rel):
    # Three least reliable positions, ties to the lower position
    order = sorted(range(POSITIONS), key=lambda p: (rel[p], p))
    return order[:NUM_TRACKED]


def syndrome_delta(position, pattern):
    return [gf.mul_alpha(pattern, j * (POSITIONS - 1 - position))
            for j in range(NUM_SYNDROMES)]


def vector_syndromes(syndromes, deltas):
    # Step through the Gray order, one delta per step
    result = {}
    current = list(syndromes)
    previous = 0
    for vector in GRAY_ORDER:
        changed = vector ^ previous
        if changed:
            entry = changed.bit_length() - 1
            current = [s ^ d for s, d in zip(current, deltas[entry])]
        result[vector] = list(current)
        previous = vector
    return result


def schedule(engines=2):
    # (step, vector, engine) in the order of the syndrome updater
    return [(step, vector, step % engines) for step, vector in enumerate(GRAY_ORDER)]


def step_cycles(engines):
    # Cycles between two steps of the updater
    return 2 * T_CORRECT // engines


def min_spacing(engines):
    return NUM_VECTORS * step_cycles(engines)


def latency(engines):
    # 224 cycles with two engines; one engine ends its last step 56 later
    return 224 + (NUM_VECTORS - 1) * (step_cycles(engines) - 8)


# Key equation

def ribm(syndromes):
    delta = list(syndromes) + [0] * (NUM_PE - NUM_SYNDROMES - 1) + [1]
    theta = list(delta)
    gamma = 1
    k = 0
    for _ in range(NUM_SYNDROMES):
        delta0 = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [gf.mul(gamma, shifted[i]) ^ gf.mul(delta0, theta[i])
                     for i in range(NUM_PE)]
        if delta0 != 0 and k >= 0:
            theta = shifted
            gamma = delta0
            k = -k - 1
        else:
            k = k + 1
        delta = new_delta
    locator = delta[T_CORRECT:T_CORRECT + T_CORRECT + 1]
    evaluator = delta[0:T_CORRECT]
    if (NUM_SYNDROMES - k) % 2:
        raise AssertionError("odd 16 - k after RiBM")
    length = (NUM_SYNDROMES - k) // 2
    return locator, evaluator, length


def degree(locator):
    for n in range(len(locator) - 1, 0, -1):
        if locator[n]:
            return n
    return 0


def chien_roots(locator):
    # Positions p with Lambda(alpha^(p+1)) = 0
    terms = [(gf.LOG[c], n) for n, c in enumerate(locator) if c]
    roots = []
    for p in range(POSITIONS):
        point = p + 1
        total = 0
        for log_coefficient, n in terms:
            total ^= gf.EXP[(log_coefficient + n * point) % gf.ORDER]
        if total == 0:
            roots.append(p)
    return roots


# Forney

def forney_value(locator, evaluator, position):
    # Y = X^-16 Omega(X^-1) / Lambda_odd(X^-1), X^-1 = alpha^(p+1)
    point = position + 1
    numerator = gf.poly_eval_alpha(evaluator, point, shift=NUM_SYNDROMES)
    odd = [c if n % 2 else 0 for n, c in enumerate(locator)]
    denominator = gf.poly_eval_alpha(odd, point)
    return gf.mul(numerator, gf.inv(denominator))


# Chase decoding

def candidate(vector, syndromes, tracked, rel):
    flips = [tracked[k][0] for k in range(NUM_TRACKED) if vector >> k & 1]
    locator, evaluator, length = ribm(syndromes)
    locator_degree = degree(locator)
    roots = chien_roots(locator)
    success = len(roots) == locator_degree == length
    changed = set(flips) | set(roots)
    metric = sum(rel[p] for p in changed)
    return Candidate(vector, flips, syndromes, locator, evaluator, length,
                     locator_degree, roots, success, metric)


def chase_decode(hard, rel, weak, hard_only=False):
    # hard, rel, weak: at least 255 symbols, padding already removed
    hard = list(hard[:POSITIONS])
    rel = list(rel[:POSITIONS])
    weak = list(weak[:POSITIONS])
    syndromes = beat_syndromes(hard + [0])
    positions = track_weakest(rel)
    tracked = [(p, 1 << weak[p], rel[p]) for p in positions]
    deltas = [syndrome_delta(p, pattern) for p, pattern, _ in tracked]
    per_vector = vector_syndromes(syndromes, deltas)

    vectors = [0] if hard_only else list(range(NUM_VECTORS))
    candidates = [candidate(v, per_vector[v], tracked, rel) for v in vectors]

    # Choose the smallest metric, ties to the lower vector
    winner = None
    for entry in candidates:
        if entry.success and (winner is None or entry.metric < winner.metric):
            winner = entry
    if winner is None:
        return Decoding(hard, 1, 0, 0, tracked, candidates)

    symbols = list(hard)
    for k in range(NUM_TRACKED):
        if winner.vector >> k & 1:
            p, pattern, _ = tracked[k]
            symbols[p] ^= pattern
    for p in winner.roots:
        symbols[p] ^= forney_value(winner.locator, winner.evaluator, p)
    corrections = len(set(winner.flips) | set(winner.roots))
    return Decoding(symbols, 0, corrections, winner.vector, tracked, candidates)


def decode_codeword(beats, mode=NORMAL, protocol_error=False):
    """Decode 64 raw input beats; returns (out_beats, fail, corrections, winner)."""
    if mode not in MODES:
        raise ValueError("unknown mode %r" % (mode,))
    hard, rel, weak = symbols_from_beats(beats)
    if protocol_error:
        return data_beats(hard), 1, 0, 0
    if mode == BYPASS:
        return data_beats(hard), 0, 0, 0
    result = chase_decode(hard, rel, weak, hard_only=(mode == HARD_ONLY))
    return data_beats(result.symbols), result.fail, result.corrections, result.winner


# Cycle-level stream

class _Slot:
    def __init__(self, start, beat, mode):
        self.start = start
        self.beats = [beat]
        self.mode = mode
        self.protocol_error = False


class _Scheduled:
    def __init__(self, first_cycle, data, fail, corrections, winner, protocol_error):
        self.first_cycle = first_cycle
        self.data = data
        self.fail = fail
        self.corrections = corrections
        self.winner = winner
        self.protocol_error = protocol_error


class StreamModel:
    """Core-domain stream of barcoo_rsd, one call of step() per core edge."""

    def __init__(self, engines=2):
        if engines not in (1, 2):
            raise ValueError("the block has one or two engines")
        self.latency = latency(engines)
        self.min_spacing = min_spacing(engines)
        self.cycle = 0
        self.accepted = []
        self._reset()

    def _reset(self):
        self.slot = None
        self.last_start = None
        self.scheduled = collections.deque()
        self.values = [0] * len(COUNTER_NAMES)

    @property
    def counters(self):
        return dict(zip(COUNTER_NAMES, self.values))

    def step(self, rst_n=1, in_valid=0, in_start=0, beat=0, control=0, clear=0):
        edge = self.cycle
        self.cycle += 1

        # Hold everything in reset
        if not rst_n:
            self._reset()
            return IDLE_OUTPUT

        events = [0] * len(COUNTER_NAMES)

        # Take the input beat
        if self.slot is not None:
            slot = self.slot
            if in_valid:
                slot.beats.append(beat)
                if in_start:
                    slot.protocol_error = True
            else:
                slot.beats.append(0)
                slot.protocol_error = True
            if len(slot.beats) == BEATS:
                self._finish(slot)
                self.slot = None
        elif in_valid and in_start and self._start_allowed(edge):
            self.slot = _Slot(edge, beat, mode_from_control(control))
            self.accepted.append(edge)
            self.last_start = edge
        elif in_valid:
            events[DROPPED] += 1

        # Drive the output beat
        output = IDLE_OUTPUT
        if self.scheduled and self.scheduled[0].first_cycle <= edge:
            entry = self.scheduled[0]
            index = edge - entry.first_cycle
            output = StreamOutput(1, int(index == 0), entry.data[index], entry.fail,
                                  entry.corrections, entry.winner)
            if index == 0:
                events[CODEWORDS] += 1
                events[CORRECTED] += int(not entry.fail and entry.corrections != 0)
                events[FAILED] += entry.fail
                events[PROTOCOL] += int(entry.protocol_error)
            if index == BEATS - 1:
                self.scheduled.popleft()

        # Count, a clear wins over an event at the same edge
        for n in range(len(COUNTER_NAMES)):
            if clear >> n & 1:
                self.values[n] = 0
            else:
                self.values[n] = (self.values[n] + events[n]) & COUNTER_MASK
        return output

    def _start_allowed(self, edge):
        # A start in the guard after a slot is a stray beat
        return self.last_start is None or edge - self.last_start >= self.min_spacing

    def _finish(self, slot):
        data, fail, corrections, winner = decode_codeword(
            slot.beats, slot.mode, slot.protocol_error)
        self.scheduled.append(_Scheduled(slot.start + self.latency, data, fail, corrections,
                                         winner, slot.protocol_error))

    def run(self, inputs):
        # inputs: iterable of dicts with the keyword arguments of step()
        return [self.step(**cycle_inputs) for cycle_inputs in inputs]


# Trace files

def pack_output(output):
    return (output.valid << 41 | output.start << 40 | output.fail << 39
            | output.corrections << 35 | output.winner << 32 | output.data)


def pack_counters(values):
    word = 0
    for value in values:
        word = word << 32 | value
    return word


def read_trace(path):
    # Lines of hex fields: rst_n in_valid in_start control clear beat
    inputs = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            fields = [int(field, 16) for field in text.split()]
            if len(fields) != 6:
                raise ValueError("%s: expected 6 fields in %r" % (path, line))
            rst_n, in_valid, in_start, control, clear, beat = fields
            inputs.append(dict(rst_n=rst_n, in_valid=in_valid, in_start=in_start,
                               beat=beat, control=control, clear=clear))
    return inputs


def stream_trace(input_path, output_path, counters_path=None, engines=2):
    model = StreamModel(engines)
    inputs = read_trace(input_path)
    header = "// Generated by model/barcoo_model.py; do not edit\n"
    output_file = open(output_path, "w")
    counters_file = open(counters_path, "w") if counters_path else None
    output_file.write(header)
    if counters_file:
        counters_file.write(header)
    for cycle_inputs in inputs:
        output = model.step(**cycle_inputs)
        output_file.write("%011x\n" % pack_output(output))
        if counters_file:
            counters_file.write("%040x\n" % pack_counters(model.values))
    output_file.close()
    if counters_file:
        counters_file.close()
    print("stream: %d cycles, %d starts accepted, counters %s"
          % (len(inputs), len(model.accepted), model.counters))


def main(arguments):
    engines = 2
    if arguments and arguments[0].startswith("--engines="):
        engines = int(arguments[0].split("=", 1)[1])
        arguments = arguments[1:]
    if len(arguments) in (3, 4) and arguments[0] == "stream":
        stream_trace(*arguments[1:], engines=engines)
        return 0
    print("usage: barcoo_model.py [--engines=N] stream INPUT_TRACE OUTPUT_TRACE [COUNTER_TRACE]")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
