#!/usr/bin/env python3
# Barcoo-RSD reference model tests

import os
import random
import sys
import unittest

import barcoo_model as model
import gen_cases
import gf

OUTCOMES = {"passed": 0, "failed": 0, "script": False}


class ModelTest(unittest.TestCase):

    def run(self, result=None):
        if result is None:
            return super().run(result)
        before = len(result.failures) + len(result.errors)
        outcome = super().run(result)
        after = len(result.failures) + len(result.errors)
        OUTCOMES["failed" if after > before else "passed"] += 1
        return outcome


def summary():
    return "%d passed, %d failed" % (OUTCOMES["passed"], OUTCOMES["failed"])


def tearDownModule():
    if not OUTCOMES["script"]:
        print("\n" + summary())


def reference_multiply(a, b):
    # Shift-and-add, as in the RTL package
    product = 0
    for bit in range(8):
        if b >> bit & 1:
            product ^= a
        a = (a << 1) ^ (0x11D if a & 0x80 else 0)
    return product


def textbook_forney(locator, evaluator, position):
    # Omega(X^-1) / Lambda'(X^-1), the form of the reference paper
    point = gf.alpha_pow(position + 1)
    derivative = [locator[n] if n % 2 else 0 for n in range(1, len(locator))]
    return gf.div(gf.poly_eval(evaluator, point), gf.poly_eval(derivative, point))


def corrupt(rng, codeword, count):
    hard = list(codeword)
    positions = rng.sample(range(model.POSITIONS), count)
    for p in positions:
        hard[p] ^= rng.randrange(1, 256)
    return hard, positions


def random_soft(rng):
    rel = [rng.randrange(16) for _ in range(model.POSITIONS)]
    weak = [rng.randrange(8) for _ in range(model.POSITIONS)]
    return rel, weak


class FieldTest(ModelTest):

    def test_multiplier_matches_shift_and_add(self):
        for a in range(256):
            for b in range(0, 256, 7):
                self.assertEqual(gf.mul(a, b), reference_multiply(a, b))

    def test_alpha_has_order_255(self):
        self.assertEqual(gf.alpha_pow(255), 1)
        self.assertEqual(len(set(gf.EXP[:255])), 255)

    def test_inverse(self):
        for a in range(1, 256):
            self.assertEqual(gf.mul(a, gf.inv(a)), 1)
        self.assertEqual(gf.inv(0), 0)

    def test_generator_roots(self):
        ascending = list(reversed(gf.GENERATOR))
        for i in range(16):
            self.assertEqual(gf.poly_eval(ascending, gf.alpha_pow(i)), 0)
        self.assertNotEqual(gf.poly_eval(ascending, gf.alpha_pow(16)), 0)


class SyndromeTest(ModelTest):

    def test_encoded_words_have_zero_syndromes(self):
        rng = random.Random(11)
        for _ in range(5):
            message = [rng.randrange(256) for _ in range(239)]
            codeword = gf.encode(message)
            self.assertEqual(codeword[:239], message)
            self.assertEqual(gf.syndromes(codeword), [0] * 16)

    def test_beat_horner_matches_direct_sum(self):
        rng = random.Random(12)
        for _ in range(5):
            word = [rng.randrange(256) for _ in range(model.POSITIONS)]
            self.assertEqual(model.beat_syndromes(word + [0]), gf.syndromes(word))

    def test_horner_ignores_padding_slot(self):
        word = [0] * model.POSITIONS
        self.assertEqual(model.beat_syndromes(word + [0x5A]), [0] * 16)


class TrackerTest(ModelTest):

    def test_ties_go_to_lower_position(self):
        rel = [5] * model.POSITIONS
        rel[200] = 1
        rel[100] = 1
        rel[150] = 1
        rel[50] = 1
        self.assertEqual(model.track_weakest(rel), [50, 100, 150])

    def test_padding_is_never_tracked(self):
        rel = [15] * model.POSITIONS
        beats = model.beats_from_symbols([0] * 255, rel, [0] * 255, padding=(0xAB, 0, 7))
        hard, rel_in, _ = model.symbols_from_beats(beats)
        self.assertEqual(hard[255], 0)
        self.assertEqual(model.track_weakest(rel_in), [0, 1, 2])


