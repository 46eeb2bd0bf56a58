import os
import sys
import unittest
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

CASE_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"

import csu_model as model  # noqa: E402


def triangle(shift, height=120, half_width=2):
    centre = 8 + shift / 4
    return [max(0, round(height * (1 - abs(j - centre) / half_width))) for j in range(16)]


def placed(samples, pixel):
    return [samples[i - pixel + 8] if 0 <= i - pixel + 8 < 16 else 0 for i in range(16)]


def configured_unit(make_template=triangle, margin=8000, threshold=1 << 20):
    unit = model.Unit()
    unit.reset()
    unit.beat(0, True)
    templates = []
    norms = []
    for axis in range(2):
        for bin_index in range(16):
            for shift in range(4):
                samples = make_template(shift)
                templates += model.template_word_pair(samples)
                norms.append(sum(v * v for v in samples))
    packets = [model.config_packet(model.TARGET_TEMPLATE, 0, templates),
               model.config_packet(model.TARGET_NORM, 0, norms),
               model.config_packet(model.TARGET_REGISTERS, 0, [threshold] * 32 + [margin])]
    for packet in packets:
        for data, last in packet:
            unit.beat(data, last)
    return unit


def send(unit, beats):
    for data, last in beats:
        unit.beat(data, last)


def decode_hit(word, origin_col=0, origin_row=0):
    return (model.field(word, 63, 51) - 4 * origin_col,
            model.field(word, 50, 39) - 4 * origin_row,
            model.field(word, 38, 23))


def full_scale_axis(length, pixel_low):
    """Full-scale profile with one pixel lowered, and a template that covers it exactly."""
    scale = 16 if length == 8 else 8
    profile = [255 * scale] * length
    profile[3] -= 255 - pixel_low
    if length == 16:
        template = [255] * 16
    else:
        template = [255 if 4 <= j < 12 else 0 for j in range(16)]
    return model.Axis(profile, length, [template] * 4, [sum(v * v for v in template)] * 4, 3000)


