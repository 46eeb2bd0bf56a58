#!/usr/bin/env python3
import copy
import functools
import random
import sys
from fractions import Fraction
from pathlib import Path

CASE_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(CASE_DIR.parents[1] / "model"))

import csu_model as model  # noqa: E402

X = model.AXIS_X
Y = model.AXIS_Y

OP_BEAT = 0
OP_IDLE = 1
OP_RESET = 2
OP_DRAIN = 3
OP_READY = 4
OP_MARK = 5
OP_END = 15

KIND_WORD = 0
KIND_LAST = 1
KIND_EPOCH = 2
KIND_END = 15

READY_HIGH = 0
READY_TOGGLE = 1
READY_LOW_THEN_HIGH = 2
READY_RANDOM = 3

PAD_LINES = 64
DRAIN_TIMEOUT = 20000
HALF = Fraction(1, 2)


# RANDOM NUMBERS

class Rng:
    # Everything is drawn from random() alone, whose sequence for a given seed
    # is the part of the module that Python keeps the same across versions.
    def __init__(self, seed):
        self.source = random.Random(seed)

    def integer(self, low, high):
        return low + int(self.source.random() * (high - low + 1))

    def chance(self, probability):
        return self.source.random() < probability

    def pick(self, items):
        return items[self.integer(0, len(items) - 1)]

    def bits(self, width):
        value = 0
        for offset in range(0, width, 32):
            value |= self.integer(0, (1 << 32) - 1) << offset
        return value & ((1 << width) - 1)

    def fraction(self, low, high, steps=16):
        return Fraction(self.integer(round(low * steps), round(high * steps)), steps)

    def noise(self):
        return sum(self.integer(-1, 1) for _ in range(4))


# CHARGE SHARING

CHARGE_SCALE = 255
DIFFUSION = Fraction(3, 4)
ZERO_SUPPRESSION = 4


def track_length(axis, bin_index):
    angle_class = bin_index >> 2
    size_class = bin_index & 3
    if axis == X:
        return HALF + Fraction(angle_class, 2) + Fraction(2 * size_class, 5)
    return HALF + Fraction(2 * angle_class, 5) + Fraction(3 * size_class, 10)


def ramp_integral(z, width):
    if z <= -width / 2:
        return Fraction(0)
    if z <= width / 2:
        return (z + width / 2) ** 2 / 2
    return width * width / 2 + width * (z - width / 2)


def deposit_below(x, track):
    # Share of a uniform track segment, smeared by a box of the diffusion
    # width, that lies below x. Both are centred at 0.
    upper = ramp_integral(x + track / 2, DIFFUSION)
    lower = ramp_integral(x - track / 2, DIFFUSION)
    return (upper - lower) / (track * DIFFUSION)


@functools.lru_cache(maxsize=None)
def pixel_share(pixel, centre, track):
    return deposit_below(pixel + HALF - centre, track) - deposit_below(pixel - HALF - centre, track)


