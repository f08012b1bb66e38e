"""Unit tests of the jalousie model against hand-worked cases."""

import json
import random
import re
import unittest
from dataclasses import replace
from pathlib import Path

import jalousie_model as jm
from jalousie_model import (
    ACQUIRING,
    BINS,
    CHANNELS,
    CLEAN,
    GAIN_ONE,
    INTERFERED,
    LENGTH_ERROR,
    Beat,
    Config,
    GateState,
    Jalousie,
)

BASE = dict(
    floor_scale=64,
    gate_ratio=48,
    clean_shift=3,
    ref_shift=3,
    gain_min=2048,
    clean_floor_min=64,
    reacquire_count=8,
)


def config_beat(**fields):
    return Beat(Config(**{**BASE, **fields}).to_word(), 1, 1)


def uniform_ramp(in_phase, quadrature=0, length=BINS, last=True):
    data = jm.pack_samples([(in_phase, quadrature)] * CHANNELS)
    beats = [Beat(data) for _ in range(length)]
    if last:
        beats[-1] = Beat(data, 1)
    return beats


def indexed_ramp(length=BINS, last_at=None, offset=0):
    beats = []
    for index in range(length):
        samples = [(offset + index + 1000 * channel, -offset - index) for channel in range(CHANNELS)]
        beats.append(Beat(jm.pack_samples(samples), int(index + 1 == last_at)))
    return beats


def split_ramps(outputs):
    return [outputs[start:start + BINS] for start in range(0, len(outputs), BINS)]


def status(ramp_outputs):
    return ramp_outputs[-1].user


class MagnitudeTest(unittest.TestCase):
    def test_examples(self):
        self.assertEqual(jm.magnitude(0, 0), 0)
        self.assertEqual(jm.magnitude(100, 0), 100)
        self.assertEqual(jm.magnitude(3, 4), 5)
        self.assertEqual(jm.magnitude(-5, 2), 5)
        self.assertEqual(jm.magnitude(-8, 8), 11)
        self.assertEqual(jm.magnitude(-32768, -32768), 45056)
        self.assertEqual(jm.magnitude(32767, -32768), 45055)

    def test_bin_sum(self):
        self.assertEqual(jm.bin_sum([(3, 4), (-8, 8), (100, 0), (0, -7)]), 5 + 11 + 100 + 7)
        self.assertEqual(jm.bin_sum([(-32768, -32768)] * CHANNELS), 180224)

    def test_packing(self):
        samples = [(1, -1), (-32768, 32767), (0x1234, -2), (0, 0)]
        data = jm.pack_samples(samples)
        self.assertEqual(data & 0xFFFFFFFF, 0xFFFF0001)
        self.assertEqual((data >> 32) & 0xFFFFFFFF, 0x7FFF8000)
        self.assertEqual((data >> 64) & 0xFFFFFFFF, 0xFFFE1234)
        self.assertEqual(jm.unpack_samples(data), samples)


class FloorTest(unittest.TestCase):
    def test_order_statistic(self):
        sums = list(range(BINS))
        random.Random(3).shuffle(sums)
        self.assertEqual(jm.largest_kept(sums, 64), 63)
        self.assertEqual(jm.floor_from_sums(sums, 106, 64), 104)
        self.assertEqual(jm.largest_kept(sums, 40), 39)

    def test_flat_ramp(self):
        self.assertEqual(jm.floor_from_sums([1000] * BINS, 138), 2156)
        self.assertEqual(jm.floor_from_sums([1000] * BINS, 106, 64), 1656)
        self.assertEqual(jm.floor_from_sums([400] * BINS, 64), 400)

    def test_fewer_bins_than_sorter(self):
        self.assertEqual(jm.largest_kept([5] * 39), jm.SORT_EMPTY)
        self.assertEqual(jm.floor_from_sums([5] * 39, 138), 565245)
        self.assertEqual(jm.largest_kept([5] * 40), 5)
        self.assertEqual(jm.largest_kept([5] * 63, 64), jm.SORT_EMPTY)
        self.assertEqual(jm.floor_from_sums([5] * 63, 106, 64), 434174)
        self.assertEqual(jm.largest_kept([5] * 64, 64), 5)

    def test_sums_after_bin_255_ignored(self):
        self.assertEqual(jm.largest_kept([900] * BINS + [0] * 44), 900)
        self.assertEqual(jm.largest_kept([900] * BINS + [0] * 44, 64), 900)

    def test_reset_floor_scale(self):
        self.assertEqual(jm.default_floor_scale(64), 106)
        self.assertEqual(jm.default_floor_scale(40), 138)
        self.assertEqual(jm.default_floor_scale(96), 83)
        self.assertEqual(jm.reset_config(64).floor_scale, 106)
        self.assertEqual(jm.reset_config().floor_scale, 138)
        self.assertEqual(Jalousie().sort_depth, 40)
        with self.assertRaises(ValueError):
            jm.default_floor_scale(39)
        with self.assertRaises(ValueError):
            Jalousie(sort_depth=97)


