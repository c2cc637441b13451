#!/usr/bin/env python3
import math
import sys
import unittest

import numpy as np

import gen_crosscheck
import kkr_model
from kkr_model import LANES, SAMPLES, TILES

LENGTHS = (23, 31, 47)
EVM_LIMIT_DB = -20.0


def random_cycles(rng, count, valid_share=0.7):
    return [(bool(rng.random() < valid_share), [int(x) for x in rng.integers(0, 256, SAMPLES)])
            for _ in range(count)]


# STRUCTURAL EXCHANGE

def selection_table(length):
    """(stage, sample) feeding each past and next halo position of every tile."""
    width = (length - 1) // 2
    table = []
    for tile in range(TILES):
        past = []
        for p in range(1, width + 1):
            g = LANES * tile - p
            past.append((1, g) if g >= 0 else (2, g + SAMPLES))
        following = []
        for q in range(width):
            g = LANES * tile + LANES + q
            following.append((2, g) if g < SAMPLES else (1, g - SAMPLES))
        table.append((past, following))
    return table


class SpineAndTiles:
    """Log output registers, the two spine stages and every tile's halo and own-value registers."""

    def __init__(self, length, reset_value=0):
        self.width = (length - 1) // 2
        self.table = selection_table(length)
        self.log_register = [reset_value] * SAMPLES
        self.stage = {1: [reset_value] * SAMPLES, 2: [reset_value] * SAMPLES}
        self.past_in = [[reset_value] * self.width for _ in range(TILES)]
        self.past_held = [[reset_value] * self.width for _ in range(TILES)]
        self.next_in = [[reset_value] * self.width for _ in range(TILES)]
        self.own = [[[reset_value] * LANES for _ in range(3)] for _ in range(TILES)]

    def edge(self, levels):
        stage = self.stage
        past_in = [[stage[s][g] for s, g in past] for past, _ in self.table]
        next_in = [[stage[s][g] for s, g in following] for _, following in self.table]
        own = [[self.log_register[LANES * k:LANES * k + LANES]] + self.own[k][:2] for k in range(TILES)]

        self.past_held = self.past_in
        self.past_in = past_in
        self.next_in = next_in
        self.own = own
        self.stage = {1: list(self.log_register), 2: stage[1]}
        self.log_register = list(levels)

    def window(self, tile):
        """The 6 + 2H values of one tile, oldest sample first."""
        return self.past_held[tile][::-1] + self.own[tile][2] + self.next_in[tile]


def structural_windows(cycles, length):
    """Tile windows of every valid cycle, as assembled three edges after its log register."""
    sim = SpineAndTiles(length)
    levels = [[kkr_model.log_code(x) if valid else 0 for x in samples] for valid, samples in cycles]
    result = {}
    for edge in range(len(cycles) + 3):
        sim.edge(levels[edge] if edge < len(cycles) else [0] * SAMPLES)
        t = edge - 3
        if 0 <= t < len(cycles) and cycles[t][0]:
            result[t] = [sim.window(tile) for tile in range(TILES)]
    return result