class GrayOrderTest(ModelTest):

    def test_order_and_engines(self):
        self.assertEqual(model.GRAY_ORDER, (0, 1, 3, 2, 6, 7, 5, 4))
        self.assertEqual(sorted(model.GRAY_ORDER), list(range(8)))
        for previous, vector in zip(model.GRAY_ORDER, model.GRAY_ORDER[1:]):
            self.assertEqual(bin(previous ^ vector).count("1"), 1)
        engines = [engine for _, _, engine in model.schedule()]
        self.assertEqual(engines, [0, 1, 0, 1, 0, 1, 0, 1])

    def test_stepped_syndromes_match_flipped_words(self):
        rng = random.Random(13)
        hard = [rng.randrange(256) for _ in range(model.POSITIONS)]
        rel, weak = random_soft(rng)
        tracked = model.track_weakest(rel)
        deltas = [model.syndrome_delta(p, 1 << weak[p]) for p in tracked]
        stepped = model.vector_syndromes(gf.syndromes(hard), deltas)
        for vector in range(8):
            flipped = list(hard)
            for k, p in enumerate(tracked):
                if vector >> k & 1:
                    flipped[p] ^= 1 << weak[p]
            self.assertEqual(stepped[vector], gf.syndromes(flipped))


class RoundTripTest(ModelTest):

    def test_up_to_eight_errors(self):
        rng = random.Random(14)
        for count in range(9):
            for trial in range(4):
                codeword = gen_cases.random_codeword(rng)
                hard, _ = corrupt(rng, codeword, count)
                rel, weak = random_soft(rng)
                for mode in (model.NORMAL, model.HARD_ONLY):
                    beats = model.beats_from_symbols(hard, rel, weak)
                    data, fail, corrections, winner = model.decode_codeword(beats, mode)
                    self.assertEqual(fail, 0)
                    self.assertEqual(data, model.data_beats(codeword))
                    if mode == model.HARD_ONLY:
                        self.assertEqual((corrections, winner), (count, 0))
                    else:
                        self.assertGreaterEqual(corrections, count)

    def test_error_at_each_end(self):
        rng = random.Random(15)
        for position in (0, 254):
            codeword = gen_cases.random_codeword(rng)
            hard = list(codeword)
            hard[position] ^= 0x01
            rel = [rng.randrange(1, 16) for _ in range(model.POSITIONS)]
            weak = [rng.randrange(8) for _ in range(model.POSITIONS)]
            beats = model.beats_from_symbols(hard, rel, weak, padding=(0xC3, 0, 5))
            data, fail, corrections, winner = model.decode_codeword(beats)
            self.assertEqual((fail, corrections, winner), (0, 1, 0))
            self.assertEqual(data, model.data_beats(codeword))
            self.assertEqual(data[63] >> 24, 0)

    def test_all_ff_fails(self):
        hard = [0xFF] * model.POSITIONS
        syndromes = gf.syndromes(hard)
        self.assertEqual(syndromes, [0xFF] + [0] * 15)
        locator, _, length = model.ribm(syndromes)
        self.assertEqual((model.degree(locator), len(model.chien_roots(locator)), length),
                         (0, 0, 1))
        rel, weak = random_soft(random.Random(16))
        beats = model.beats_from_symbols(hard, rel, weak, padding=(0xFF, 15, 7))
        for mode in (model.NORMAL, model.HARD_ONLY):
            data, fail, corrections, winner = model.decode_codeword(beats, mode)
            self.assertEqual((fail, corrections, winner), (1, 0, 0))
            self.assertEqual(data, model.data_beats(hard))

    def test_padding_garbage_has_no_effect(self):
        rng = random.Random(17)
        codeword = gen_cases.random_codeword(rng)
        hard, _ = corrupt(rng, codeword, 5)
        rel, weak = random_soft(rng)
        results = set()
        for padding in ((0, 0, 0), (0xFF, 0, 7), (0x12, 15, 3)):
            beats = model.beats_from_symbols(hard, rel, weak, padding)
            data, fail, corrections, winner = model.decode_codeword(beats)
            results.add((tuple(data), fail, corrections, winner))
        self.assertEqual(len(results), 1)