class GateTest(unittest.TestCase):
    record = Config(**BASE)
    acquired = GateState(clean_floor=6400, acquired=True, count=2)

    def test_length_error_row(self):
        kind, noise, state = jm.gate(self.acquired, self.record, 5000, True)
        self.assertEqual((kind, noise), (LENGTH_ERROR, 0))
        self.assertEqual(state, self.acquired)

    def test_length_error_carries_relearn(self):
        kind, _, state = jm.gate(self.acquired, replace(self.record, relearn=True), 400, True)
        self.assertEqual(kind, LENGTH_ERROR)
        self.assertEqual(state, replace(self.acquired, carried_relearn=True))
        kind, _, state = jm.gate(state, self.record, 400, False)
        self.assertEqual(kind, ACQUIRING)
        self.assertEqual(state, GateState(clean_floor=6400, acquired=True, count=0))

    def test_acquiring_row(self):
        kind, noise, state = jm.gate(GateState(), self.record, 400, False)
        self.assertEqual((kind, noise), (ACQUIRING, 0))
        self.assertEqual(state, GateState(clean_floor=6400, acquired=True, count=0))

        kind, _, state = jm.gate(self.acquired, replace(self.record, relearn=True), 10, False)
        self.assertEqual(kind, ACQUIRING)
        self.assertEqual(state.clean_floor, 1024)

        kind, _, state = jm.gate(GateState(), replace(self.record, clean_floor_min=128), 0, False)
        self.assertEqual(state.clean_floor, 2048)

    def test_interfered_row(self):
        # 256 F against C x gate_ratio = 6400 x 48 = 307200
        kind, noise, state = jm.gate(self.acquired, self.record, 1201, False)
        self.assertEqual((kind, noise), (INTERFERED, 801))
        self.assertEqual(state, replace(self.acquired, count=3))

        kind, noise, state = jm.gate(self.acquired, self.record, 1200, False)
        self.assertEqual((kind, noise), (CLEAN, 800))

    def test_reacquire_count_reached(self):
        record = replace(self.record, reacquire_count=3)
        kind, _, state = jm.gate(self.acquired, record, 2000, False)
        self.assertEqual(kind, INTERFERED)
        self.assertEqual(state, GateState(clean_floor=6400, acquired=False, count=0))

        record = replace(self.record, reacquire_count=0)
        state = self.acquired
        for expected_count in range(3, 10):
            kind, _, state = jm.gate(state, record, 2000, False)
            self.assertEqual((kind, state.acquired, state.count), (INTERFERED, True, expected_count))

    def test_clean_row(self):
        kind, noise, state = jm.gate(self.acquired, self.record, 480, False)
        self.assertEqual((kind, noise), (CLEAN, 80))
        self.assertEqual(state, GateState(clean_floor=6560, acquired=True, count=0))

        kind, noise, state = jm.gate(self.acquired, self.record, 0, False)
        self.assertEqual((kind, noise), (CLEAN, 0))
        self.assertEqual(state.clean_floor, 5600)

    def test_clean_step_rounds_down(self):
        # 16 F - C = -3, and -3 >> 3 is -1
        state = GateState(clean_floor=3203, acquired=True)
        _, noise, state = jm.gate(state, self.record, 200, False)
        self.assertEqual(noise, 0)
        self.assertEqual(state.clean_floor, 3202)

    def test_clean_floor_minimum(self):
        state = GateState(clean_floor=2049, acquired=True)
        _, _, state = jm.gate(state, replace(self.record, clean_floor_min=128), 0, False)
        self.assertEqual(state.clean_floor, 2048)


class ReferenceTest(unittest.TestCase):
    def test_examples(self):
        self.assertEqual(jm.update_reference(0, 10, 3), 1)
        self.assertEqual(jm.update_reference(0, -10, 3), -1)
        self.assertEqual(jm.update_reference(10, 6, 3), 10)
        self.assertEqual(jm.update_reference(10, 5, 3), 9)
        self.assertEqual(jm.update_reference(10, 14, 3), 11)
        self.assertEqual(jm.update_reference(-300, 500, 0), 500)
        self.assertEqual(jm.update_reference(-32768, 32767, 7), -32256)
        self.assertEqual(jm.update_reference(32767, -32768, 1), 0)

    def test_stays_between_reference_and_sample(self):
        rng = random.Random(5)
        for _ in range(2000):
            reference = rng.randint(-32768, 32767)
            sample = rng.randint(-32768, 32767)
            updated = jm.update_reference(reference, sample, rng.randint(0, 7))
            self.assertLessEqual(min(reference, sample), updated)
            self.assertLessEqual(updated, max(reference, sample))

    def settle(self, update, target):
        rng = random.Random(9)
        reference = 0
        history = []
        for step in range(3000):
            reference = update(reference, target + rng.randint(-4, 4), 3)
            if step >= 500:
                history.append(reference)
        return sum(history) / len(history)

    def test_settling_positive_and_negative(self):
        positive = self.settle(jm.update_reference, 10)
        negative = self.settle(jm.update_reference, -10)
        self.assertLess(abs(positive - 10), 1.0)
        self.assertLess(abs(negative + 10), 1.0)

        def truncating(reference, sample, shift):
            return reference + ((sample - reference) >> shift)

        positive = self.settle(truncating, 10)
        negative = self.settle(truncating, -10)
        self.assertLess(positive, 7.0)
        self.assertGreater(positive, 6.0)
        self.assertLess(negative, -13.0)
        self.assertGreater(negative, -14.0)
        self.assertGreater(abs(negative) / abs(positive), 1.8)


class GainTest(unittest.TestCase):
    def test_examples(self):
        self.assertEqual(jm.gain(100, 100, 2048), 16384)
        self.assertEqual(jm.gain(3, 1, 2048), 24576)
        self.assertEqual(jm.gain(1, 2, 0), 10922)
        self.assertEqual(jm.gain(400, 1600, 2048), 6553)
        self.assertEqual(jm.gain(1, 2000, 2048), 2048)

    def test_edges(self):
        self.assertEqual(jm.gain(0, 5, 2048), 2048)
        self.assertEqual(jm.gain(0, 5, 0), 0)
        self.assertEqual(jm.gain(0, 0, 0), GAIN_ONE)
        self.assertEqual(jm.gain(180224, 0, 2048), GAIN_ONE)
        self.assertEqual(jm.gain(100, 100, 40000), GAIN_ONE)
        self.assertEqual(jm.gain(100, 100, 32768), GAIN_ONE)
        self.assertEqual(jm.gain(100, 100, 65535), GAIN_ONE)

    def test_scaling(self):
        self.assertEqual(jm.scale_sample(-32768, GAIN_ONE), -32768)
        self.assertEqual(jm.scale_sample(32767, GAIN_ONE), 32767)
        self.assertEqual(jm.scale_sample(3, 16384), 2)
        self.assertEqual(jm.scale_sample(-3, 16384), -1)
        self.assertEqual(jm.scale_sample(1, 16383), 0)
        self.assertEqual(jm.scale_sample(500, 6553), 100)
        self.assertEqual(jm.scale_sample(-32768, 32767), -32767)
        self.assertEqual(jm.scale_sample(32767, 0), 0)


class StatusTest(unittest.TestCase):
    def test_words(self):
        self.assertEqual(jm.status_word(INTERFERED, 2000), 0x7D003)
        self.assertEqual(jm.status_word(ACQUIRING, 0), 0x4)
        self.assertEqual(jm.status_word(CLEAN, 400), 0x19000)
        self.assertEqual(jm.status_word(LENGTH_ERROR, 434174), 0x69FFE08)
        self.assertEqual(jm.status_word(LENGTH_ERROR, 565245), 0x89FFD08)
        self.assertEqual(jm.status_word(CLEAN, 0x3FFFFF), 0x3FFFFF00)