def structural_field(tile_window, length, amplitude, lsb):
    field_i, field_q = [], []
    for i in range(LANES):
        window = tile_window[i:i + length]
        theta = kkr_model.hilbert_phase(window)
        i0, q0 = kkr_model.products(window[(length - 1) // 2], theta)
        fi, fq, _ = kkr_model.carrier(i0, q0, amplitude, i, lsb)
        field_i.append(fi)
        field_q.append(fq)
    return field_i, field_q


# FLOATING-POINT KRAMERS-KRONIG RECEIVER

def reference_field(intensity, amplitude, lsb):
    n = np.arange(len(intensity))
    half_log = 0.5 * np.log(intensity)
    response = -1j * np.sign(np.fft.fftfreq(len(intensity)))
    phase = np.real(np.fft.ifft(np.fft.fft(half_log) * response))
    signal = np.sqrt(intensity) * np.exp(1j * phase) - amplitude
    rotated = signal * np.exp(-1j * np.pi * n / 3)
    return np.conj(rotated) if lsb else rotated


def evm_db(measured, reference):
    return 10 * math.log10(np.mean(np.abs(measured - reference) ** 2) / np.mean(np.abs(reference) ** 2))


class FunctionTest(unittest.TestCase):

    def test_log_code(self):
        self.assertEqual(kkr_model.log_code(0), 0)
        self.assertEqual(kkr_model.log_code(1), 0)
        self.assertEqual(kkr_model.log_code(255), 709)
        for x in range(1, 256):
            self.assertLessEqual(abs(kkr_model.log_code(x) - 128 * math.log(x)), 0.52, x)

    def test_taps(self):
        self.assertEqual(kkr_model.hilbert_taps(31), [3291, 1021, 528, 299, 166, 86, 40, 20])
        for length in (19, 25, 51):
            with self.assertRaises(ValueError):
                kkr_model.hilbert_taps(length)

    def test_magnitude(self):
        for level in range(710):
            self.assertLessEqual(abs(kkr_model.magnitude(level) - 64 * math.exp(level / 256)), 1.0, level)
        for level in range(768, 1024):
            self.assertEqual(kkr_model.magnitude(level), 1023)

    def test_trig(self):
        for theta in range(4096):
            angle = 2 * math.pi * (theta + 0.5) / 4096
            cos, sin = kkr_model.trig(theta)
            self.assertLessEqual(abs(cos - 1024 * math.cos(angle)), 1.0, theta)
            self.assertLessEqual(abs(sin - 1024 * math.sin(angle)), 1.0, theta)

    def test_phase_wraps(self):
        window = [0] * 31
        window[14] = 709
        self.assertEqual(kkr_model.hilbert_phase(window), (3291 * 709) >> 11)
        window = [0] * 31
        window[16] = 709
        self.assertEqual(kkr_model.hilbert_phase(window), ((-3291 * 709) % 2**23) >> 11)

    def test_carrier_rotation(self):
        rng = np.random.default_rng(3)
        for _ in range(2000):
            i0, q0 = (int(v) for v in rng.integers(-2**20, 2**20, 2))
            amplitude = int(rng.integers(0, 2**15))
            lane = int(rng.integers(0, LANES))
            lsb = int(rng.integers(0, 2))
            fi, fq, saturated = kkr_model.carrier(i0, q0, amplitude, lane, lsb)
            exact = complex(i0 - 32 * amplitude, q0) * np.exp(-1j * np.pi * lane / 3) / 1024
            if lsb:
                exact = exact.conjugate()
            clipped = complex(min(511, max(-512, exact.real)), min(511, max(-512, exact.imag)))
            self.assertLessEqual(abs(fi - clipped.real), 1.0)
            self.assertLessEqual(abs(fq - clipped.imag), 1.0)
            outside = max(abs(exact.real + 0.5), abs(exact.imag + 0.5))
            if outside > 513:
                self.assertTrue(saturated)
            if outside < 511:
                self.assertFalse(saturated)

    def test_carrier_example(self):
        self.assertEqual(kkr_model.carrier(640 * 1023, 0, 19523, 0, 0), (29, 0, False))
        self.assertEqual(kkr_model.carrier(2**20 - 1, 0, 0, 0, 0), (511, 0, True))
        self.assertEqual(kkr_model.carrier(-2**20, 0, 0, 3, 1), (511, 0, True))
        self.assertEqual(kkr_model.carrier(0, 10240, 0, 0, 1), (0, -10, False))


class ExchangeTest(unittest.TestCase):

    def assert_same_windows(self, cycles, length):
        valid, samples = kkr_model.as_arrays(cycles)
        flat = kkr_model.windows(valid, samples, length)
        built = structural_windows(cycles, length)
        self.assertEqual(sorted(built), [t for t in range(len(cycles)) if valid[t]])
        for t, tiles in built.items():
            for tile, values in enumerate(tiles):
                for i in range(LANES):
                    self.assertEqual([int(v) for v in flat[t, LANES * tile + i]], values[i:i + length],
                                     f"N = {length}, cycle {t}, sample {LANES * tile + i}")
        return built

    def test_wrapping_tiles(self):
        for length in range(23, 48, 4):
            past = {k for k, (p, _) in enumerate(selection_table(length)) if any(s == 2 for s, _ in p)}
            following = {k for k, (_, f) in enumerate(selection_table(length)) if any(s == 1 for s, _ in f)}
            self.assertEqual(3 in past, length >= 39, length)
            self.assertEqual(4 in following, length >= 39, length)

    def test_walked_sample(self):
        silent = [0] * SAMPLES
        for length in LENGTHS:
            for position in range(SAMPLES):
                impulse = list(silent)
                impulse[position] = 255
                cycles = [(True, silent), (False, impulse), (True, impulse), (False, silent),
                          (True, silent), (True, impulse), (True, silent), (False, impulse),
                          (True, impulse), (False, silent), (False, silent)]
                self.assert_same_windows(cycles, length)

    def test_random_streams(self):
        rng = np.random.default_rng(11)
        for length in LENGTHS:
            cycles = random_cycles(rng, 120)
            built = self.assert_same_windows(cycles, length)
            lsb = length == 47
            outputs = kkr_model.stream(cycles, 19520, lsb, length)
            for t, tiles in built.items():
                for tile, values in enumerate(tiles):
                    field_i, field_q = structural_field(values, length, 19520, lsb)
                    lanes = slice(LANES * tile, LANES * tile + LANES)
                    self.assertEqual(outputs[t].fld_i[lanes], field_i, f"N = {length}, cycle {t}")
                    self.assertEqual(outputs[t].fld_q[lanes], field_q, f"N = {length}, cycle {t}")

    def test_value_age(self):
        for length in LENGTHS:
            width = (length - 1) // 2
            sim = SpineAndTiles(length, reset_value=None)
            for edge in range(8):
                sim.edge([(edge, m) for m in range(SAMPLES)])
                t = edge - 3
                if t < 1:
                    continue
                oldest = 0
                for tile in range(TILES):
                    for offset, tag in enumerate(sim.window(tile)):
                        g = LANES * tile - width + offset
                        self.assertEqual(tag, (t + g // SAMPLES, g % SAMPLES), f"N = {length}")
                        oldest = max(oldest, edge - tag[0])
                self.assertEqual(oldest, 4)


class StreamTest(unittest.TestCase):

    def test_gap_samples_ignored(self):
        rng = np.random.default_rng(5)
        cycles = random_cycles(rng, 60)
        cleared = [(valid, samples if valid else [0] * SAMPLES) for valid, samples in cycles]
        first = kkr_model.stream(cycles, 18000, 0)
        second = kkr_model.stream(cleared, 18000, 0)
        self.assertEqual(first, second)

    def test_hold_and_flags(self):
        rng = np.random.default_rng(6)
        cycles = [(False, [0] * SAMPLES)] + random_cycles(rng, 60)
        outputs = kkr_model.stream(cycles, 0, 0)
        self.assertIsNone(outputs[0].fld_i)
        for before, after in zip(outputs, outputs[1:]):
            if not after.valid:
                self.assertFalse(after.stat_sat)
                self.assertEqual(after.fld_i, before.fld_i)
                self.assertEqual(after.fld_q, before.fld_q)

    def test_reset_field(self):
        field_i, field_q = kkr_model.reset_field()
        for m in range(SAMPLES):
            i0, q0 = kkr_model.products(0, 0)
            self.assertEqual((field_i[m], field_q[m]), kkr_model.carrier(i0, q0, 0, m % 6, 0)[:2])
        self.assertEqual(field_i[:6], [64, 32, -32, -64, -32, 32])
        self.assertEqual(field_q[:6], [0, -55, -55, 0, 55, 55])
        cycles = [(False, [0] * SAMPLES)] * 3 + random_cycles(np.random.default_rng(7), 20)
        flushed = kkr_model.stream(cycles, 0, 0, reset_cycles=kkr_model.RESET_FLUSH_CYCLES)
        short = kkr_model.stream(cycles, 0, 0, reset_cycles=kkr_model.RESET_FLUSH_CYCLES - 1)
        for t in range(3):
            self.assertEqual((flushed[t].fld_i, flushed[t].fld_q), (field_i, field_q))
            self.assertIsNone(short[t].fld_i)
        self.assertEqual(flushed[3:], short[3:])

    def test_saturation_count(self):
        loud = [255] * SAMPLES
        cycles = [(True, loud), (False, loud), (True, loud), (True, [10] * SAMPLES)]
        outputs = kkr_model.stream(cycles, 0, 0)
        self.assertEqual([o.stat_sat for o in outputs], [True, False, True, False])
        self.assertEqual(kkr_model.saturation_count(outputs), 2)

    def test_crosscheck_files_current(self):
        stimulus, expected = gen_crosscheck.render()
        self.assertEqual(gen_crosscheck.STIMULUS.read_text(), stimulus)
        self.assertEqual(gen_crosscheck.EXPECTED.read_text(), expected)
        lines = [line for line in stimulus.splitlines() if not line.startswith("//")]
        self.assertEqual(len(lines), 256)
        self.assertTrue(all(len(line) == 97 for line in lines))
        self.assertTrue(all(int(line[0], 16) == 0 for line in lines[-2:]))
        valid = sum(int(line[0], 16) for line in lines)
        words = [line for line in expected.splitlines() if not line.startswith("//")]
        self.assertEqual(len(words), valid)
        self.assertTrue(all(len(line) == 240 for line in words))


class EstimatorTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.cycles = [(True, [100] * SAMPLES)] * 2000
        cls.outputs, cls.trace = kkr_model.lane(cls.cycles)

    def test_mean_settles(self):
        self.assertEqual(self.trace.mean[-1], 6398)

    def test_amplitude_settles(self):
        self.assertEqual(self.trace.amplitude[-1], 19523)

    def test_constant_input_unsaturated(self):
        # The last cycle is left out because its next halo is the zero intensity after the stream.
        settled = self.outputs[1500:-1]
        self.assertTrue(all(o.valid and not o.stat_sat for o in settled))
        self.assertEqual(kkr_model.saturation_count(settled), 0)

    def test_cycle_mean(self):
        self.assertEqual(kkr_model.cycle_mean([100] * SAMPLES), 6398)
        self.assertEqual(kkr_model.cycle_mean([255] * SAMPLES), 16316)

    def test_root_schedule(self):
        amplitude = self.trace.amplitude
        changes = [edge for edge in range(1, len(amplitude)) if amplitude[edge] != amplitude[edge - 1]]
        self.assertTrue(changes)
        self.assertTrue(all(edge % 16 == 0 for edge in changes))
        self.assertEqual(amplitude[:32], [0] * 32)

    def test_update_edge(self):
        registers = kkr_model.Registers(avg_shift=0)
        cycles = [(False, [0] * SAMPLES)] * 3 + [(True, [100] * SAMPLES)] + [(False, [0] * SAMPLES)] * 40
        _, trace = kkr_model.lane(cycles, registers)
        self.assertEqual(trace.mean[3 + 3], 0)
        self.assertEqual(trace.mean[3 + 4], 6398)
        self.assertEqual(trace.amplitude[31], 0)
        self.assertEqual(trace.amplitude[32], 19523)

    def test_freeze_and_ratio(self):
        cycles = [(True, [100] * SAMPLES)] * 200
        frozen = [kkr_model.Registers(freeze=1)] * 200
        _, trace = kkr_model.lane(cycles, frozen)
        self.assertEqual(set(trace.mean), {0})

        settings = [kkr_model.Registers(avg_shift=0)] * 40 + [kkr_model.Registers(avg_shift=0, ratio=0)] * 160
        _, trace = kkr_model.lane(cycles, settings)
        self.assertEqual(trace.amplitude[63], 19523)
        self.assertEqual(trace.amplitude[64], 0)

    def test_override(self):
        cycles = [(True, [100] * SAMPLES)] * 100
        settings = [kkr_model.Registers()] * 40 + [kkr_model.Registers.from_words(control=5, amp_override=1234)] * 60
        _, trace = kkr_model.lane(cycles, settings)
        self.assertNotEqual(trace.amplitude_in_use[24], 1234)
        self.assertEqual(trace.amplitude_in_use[25], 1234)
        self.assertEqual(trace.lsb[24:26], [0, 1])


class AccuracyTest(unittest.TestCase):

    CYCLES = 256
    figures = {}

    @classmethod
    def setUpClass(cls):
        for sideband in ("upper", "lower"):
            field, baseband = kkr_model.test_signal(cls.CYCLES, sideband)
            intensity = np.abs(field) ** 2
            scale = 255 / intensity.max()
            samples = kkr_model.quantize(scale * intensity)
            amplitude = round(math.sqrt(scale) * 2048)
            lsb = sideband == "lower"
            reference = reference_field(samples.astype(float), amplitude / 2048, lsb)
            inner = slice(SAMPLES, -SAMPLES)
            sent = math.sqrt(scale) * baseband[inner]
            cls.figures[sideband, "reference"] = evm_db(reference[inner], sent)
            cls.figures[sideband, "minimum"] = int(samples.min())
            valid = np.ones(cls.CYCLES, dtype=bool)
            for length in LENGTHS:
                field_i, field_q, _ = kkr_model.stream_arrays(
                    valid, samples.reshape(cls.CYCLES, SAMPLES), amplitude, lsb, length)
                measured = (field_i + 1j * field_q).reshape(-1) / 64
                cls.figures[sideband, length] = evm_db(measured[inner], reference[inner])
                cls.figures[sideband, "sent", length] = evm_db(measured[inner], sent)

    @classmethod
    def tearDownClass(cls):
        print("\nEVM of the bit-exact field against the floating-point receiver (dB)", file=sys.stderr)
        for sideband in ("upper", "lower"):
            row = "  ".join(f"N = {n}: {cls.figures[sideband, n]:6.2f}" for n in LENGTHS)
            print(f"  {sideband:5}  {row}", file=sys.stderr)
        print("Against the sent field (dB)", file=sys.stderr)
        for sideband in ("upper", "lower"):
            row = "  ".join(f"N = {n}: {cls.figures[sideband, 'sent', n]:6.2f}" for n in LENGTHS)
            print(f"  {sideband:5}  {row}  reference: {cls.figures[sideband, 'reference']:6.2f}", file=sys.stderr)

    def test_no_zero_intensity(self):
        for sideband in ("upper", "lower"):
            self.assertGreater(self.figures[sideband, "minimum"], 0)

    def test_reference_recovers_signal(self):
        # Gross check only: a sign or rotation error in the reference puts this above 0 dB.
        for sideband in ("upper", "lower"):
            self.assertLess(self.figures[sideband, "reference"], -15.0, sideband)

    def test_upper_sideband(self):
        for length in LENGTHS:
            self.assertLessEqual(self.figures["upper", length], EVM_LIMIT_DB, length)

    def test_lower_sideband(self):
        for length in LENGTHS:
            self.assertLessEqual(self.figures["lower", length], EVM_LIMIT_DB, length)


if __name__ == "__main__":
    unittest.main()