class ArithmeticTest(unittest.TestCase):
    def test_normalize(self):
        self.assertEqual(model.normalize(0), (0, 0))
        self.assertEqual(model.normalize(65535), (65535, 0))
        self.assertEqual(model.normalize(65536), (32768, 1))
        self.assertEqual(model.normalize(0x12345678), (0x91A2, 13))
        self.assertEqual(model.normalize((1 << 70) - 1), (65535, 54))
        self.assertEqual(model.normalize(0x12345678, model.WIDE), (0x12345678, 0))
        self.assertEqual(model.normalize(0x123456789, model.WIDE), (0x91A2B3C4, 1))
        self.assertEqual(model.normalize((1 << 70) - 1, model.WIDE), ((1 << 32) - 1, 38))

    def test_compare_is_strict(self):
        better = model.Hypothesis(1, (0,), True, 300, 3)
        equal = model.Hypothesis(1, (4,), True, 200, 2)
        invalid = model.Hypothesis(2, (0, 4), False)
        self.assertTrue(model.beats(equal, None))
        self.assertFalse(model.beats(equal, better))
        self.assertFalse(model.beats(invalid, None))
        self.assertFalse(model.beats(None, better))
        self.assertTrue(model.beats(better, invalid))
        self.assertTrue(model.beats(model.Hypothesis(1, (8,), True, 301, 3), better))

    def test_compare_uses_exponents(self):
        # 40000 * 2^3 / 3 against 50000 / 1: 106,667 beats 50,000
        high = model.Hypothesis(1, (0,), True, 40000 << 3, 3)
        low = model.Hypothesis(1, (4,), True, 50000, 1)
        self.assertTrue(model.beats(high, low))
        self.assertFalse(model.beats(low, high))

    def test_narrow_tie_resolved_at_wide_width(self):
        # Both nums truncate to 32768 * 2^25 at 16 bits
        pair = model.Hypothesis(2, (0, 8), True, (1 << 40) + (1 << 20), 1, 1, 1)
        single = model.Hypothesis(1, (0,), True, 1 << 40, 1, 1)
        self.assertFalse(model.beats(pair, single, model.NARROW))
        self.assertTrue(model.beats(pair, single, model.WIDE))

    def test_shared_row_numbers(self):
        # Template (1, 2, 1) against profile (0, 10, 20, 10, 1, 0, 0, 0)
        template = [0] * 7 + [1, 2, 1] + [0] * 6
        axis = model.Axis([0, 10, 20, 10, 1, 0, 0, 0], 8, [template] * 4, [6] * 4, 0)
        one = axis.one_hit(8)
        pair = axis.two_hit(8, 16)
        self.assertEqual((one.num, one.det, one.a1), (3600, 6, 60))
        self.assertEqual((pair.num, pair.det, pair.a1, pair.a2), (21024, 35, 348, 12))
        self.assertTrue(model.beats(pair, one))
        with_margin = model.Axis([0, 10, 20, 10, 1, 0, 0, 0], 8, [template] * 4, [6] * 4, 1)
        self.assertFalse(model.beats(with_margin.two_hit(8, 16), with_margin.one_hit(8)))
        self.assertEqual(with_margin.search().positions, (8,))

    def test_negative_amplitude_is_invalid(self):
        template = [0] * 7 + [1, 2, 1] + [0] * 6
        axis = model.Axis([0, 10, 20, 10, 0, 0, 0, 0], 8, [template] * 4, [6] * 4, 0)
        self.assertFalse(axis.two_hit(8, 16).valid)

    def test_fine_positions_out_of_range_or_close(self):
        template = [0] * 7 + [1, 2, 1] + [0] * 6
        axis = model.Axis([5, 10, 20, 10, 1, 0, 0, 0], 8, [template] * 4, [6] * 4, 0)
        self.assertFalse(axis.one_hit(-1).valid)
        self.assertFalse(axis.one_hit(32).valid)
        self.assertTrue(axis.one_hit(31).valid)
        self.assertFalse(axis.two_hit(8, 11).valid)

    def test_coarse_grid(self):
        axis = model.Axis([0] * 16, 16, [[0] * 16] * 4, [1] * 4, 0)
        self.assertEqual(axis.coarse_grid(), [0, 2, 4, 6, 8, 10, 12, 14, 15])
        self.assertEqual(len(axis.coarse_pairs()), 29)
        self.assertEqual(axis.coarse_pairs()[-1], (56, 60))
        rows = model.Axis([0] * 8, 8, [[0] * 16] * 4, [1] * 4, 0)
        self.assertEqual(len(rows.coarse_pairs()), 7)
        single = model.Axis([0] * 1, 1, [[0] * 16] * 4, [1] * 4, 0)
        self.assertEqual((single.coarse_grid(), single.coarse_pairs()), ([0], []))

    def test_search_order(self):
        template = triangle(0)
        profile = [a + b for a, b in zip(placed(template, 3), placed(template, 11))]
        axis = model.Axis(profile, 16, [triangle(s) for s in range(4)],
                          [sum(v * v for v in triangle(s)) for s in range(4)], 3000)
        best = axis.search()
        kinds = [hypothesis.kind for hypothesis in axis.trace]
        self.assertEqual(kinds, [1] * (9 + 8) + [2] * (29 + 8 + 8))
        # Pixels 2 and 4 tie on the grid, so the fine step centres on pixel 2
        self.assertEqual([h.positions[0] for h in axis.trace[9:17]], [4, 5, 6, 7, 9, 10, 11, 12])
        self.assertEqual((axis.single.positions, axis.double.positions), ((12,), (12, 44)))
        self.assertIs(best, axis.double)

    def test_odd_pixel_single_hit_stays_one_hit(self):
        # On a whole odd pixel the refined pair beats every single hit on the
        # grid, but not the single hit refined onto the pixel itself.
        shifts = [triangle(s) for s in range(4)]
        norms = [sum(v * v for v in samples) for samples in shifts]
        for position in (12, 14, 28, 30):
            samples = shifts[position & 3]
            profile = [v + (1 if v and i % 2 else 0)
                       for i, v in enumerate(placed(samples, position >> 2))]
            axis = model.Axis(profile, 16, shifts, norms, 3000)
            best = axis.search()
            self.assertEqual(best.positions, (position,))
            if position & 3 == 0:
                grid = [axis.one_hit(4 * pixel) for pixel in axis.coarse_grid()]
                self.assertTrue(all(model.beats(axis.double, single, model.WIDE)
                                    for single in grid))

    def test_residual_cut(self):
        one = model.Hypothesis(1, (0,), True, 1100, 1, 30)
        self.assertTrue(model.passes_cut(one, 1000, 0, 100))
        self.assertFalse(model.passes_cut(one, 1001, 0, 100))
        self.assertTrue(model.passes_cut(one, 1001, 1, 100))
        pair = model.Hypothesis(2, (0, 8), True, 3000, 2, 1, 1)
        self.assertTrue(model.passes_cut(pair, 1600, 100, 500))
        self.assertFalse(model.passes_cut(pair, 1601, 100, 500))

    def test_full_scale_cut_at_wide_width(self):
        # Residuals 3488 and 3604 on the columns, 3256 and 3364 on the rows,
        # against energies near 7e7 and a threshold of 3500
        for pixel_low, passes in ((194, True), (193, False)):
            columns = full_scale_axis(16, pixel_low)
            rows = full_scale_axis(8, pixel_low)
            best_x = columns.search()
            best_y = rows.search()
            self.assertEqual((best_x.positions, best_y.positions), ((32,), (16,)))
            energy_x = sum(v * v for v in columns.profile)
            energy_y = sum(v * v for v in rows.profile)
            self.assertEqual(model.passes_cut(best_x, energy_x, 3500, 3000), passes)
            self.assertTrue(model.passes_cut(best_y, energy_y, 3500, 3000))

    def test_amplitude(self):
        self.assertEqual(model.amplitude(3, 2), 384)
        self.assertEqual(model.amplitude(40000 << 2, 65000 << 3), 78)
        self.assertEqual(model.amplitude(65535 << 10, 1), 65535)
        # a keeps 16 bits (65536) and det 32 bits (65537)
        self.assertEqual(model.amplitude(65537, 65537), 255)
        self.assertEqual(model.amplitude(1 << 40, (1 << 40) + 1), 256)