class ConfigTest(unittest.TestCase):
    def test_decode(self):
        word = 0x7A << 16 | 0x5 << 24 | 0x2 << 28 | 0x1234 << 32 | 0xBEEF << 48 | 0xC << 64 | 1 << 68 | 0x3FF
        config = Config.from_word(word | 0x7 << 72 | 0xFC00 | 1 << 27 | 1 << 31 | 0xE << 68 | 1 << 127)
        self.assertEqual(
            config,
            Config(
                floor_scale=0x3FF,
                gate_ratio=0x7A,
                clean_shift=5,
                ref_shift=2,
                gain_min=0x1234,
                clean_floor_min=0xBEEF,
                reacquire_count=0xC,
                relearn=True,
            ),
        )
        self.assertEqual(config.to_word(), word)

    def test_reset_values(self):
        self.assertEqual(jm.reset_config(), Config(floor_scale=138))
        self.assertEqual(jm.reset_config(64), Config(floor_scale=106))
        self.assertEqual(Config.from_word(Config(floor_scale=106).to_word()), Config(**{**BASE, "floor_scale": 106}))


class BlockTest(unittest.TestCase):
    def setUp(self):
        self.model = Jalousie()

    def run_ramps(self, beats):
        outputs = self.model.process(beats)
        self.assertEqual(len(outputs) % BINS, 0)
        return split_ramps(outputs)

    def test_output_framing(self):
        outputs = self.run_ramps(indexed_ramp(last_at=BINS) + indexed_ramp(length=10, last_at=10))
        for ramp in outputs:
            self.assertEqual([beat.last for beat in ramp], [0] * (BINS - 1) + [1])
            self.assertEqual([beat.user for beat in ramp[:-1]], [0] * (BINS - 1))

    def test_order_statistic_follows_sort_depth(self):
        # Bin i of the indexed ramp sums to 4 i + 4 ((3 i) >> 3) + 6000, which rises with i, so the largest kept
        # entry is that of bin K - 1: 6212 at K = 40 (F = 13394) and 6344 at K = 64 (F = 10507)
        ramp = indexed_ramp(last_at=BINS)
        self.assertEqual(status(self.run_ramps(ramp)[0]), 0x4 | 13394 << 8)

        model = Jalousie(64)
        self.assertEqual(status(model.process(ramp)), 0x4 | 10507 << 8)

    def test_acquisition_gates_next_ramp(self):
        beats = [config_beat()] + uniform_ramp(100) + uniform_ramp(500)
        acquiring, interfered = self.run_ramps(beats)

        self.assertEqual(status(acquiring), 0x4 | 400 << 8)
        self.assertEqual([beat.data for beat in acquiring], [beat.data for beat in uniform_ramp(100)])

        self.assertEqual(status(interfered), 0x3 | 2000 << 8)
        self.assertEqual(self.model.ramps[1].noise, 1600)
        self.assertEqual(set(self.model.ramps[1].gains), {6553})
        expected = jm.pack_samples([(100, 0)] * CHANNELS)
        self.assertEqual({beat.data for beat in interfered}, {expected})

    def test_clean_floor_held_through_muted_ramps(self):
        beats = [config_beat(clean_floor_min=128, gate_ratio=64, clean_shift=3, reacquire_count=0)]
        beats += uniform_ramp(100)
        self.model.process(beats)
        self.assertEqual(self.model.gate_state.clean_floor, 6400)

        clean_floors = []
        for _ in range(60):
            ramp = self.run_ramps(uniform_ramp(0))[0]
            self.assertEqual(status(ramp), 0)
            clean_floors.append(self.model.gate_state.clean_floor)
        self.assertEqual(clean_floors[:10], [5600, 4900, 4287, 3751, 3282, 2871, 2512, 2198, 2048, 2048])
        self.assertEqual(set(clean_floors[8:]), {2048})

        normal = self.run_ramps(uniform_ramp(100))[0]
        self.assertEqual(status(normal), 400 << 8)
        self.assertEqual(self.model.ramps[-1].kind, CLEAN)
        self.assertEqual(self.model.ramps[-1].noise, 272)

    def test_muted_ramps_lock_without_minimum(self):
        model = Jalousie()
        model.process([config_beat(clean_floor_min=0, gate_ratio=64, reacquire_count=0)] + uniform_ramp(100))
        for _ in range(60):
            model.process(uniform_ramp(0))
        self.assertEqual(model.gate_state.clean_floor, 0)
        model.process(uniform_ramp(100) + uniform_ramp(100))
        self.assertEqual([ramp.kind for ramp in model.ramps[-2:]], [INTERFERED, INTERFERED])

    def test_length_error_keeps_count_and_carries_relearn(self):
        beats = [config_beat(reacquire_count=3)] + uniform_ramp(100) + uniform_ramp(500)
        beats += [config_beat(reacquire_count=3, relearn=True)] + uniform_ramp(500, length=100)
        beats += uniform_ramp(100)
        ramps = self.run_ramps(beats)

        self.assertEqual(status(ramps[2]), 0x8 | 2000 << 8)
        self.assertTrue(self.model.ramps[2].record.relearn)
        self.assertEqual(self.model.ramps[2].state_after, replace(self.model.ramps[2].state_before, carried_relearn=True))
        self.assertEqual(self.model.ramps[2].state_after.count, 1)

        self.assertFalse(self.model.ramps[3].record.relearn)
        self.assertEqual(self.model.ramps[3].kind, ACQUIRING)
        self.assertEqual(status(ramps[3]), 0x4 | 400 << 8)

    def test_length_error_inside_interfered_run(self):
        beats = [config_beat(reacquire_count=3)] + uniform_ramp(100)
        beats += uniform_ramp(500) + uniform_ramp(500) + uniform_ramp(500, length=200) + uniform_ramp(500)
        beats += uniform_ramp(500)
        self.model.process(beats)
        kinds = [ramp.kind for ramp in self.model.ramps]
        self.assertEqual(kinds, [ACQUIRING, INTERFERED, INTERFERED, LENGTH_ERROR, INTERFERED, ACQUIRING])
        self.assertEqual([ramp.state_after.count for ramp in self.model.ramps], [0, 1, 2, 2, 0, 0])

    def test_pending_relearn_survives_later_config(self):
        beats = [config_beat()] + uniform_ramp(100) + uniform_ramp(100)
        beats += [config_beat(relearn=True), config_beat(floor_scale=70)] + uniform_ramp(100)
        self.model.process(beats)
        self.assertEqual([ramp.kind for ramp in self.model.ramps], [ACQUIRING, CLEAN, ACQUIRING])
        self.assertEqual(self.model.ramps[2].floor, (400 * 70) >> 6)

    def test_unity_gain_extremes(self):
        extremes = [(-32768, 32767), (32767, -32768), (-32768, -32768), (32767, 32767)]
        data = jm.pack_samples(extremes)
        ramp = [Beat(data) for _ in range(BINS - 1)] + [Beat(data, 1)]
        beats = [config_beat(gain_min=40000)] + ramp + ramp
        beats += [config_beat(gain_min=40000, relearn=True)] + uniform_ramp(100) + ramp
        acquiring, clean, _, interfered = self.run_ramps(beats)
        self.assertEqual({beat.data for beat in acquiring + clean + interfered}, {data})
        self.assertEqual(self.model.ramps[0].floor, 180220)
        self.assertEqual((self.model.ramps[1].kind, self.model.ramps[1].noise), (CLEAN, 0))
        self.assertEqual((self.model.ramps[3].kind, self.model.ramps[3].noise), (INTERFERED, 179820))
        self.assertEqual(set(self.model.ramps[3].gains), {GAIN_ONE})

    def test_zero_reference_with_zero_gain_min(self):
        beats = [config_beat(gain_min=0)] + uniform_ramp(0, length=100, last=False) + uniform_ramp(100, length=156)
        beats += indexed_ramp(last_at=BINS)
        self.model.process(beats)
        second = self.model.ramps[1]
        self.assertEqual(second.kind, INTERFERED)
        self.assertGreater(second.noise, 0)
        self.assertEqual(set(second.gains[:100]), {0})
        self.assertLess(max(second.gains[100:]), GAIN_ONE)
        self.assertGreater(min(second.gains[100:]), 0)

    def test_short_ramp_zero_bins(self):
        beats = indexed_ramp(last_at=BINS) + indexed_ramp(length=100, last_at=100, offset=7)
        first, short = self.run_ramps(beats)
        self.assertEqual([beat.data for beat in short[:100]], [beat.data for beat in beats[BINS:]])
        self.assertEqual({beat.data for beat in short[100:]}, {0})
        self.assertEqual(status(short) & 0xFF, 0x8)
        self.assertEqual(self.model.ramps[1].beats, 100)

    def test_beats_after_256th_dropped(self):
        long_ramp = indexed_ramp(length=300, last_at=300)
        beats = long_ramp + indexed_ramp(last_at=BINS, offset=11)
        long_output, next_output = self.run_ramps(beats)
        self.assertEqual([beat.data for beat in long_output], [beat.data for beat in long_ramp[:BINS]])
        self.assertEqual(status(long_output) & 0xFF, 0x8)
        self.assertEqual(self.model.ramps[1].kind, ACQUIRING)
        self.assertEqual([beat.data for beat in next_output], [beat.data for beat in beats[300:]])

    def test_config_beat_ends_ramp(self):
        beats = indexed_ramp(length=100) + [config_beat(floor_scale=128)] + uniform_ramp(100)
        beats += indexed_ramp(length=BINS) + [config_beat(floor_scale=32)] + uniform_ramp(100)
        short, full, full_no_last, last = self.run_ramps(beats)
        self.assertEqual(self.model.ramps[0].kind, LENGTH_ERROR)
        self.assertEqual(self.model.ramps[0].beats, 100)
        self.assertEqual(self.model.ramps[0].record.floor_scale, 138)
        self.assertEqual(status(full), 0x4 | 800 << 8)

        self.assertEqual(self.model.ramps[2].kind, LENGTH_ERROR)
        self.assertEqual([beat.data for beat in full_no_last], [beat.data for beat in beats[357:613]])
        self.assertEqual(status(last), 200 << 8)

    def test_reset_keeps_clean_floor_and_reference(self):
        beats = [config_beat(relearn=True, clean_floor_min=500)] + uniform_ramp(100) + uniform_ramp(500)
        beats += [config_beat(relearn=True)] + uniform_ramp(7, length=4, last=False)
        self.model.process(beats)
        reference = [list(bin_reference) for bin_reference in self.model.reference]
        self.model.reset()

        self.assertEqual(self.model.config, Config(floor_scale=138))
        self.assertFalse(self.model.pending_relearn)
        self.assertIsNone(self.model.open_ramp)
        self.assertEqual(self.model.gate_state, GateState(clean_floor=8000, acquired=False, count=0))
        self.assertEqual(self.model.reference, reference)

        self.model.process(uniform_ramp(300))
        self.assertEqual(self.model.ramps[-1].kind, ACQUIRING)

    def test_unknown_memory_never_reaches_output(self):
        model = Jalousie()
        self.assertIsNone(model.gate_state.clean_floor)
        self.assertIsNone(model.reference[0][0])
        model.process(uniform_ramp(100, length=30) + uniform_ramp(100) + uniform_ramp(130))
        self.assertEqual([ramp.kind for ramp in model.ramps], [LENGTH_ERROR, ACQUIRING, CLEAN])

    def test_unknown_memory_read_raises(self):
        model = Jalousie()
        model.gate_state = GateState(clean_floor=6400, acquired=True)
        with self.assertRaises(jm.UnknownValueError):
            model.process(uniform_ramp(500))

        model = Jalousie()
        model.gate_state = GateState(acquired=True)
        with self.assertRaises(jm.UnknownValueError):
            model.process(uniform_ramp(500))