class ChaseTest(ModelTest):

    def check_only(self, case, vector):
        self.assertEqual(case.successful_vectors(), [vector])
        self.assertEqual((case.fail, case.winner), (0, vector))
        self.assertTrue(case.corrected())

    def test_nine_errors_only_vector_1(self):
        case = gen_cases.chase_case(random.Random(18), 1)
        self.assertEqual(sum(a != b for a, b in zip(case.hard, case.codeword)), 9)
        self.check_only(case, 1)
        self.assertEqual(case.corrections, 9)

    def test_eleven_errors_only_vector_7(self):
        case = gen_cases.chase_case(random.Random(19), 7)
        self.assertEqual(sum(a != b for a, b in zip(case.hard, case.codeword)), 11)
        self.check_only(case, 7)
        self.assertEqual(case.corrections, 11)

    def test_chase_cases_fail_in_hard_only(self):
        case = gen_cases.chase_case(random.Random(19), 7, mode=model.HARD_ONLY)
        self.assertEqual((case.fail, case.corrections, case.winner), (1, 0, 0))

    def test_equal_metrics_go_to_lower_vector(self):
        # Vectors 4 and 5 tie; the Gray order reaches 5 first
        case = gen_cases.chase_case(random.Random(20), 4, strong=7, non_weak_entries=(0,))
        successful = [c for c in case.decoding().candidates if c.success]
        self.assertEqual([c.vector for c in successful], [4, 5])
        self.assertEqual(successful[0].metric, successful[1].metric)
        self.assertEqual(case.winner, 4)
        self.assertTrue(case.corrected())

    def test_metric_counts_a_position_once(self):
        # Entry 0 is flipped and corrected back by vector 1
        rng = random.Random(21)
        codeword = gen_cases.random_codeword(rng)
        rel, weak = random_soft(rng)
        tracked = model.track_weakest(rel)
        decoding = model.chase_decode(codeword, rel, weak)
        vector1 = decoding.candidates[1]
        self.assertTrue(vector1.success)
        self.assertEqual(vector1.roots, [tracked[0]])
        self.assertEqual(vector1.metric, rel[tracked[0]])


class ForneyTest(ModelTest):

    def test_design_review_example(self):
        hard = [0] * model.POSITIONS
        hard[0] = 0x01
        locator, evaluator, _ = model.ribm(gf.syndromes(hard))
        self.assertEqual(locator[:2], [0x01, 0x8E])
        self.assertEqual(evaluator[0], 0x16)
        self.assertEqual(model.forney_value(locator, evaluator, 0), 0x01)
        self.assertEqual(textbook_forney(locator, evaluator, 0), 0x2C)

    def test_textbook_form_is_wrong(self):
        rng = random.Random(22)
        textbook_right = 0
        for position in range(model.POSITIONS):
            value = rng.randrange(1, 256)
            hard = [0] * model.POSITIONS
            hard[position] = value
            locator, evaluator, _ = model.ribm(gf.syndromes(hard))
            self.assertEqual(model.chien_roots(locator), [position])
            self.assertEqual(model.forney_value(locator, evaluator, position), value)
            textbook_right += textbook_forney(locator, evaluator, position) == value
        # Right only where X^15 = 1, which is 15 positions
        self.assertEqual(textbook_right, 15)


class ModeTest(ModelTest):

    def test_bypass_and_protocol_error(self):
        rng = random.Random(23)
        codeword = gen_cases.random_codeword(rng)
        hard, _ = corrupt(rng, codeword, 3)
        rel, weak = random_soft(rng)
        beats = model.beats_from_symbols(hard, rel, weak, padding=(0x77, 3, 1))
        self.assertEqual(model.decode_codeword(beats, model.BYPASS),
                         (model.data_beats(hard), 0, 0, 0))
        for mode in model.MODES:
            self.assertEqual(model.decode_codeword(beats, mode, protocol_error=True),
                             (model.data_beats(hard), 1, 0, 0))

    def test_control_bits(self):
        self.assertEqual(model.mode_from_control(0), model.NORMAL)
        self.assertEqual(model.mode_from_control(1), model.BYPASS)
        self.assertEqual(model.mode_from_control(2), model.HARD_ONLY)
        self.assertEqual(model.mode_from_control(3), model.BYPASS)


