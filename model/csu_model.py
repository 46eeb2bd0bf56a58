from dataclasses import dataclass

# SIZES AND CODES

TEMPLATE_WORDS = 256
NORM_WORDS = 128
THRESHOLD_WORDS = 32
CONTROL_ADDRESS = 32

TYPE_NULL = 0
TYPE_CLUSTER = 1
TYPE_CONFIG = 2

TARGET_TEMPLATE = 0
TARGET_NORM = 1
TARGET_REGISTERS = 2

STATUS_HITS = 0
STATUS_FLAGGED = 1
STATUS_UNCONFIGURED = 2
STATUS_ZERO = 3
STATUS_MALFORMED = 4

AXIS_X = 0
AXIS_Y = 1

MASK64 = (1 << 64) - 1
NARROW = 16
WIDE = 32


class UnknownContent(Exception):
    """A search needs a memory word or register that the unit cannot be relied on to hold."""


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# NORMALIZATION AND COMPARE

def normalize(value, width=NARROW):
    if value < 0:
        raise ValueError(f"normalize of negative value {value}")
    if value < 1 << width:
        return value, 0
    exponent = value.bit_length() - width
    return value >> exponent, exponent


def product(left, right):
    return (left[0] * right[0]) << (left[1] + right[1])


@dataclass(frozen=True)
class Hypothesis:
    kind: int                 # 1 or 2 hits
    positions: tuple          # quarter pixels, hit 1 below hit 2
    valid: bool
    num: int = 0              # exact, normalized where used
    det: int = 0
    a1: int = 0
    a2: int = 0


def beats(candidate, best, width=NARROW):
    if candidate is None or not candidate.valid:
        return False
    if best is None or not best.valid:
        return True
    left = product(normalize(candidate.num, width), normalize(best.det, width))
    right = product(normalize(best.num, width), normalize(candidate.det, width))
    return left > right


def amplitude(numerator, det):
    mantissa, exponent = normalize(numerator, NARROW)
    det_mantissa, det_exponent = normalize(det, WIDE)
    value = (mantissa << (exponent + 8)) // (det_mantissa << det_exponent)
    return min(65535, value)


# AXIS SEARCH

class Axis:
    def __init__(self, profile, length, templates, norms, margin):
        self.profile = list(profile) + [0] * (16 - len(profile))
        self.length = length
        self.templates = templates    # four shifts of 16 samples
        self.norms = norms            # four shifts
        self.margin = margin
        self.trace = []
        self.correlations = {}
        self.single = None
        self.double = None

    def sample(self, shift, index):
        if 0 <= index < 16:
            return self.templates[shift][index]
        return 0

    def in_range(self, position):
        return 0 <= position <= 4 * self.length - 1

    def correlation(self, position):
        if position not in self.correlations:
            pixel, shift = divmod(position, 4)
            total = 0
            for i in range(self.length):
                total += self.profile[i] * self.sample(shift, i - pixel + 8)
            self.correlations[position] = total
        return self.correlations[position]

    def cross(self, first, second):
        pixel1, shift1 = divmod(first, 4)
        pixel2, shift2 = divmod(second, 4)
        total = 0
        for j in range(16):
            total += self.templates[shift1][j] * self.sample(shift2, j + pixel1 - pixel2)
        return total

    def one_hit(self, position):
        if not self.in_range(position):
            return Hypothesis(1, (position,), False)
        d = self.correlation(position)
        norm = self.norms[position & 3]
        if norm == 0:
            return Hypothesis(1, (position,), False)
        return Hypothesis(1, (position,), True, d * d + self.margin * norm, norm, d, 0)

    def two_hit(self, first, second):
        positions = (first, second)
        if not (self.in_range(first) and self.in_range(second)):
            return Hypothesis(2, positions, False)
        if abs(second - first) < 4:
            return Hypothesis(2, positions, False)
        d1 = self.correlation(first)
        d2 = self.correlation(second)
        n1 = self.norms[first & 3]
        n2 = self.norms[second & 3]
        c = self.cross(first, second)
        det = n1 * n2 - c * c
        a1 = n2 * d1 - c * d2
        a2 = n1 * d2 - c * d1
        if det <= 0 or a1 <= 0 or a2 <= 0:
            return Hypothesis(2, positions, False)
        num = n2 * d1 * d1 + n1 * d2 * d2 - 2 * c * d1 * d2
        return Hypothesis(2, positions, True, num, det, a1, a2)

    def rank(self, best, candidate):
        self.trace.append(candidate)
        if beats(candidate, best):
            return candidate
        return best

    def coarse_grid(self):
        grid = list(range(0, self.length, 2))
        if self.length % 2 == 0:
            grid.append(self.length - 1)
        return grid

    def coarse_pairs(self):
        even = list(range(0, self.length, 2))
        pairs = []
        for i, first in enumerate(even):
            for second in even[i + 1:]:
                pairs.append((4 * first, 4 * second))
        if self.length % 2 == 0 and self.length >= 2:
            pairs.append((4 * (self.length - 2), 4 * (self.length - 1)))
        return pairs

    def search(self):
        single = None
        double = None

        # ONE HIT
        for pixel in self.coarse_grid():
            single = self.rank(single, self.one_hit(4 * pixel))
        if single is not None:
            centre = single.positions[0]
            for q in range(centre - 4, centre + 5):
                if q != centre:
                    single = self.rank(single, self.one_hit(q))

        # TWO HITS
        for first, second in self.coarse_pairs():
            double = self.rank(double, self.two_hit(first, second))
        if double is not None:
            first, second = double.positions
            for q in range(first - 4, first + 5):
                if q != first:
                    double = self.rank(double, self.two_hit(q, second))
            first = double.positions[0]
            for q in range(second - 4, second + 5):
                if q != second:
                    double = self.rank(double, self.two_hit(first, q))

        # CHOICE
        self.single = single
        self.double = double
        if beats(double, single, WIDE):
            return double
        return single