class CaseFilesTest(unittest.TestCase):
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    names = ["workload", "reset", "stalls", "config", "startup", "quadrants", "lengths", "edges", "relearn", "random"]

    def read(self, path, digits):
        lines = path.read_text().splitlines()
        match = re.fullmatch(r"// Generated by model/generate_cases.py \(SORT_DEPTH (\d+)\), do not edit", lines[0])
        self.assertIsNotNone(match, f"{path} has no generator header")
        values = []
        for line in lines[1:]:
            self.assertRegex(line, f"^[0-9a-f]{{{digits}}}$")
            values.append(int(line, 16))
        return int(match.group(1)), values

    def stimulus_segments(self, values):
        segments = [[]]
        for value in values[:-1]:
            self.assertEqual(value >> 130 & 1, 0)
            if value >> 131:
                # Reset length in bits 15:0, idle cycles before it in bits 31:16, output stall in bits 63:32
                self.assertEqual(value >> 64, 1 << 67)
                self.assertGreater(value & 0xFFFF, 0)
                self.assertLessEqual(value >> 32 & 0xFFFF, value >> 16 & 0xFFFF)
                segments.append([])
            else:
                segments[-1].append(Beat(value & ((1 << 128) - 1), value >> 128 & 1, value >> 129 & 1))
        self.assertEqual(values[-1], 1 << 130)
        return segments

    def expected_segments(self, values):
        segments = [[]]
        for value in values[:-1]:
            self.assertEqual(value >> 161 & 3, 0)
            if value >> 163:
                self.assertEqual(value, 1 << 163)
                segments.append([])
            else:
                segments[-1].append(Beat(value & ((1 << 128) - 1), value >> 160 & 1, value >> 128 & 0xFFFFFFFF))
        self.assertEqual(values[-1], 1 << 162)
        return segments

    def test_cases_match_model(self):
        for name in self.names:
            with self.subTest(case=name):
                sort_depth, stimulus = self.read(self.cases / name / "stimulus.hex", 33)
                expected_depth, expected = self.read(self.cases / name / "expected.hex", 41)
                self.assertEqual(sort_depth, expected_depth)
                stimulus = self.stimulus_segments(stimulus)
                expected = self.expected_segments(expected)
                self.assertEqual(len(stimulus), len(expected))
                self.assertTrue(all(len(segment) % BINS == 0 for segment in expected))

                model = Jalousie(sort_depth)
                for index, (beats, outputs) in enumerate(zip(stimulus, expected)):
                    if index > 0:
                        model.reset()
                    self.assertEqual(model.process(beats), outputs)