class StreamTest(ModelTest):
    ENGINES = 2

    def setUp(self):
        self.latency = model.latency(self.ENGINES)
        self.spacing = model.min_spacing(self.ENGINES)
        rng = random.Random(24)
        self.words = []
        for _ in range(3):
            codeword = gen_cases.random_codeword(rng)
            hard, _ = corrupt(rng, codeword, 4)
            rel, weak = random_soft(rng)
            self.words.append(model.beats_from_symbols(hard, rel, weak, (0x99, 0, 2)))

    def drive(self, schedule, cycles, rst_low=(), control=None, clear=None):
        # schedule: {cycle: (beat, start)}; returns outputs and counters per cycle
        stream = model.StreamModel(self.ENGINES)
        outputs = []
        counters = []
        for cycle in range(cycles):
            beat, start = schedule.get(cycle, (None, 0))
            outputs.append(stream.step(
                rst_n=int(cycle not in rst_low),
                in_valid=int(beat is not None),
                in_start=start,
                beat=beat or 0,
                control=(control or {}).get(cycle, 0),
                clear=(clear or {}).get(cycle, 0)))
            counters.append(stream.counters)
        return outputs, counters

    def codeword_at(self, schedule, first, beats):
        for b, beat in enumerate(beats):
            schedule[first + b] = (beat, int(b == 0))

    def test_latency_and_back_to_back(self):
        schedule = {}
        for n in range(3):
            self.codeword_at(schedule, 5 + self.spacing * n, self.words[n])
        outputs, counters = self.drive(schedule, 5 + self.spacing * 3 + self.latency + 10)
        for n in range(3):
            first = 5 + self.spacing * n + self.latency
            data, fail, corrections, winner = model.decode_codeword(self.words[n])
            for b in range(64):
                output = outputs[first + b]
                self.assertEqual(output, model.StreamOutput(1, int(b == 0), data[b], fail,
                                                            corrections, winner))
            self.assertEqual(counters[first]["codewords"], n + 1)
            self.assertEqual(counters[first - 1]["codewords"], n)
        self.assertEqual(outputs[5 + self.latency - 1], model.IDLE_OUTPUT)
        self.assertEqual(outputs[5 + self.spacing * 2 + self.latency + 64], model.IDLE_OUTPUT)
        self.assertEqual(counters[-1]["corrected"], 3)
        self.assertEqual(counters[-1]["dropped"], 0)

    def test_gap_inside_slot(self):
        schedule = {}
        self.codeword_at(schedule, 0, self.words[0])
        del schedule[10]
        outputs, counters = self.drive(schedule, self.latency + 70)
        received = list(self.words[0])
        received[10] = 0
        data, _, _, _ = model.decode_codeword(received, model.BYPASS)
        self.assertEqual(outputs[self.latency], model.StreamOutput(1, 1, data[0], 1, 0, 0))
        self.assertEqual([o.data for o in outputs[self.latency:self.latency + 64]], data)
        self.assertEqual((counters[-1]["failed"], counters[-1]["protocol"]), (1, 1))

    def test_start_inside_slot_and_stray_beats(self):
        schedule = {}
        self.codeword_at(schedule, 0, self.words[0])
        self.codeword_at(schedule, 40, self.words[1])
        third_start = self.spacing + 40
        self.codeword_at(schedule, third_start, self.words[2])
        schedule[third_start + 76] = (0x123, 0)
        outputs, counters = self.drive(schedule, third_start + self.latency + 70)
        first = outputs[self.latency]
        self.assertEqual((first.start, first.fail), (1, 1))
        self.assertEqual(counters[third_start - 1]["dropped"], 40)
        self.assertEqual(counters[third_start + 76]["dropped"], 41)
        starts = [cycle for cycle, output in enumerate(outputs) if output.start]
        self.assertEqual(starts, [self.latency, third_start + self.latency])
        data, fail, corrections, winner = model.decode_codeword(self.words[2])
        third = outputs[third_start + self.latency]
        self.assertEqual(third, model.StreamOutput(1, 1, data[0], fail, corrections, winner))
        self.assertEqual(counters[-1]["protocol"], 1)
        self.assertEqual(counters[-1]["codewords"], 2)

    def test_start_without_valid_is_ignored(self):
        stream = model.StreamModel(self.ENGINES)
        stream.step(in_valid=0, in_start=1)
        stream.step(in_valid=1, in_start=0, beat=5)
        self.assertEqual(stream.accepted, [])
        self.assertEqual(stream.counters["dropped"], 1)

    def test_reset_discards_codewords_in_flight(self):
        schedule = {}
        self.codeword_at(schedule, 0, self.words[0])
        self.codeword_at(schedule, self.spacing, self.words[1])
        reset_cycles = set(range(self.latency + 10, self.latency + 12))
        after = self.latency + 12
        self.codeword_at(schedule, after, self.words[2])
        outputs, counters = self.drive(schedule, after + self.latency + 70, rst_low=reset_cycles)
        self.assertEqual(outputs[self.latency + 9].valid, 1)
        for cycle in range(self.latency + 10, after + self.latency):
            self.assertEqual(outputs[cycle], model.IDLE_OUTPUT)
        self.assertEqual(counters[self.latency + 10]["codewords"], 0)
        self.assertEqual(outputs[after + self.latency].start, 1)
        self.assertEqual(counters[-1]["codewords"], 1)

    def test_clear_meets_increment(self):
        schedule = {}
        self.codeword_at(schedule, 0, self.words[0])
        self.codeword_at(schedule, self.spacing, self.words[1])
        second = self.spacing + self.latency
        clear = {self.latency: 0x1, second - 1: 0x1}
        _, counters = self.drive(schedule, second + 2, clear=clear)
        self.assertEqual(counters[self.latency]["codewords"], 0)
        self.assertEqual(counters[second - 1]["codewords"], 0)
        self.assertEqual(counters[second]["codewords"], 1)

    def test_control_sampled_at_start(self):
        schedule = {}
        self.codeword_at(schedule, 0, self.words[0])
        control = {cycle: model.CONTROL_BYPASS for cycle in range(1, 64)}
        outputs, counters = self.drive(schedule, self.latency + 1, control=control)
        data, fail, corrections, winner = model.decode_codeword(self.words[0])
        self.assertEqual(outputs[self.latency],
                         model.StreamOutput(1, 1, data[0], fail, corrections, winner))
        outputs, _ = self.drive(schedule, self.latency + 1, control={0: model.CONTROL_BYPASS})
        bypassed, _, _, _ = model.decode_codeword(self.words[0], model.BYPASS)
        self.assertEqual(outputs[self.latency], model.StreamOutput(1, 1, bypassed[0], 0, 0, 0))