def passes_cut(best, energy, threshold, margin):
    excess = energy - threshold
    if best.kind == 1:
        excess += margin
    if excess <= 0:
        return True
    mantissa, exponent = normalize(best.num, WIDE)
    return product(normalize(excess, WIDE), normalize(best.det, WIDE)) <= mantissa << exponent


def nearest_pixel(position, length):
    return min((position + 2) >> 2, length - 1)


# ENCODING

def record_header(tag, module, origin_row, origin_col, status, length,
                  x_split=0, y_split=0):
    return ((tag & 0xFFFF) << 48 | module << 38 | origin_row << 29 | origin_col << 19
            | status << 16 | length << 11 | x_split << 1 | y_split)


def hit_word(x, y, amplitude_value):
    return x << 51 | y << 39 | amplitude_value << 23


def cluster_header(module, origin_row, origin_col, angle_x, angle_y, rows, cols,
                   reserved_low=0, reserved_high=0):
    return (reserved_high << 64 | TYPE_CLUSTER << 60 | module << 50 | origin_row << 41
            | origin_col << 31 | angle_x << 23 | angle_y << 15 | (rows & 0xF) << 11
            | (cols & 0x1F) << 6 | reserved_low)


def config_header(target, start, count, reserved=0):
    return TYPE_CONFIG << 60 | target << 58 | start << 50 | count << 41 | reserved


def pack_row(pixels):
    data = 0
    for column, charge in enumerate(pixels):
        data |= (charge & 0xFF) << (8 * column)
    return data


def cluster_packet(header, pixel_rows):
    beats = [(header, False)]
    for row in pixel_rows:
        beats.append((pack_row(row), False))
    beats[-1] = (beats[-1][0], True)
    return beats


def config_packet(target, start, words, padding=0):
    beats = [(config_header(target, start, len(words)), False)]
    for i in range(0, len(words), 2):
        high = words[i + 1] if i + 1 < len(words) else padding
        beats.append((high << 64 | words[i], False))
    beats[-1] = (beats[-1][0], True)
    return beats


def template_address(axis, bin_index, shift, half=0):
    return axis << 7 | bin_index << 3 | shift << 1 | half


def norm_address(axis, bin_index, shift):
    return axis << 6 | bin_index << 2 | shift


def template_word_pair(samples):
    words = []
    for half in range(2):
        word = 0
        for j in range(8):
            word |= samples[8 * half + j] << (8 * j)
        words.append(word)
    return words


# ENGINE

@dataclass
class Cluster:
    header: int
    beats: list               # map beats as received, 128 bits each

    @property
    def module(self):
        return field(self.header, 59, 50)

    @property
    def origin_row(self):
        return field(self.header, 49, 41)

    @property
    def origin_col(self):
        return field(self.header, 40, 31)

    @property
    def rows(self):
        return field(self.header, 14, 11)

    @property
    def cols(self):
        return field(self.header, 10, 6)

    def charge(self, row, col):
        return field(self.beats[row], 8 * col + 7, 8 * col)


def profiles(cluster):
    x = [0] * 16
    y = [0] * 8
    for row in range(cluster.rows):
        for col in range(cluster.cols):
            charge = cluster.charge(row, col)
            x[col] += charge
            y[row] += charge
    return x, y