def round_half_up(value):
    return int((value + HALF) // 1)


# TEMPLATES

def physical_template(axis, bin_index, shift):
    track = track_length(axis, bin_index)
    centre = 8 + Fraction(shift, 4)
    return [round_half_up(CHARGE_SCALE * pixel_share(j, centre, track)) for j in range(16)]


def box_template(width, height, shift, offset=Fraction(0)):
    low = 8 + offset + Fraction(shift, 4) - Fraction(width, 2)
    high = low + width
    samples = []
    for j in range(16):
        overlap = min(high, j + HALF) - max(low, j - HALF)
        samples.append(round_half_up(height * max(overlap, Fraction(0))))
    return samples


def one_pixel_template(shift):
    return box_template(1, 255, shift)


def flat_template(shift):
    # Samples 3 to 12 at shift 0.
    return box_template(10, 120, shift, -HALF)


def pair_template(shift):
    # Samples 8 and 9 at shift 0, a norm of 130,050.
    return box_template(2, 255, shift, HALF)


def whole_pixel_template(shift):
    # Shifts 1 to 3 are empty, so only whole-pixel hypotheses are valid.
    return [255 if j == 8 and shift == 0 else 0 for j in range(16)]


def faint_template(shift):
    return box_template(1, 1, shift)


def full_scale_template(shift):
    return [255] * 16


def full_rows_template(shift):
    # Samples 4 to 11 at shift 0, which cover an 8-row map exactly.
    return box_template(8, 255, shift, -HALF)


def zero_template(shift):
    return [0] * 16


class TemplateSet:
    def __init__(self):
        self.profiles = {}
        for axis in (X, Y):
            for bin_index in range(16):
                self.profiles[axis, bin_index] = [physical_template(axis, bin_index, shift)
                                                  for shift in range(4)]

    def copy(self):
        other = TemplateSet.__new__(TemplateSet)
        other.profiles = {key: [list(samples) for samples in value]
                          for key, value in self.profiles.items()}
        return other

    def replace(self, axis, bin_index, maker):
        self.profiles[axis, bin_index] = [maker(shift) for shift in range(4)]

    def template_words(self):
        words = [0] * model.TEMPLATE_WORDS
        for (axis, bin_index), shifts in self.profiles.items():
            for shift, samples in enumerate(shifts):
                address = model.template_address(axis, bin_index, shift)
                words[address:address + 2] = model.template_word_pair(samples)
        return words

    def norm_words(self):
        words = [0] * model.NORM_WORDS
        for (axis, bin_index), shifts in self.profiles.items():
            for shift, samples in enumerate(shifts):
                words[model.norm_address(axis, bin_index, shift)] = sum(v * v for v in samples)
        return words

    def packets(self):
        return [model.config_packet(model.TARGET_TEMPLATE, 0, self.template_words()),
                model.config_packet(model.TARGET_NORM, 0, self.norm_words())]


# THRESHOLDS AND MARGIN

DEFAULT_MARGIN = 3000


def default_thresholds():
    # Rows of one or two lose the most charge off the map edge, so their
    # single-hit residuals run longest.
    thresholds = []
    for axis in (X, Y):
        for bin_index in range(16):
            small = axis == Y and bin_index & 3 == 0
            thresholds.append(5000 if small else 4000)
    return thresholds


def register_packet(thresholds, margin):
    # The upper word of the last beat lies beyond the count and must be ignored.
    return model.config_packet(model.TARGET_REGISTERS, 0, thresholds + [margin],
                               padding=0xA5A5A5A5A5A5A5A5)


def control_packet(margin):
    return model.config_packet(model.TARGET_REGISTERS, model.CONTROL_ADDRESS, [margin])


# CLUSTER MAPS

def cluster_bin(axis, rows, cols, angle):
    if axis == X:
        return (angle >> 6) << 2 | (cols - 1) >> 2
    return (angle >> 6) << 2 | (rows - 1) >> 1


def hit_map(rows, cols, angle_x, angle_y, hits, rng=None, tracks=None):
    """Pixel rows of 16 charges for hits given as (x, y, amplitude) in pixels."""
    track_x = track_length(X, cluster_bin(X, rows, cols, angle_x))
    track_y = track_length(Y, cluster_bin(Y, rows, cols, angle_y))
    if tracks is not None:
        track_x, track_y = tracks
    charge = [[Fraction(0)] * cols for _ in range(rows)]
    for x, y, amplitude in hits:
        share_x = [pixel_share(c, x, track_x) for c in range(cols)]
        share_y = [pixel_share(r, y, track_y) for r in range(rows)]
        for r in range(rows):
            for c in range(cols):
                charge[r][c] += amplitude * CHARGE_SCALE * share_x[c] * share_y[r]
    pixels = []
    for r in range(rows):
        row = []
        for c in range(cols):
            value = round_half_up(charge[r][c])
            if rng is not None:
                value += rng.noise()
                if value < ZERO_SUPPRESSION:
                    value = 0
            row.append(max(0, min(255, value)))
        pixels.append(row + [0] * (16 - cols))
    return pixels


def placed(samples, pixel, scale=1):
    """Profile of one template placed at a whole pixel, as one row of charges."""
    row = []
    for i in range(16):
        j = i - pixel + 8
        row.append(round_half_up(scale * samples[j]) if 0 <= j < 16 else 0)
    return row


def spread(charges, rows, angle_y, row):
    """Rows of a hit with the given column charges, shared over the rows like a physical hit."""
    shares = physical_template(Y, cluster_bin(Y, rows, 1, angle_y), 0)
    pixels = []
    for r in range(rows):
        j = r - row + 8
        weight = shares[j] if 0 <= j < 16 else 0
        pixels.append([min(255, round_half_up(Fraction(value * weight, CHARGE_SCALE)))
                       for value in charges])
    return pixels


def added(*rows):
    return [min(255, sum(values)) for values in zip(*rows)]


def model_cluster(pixels, cols, angle_x, angle_y):
    header = model.cluster_header(0, 0, 0, angle_x, angle_y, len(pixels), cols)
    return model.Cluster(header, [model.pack_row(row) for row in pixels])


def lowest_passing_threshold(config, cluster, axis, thresholds, margin):
    """Smallest threshold of the cluster's bin on one axis that gives a hits record, with
    the header of that record, or None."""
    trial = copy.copy(config)
    trial.thresholds = list(thresholds)
    trial.margin = margin
    address = axis << 4 | model.axis_bin(cluster, axis)

    def header(threshold):
        trial.thresholds[address] = threshold
        return model.search_cluster(cluster, trial)[0]

    def passes(threshold):
        return model.field(header(threshold), 18, 16) == model.STATUS_HITS

    low, high = 0, (1 << 28) - 1
    if not passes(high):
        return None
    while low < high:
        middle = (low + high) // 2
        if passes(middle):
            high = middle
        else:
            low = middle + 1
    return low, header(low)


# CASE FILES

def stim_line(op, data=0, last=False):
    return f"{op << 132 | int(last) << 128 | data:034x}"


def exp_line(kind, word=0):
    return f"{kind << 68 | word:018x}"


def padded(lines, end_line):
    lines = lines + [end_line]
    while len(lines) % PAD_LINES:
        lines.append(end_line)
    return lines


class Case:
    def __init__(self, name, seed, reset_cycles=10):
        self.name = name
        self.rng = Rng(seed)
        self.unit = model.Unit()
        self.lines = []
        self.reset(reset_cycles)

    # BUILDER ACTIONS

    def send(self, beats):
        for data, last in beats:
            self.lines.append(stim_line(OP_BEAT, data, last))
            self.unit.beat(data, last)

    def null(self):
        self.send([(0, True)])

    def reset(self, cycles=10, offset_ps=0, builder=True):
        """Reset the unit, and the builder too unless told otherwise."""
        self.lines.append(stim_line(OP_RESET, offset_ps << 32 | cycles))
        self.unit.reset()
        if builder:
            self.null()

    def idle(self, cycles):
        self.lines.append(stim_line(OP_IDLE, cycles))

    def drain(self, timeout=DRAIN_TIMEOUT):
        self.lines.append(stim_line(OP_DRAIN, timeout))
        self.unit.drained()

    def ready(self, mode, argument=0):
        self.lines.append(stim_line(OP_READY, argument << 32 | mode))

    def mark(self, end=False):
        self.lines.append(stim_line(OP_MARK, int(end)))

    def configure(self, templates, thresholds=None, margin=DEFAULT_MARGIN):
        for packet in templates.packets():
            self.send(packet)
        self.send(register_packet(thresholds or default_thresholds(), margin))

    # CLUSTERS

    def header(self, rows, cols, angle_x, angle_y, reserved=False):
        rng = self.rng
        reserved_low = rng.integer(0, 63) if reserved else 0
        reserved_high = rng.bits(64) if reserved else 0
        return model.cluster_header(rng.integer(0, 1023), rng.integer(0, 503),
                                    rng.integer(0, 1007), angle_x, angle_y, rows, cols,
                                    reserved_low, reserved_high)

    def cluster(self, pixels, cols, angle_x=0, angle_y=0, reserved=False):
        header = self.header(len(pixels), cols, angle_x, angle_y, reserved)
        self.send(model.cluster_packet(header, pixels))

    def hits(self, rows, cols, angle_x, angle_y, hits, noise=True):
        rng = self.rng if noise else None
        self.cluster(hit_map(rows, cols, angle_x, angle_y, hits, rng), cols, angle_x, angle_y)

    def angle(self, angle_class):
        return angle_class << 6 | self.rng.integer(0, 63)

    def realistic(self, split=0.6, triple=0.07, full=0.5):
        rng = self.rng
        if rng.chance(full):
            rows, cols = 8, 16
        else:
            rows, cols = rng.integer(2, 8), rng.integer(3, 16)
        angle_x = rng.integer(0, 255)
        angle_y = rng.integer(0, 255)
        draw = rng.source.random()
        count = 3 if draw < triple else 2 if draw < triple + split else 1
        low, high = (0.25, cols - 1.25) if cols > 2 else (0, cols - 1)
        hits = []
        for _ in range(count):
            # Keep hits 1.5 px apart where the cluster leaves room for it
            for _ in range(8):
                x = rng.fraction(low, high)
                if all(abs(x - other[0]) >= Fraction(3, 2) for other in hits):
                    break
            y = rng.fraction(0, rows - 1)
            hits.append((x, y, Fraction(rng.integer(140, 320), 256)))
        self.hits(rows, cols, angle_x, angle_y, hits)

    # OUTPUT

    def write(self):
        stim = padded(self.lines, stim_line(OP_END))
        expected = []
        for epoch in self.unit.epochs:
            expected.append(exp_line(KIND_EPOCH))
            for record in epoch:
                for index, word in enumerate(record):
                    kind = KIND_LAST if index == len(record) - 1 else KIND_WORD
                    expected.append(exp_line(kind, word))
        expected = padded(expected, exp_line(KIND_END))
        (CASE_DIR / f"{self.name}.stim.hex").write_text("\n".join(stim) + "\n")
        (CASE_DIR / f"{self.name}.exp.hex").write_text("\n".join(expected) + "\n")

    def summary(self):
        counts = [0] * 5
        for epoch in self.unit.epochs:
            for record in epoch:
                counts[model.field(record[0], 18, 16)] += 1
        beats = sum(1 for line in self.lines if line[0] == "0")
        names = ("hits", "flagged", "unconfigured", "zero", "malformed")
        detail = ", ".join(f"{count} {name}" for name, count in zip(names, counts) if count)
        return f"{self.name}: {beats} beats, {len(self.unit.epochs)} epochs, {detail}"


# CASES

def workload():
    case = Case("workload", 101)
    case.configure(TemplateSet())
    for index in range(480):
        if index == 80:
            case.mark()
        if index == 400:
            case.mark(end=True)
        case.realistic()
    return case


def review_fit():
    case = Case("review_fit", 102)
    rng = case.rng
    angle = case.angle
    templates = TemplateSet()
    templates.replace(X, 15, flat_template)
    templates.replace(X, 11, full_scale_template)
    templates.replace(Y, 11, full_rows_template)
    templates.replace(X, 7, pair_template)
    templates.replace(X, 4, one_pixel_template)
    templates.replace(Y, 4, one_pixel_template)
    templates.replace(X, 8, faint_template)
    templates.replace(Y, 8, pair_template)
    thresholds = default_thresholds()
    thresholds[X << 4 | 11] = thresholds[Y << 4 | 11] = 3500
    case.configure(templates, thresholds)
    flat = flat_template(0)
    pair = pair_template(0)

    # Flat ten-sample template (column bin 15), hits 6 px apart, exact
    flat_pair = added(placed(flat, 5), placed(flat, 11))
    case.cluster([flat_pair], 16, angle(3), angle(0))
    angle_y = angle(1)
    case.cluster(spread(flat_pair, 5, angle_y, 2), 16, angle(3), angle_y)

    # One wide hit with noise on an even pixel, an odd pixel and half a pixel
    # past it
    for samples, pixel in ((flat, 8), (flat, 7), (flat_template(2), 7)):
        angle_y = angle(1)
        pixels = spread(placed(samples, pixel), 5, angle_y, 2)
        for row in pixels:
            for c in range(16):
                if row[c]:
                    row[c] = max(0, row[c] + rng.noise())
        case.cluster(pixels, 16, angle(3), angle_y)
    case.hits(8, 12, angle(3), angle(3), [(Fraction(6), Fraction(4), Fraction(5, 4))])

    # Physical single hits on odd pixels and rows and at half-pixel offsets, in
    # bins that keep their physical templates here
    for cols, x, y in ((16, 7, 3), (16, Fraction(19, 2), Fraction(9, 2)),
                       (12, Fraction(9, 2), 5), (12, 5, Fraction(5, 2))):
        angle_x = angle(0) if cols == 16 else angle(rng.integer(0, 3))
        angle_y = angle(rng.pick((0, 1, 3)))
        case.hits(8, cols, angle_x, angle_y,
                  [(Fraction(x), Fraction(y), Fraction(rng.integer(140, 320), 256))])

    # Full-scale templates against full-scale maps (bins 11, thresholds 3500).
    # One pixel of 194 leaves 3488 on the columns and passes, one of 193 leaves
    # 3604 and is flagged. Both need the energies near 7e7 resolved to a few
    # counts, and 16-bit mantissas give the opposite answer in both.
    for low in (255, 194, 193):
        pixels = [[255] * 16 for _ in range(8)]
        pixels[3][9] = low
        case.cluster(pixels, 16, angle(2), angle(2))

    # The two-sample 255 template (column bin 7) with a norm above 16 bits
    pair_row = added(placed(pair, 4), placed(pair, 10, HALF))
    angle_y = angle(1)
    case.cluster(spread(pair_row, 5, angle_y, 2), 16, angle(1), angle_y)

    # Amplitude above the 8.8 range with a faint template (column bin 8), the
    # rows fitted by the two-sample template (row bin 8)
    case.cluster([[0, 200, 0, 0] + [0] * 12, [0, 200, 0, 0] + [0] * 12], 4, angle(2), angle(2))

    # Hit at 1.5 px with the one-pixel templates (bins 4)
    case.cluster([[0, 128, 128, 0] + [0] * 12], 4, angle(1), angle(1))
    case.cluster([[0] * 16, [0, 128, 128, 0] + [0] * 12], 4, angle(1), angle(1))

    # Consecutive improving hypotheses: three quarter pixels past the coarse grid
    # on both hits of both axes, then a charge ramp across the columns
    case.hits(8, 16, angle(0), angle(0),
              [(Fraction(19, 4), Fraction(3, 4), 1), (Fraction(51, 4), Fraction(23, 4), 1)],
              noise=False)
    case.cluster([[min(255, 6 + 15 * c) for c in range(16)]], 16, angle(0), angle(0))

    # Two hits sharing a row with a little noise, on an even row, an odd row
    # and between two rows
    for row in (4, 3, Fraction(7, 2)):
        case.hits(8, 16, angle(0), angle(0),
                  [(Fraction(4), Fraction(row), Fraction(9, 8)), (Fraction(12), Fraction(row), 1)])

    # The same on odd columns without noise. The coarse pair (2, 4) on the
    # stronger peak beats (4, 10), so the second hit is missed and flagged.
    case.hits(8, 16, angle(0), angle(0),
              [(Fraction(3), Fraction(3), Fraction(9, 8)), (Fraction(11), Fraction(3), 1)],
              noise=False)

    # Same profiles, opposite pairing
    for first, second in (((1, 3), (6, 12)), ((1, 12), (6, 3))):
        hits = [(Fraction(col), Fraction(row), 1) for row, col in (first, second)]
        case.hits(8, 16, angle(0), angle(0), hits, noise=False)

    # Last two columns and last two rows, 1 px apart, which the margin keeps
    # as one hit with the physical templates
    case.hits(8, 16, angle(0), angle(0),
              [(Fraction(14), Fraction(6), Fraction(5, 4)),
               (Fraction(15), Fraction(7), Fraction(5, 4))], noise=False)
    case.hits(2, 16, angle(0), angle(0),
              [(Fraction(14), Fraction(0), 1), (Fraction(15), Fraction(1), 1)], noise=False)

    # Ties: the earlier of two equal one-hit fits, equal charge on both pairings,
    # a flat profile and a hit midway between two coarse positions
    case.cluster([[30, 0, 0, 30] + [0] * 12], 4, angle(1), angle(1))
    case.hits(8, 16, angle(0), angle(0),
              [(Fraction(col), Fraction(row), 1) for row in (1, 6) for col in (3, 12)], noise=False)
    case.cluster([[100] * 4 + [0] * 12], 4, angle(1), angle(1))
    case.hits(4, 9, angle(0), angle(0), [(Fraction(3), Fraction(2), 1)], noise=False)

    # Whole-pixel templates in bins 3 reach the last pair of each axis, with
    # straight and crossed pairings
    narrow = templates.copy()
    narrow.replace(X, 3, whole_pixel_template)
    narrow.replace(Y, 3, whole_pixel_template)
    template_words = narrow.template_words()
    norm_words = narrow.norm_words()
    for axis in (X, Y):
        address = model.template_address(axis, 3, 0)
        case.send(model.config_packet(model.TARGET_TEMPLATE, address,
                                      template_words[address:address + 8]))
        address = model.norm_address(axis, 3, 0)
        case.send(model.config_packet(model.TARGET_NORM, address, norm_words[address:address + 4]))
    case.send(control_packet(DEFAULT_MARGIN))
    for first, second in (((6, 14), (7, 15)), ((7, 14), (6, 15))):
        pixels = [[0] * 16 for _ in range(8)]
        for row, col in (first, second):
            pixels[row][col] = 200
        case.cluster(pixels, 16, angle(0), angle(0))

    # Amplitudes that leave the 8.8 range before the division starts: a column
    # of 2040 with the faint template, and one pixel of charge 1 with the
    # full-scale template
    case.cluster([[0, 255, 0, 0] + [0] * 12 for _ in range(8)], 4, angle(2), angle(2))
    case.cluster([[0] * 5 + [1] + [0] * 10], 16, angle(2), angle(0))

    # A margin of 100 with the faint templates. Columns of 10 and 7 gain 49 from a second
    # hit, so they keep one hit here and split at a margin of 36. A column of 10 gives a
    # one-hit num of 200, under 2^8, and columns of 10 and 100 give amplitude numerators
    # far under 2^15. Thresholds written after the control word leave the flag set. Eight
    # copies of each cluster follow the writes, so that every engine serves one.
    case.send(control_packet(100))
    case.send(model.config_packet(model.TARGET_REGISTERS, 0, thresholds))
    trial = copy.copy(case.unit.config)
    pair = model_cluster([[10, 0, 7, 0] + [0] * 12], 4, 128, 128)
    splits = []
    for margin in (100, 36):
        trial.margin = margin
        splits.append(model.field(model.search_cluster(pair, trial)[0], 1, 1))
    if splits != [0, 1]:
        raise RuntimeError("review_fit: margin bit 6 does not move the faint pair")
    for columns in ([10, 0, 7, 0], [0, 10, 0, 0], [0, 100, 0, 0]):
        for _ in range(8):
            case.cluster([columns + [0] * 12], 4, angle(2), angle(2))
    return case


def small():
    case = Case("small", 103)
    case.configure(TemplateSet())
    rng = case.rng
    angle = case.angle

    # Single pixel maps
    case.cluster([[200] + [0] * 15], 1, angle(0), angle(0))
    case.cluster([[255] + [0] * 15], 1, angle(3), angle(3))
    case.hits(1, 1, angle(1), angle(2), [(Fraction(1, 4), Fraction(0), 1)])

    # 1 x 12 with hits at columns 2 and 8
    case.hits(1, 12, angle(0), angle(0),
              [(Fraction(2), Fraction(0), 1), (Fraction(8), Fraction(0), Fraction(3, 4))])
    case.hits(1, 12, angle(2), angle(1),
              [(Fraction(2), Fraction(0), 1), (Fraction(8), Fraction(0), 1)])

    # 2 x 2
    case.cluster([[90, 40] + [0] * 14, [30, 10] + [0] * 14], 2, angle(0), angle(0))
    case.hits(2, 2, angle(1), angle(1), [(Fraction(1, 2), Fraction(1, 2), 1)], noise=False)

    # Zero charge, with charge beyond the columns that must not count
    case.cluster([[0] * 16 for _ in range(4)], 6, angle(0), angle(0))
    case.cluster([[0] * 6 + [77] * 10 for _ in range(3)], 6, angle(1), angle(2))
    case.cluster([[0] * 16], 1, angle(0), angle(0))

    # Two hits one pixel apart
    case.hits(3, 8, angle(0), angle(0),
              [(Fraction(3), Fraction(1), 1), (Fraction(4), Fraction(1), 1)], noise=False)
    case.hits(1, 6, angle(0), angle(0),
              [(Fraction(2), Fraction(0), 1), (Fraction(3), Fraction(0), 1)], noise=False)

    # 8 x 1 and 1 x 16
    case.hits(8, 1, angle(0), angle(0),
              [(Fraction(0), Fraction(2), 1), (Fraction(0), Fraction(5), 1)])
    case.hits(8, 1, angle(3), angle(3), [(Fraction(0), Fraction(7, 2), 1)])
    case.hits(1, 16, angle(0), angle(0),
              [(Fraction(1), Fraction(0), 1), (Fraction(12), Fraction(0), 1)])
    case.hits(1, 16, angle(3), angle(0), [(Fraction(15, 2), Fraction(0), 1)])

    # Pixels beyond cols are ignored
    for cols in (5, 9, 13):
        pixels = hit_map(4, cols, 0, 0, [(Fraction(cols, 2), Fraction(3, 2), 1)], rng)
        for row in pixels:
            for c in range(cols, 16):
                row[c] = rng.integer(1, 255)
        case.cluster(pixels, cols, 0, 0)

    # Hits on the map edges and a saturated map
    case.hits(5, 7, angle(1), angle(1),
              [(Fraction(0), Fraction(0), 1), (Fraction(6), Fraction(4), 1)])
    case.cluster([[255] * 16 for _ in range(8)], 16, angle(0), angle(0))
    return case


def errors():
    case = Case("errors", 104)
    templates = TemplateSet()
    thresholds = default_thresholds()
    case.configure(templates, thresholds)
    rng = case.rng

    def good(rows=None, cols=8, angle_x=0, angle_y=0):
        if rows is None:
            case.realistic()
            return
        hit = (rng.fraction(1, cols - 2), rng.fraction(0, rows - 1), Fraction(1))
        case.hits(rows, cols, angle_x, angle_y, [hit])

    def junk(count, last=True):
        beats = [(rng.bits(128), False) for _ in range(count)]
        if last:
            beats[-1] = (beats[-1][0], True)
        return beats

    def header_bits():
        return rng.bits(28) << 31

    swallowed = model.cluster_packet(case.header(2, 4, 0, 0),
                                     hit_map(2, 4, 0, 0, [(Fraction(1), Fraction(0), 1)]))

    good()

    # Unknown types and a null header without in_last
    case.send([(3 << 60 | header_bits(), True)])
    case.send([(15 << 60 | header_bits(), False)] + junk(2))
    case.send([(header_bits(), False)] + junk(1))
    good()

    # Bad cluster sizes
    case.send([(case.header(0, 8, 0, 0), True)])
    case.send([(case.header(9, 8, 0, 0), False)] + junk(9))
    case.send([(case.header(2, 0, 0, 0), False)] + junk(2))
    case.send([(case.header(3, 17, 0, 0), False)] + junk(3))
    good()

    # Early and late in_last on clusters; the late one swallows the next cluster
    case.send([(case.header(3, 8, 0, 0), True)])
    case.send([(case.header(4, 8, 0, 0), False)] + junk(2))
    late = model.cluster_packet(case.header(3, 8, 0, 0),
                                hit_map(3, 8, 0, 0, [(Fraction(4), Fraction(1), 1)]))
    late[-1] = (late[-1][0], False)
    case.send(late)
    # The error record is due at the beat where the packet should have ended,
    # before the rest of the packet arrives
    case.drain()
    case.send(swallowed)
    good()

    # Configuration header errors leave the flag set
    case.send([(model.config_header(3, 0, 4), False)] + junk(2))
    case.send([(model.config_header(model.TARGET_TEMPLATE, 0, 0), True)])
    case.send([(model.config_header(3, 16, 1), True)])
    good()

    # Configuration framing errors clear the flag, and the control word sets it
    # again. The early packet writes shifts 0 and 1 of column bin 1 with the
    # templates of bin 2 and stops short of shifts 2 and 3. The late one writes
    # all four norms of bin 1, up to the beat where it should have ended.
    words = templates.template_words()
    norms = templates.norm_words()
    mixed = templates.copy()
    mixed.replace(X, 1, lambda shift: physical_template(X, 2, shift))
    address = model.template_address(X, 1, 0)
    early = model.config_packet(model.TARGET_TEMPLATE, address,
                                mixed.template_words()[address:address + 8])
    early = early[:2] + [(early[2][0], True)]
    case.send(early)
    good(rows=3, cols=7)
    case.send(control_packet(DEFAULT_MARGIN))
    for shift in range(4):
        case.hits(3, 7, 0, 0, [(Fraction(12 + shift, 4), Fraction(1), 1)], noise=False)

    address = model.norm_address(X, 1, 0)
    late = model.config_packet(model.TARGET_NORM, address, mixed.norm_words()[address:address + 4])
    late[-1] = (late[-1][0], False)
    case.send(late)
    case.drain()
    case.send(swallowed)
    good(rows=3, cols=7)
    case.send(control_packet(DEFAULT_MARGIN))
    for shift in range(4):
        case.hits(3, 7, 0, 0, [(Fraction(12 + shift, 4), Fraction(1), 1)], noise=False)
    address = model.template_address(X, 1, 0)
    case.send(model.config_packet(model.TARGET_TEMPLATE, address, words[address:address + 8]))
    address = model.norm_address(X, 1, 0)
    case.send(model.config_packet(model.TARGET_NORM, address, norms[address:address + 4]))

    case.send([(model.config_header(model.TARGET_REGISTERS, 0, 4), True)])
    good()
    case.send(control_packet(DEFAULT_MARGIN))
    good()

    # The late register packet writes row thresholds 30 and 31 and the control
    # word, and then clears the flag
    late = model.config_packet(model.TARGET_REGISTERS, 30, [1 << 22, 0, DEFAULT_MARGIN])
    late[-1] = (late[-1][0], False)
    case.send(late + junk(1))
    good()
    case.send(control_packet(DEFAULT_MARGIN))
    for rows in (6, 8):
        case.hits(rows, 10, 0, case.angle(3), [(Fraction(5), rng.fraction(1, 4), 1)])

    # Words past the end of each target are dropped and the rest written. The
    # dropped words are zeros, which would empty column bin 0 and zero the
    # thresholds of column bins 1 and 2 if they wrapped to the start.
    narrow = templates.copy()
    narrow.replace(Y, 15, lambda shift: physical_template(Y, 12, shift))
    template_tail = narrow.template_words()[248:256] + [0] * 4
    norm_tail = narrow.norm_words()[124:128] + [0] * 2
    case.send(model.config_packet(model.TARGET_TEMPLATE, 248, template_tail))
    case.send(model.config_packet(model.TARGET_NORM, 124, norm_tail))
    thresholds[30] = 0
    thresholds[31] = 1 << 22
    register_tail = thresholds[30:32] + [DEFAULT_MARGIN, 0, 0]
    case.send(model.config_packet(model.TARGET_REGISTERS, 30, register_tail))
    narrow_tracks = (track_length(X, 3), track_length(Y, 12))
    for count in (1, 2, 3):
        hits = [(rng.fraction(6, 9), Fraction(1 + 3 * i), 1) for i in range(count)]
        pixels = hit_map(8, 16, 0, 192, hits, rng, narrow_tracks)
        case.cluster(pixels, 16, 0, case.angle(3))
        good(rows=2, cols=4)
        good(rows=3, cols=7)
        good(rows=3, cols=10)
        case.hits(6, 10, 0, case.angle(3), [(Fraction(5), rng.fraction(1, 4), 1)])

    # Counts above 256. The zeros past the end would empty column bins 0 to 5,
    # or clear the thresholds, if the address wrapped.
    case.send(model.config_packet(model.TARGET_TEMPLATE, 0, narrow.template_words() + [0] * 44))
    thresholds[30] = thresholds[31] = 4000
    case.send(model.config_packet(model.TARGET_REGISTERS, 0,
                                  thresholds + [DEFAULT_MARGIN] + [0] * 478))
    for cols in (3, 7, 11, 16):
        good(rows=4, cols=cols)
    for _ in range(4):
        good()

    # Odd word counts: the upper word of the last beat is ignored
    odd = model.config_packet(model.TARGET_TEMPLATE, 0, words[0:5])
    odd[-1] = (0xFFFFFFFFFFFFFFFF << 64 | odd[-1][0] & model.MASK64, True)
    case.send(odd)
    odd = model.config_packet(model.TARGET_NORM, 0, norms[0:3])
    odd[-1] = (0xFFFFF << 64 | odd[-1][0] & model.MASK64, True)
    case.send(odd)
    odd = model.config_packet(model.TARGET_REGISTERS, 0, thresholds[0:3])
    odd[-1] = (1 << 64 | odd[-1][0] & model.MASK64, True)
    case.send(odd)
    case.send(control_packet(DEFAULT_MARGIN))
    for shift in range(4):
        case.hits(2, 4, 0, 0, [(Fraction(4 + shift, 4), Fraction(0), Fraction(5, 4))], noise=False)
        good(rows=3, cols=4)
    good(rows=5, cols=16)
    good()

    # A null packet between packets, and a configuration header with in_last
    # while a cluster is still held, so the clear waits behind the header
    case.null()
    good()
    case.send([(model.config_header(model.TARGET_NORM, 0, 4), True)])
    good()
    case.send(control_packet(DEFAULT_MARGIN))
    good()
    return case


def unconfigured():
    case = Case("unconfigured", 105)
    templates = TemplateSet()

    # Before any configuration, and with everything but the control word
    for _ in range(6):
        case.realistic()
    case.send([(case.header(0, 3, 0, 0), True)])

    # Unconfigured comes ahead of zero charge, malformed ahead of both
    case.cluster([[0] * 16 for _ in range(3)], 9)
    short = model.cluster_packet(case.header(4, 8, 0, 0), [[0] * 16] * 2)
    case.send(short)
    for packet in templates.packets():
        case.send(packet)
    thresholds = default_thresholds()
    case.send(model.config_packet(model.TARGET_REGISTERS, 0, thresholds))
    for _ in range(4):
        case.realistic()

    # The control word alone completes the configuration
    case.send(control_packet(DEFAULT_MARGIN))
    for _ in range(12):
        case.realistic()
    return case


def config():
    case = Case("config", 106)
    rng = case.rng
    templates = TemplateSet()
    thresholds = default_thresholds()
    case.configure(templates, thresholds)

    weak_pair = hit_map(8, 16, 64, 64, [(Fraction(9, 2), Fraction(3), Fraction(5, 4)),
                                        (Fraction(10), Fraction(4), Fraction(1, 4))], rng)
    triple = hit_map(8, 16, 128, 0, [(Fraction(2), Fraction(1), 1), (Fraction(7), Fraction(4), 1),
                                     (Fraction(13), Fraction(6), 1)], rng)
    single = hit_map(6, 12, 192, 64, [(Fraction(23, 4), Fraction(5, 2), 1)], rng)

    def send_all():
        case.cluster(weak_pair, 16, 64, 64)
        case.cluster(triple, 16, 128, 0)
        case.cluster(single, 12, 192, 64)

    # Margin, then thresholds, then one template, each between two copies of the clusters
    send_all()
    case.send(register_packet(thresholds, 60000))
    send_all()
    case.send(register_packet(thresholds, 500))
    send_all()
    raised = [1 << 24] * 32
    case.send(register_packet(raised, DEFAULT_MARGIN))
    send_all()
    case.send(register_packet(thresholds, DEFAULT_MARGIN))
    send_all()
    changed = templates.copy()
    changed.replace(X, 14, lambda shift: physical_template(X, 2, shift))
    for packet in changed.packets():
        case.send(packet)
    case.send(control_packet(DEFAULT_MARGIN))
    send_all()

    # Flagged clusters with charge beyond cols, read back as received
    for cols in (11, 16):
        hits = [(Fraction(1), Fraction(1), 1), (Fraction(cols // 2), Fraction(5), 1),
                (Fraction(cols - 2), Fraction(3), 1)]
        pixels = hit_map(7, cols, 0, 0, hits, rng)
        for row in pixels:
            for c in range(cols, 16):
                row[c] = rng.integer(0, 255)
        case.cluster(pixels, cols, 0, 0)

    # An empty column bin leaves the column axis without a best
    empty = changed.copy()
    empty.replace(X, 5, zero_template)
    for packet in empty.packets():
        case.send(packet)
    case.send(control_packet(DEFAULT_MARGIN))
    case.hits(4, 7, 64, 0, [(Fraction(3), Fraction(1), 1)])
    case.hits(4, 12, 64, 0, [(Fraction(3), Fraction(1), 1)])

    # Back-to-back changes with realistic traffic between them
    for index in range(6):
        for _ in range(4):
            case.realistic(triple=0.2)
        thresholds = [value + 2000 * index for value in default_thresholds()]
        case.send(register_packet(thresholds, 3000 + 1500 * index))
    for _ in range(8):
        case.realistic(triple=0.2)

    # Residuals right at the cut. Each threshold is the lowest that passes its
    # cluster and has bit 3 set, so a threshold 8 lower flags it. The axis energy
    # has bit 6 clear, so an energy 64 higher flags it too. Eight copies follow
    # the register write, which waits for every credit, so every engine gets one.
    thresholds = default_thresholds()
    edges = []
    for axis, split, rows, cols in ((X, 1, 8, 16), (Y, 0, 2, 10)):
        while True:
            angle_x = rng.integer(0, 255)
            angle_y = rng.integer(0, 255)
            if split:
                hits = [(rng.fraction(1, 6), rng.fraction(0, rows - 1), 1),
                        (rng.fraction(9, 14), rng.fraction(0, rows - 1), 1)]
            else:
                hits = [(rng.fraction(2, cols - 3), rng.fraction(0, rows - 1), 1)]
            pixels = hit_map(rows, cols, angle_x, angle_y, hits, rng)
            cluster = model_cluster(pixels, cols, angle_x, angle_y)
            found = lowest_passing_threshold(case.unit.config, cluster, axis, thresholds,
                                             DEFAULT_MARGIN)
            if found is None:
                continue
            threshold, header = found
            energy = sum(value * value for value in model.profiles(cluster)[axis])
            if (threshold & 8 and not energy & 64
                    and model.field(header, 1 - axis, 1 - axis) == split):
                break
        thresholds[axis << 4 | model.axis_bin(cluster, axis)] = threshold
        edges.append((pixels, cols, angle_x, angle_y))
    case.send(register_packet(thresholds, DEFAULT_MARGIN))
    for pixels, cols, angle_x, angle_y in edges:
        for _ in range(8):
            case.cluster(pixels, cols, angle_x, angle_y)
    statuses = {model.field(record[0], 18, 16) for record in case.unit.epochs[-1][-16:]}
    if statuses != {model.STATUS_HITS}:
        raise RuntimeError("config: a cluster at the cut does not pass its threshold")
    return case


def reset_mid():
    case = Case("reset_mid", 107)
    templates = TemplateSet()
    rng = case.rng

    def traffic(count):
        for _ in range(count):
            case.realistic(triple=0.15)

    def partial_cluster(rows_sent):
        angle_x = rng.integer(0, 255)
        angle_y = rng.integer(0, 255)
        hits = [(Fraction(4), Fraction(2), 1), (Fraction(11), Fraction(5), 1)]
        pixels = hit_map(8, 16, angle_x, angle_y, hits, rng)
        packet = model.cluster_packet(case.header(8, 16, angle_x, angle_y), pixels)
        case.send(packet[:1 + rows_sent])
        return packet[1 + rows_sent:]

    # Mid-cluster, unit alone: the builder sends the rest, which is dropped
    case.configure(templates)
    traffic(12)
    rest = partial_cluster(3)
    case.reset(builder=False)
    case.send(rest)
    traffic(3)
    case.configure(templates)
    traffic(6)

    # Mid-cluster, builder too
    partial_cluster(2)
    case.reset()
    traffic(2)
    case.configure(templates)
    traffic(6)

    # Mid-record with records waiting, builder too and then unit alone
    case.drain()
    case.ready(READY_LOW_THEN_HIGH, 3000)
    traffic(30)
    case.idle(300)
    case.reset()
    case.ready(READY_HIGH)
    case.configure(templates)
    case.ready(READY_LOW_THEN_HIGH, 2000)
    traffic(20)
    rest = partial_cluster(5)
    case.idle(200)
    case.reset(builder=False)
    case.send(rest)
    case.ready(READY_HIGH)
    traffic(2)
    case.configure(templates)
    traffic(4)

    # Mid-search, builder too, then unit alone between packets, which loses the
    # next cluster
    case.drain()
    case.hits(8, 16, 0, 0, [(Fraction(5), Fraction(2), 1), (Fraction(12), Fraction(5), 1)])
    case.idle(30)
    case.reset()
    case.configure(templates)
    traffic(3)
    case.drain()
    case.hits(8, 16, 0, 0, [(Fraction(3), Fraction(6), 1), (Fraction(9), Fraction(1), 1)])
    case.idle(25)
    case.reset(builder=False)
    traffic(3)
    case.configure(templates)
    traffic(4)

    # Mid-configuration, unit alone and then builder too
    case.drain()
    template_packet, norm_packet = templates.packets()
    case.send(template_packet[:41])
    case.reset(builder=False)
    case.send(template_packet[41:])
    traffic(3)
    case.configure(templates)
    traffic(5)
    case.send(norm_packet[:20])
    case.reset()
    traffic(3)
    case.configure(templates)
    traffic(10)

    # Reset clears the thresholds, so after a control word alone the drained
    # templates are searched with thresholds of 0
    case.drain()
    case.reset()
    case.send(control_packet(DEFAULT_MARGIN))
    traffic(4)
    case.cluster([[0] * 16 for _ in range(2)], 5)
    case.configure(templates)
    traffic(4)
    return case


def reset_min():
    case = Case("reset_min", 108, reset_cycles=8)
    templates = TemplateSet()

    def traffic(count):
        for _ in range(count):
            case.realistic()

    # Synchronous edges, builder too, with records in flight
    case.configure(templates)
    traffic(20)
    case.reset(8)
    traffic(2)
    case.configure(templates)
    traffic(10)

    # Asynchronous edges, unit alone, in the middle of a cluster
    pixels = hit_map(6, 12, 0, 0, [(Fraction(3), Fraction(2), 1)])
    packet = model.cluster_packet(case.header(6, 12, 0, 0), pixels)
    case.send(packet[:3])
    case.reset(8, offset_ps=311, builder=False)
    case.send(packet[3:])
    traffic(2)
    case.configure(templates)
    traffic(10)

    # Asynchronous edges, builder too, with traffic still running
    case.reset(8, offset_ps=640)
    case.configure(templates)
    traffic(10)
    return case


def backpressure():
    case = Case("backpressure", 109)
    case.configure(TemplateSet())

    case.ready(READY_TOGGLE)
    for _ in range(60):
        case.realistic(triple=0.15, full=0.3)
    case.ready(READY_LOW_THEN_HIGH, 4000)
    for _ in range(180):
        case.realistic(triple=0.15, full=0.3)
    case.ready(READY_RANDOM, 0x1D872B41)
    for _ in range(60):
        case.realistic(triple=0.15, full=0.3)
    return case


def random_clusters():
    case = Case("random", 110)
    case.configure(TemplateSet())
    rng = case.rng
    case.ready(READY_RANDOM, 0x6C078965)
    for _ in range(300):
        rows = rng.integer(1, 8)
        cols = rng.integer(1, 16)
        hits = []
        for _ in range(rng.pick((0, 1, 1, 2, 2, 2, 3))):
            hits.append((rng.fraction(-0.5, cols - 0.5), rng.fraction(-0.5, rows - 0.5),
                         Fraction(rng.integer(40, 600), 256)))
        angle_x = rng.integer(0, 255)
        angle_y = rng.integer(0, 255)
        pixels = hit_map(rows, cols, angle_x, angle_y, hits, rng if rng.chance(0.7) else None)
        if rng.chance(0.2):
            for row in pixels:
                for c in range(cols, 16):
                    row[c] = rng.integer(0, 255)
        header = case.header(rows, cols, angle_x, angle_y, reserved=rng.chance(0.3))
        case.send(model.cluster_packet(header, pixels))
    return case


CASES = (workload, review_fit, small, errors, unconfigured, config, reset_mid, reset_min,
         backpressure, random_clusters)


def main():
    for build in CASES:
        case = build()
        case.write()
        print(case.summary())


if __name__ == "__main__":
    main()