class EngineTest(unittest.TestCase):
    def test_single_template_recovered(self):
        for position in (18, 33, 47):
            unit = configured_unit()
            row = placed(triangle(position & 3), position >> 2)
            header = model.cluster_header(5, 20, 100, 0, 0, 1, 16)
            send(unit, model.cluster_packet(header, [row]))
            record = unit.epochs[-1][-1]
            self.assertEqual(model.field(record[0], 18, 16), model.STATUS_HITS)
            self.assertEqual(len(record), 2)
            self.assertEqual(decode_hit(record[1], 100, 20), (position, 0, 256))

    def test_two_separated_hits_split(self):
        unit = configured_unit()
        row = [a + b for a, b in zip(placed(triangle(1), 3), placed(triangle(2), 11))]
        send(unit, model.cluster_packet(model.cluster_header(1, 0, 0, 0, 0, 1, 16), [row]))
        record = unit.epochs[-1][-1]
        self.assertEqual(model.field(record[0], 1, 0), 0b10)
        first = decode_hit(record[1])
        second = decode_hit(record[2])
        self.assertEqual((first[0], second[0]), (13, 46))
        self.assertLessEqual(abs(first[2] - 256), 1)
        self.assertLessEqual(abs(second[2] - 256), 1)

    def test_pairing_follows_charge(self):
        x_samples = triangle(0)
        y_samples = triangle(0, height=1, half_width=1)
        for hits, expected in ((((1, 3), (6, 12)), [(12, 4), (48, 24)]),
                               (((1, 12), (6, 3)), [(12, 24), (48, 4)])):
            unit = configured_unit()
            pixels = [[0] * 16 for _ in range(8)]
            for row, col in hits:
                for r in range(8):
                    for c in range(16):
                        j = c - col + 8
                        i = r - row + 8
                        if 0 <= i < 16 and 0 <= j < 16:
                            pixels[r][c] += x_samples[j] * y_samples[i]
            send(unit, model.cluster_packet(model.cluster_header(0, 0, 0, 0, 0, 8, 16), pixels))
            record = unit.epochs[-1][-1]
            self.assertEqual(model.field(record[0], 1, 0), 0b11)
            self.assertEqual([decode_hit(word)[:2] for word in record[1:]], expected)

    def test_flagged_record_returns_map(self):
        unit = configured_unit(threshold=0)
        rows = [[7] * 16, [1] * 16]
        send(unit, model.cluster_packet(model.cluster_header(2, 3, 4, 0, 0, 2, 5), rows))
        record = unit.epochs[-1][-1]
        self.assertEqual(model.field(record[0], 18, 16), model.STATUS_FLAGGED)
        self.assertEqual(model.field(record[0], 15, 11), 5)
        self.assertEqual(record[1:], [0x0707070707070707] * 2 + [0x0101010101010101] * 2)

    def test_zero_charge_ignores_pixels_beyond_cols(self):
        unit = configured_unit()
        rows = [[0, 0, 0, 9, 9, 9] + [0] * 10]
        send(unit, model.cluster_packet(model.cluster_header(0, 0, 0, 0, 0, 1, 3), rows))
        self.assertEqual(model.field(unit.epochs[-1][-1][0], 18, 16), model.STATUS_ZERO)