# B stepping

def hold_config_beat(hold_ramps, **fields):
    return config_beat(hold_ramps=hold_ramps, **fields)


def frozen_bits(model):
    return [int(ramp.frozen) for ramp in model.ramps]


class HoldGateTest(unittest.TestCase):
    record = Config(**BASE, hold_ramps=2)
    holding = GateState(clean_floor=6400, acquired=True, count=1, hold=5)

    def test_acquiring_clears(self):
        kind, _, state = jm.gate(self.holding, replace(self.record, relearn=True), 400, False)
        self.assertEqual((kind, state.hold), (ACQUIRING, 0))
        self.assertFalse(jm.frozen(kind, self.holding))

    def test_length_error_leaves(self):
        kind, _, state = jm.gate(self.holding, replace(self.record, hold_ramps=7), 262143, True)
        self.assertEqual((kind, state.hold), (LENGTH_ERROR, 5))
        self.assertFalse(jm.frozen(kind, self.holding))

    def test_interfered_keeps_longer(self):
        kind, _, state = jm.gate(self.holding, self.record, 2000, False)
        self.assertEqual((kind, state.hold, state.count), (INTERFERED, 4, 2))
        _, _, state = jm.gate(self.holding, replace(self.record, hold_ramps=6), 2000, False)
        self.assertEqual(state.hold, 6)
        _, _, state = jm.gate(replace(self.holding, hold=0), replace(self.record, hold_ramps=0), 2000, False)
        self.assertEqual(state.hold, 0)
        self.assertTrue(jm.frozen(INTERFERED, replace(self.holding, hold=0)))

    def test_reacquire_loads(self):
        kind, _, state = jm.gate(self.holding, replace(self.record, reacquire_count=2, hold_ramps=7), 2000, False)
        self.assertEqual((kind, state.acquired, state.count, state.hold), (INTERFERED, False, 0, 7))

    def test_clean_steps_down(self):
        kind, noise, state = jm.gate(self.holding, self.record, 480, False)
        self.assertEqual((kind, noise, state.hold, state.clean_floor), (CLEAN, 80, 4, 6560))
        self.assertTrue(jm.frozen(kind, self.holding))
        _, _, state = jm.gate(replace(self.holding, hold=0), self.record, 480, False)
        self.assertEqual(state.hold, 0)
        self.assertFalse(jm.frozen(CLEAN, replace(self.holding, hold=0)))

    def test_unknown_counter_read_raises(self):
        with self.assertRaises(jm.UnknownValueError):
            jm.gate(replace(self.holding, hold=None), self.record, 480, False)
        _, _, state = jm.gate(replace(self.holding, hold=None), self.record, 480, True)
        self.assertIsNone(state.hold)


class HoldConfigTest(unittest.TestCase):
    def test_field(self):
        word = Config(**BASE, hold_ramps=5).to_word()
        self.assertEqual(word >> 72 & 0x7, 5)
        self.assertEqual(Config.from_word(word, "B").hold_ramps, 5)
        self.assertEqual(Config.from_word(word).hold_ramps, 0)
        self.assertEqual(Config.from_word(word | 1 << 75, "B"), Config(**BASE, hold_ramps=5))

    def test_reset_value(self):
        self.assertEqual(jm.reset_config(stepping="B"), Config(floor_scale=138, hold_ramps=2))
        self.assertEqual(jm.reset_config(64, "B").hold_ramps, 2)
        self.assertEqual(Jalousie(stepping="B").config.hold_ramps, 2)
        self.assertEqual(Jalousie().config.hold_ramps, 0)
        with self.assertRaises(ValueError):
            Jalousie(stepping="D")