def axis_bin(cluster, axis):
    if axis == AXIS_X:
        return field(cluster.header, 30, 29) << 2 | (cluster.cols - 1) >> 2
    return field(cluster.header, 22, 21) << 2 | (cluster.rows - 1) >> 1


class Configuration:
    def __init__(self):
        self.templates = [None] * TEMPLATE_WORDS
        self.norms = [None] * NORM_WORDS
        self.thresholds = [None] * THRESHOLD_WORDS
        self.margin = None
        self.configured = False

    def read(self, table, address, what):
        value = table[address]
        if value is None:
            raise UnknownContent(f"{what} word {address} has no known value")
        return value

    def template(self, axis, bin_index, shift):
        samples = []
        for half in range(2):
            word = self.read(self.templates, template_address(axis, bin_index, shift, half),
                             "template")
            samples += [field(word, 8 * j + 7, 8 * j) for j in range(8)]
        return samples

    def norm(self, axis, bin_index, shift):
        return self.read(self.norms, norm_address(axis, bin_index, shift), "norm")

    def threshold(self, axis, bin_index):
        return self.read(self.thresholds, axis << 4 | bin_index, "threshold")

    def margin_value(self):
        if self.margin is None:
            raise UnknownContent("margin has no known value")
        return self.margin


def search_cluster(cluster, config):
    """Record words, tag 0, of a well-formed cluster that arrived while configured."""
    rows = cluster.rows
    cols = cluster.cols
    header_fields = (0, cluster.module, cluster.origin_row, cluster.origin_col)
    profile_x, profile_y = profiles(cluster)
    energy_x = sum(value * value for value in profile_x)
    energy_y = sum(value * value for value in profile_y)
    if energy_x == 0:
        return [record_header(*header_fields, STATUS_ZERO, 1)]

    # AXIS SEARCHES
    margin = config.margin_value()
    results = []
    for axis, profile, length, energy in ((AXIS_X, profile_x, cols, energy_x),
                                          (AXIS_Y, profile_y, rows, energy_y)):
        bin_index = axis_bin(cluster, axis)
        templates = [config.template(axis, bin_index, shift) for shift in range(4)]
        norms = [config.norm(axis, bin_index, shift) for shift in range(4)]
        best = Axis(profile, length, templates, norms, margin).search()
        passed = False
        if best is not None:
            passed = passes_cut(best, energy, config.threshold(axis, bin_index), margin)
        results.append((best, passed))

    (best_x, pass_x), (best_y, pass_y) = results
    x_split = int(best_x is not None and best_x.kind == 2)
    y_split = int(best_y is not None and best_y.kind == 2)

    # FLAGGED
    if not (pass_x and pass_y):
        words = [record_header(*header_fields, STATUS_FLAGGED, 1 + 2 * rows, x_split, y_split)]
        for row in range(rows):
            words.append(cluster.beats[row] & MASK64)
            words.append(cluster.beats[row] >> 64 & MASK64)
        return words

    # HITS AND PAIRING
    x_base = 4 * cluster.origin_col
    y_base = 4 * cluster.origin_row
    x1 = best_x.positions[0]
    y1 = best_y.positions[0]
    amplitude_x1 = amplitude(best_x.a1, best_x.det)
    if not x_split and not y_split:
        hits = [(x1, y1, amplitude_x1)]
    elif x_split and not y_split:
        hits = [(x1, y1, amplitude_x1), (best_x.positions[1], y1, amplitude(best_x.a2, best_x.det))]
    elif y_split and not x_split:
        hits = [(x1, y1, amplitude(best_y.a1, best_y.det)),
                (x1, best_y.positions[1], amplitude(best_y.a2, best_y.det))]
    else:
        x2 = best_x.positions[1]
        y2 = best_y.positions[1]
        amplitude_x2 = amplitude(best_x.a2, best_x.det)

        def charge(y, x):
            return cluster.charge(nearest_pixel(y, rows), nearest_pixel(x, cols))

        straight = charge(y1, x1) + charge(y2, x2)
        crossed = charge(y2, x1) + charge(y1, x2)
        if crossed > straight:
            hits = [(x1, y2, amplitude_x1), (x2, y1, amplitude_x2)]
        else:
            hits = [(x1, y1, amplitude_x1), (x2, y2, amplitude_x2)]

    words = [record_header(*header_fields, STATUS_HITS, 1 + len(hits), x_split, y_split)]
    for x, y, value in hits:
        words.append(hit_word(x_base + x, y_base + y, value))
    return words


# UNIT