def statuses(unit):
    return [model.field(record[0], 18, 16) for record in unit.epochs[-1]]


class UnitTest(unittest.TestCase):
    def test_malformed_packet_gives_one_record(self):
        header = 7 << 60 | 0x155 << 50 | 0x0AA << 41 | 0x3C3 << 31
        records = model.expected_records([(0, True), (header, False), (123, False), (456, True)])
        self.assertEqual(records,
                         [[model.record_header(0, 0x155, 0x0AA, 0x3C3, model.STATUS_MALFORMED, 1)]])

    def test_null_packet_and_resynchronization(self):
        unit = model.Unit()
        unit.reset()
        header = model.cluster_header(1, 2, 3, 0, 0, 1, 1)
        send(unit, [(header, False), (5, True)])
        send(unit, [(0, True)])
        send(unit, [(header, False), (5, True)])
        self.assertEqual(len(unit.epochs[-1]), 1)
        self.assertEqual(statuses(unit), [model.STATUS_UNCONFIGURED])

    def test_status_precedence(self):
        zero = model.cluster_packet(model.cluster_header(0, 0, 0, 0, 0, 2, 4), [[0] * 16] * 2)
        short = zero[:1] + [(zero[1][0], True)]
        unit = model.Unit()
        unit.reset()
        unit.beat(0, True)
        send(unit, zero)
        send(unit, short)
        self.assertEqual(statuses(unit), [model.STATUS_UNCONFIGURED, model.STATUS_MALFORMED])
        unit = configured_unit()
        send(unit, zero)
        send(unit, short)
        self.assertEqual(statuses(unit), [model.STATUS_ZERO, model.STATUS_MALFORMED])

    def test_late_last_swallows_next_packet(self):
        unit = configured_unit()
        header = model.cluster_header(1, 2, 3, 0, 0, 2, 4)
        send(unit, [(header, False), (1, False), (2, False)])
        send(unit, [(header, False), (1, False), (2, True)])
        send(unit, [(header, False), (1, False), (2, True)])
        tags = [model.field(record[0], 63, 48) for record in unit.epochs[-1]]
        self.assertEqual(statuses(unit), [model.STATUS_MALFORMED, model.STATUS_HITS])
        self.assertEqual(tags, [0, 1])

    def test_words_past_the_end_are_dropped(self):
        unit = configured_unit()
        before = list(unit.config.templates)
        send(unit, model.config_packet(model.TARGET_TEMPLATE, 254, [11, 12, 13, 14, 15]))
        self.assertEqual(unit.config.templates[254:], [11, 12])
        self.assertEqual(unit.config.templates[:254], before[:254])
        send(unit, model.config_packet(model.TARGET_REGISTERS, 31, [9, 77, 5]))
        self.assertEqual((unit.config.thresholds[31], unit.config.margin), (9, 77))

    def test_count_above_256(self):
        unit = configured_unit()
        words = list(range(100, 133)) + [0] * 478
        send(unit, model.config_packet(model.TARGET_REGISTERS, 0, words))
        self.assertEqual(unit.config.thresholds, list(range(100, 132)))
        self.assertEqual(unit.config.margin, 132)
        self.assertEqual(statuses(unit), [])

    def test_configuration_framing_error_writes_up_to_its_end(self):
        unit = configured_unit()
        early = model.config_packet(model.TARGET_NORM, 0, [1, 2, 3, 4, 5, 6])
        send(unit, early[:2] + [(early[2][0], True)])
        self.assertFalse(unit.config.configured)
        self.assertEqual(unit.config.norms[0:6], [1, 2, 3, 4] + unit.config.norms[4:6])
        late = model.config_packet(model.TARGET_REGISTERS, 30, [7, 8, 9])
        late[-1] = (late[-1][0], False)
        send(unit, late + [(5 << 64 | 6, True)])
        self.assertEqual((unit.config.thresholds[30:], unit.config.margin), ([7, 8], 9))
        self.assertFalse(unit.config.configured)
        send(unit, model.cluster_packet(model.cluster_header(0, 0, 0, 0, 0, 1, 2), [[9, 9]]))
        send(unit, model.config_packet(model.TARGET_REGISTERS, model.CONTROL_ADDRESS, [30000]))
        send(unit, model.cluster_packet(model.cluster_header(0, 0, 0, 0, 0, 1, 2), [[9, 9]]))
        self.assertEqual(statuses(unit), [model.STATUS_MALFORMED, model.STATUS_MALFORMED,
                                          model.STATUS_UNCONFIGURED, model.STATUS_HITS])

    def test_reset_clears_registers_and_needs_configuration(self):
        cluster = model.cluster_packet(model.cluster_header(0, 0, 0, 0, 0, 1, 2), [[9, 9]])
        control = model.config_packet(model.TARGET_REGISTERS, model.CONTROL_ADDRESS, [1])
        unit = configured_unit()
        send(unit, cluster)
        send(unit, cluster)
        unit.reset()
        unit.beat(0, True)
        send(unit, cluster)
        self.assertEqual(len(unit.epochs), 2)
        record = unit.epochs[-1][0]
        self.assertEqual(model.field(record[0], 63, 48), 0)
        self.assertEqual(model.field(record[0], 18, 16), model.STATUS_UNCONFIGURED)
        send(unit, control)
        with self.assertRaises(model.UnknownContent):
            send(unit, cluster)

        # Drained tables keep their contents, and the thresholds restart at 0
        unit = configured_unit()
        send(unit, cluster)
        unit.drained()
        unit.reset()
        unit.beat(0, True)
        self.assertEqual((unit.config.thresholds, unit.config.margin), ([0] * 32, 0))
        send(unit, control)
        send(unit, cluster)
        self.assertEqual(statuses(unit), [model.STATUS_FLAGGED])