class HoldBlockTest(unittest.TestCase):
    def setUp(self):
        self.model = Jalousie(stepping="B")

    def statuses(self, beats):
        return [status(ramp) for ramp in split_ramps(self.model.process(beats))]

    def test_reset_value_holds_two_ramps(self):
        # F = (400 x 138) >> 6 = 862 for the quiet ramps and 4312 for the interfered one
        beats = uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100) * 3
        self.assertEqual(self.statuses(beats), [0x4 | 862 << 8, 0x3 | 4312 << 8, 0x2 | 862 << 8, 0x2 | 862 << 8,
                                                862 << 8])

        base = Jalousie()
        self.assertEqual([status(ramp) for ramp in split_ramps(base.process(beats))][2:], [862 << 8] * 3)

    def test_held_ramp_blocks_only_its_write(self):
        beats = [hold_config_beat(1)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(110)
        statuses = self.statuses(beats)
        held = self.model.ramps[2]
        self.assertEqual(statuses[2], 0x2 | 440 << 8)
        self.assertEqual((held.kind, held.noise, held.state_after.clean_floor), (CLEAN, 40, 6480))
        self.assertEqual(set(held.gains), {29789})
        self.assertEqual(self.model.reference[0], [(100, 0)] * CHANNELS)

        self.assertEqual(self.statuses(uniform_ramp(110)), [440 << 8])
        self.assertEqual(self.model.ramps[3].noise, 35)
        self.assertEqual(set(self.model.ramps[3].gains), {30131})
        self.assertEqual(self.model.reference[0], [(101, 0)] * CHANNELS)

    def test_config_after_last_beat(self):
        beats = [hold_config_beat(2)] + uniform_ramp(100) + uniform_ramp(500) + [hold_config_beat(0)]
        beats += uniform_ramp(100) * 3
        beats += uniform_ramp(500) + [hold_config_beat(7)] + uniform_ramp(100) + uniform_ramp(500)
        beats += uniform_ramp(100) * 8
        self.model.process(beats)
        self.assertEqual([ramp.record.hold_ramps for ramp in self.model.ramps], [2, 2] + [0] * 4 + [7] * 10)
        self.assertEqual(frozen_bits(self.model), [0, 1, 1, 1, 0, 1, 0, 1] + [1] * 7 + [0])

    def test_hold_ramps_seven(self):
        beats = [hold_config_beat(7)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100) * 8
        self.model.process(beats)
        self.assertEqual(frozen_bits(self.model), [0, 1] + [1] * 7 + [0])
        self.assertEqual([ramp.state_after.hold for ramp in self.model.ramps], [0, 7, 6, 5, 4, 3, 2, 1, 0, 0])

    def test_hold_ramps_zero_is_base(self):
        beats = [hold_config_beat(0, reacquire_count=2)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(110)
        beats += indexed_ramp(last_at=BINS) + uniform_ramp(500, length=20) + uniform_ramp(500) + uniform_ramp(500)
        beats += uniform_ramp(100) + uniform_ramp(520) + uniform_ramp(104) + uniform_ramp(108)
        beats += [hold_config_beat(0, relearn=True)] + uniform_ramp(130) + uniform_ramp(90)
        base = Jalousie()
        self.assertEqual(self.model.process(beats), base.process(beats))
        self.assertEqual(frozen_bits(self.model), [int(ramp.kind == INTERFERED) for ramp in base.ramps])
        kinds = [ramp.kind for ramp in base.ramps]
        self.assertEqual((kinds.count(INTERFERED), kinds.count(ACQUIRING), kinds[1:3]), (3, 3, [INTERFERED, CLEAN]))

    def test_relearn_during_hold(self):
        beats = [hold_config_beat(7)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100)
        beats += [hold_config_beat(7, relearn=True)] + uniform_ramp(120) + uniform_ramp(120)
        statuses = self.statuses(beats)
        self.assertEqual(self.model.ramps[2].state_after.hold, 6)
        self.assertEqual(statuses[3:], [0x4 | 480 << 8, 480 << 8])
        self.assertEqual(self.model.ramps[3].state_after, GateState(clean_floor=7680, acquired=True))
        self.assertEqual(self.model.reference[0], [(120, 0)] * CHANNELS)

    def test_length_errors_before_and_during_hold(self):
        beats = [hold_config_beat(2)] + uniform_ramp(100) + uniform_ramp(500, length=30) + uniform_ramp(100)
        statuses = self.statuses(beats)
        self.assertEqual(statuses[1:], [0x8 | 262143 << 8, 400 << 8])
        self.assertEqual(self.model.ramps[1].state_after.hold, 0)

        beats = uniform_ramp(500) + uniform_ramp(500, length=100) + uniform_ramp(500, length=300)
        beats += [hold_config_beat(2)] + uniform_ramp(500, length=200, last=False) + [hold_config_beat(2)]
        beats += uniform_ramp(100) * 3
        statuses = self.statuses(beats)
        self.assertEqual([value & 0xF for value in statuses], [0x3, 0x8, 0x8, 0x8, 0x2, 0x2, 0x0])
        self.assertEqual([ramp.state_after.hold for ramp in self.model.ramps[3:]], [2, 2, 2, 2, 1, 0, 0])
        self.assertEqual([ramp.state_after.count for ramp in self.model.ramps[3:7]], [1, 1, 1, 1])

    def test_interfered_during_hold(self):
        beats = [hold_config_beat(7)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100) * 2
        beats += [hold_config_beat(2)] + uniform_ramp(500) + uniform_ramp(100) * 5
        beats += uniform_ramp(500) + uniform_ramp(100) + [hold_config_beat(6)] + uniform_ramp(500)
        self.model.process(beats)
        holds = [ramp.state_after.hold for ramp in self.model.ramps]
        self.assertEqual(holds, [0, 7, 6, 5, 4, 3, 2, 1, 0, 0, 2, 1, 6])
        self.assertEqual(frozen_bits(self.model), [0, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1])

    def test_reacquire_during_hold(self):
        beats = [hold_config_beat(5, reacquire_count=2)] + uniform_ramp(100) + uniform_ramp(500) * 2
        beats += uniform_ramp(100) * 2
        statuses = self.statuses(beats)
        self.assertEqual([value & 0xF for value in statuses], [0x4, 0x3, 0x3, 0x4, 0x0])
        self.assertEqual(self.model.ramps[2].state_after, GateState(clean_floor=6400, acquired=False, hold=5))
        self.assertEqual(self.model.ramps[3].state_after.hold, 0)

    def test_reset_in_hold(self):
        beats = [hold_config_beat(7)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100)
        beats += uniform_ramp(100, length=50, last=False)
        self.model.process(beats)
        self.model.reset()
        self.assertEqual(self.model.gate_state.hold, 6)
        self.assertEqual(self.model.config.hold_ramps, 2)

        after = uniform_ramp(100, length=20) + uniform_ramp(100) * 2 + uniform_ramp(500) + uniform_ramp(100) * 3
        forgetful = Jalousie(stepping="B")
        forgetful.gate_state = replace(self.model.gate_state, hold=None)
        forgetful.reference = self.model.reference
        self.assertEqual(self.model.process(after), forgetful.process(after))
        self.assertEqual(frozen_bits(self.model)[3:], [0, 0, 0, 1, 1, 1, 0])
        self.assertEqual(self.model.ramps[3].state_after.hold, 6)

    def test_unknown_counter_never_reaches_output(self):
        self.assertIsNone(self.model.gate_state.hold)
        self.model.process(uniform_ramp(500, length=30) + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100))
        self.assertEqual(frozen_bits(self.model), [0, 0, 1, 1])


class HoldCaseFilesTest(CaseFilesTest):
    names = ["hold_workload", "hold_config", "hold_relearn", "hold_reset", "hold_random"]
    design = Path(__file__).resolve().parent.parent / "eco" / "design.json"

    def read(self, path, digits):
        lines = path.read_text().splitlines()
        match = re.fullmatch(
            r"// Generated by model/generate_cases.py \(SORT_DEPTH (\d+), B stepping\), do not edit", lines[0])
        self.assertIsNotNone(match, f"{path} has no B stepping generator header")
        values = []
        for line in lines[1:]:
            self.assertRegex(line, f"^[0-9a-f]{{{digits}}}$")
            values.append(int(line, 16))
        return int(match.group(1)), values

    def replay(self, name, read):
        sort_depth, stimulus = read(self, self.cases / name / "stimulus.hex", 33)
        expected_depth, expected = read(self, self.cases / name / "expected.hex", 41)
        self.assertEqual(sort_depth, expected_depth)
        stimulus = self.stimulus_segments(stimulus)
        expected = self.expected_segments(expected)
        self.assertEqual(len(stimulus), len(expected))

        model = Jalousie(sort_depth, stepping="B")
        for index, (beats, outputs) in enumerate(zip(stimulus, expected)):
            if index > 0:
                model.reset()
            self.assertEqual(model.process(beats), outputs)

    def test_cases_match_model(self):
        for name in self.names:
            with self.subTest(case=name):
                self.replay(name, HoldCaseFilesTest.read)

    def test_base_cases_replayed_unchanged(self):
        # The B stepping's runs include base cases, whose expected files must hold for it as they are
        plusargs = json.loads(self.design.read_text())["bench"]["plusargs"]
        replayed = [re.fullmatch(r"\+test=(\w+)( \+seed=\d+)?", entry).group(1) for entry in plusargs]
        base = [name for name in replayed if name not in self.names]
        self.assertEqual(sorted(set(replayed) - set(base)), sorted(self.names))
        self.assertTrue(set(base) <= set(CaseFilesTest.names))
        for name in base:
            with self.subTest(case=name):
                self.replay(name, CaseFilesTest.read)



# C stepping

REPORT_MASK = 0x7 << 4


def reports(model):
    return [ramp.hold_remaining for ramp in model.ramps]


def without_reports(outputs):
    return [beat._replace(user=beat.user & ~REPORT_MASK) for beat in outputs]


class ReportRuleTest(unittest.TestCase):
    def test_status_field(self):
        self.assertEqual(jm.status_word(INTERFERED, 2000, True, 5), 0x7D053)
        self.assertEqual(jm.status_word(CLEAN, 0x3FFFFF, True, 7), 0x3FFFFF72)
        self.assertEqual(jm.status_word(LENGTH_ERROR, 0, False, 1), 0x18)
        self.assertEqual(jm.status_word(CLEAN, 400, True), 0x19002)

    def test_after_decision(self):
        self.assertEqual(jm.hold_remaining(GateState(clean_floor=6400, acquired=True, hold=3)), 3)
        self.assertEqual(jm.hold_remaining(GateState(clean_floor=6400, acquired=True, hold=0)), 0)
        self.assertEqual(jm.hold_remaining(GateState(clean_floor=6400, acquired=False, hold=3)), 0)
        self.assertEqual(jm.hold_remaining(GateState(clean_floor=6400, acquired=True, hold=3, carried_relearn=True)), 0)
        self.assertEqual(jm.hold_remaining(GateState(hold=None)), 0)

    def test_config(self):
        word = Config(**BASE, hold_ramps=5).to_word()
        self.assertEqual(Config.from_word(word, "C").hold_ramps, 5)
        self.assertEqual(jm.reset_config(stepping="C"), Config(floor_scale=138, hold_ramps=2))
        self.assertEqual(Jalousie(stepping="C").config.hold_ramps, 2)


class ReportBlockTest(unittest.TestCase):
    def setUp(self):
        self.model = Jalousie(stepping="C")

    def statuses(self, beats):
        return [status(ramp) for ramp in split_ramps(self.model.process(beats))]

    def test_reset_value_reports_two(self):
        beats = uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100) * 3
        self.assertEqual(self.statuses(beats), [0x4 | 862 << 8, 0x23 | 4312 << 8, 0x12 | 862 << 8, 0x2 | 862 << 8,
                                                862 << 8])

    def test_interface_example(self):
        # Ramp 0 acquires, and ramps 1 to 11 are the rows of the example in doc/interface.rst
        beats = [hold_config_beat(2, reacquire_count=2)] + uniform_ramp(100) * 2 + uniform_ramp(500) + uniform_ramp(100)
        beats += uniform_ramp(100, length=20) + uniform_ramp(100) + uniform_ramp(500) * 2 + uniform_ramp(100)
        beats += uniform_ramp(500) + [hold_config_beat(2, reacquire_count=2, relearn=True)]
        beats += uniform_ramp(100, length=20) + uniform_ramp(100)
        self.model.process(beats)
        ramps = self.model.ramps[1:]
        self.assertEqual([ramp.kind for ramp in ramps], [CLEAN, INTERFERED, CLEAN, LENGTH_ERROR, CLEAN, INTERFERED,
                                                         INTERFERED, ACQUIRING, INTERFERED, LENGTH_ERROR, ACQUIRING])
        self.assertEqual([ramp.state_before.hold for ramp in ramps], [0, 0, 2, 1, 1, 0, 2, 2, 0, 2, 2])
        self.assertEqual([int(ramp.frozen) for ramp in ramps], [0, 1, 1, 0, 1, 1, 1, 0, 1, 0, 0])
        self.assertEqual([ramp.state_after.hold for ramp in ramps], [0, 2, 1, 1, 0, 2, 2, 0, 2, 2, 0])
        self.assertEqual(reports(self.model)[1:], [0, 2, 1, 1, 0, 2, 0, 0, 2, 0, 0])
        self.assertFalse(ramps[6].state_after.acquired)
        self.assertTrue(ramps[9].record.relearn)

    def test_hold_ramps_seven(self):
        beats = [hold_config_beat(7)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100) * 8
        statuses = self.statuses(beats)
        self.assertEqual(reports(self.model), [0, 7, 6, 5, 4, 3, 2, 1, 0, 0])
        self.assertEqual([value >> 4 & 0x7 for value in statuses], reports(self.model))
        self.assertEqual({value >> 7 & 1 for value in statuses}, {0})

    def test_interfered_keeps_longer(self):
        beats = [hold_config_beat(7)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100) * 2
        beats += [hold_config_beat(2)] + uniform_ramp(500) + uniform_ramp(100) + [hold_config_beat(6)]
        beats += uniform_ramp(500) + uniform_ramp(100)
        self.model.process(beats)
        self.assertEqual(reports(self.model), [0, 7, 6, 5, 4, 3, 6, 5])

    def test_length_errors(self):
        beats = uniform_ramp(500, length=30) + [hold_config_beat(5)] + uniform_ramp(100) + uniform_ramp(500)
        beats += uniform_ramp(500, length=100) + uniform_ramp(500, length=300) + uniform_ramp(500, last=False)
        beats += [hold_config_beat(5)] + uniform_ramp(100, length=1) + uniform_ramp(100)
        statuses = self.statuses(beats)
        self.assertEqual([ramp.kind for ramp in self.model.ramps], [LENGTH_ERROR, ACQUIRING, INTERFERED]
                         + [LENGTH_ERROR] * 4 + [CLEAN])
        self.assertEqual(reports(self.model), [0, 0, 5, 5, 5, 5, 5, 4])
        self.assertEqual([value & 0xFF for value in statuses], [0x8, 0x4, 0x53, 0x58, 0x58, 0x58, 0x58, 0x42])

    def test_relearn_during_hold(self):
        beats = [hold_config_beat(7)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100)
        beats += [hold_config_beat(7, relearn=True)] + uniform_ramp(120) + uniform_ramp(120)
        statuses = self.statuses(beats)
        self.assertEqual(reports(self.model), [0, 7, 6, 0, 0])
        self.assertEqual(statuses[3:], [0x4 | 480 << 8, 480 << 8])

    def test_relearn_carried_by_length_error(self):
        beats = [hold_config_beat(7)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100)
        beats += [hold_config_beat(7, relearn=True)] + uniform_ramp(120, length=40) + uniform_ramp(120) * 2
        statuses = self.statuses(beats)
        carrier = self.model.ramps[3]
        self.assertEqual((carrier.kind, carrier.state_after.hold, carrier.state_after.carried_relearn),
                         (LENGTH_ERROR, 6, True))
        self.assertEqual(reports(self.model), [0, 7, 6, 0, 0, 0])
        self.assertEqual([value & 0xFF for value in statuses], [0x4, 0x73, 0x62, 0x8, 0x4, 0x0])

    def test_reacquire_count_during_hold(self):
        beats = [hold_config_beat(5, reacquire_count=2)] + uniform_ramp(100) + uniform_ramp(500) * 2
        beats += uniform_ramp(100, length=50) + uniform_ramp(100) * 2
        statuses = self.statuses(beats)
        reached = self.model.ramps[2]
        self.assertEqual((reached.kind, reached.state_after.acquired, reached.state_after.hold), (INTERFERED, False, 5))
        self.assertEqual(reports(self.model), [0, 5, 0, 0, 0, 0])
        self.assertEqual([value & 0xFF for value in statuses], [0x4, 0x53, 0x3, 0x8, 0x4, 0x0])

    def test_reset_clears(self):
        beats = [hold_config_beat(7)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100)
        beats += uniform_ramp(100, length=50, last=False)
        self.model.process(beats)
        self.assertEqual(reports(self.model), [0, 7, 6])
        self.model.reset()
        self.assertEqual(self.model.gate_state.hold, 6)

        after = uniform_ramp(100, length=20) + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100) * 3
        forgetful = Jalousie(stepping="C")
        forgetful.gate_state = replace(self.model.gate_state, hold=None)
        forgetful.reference = self.model.reference
        self.assertEqual(self.model.process(after), forgetful.process(after))
        self.assertEqual(reports(self.model)[3:], [0, 0, 2, 1, 0, 0])

    def test_only_bits_six_to_four_change(self):
        beats = [hold_config_beat(3, reacquire_count=2)] + uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(110)
        beats += indexed_ramp(last_at=BINS) + uniform_ramp(500, length=20) + uniform_ramp(500) + uniform_ramp(500)
        beats += uniform_ramp(100) + uniform_ramp(520) + uniform_ramp(104) + uniform_ramp(108)
        beats += [hold_config_beat(6, relearn=True)] + uniform_ramp(130) + uniform_ramp(600) + uniform_ramp(90)
        outputs = self.model.process(beats)
        steppings = {stepping: Jalousie(stepping=stepping).process(beats) for stepping in ("A", "B")}
        self.assertEqual(without_reports(outputs), steppings["B"])
        self.assertGreater(len({beat.user & REPORT_MASK for beat in outputs}), 2)
        for stepping, base_outputs in steppings.items():
            self.assertEqual({beat.user & 0xF0 for beat in base_outputs}, {0}, stepping)
        self.assertEqual({beat.user & 0xC0000080 for beat in outputs}, {0})

    def test_revisions_told_apart(self):
        # With the reset value of hold_ramps, the interfered ramp reports a hold only in the C stepping, and the clean
        # ramp after it is frozen in the B and C steppings
        beats = uniform_ramp(100) + uniform_ramp(500) + uniform_ramp(100)
        seen = {}
        for stepping in ("A", "B", "C"):
            statuses = [status(ramp) for ramp in split_ramps(Jalousie(stepping=stepping).process(beats))]
            seen[stepping] = (statuses[1] >> 4 & 0x7, statuses[2] >> 1 & 1)
        self.assertEqual(seen, {"A": (0, 0), "B": (0, 1), "C": (2, 1)})