class Unit:
    """Packet stream in, expected records per reset epoch out, in tag order."""

    def __init__(self):
        self.config = Configuration()
        self.epochs = []
        self.state = None
        self.open_writes = []       # written after the last record-giving packet
        self.ordered_writes = []    # ahead of a record, not yet drained

    # RESET AND DRAIN

    def reset(self):
        config = self.config
        for table, address in self.open_writes + self.ordered_writes:
            # A write still queued in the ingress when the reset came may be lost.
            getattr(config, table)[address] = None
        self.open_writes = []
        self.ordered_writes = []
        config.configured = False
        config.thresholds = [0] * THRESHOLD_WORDS
        config.margin = 0
        self.tag = 0
        self.state = "resync"
        self.packet = None
        self.epochs.append([])

    def drained(self):
        self.ordered_writes = []

    # RECORDS

    def emit(self, words):
        words[0] |= (self.tag & 0xFFFF) << 48
        self.epochs[-1].append(words)
        self.tag = (self.tag + 1) & 0xFFFF
        self.ordered_writes += self.open_writes
        self.open_writes = []

    def emit_malformed(self, header):
        self.emit([record_header(0, field(header, 59, 50), field(header, 49, 41),
                                 field(header, 40, 31), STATUS_MALFORMED, 1)])

    # CONFIGURATION WRITES

    def write(self, target, address, word):
        if target == TARGET_TEMPLATE and address < TEMPLATE_WORDS:
            self.store("templates", address, word)
        elif target == TARGET_NORM and address < NORM_WORDS:
            self.store("norms", address, word & 0xFFFFF)
        elif target == TARGET_REGISTERS and address < THRESHOLD_WORDS:
            self.config.thresholds[address] = word & 0xFFFFFFF
        elif target == TARGET_REGISTERS and address == CONTROL_ADDRESS:
            self.config.margin = word & 0xFFFF
            self.config.configured = True

    def store(self, table, address, value):
        getattr(self.config, table)[address] = value
        self.open_writes.append((table, address))

    # PACKETS

    def beat(self, data, last):
        if self.state is None:
            raise RuntimeError("beat before the first reset")
        handler = getattr(self, "beat_" + self.state)
        handler(data, last)

    def beat_resync(self, data, last):
        if last:
            self.state = "header"

    def beat_drop(self, data, last):
        if last:
            self.state = "header"

    def beat_header(self, data, last):
        kind = field(data, 63, 60)
        if kind == TYPE_NULL and last:
            return
        if kind == TYPE_CLUSTER:
            rows = field(data, 14, 11)
            cols = field(data, 10, 6)
            if 1 <= rows <= 8 and 1 <= cols <= 16:
                if last:
                    self.emit_malformed(data)
                else:
                    self.packet = Cluster(data, [])
                    self.state = "cluster"
                return
        if kind == TYPE_CONFIG:
            target = field(data, 59, 58)
            count = field(data, 49, 41)
            if target != 3 and count != 0:
                if last:
                    self.config_error(data)
                else:
                    self.packet = (data, target, field(data, 57, 50), count, 0)
                    self.state = "config"
                return
        self.emit_malformed(data)
        self.state = "header" if last else "drop"

    def beat_cluster(self, data, last):
        cluster = self.packet
        cluster.beats.append(data)
        received = len(cluster.beats)
        if last:
            if received == cluster.rows:
                self.finish_cluster(cluster)
            else:
                self.emit_malformed(cluster.header)
            self.state = "header"
        elif received == cluster.rows:
            self.emit_malformed(cluster.header)
            self.state = "drop"

    def finish_cluster(self, cluster):
        if not self.config.configured:
            self.emit([record_header(0, cluster.module, cluster.origin_row,
                                     cluster.origin_col, STATUS_UNCONFIGURED, 1)])
            return
        self.emit(search_cluster(cluster, self.config))

    def beat_config(self, data, last):
        header, target, start, count, index = self.packet
        expected = (count + 1) // 2
        framing_error = last != (index + 1 == expected)
        for half in range(2):
            number = 2 * index + half
            if number < count:
                word = data >> (64 * half) & MASK64
                self.write(target, start + number, word)
        self.packet = (header, target, start, count, index + 1)
        if framing_error:
            self.config_error(header)
            self.state = "header" if last else "drop"
        elif last:
            self.state = "header"

    def config_error(self, header):
        self.config.configured = False
        self.emit_malformed(header)


def expected_records(beats):
    """Records of a beat stream that starts right after a reset."""
    unit = Unit()
    unit.reset()
    for data, last in beats:
        unit.beat(data, last)
    return unit.epochs[0]