def replay(stimulus_lines):
    """Expected-file lines for a stimulus file, without its END padding."""
    unit = model.Unit()
    for line in stimulus_lines:
        value = int(line, 16)
        op = value >> 132
        if op == 0:
            unit.beat(value & ((1 << 128) - 1), bool(value >> 128 & 1))
        elif op == 2:
            unit.reset()
        elif op == 3:
            unit.drained()
        elif op == 15:
            break
    lines = []
    for epoch in unit.epochs:
        lines.append(f"{2 << 68:018x}")
        for record in epoch:
            for index, word in enumerate(record):
                kind = 1 if index == len(record) - 1 else 0
                lines.append(f"{kind << 68 | word:018x}")
    return lines


class CaseFileTest(unittest.TestCase):
    def check_case(self, stimulus_path):
        expected_path = stimulus_path.with_name(stimulus_path.name.replace(".stim.", ".exp."))
        stimulus = stimulus_path.read_text().split()
        expected = expected_path.read_text().split()
        self.assertTrue(all(len(line) == 34 for line in stimulus))
        self.assertTrue(all(len(line) == 18 for line in expected))
        self.assertEqual(stimulus[-1][0], "f")
        predicted = replay(stimulus)
        end = f"{15 << 68:018x}"
        self.assertEqual(expected[:len(predicted)], predicted)
        self.assertTrue(all(line == end for line in expected[len(predicted):]))
        self.assertTrue(len(expected) > len(predicted))

    def test_case_files_match_model(self):
        # Stale case files after a change of the model fail here.
        paths = sorted(CASE_DIR.glob("*.stim.hex"))
        self.assertGreater(len(paths), 0, f"no case files in {CASE_DIR}")
        for path in paths:
            with self.subTest(case=path.name):
                self.check_case(path)


if __name__ == "__main__":
    unittest.main()