class OneEngineStreamTest(StreamTest):
    ENGINES = 1

    def test_start_in_guard_is_dropped(self):
        for offset in (64, 127):
            schedule = {}
            self.codeword_at(schedule, 0, self.words[0])
            self.codeword_at(schedule, offset, self.words[1])
            self.codeword_at(schedule, offset + 64, self.words[2])
            outputs, counters = self.drive(schedule, offset + 64 + self.latency + 70)
            starts = [cycle for cycle, output in enumerate(outputs) if output.start]
            self.assertEqual(starts, [self.latency, offset + 64 + self.latency])
            self.assertEqual(counters[offset + 63]["dropped"], 64)
            data, fail, corrections, winner = model.decode_codeword(self.words[2])
            self.assertEqual(outputs[offset + 64 + self.latency],
                             model.StreamOutput(1, 1, data[0], fail, corrections, winner))
            self.assertEqual(counters[-1]["protocol"], 0)

    def test_figures(self):
        self.assertEqual((self.latency, self.spacing), (280, 128))
        engines = [engine for _, _, engine in model.schedule(1)]
        self.assertEqual(engines, [0] * 8)


class CaseFileTest(ModelTest):

    def read_hex(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        self.assertEqual(lines[0], gen_cases.HEADER.strip())
        return [int(line, 16) for line in lines[1:]]

    def test_case_files_match_model(self):
        directory = gen_cases.DEFAULT_DIRECTORY
        names = ("single_sweep", "edges", "chase", "random")
        for name in names:
            base = os.path.join(directory, name)
            print("\n  checking %s" % os.path.relpath(base), end="", flush=True)
            count, = self.read_hex(base + ".count.hex")
            beats = self.read_hex(base + ".in.hex")
            modes = self.read_hex(base + ".mode.hex")
            expected = self.read_hex(base + ".out.hex")
            self.assertEqual((len(beats), len(modes), len(expected)),
                             (64 * count, count, 65 * count))
            mode_of = {bits: mode for mode, bits in gen_cases.MODE_BITS.items()}
            for n in range(count):
                self.assertEqual(modes[n] & gen_cases.PROTOCOL_BIT, 0)
                data, fail, corrections, winner = model.decode_codeword(
                    beats[64 * n:64 * n + 64], mode_of[modes[n]])
                status = fail << 8 | corrections << 4 | winner
                self.assertEqual(expected[65 * n:65 * n + 65], [status] + data,
                                 "%s codeword %d" % (name, n))
        print()


def main():
    OUTCOMES["script"] = True
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    print(summary())
    return 0 if result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