class ReportCaseTest(unittest.TestCase):
    repository = Path(__file__).resolve().parent.parent

    def test_run_names(self):
        import generate_cases

        plusargs = json.loads((self.repository / "eco" / "design.json").read_text())["bench"]["plusargs"]
        names = [re.match(r"\+test=(\w+)", entry).group(1) for entry in plusargs]
        self.assertEqual(generate_cases.c_run_names(), names)
        self.assertTrue(set(generate_cases.REPORT_HOLDS) <= set(names))

    def test_appended_to_committed_case(self):
        import generate_cases

        files = CaseFilesTest()
        cases = self.repository / "tests" / "cases" / "lengths"
        _, stimulus = files.read(cases / "stimulus.hex", 33)
        _, expected = files.read(cases / "expected.hex", 41)
        stimulus = files.stimulus_segments(stimulus)[0]
        expected = files.expected_segments(expected)[0]

        result = generate_cases.c_case(generate_cases.case_lengths, jm.DEFAULT_SORT_DEPTH)
        beats = result.case.segments[0]
        outputs = result.outputs[0]
        self.assertEqual(len(result.case.segments), 1)
        self.assertEqual(beats[:len(stimulus)], stimulus)
        self.assertGreater(len(beats), len(stimulus))
        self.assertEqual(without_reports(outputs[:len(expected)]), expected)
        self.assertEqual(Jalousie(stepping="C").process(beats), outputs)
        self.assertEqual([ramp.hold_remaining for ramp in result.ramps if ramp.hold_remaining][:3], [3, 2, 2])


if __name__ == "__main__":
    unittest.main()
