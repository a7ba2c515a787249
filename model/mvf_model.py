import math

import numpy as np

# SIZES
NUM_VERTICES = 9
MAX_TRACKS = 192
ITERATIONS = 6
WORDS_PER_TRACK = (NUM_VERTICES + 5) // 6
STATUS_QUEUE_DEPTH = 32
OPEN_WORD_LIMIT = 16                    # words that may wait for an open event's end word

# Pipeline constants of the cycle budget. They change only together with the
# specification's table.
TURNAROUND_CYCLES = 40
TAIL_CYCLES = 45

# WORD TYPES
IN_HEADER = 0x1
IN_TRACK = 0x2
IN_END = 0x3
IN_CONFIG = 0x4

OUT_STATUS = 0x8
OUT_HEADER = 0x9
OUT_VERTEX = 0xA
OUT_ASSOCIATION = 0xB
OUT_TRAILER = 0xC

# CONFIGURATION REGISTERS
ZFIRST, ZSTEP, TEMP, CLASS, RHO, PTMIN, QMIN, ZWIN = range(8)
REGISTER_NAMES = ["ZFIRST", "ZSTEP", "TEMP", "CLASS", "RHO", "PTMIN", "QMIN", "ZWIN"]
REGISTER_BITS = [16, 16, 24, 32, 17, 12, 3, 32]
RESET_VALUES = [
    -19200 & 0xFFFF,
    4800,
    0x012345,
    0xEDCBA987,
    722,
    0,
    0,
    (0x7FFF << 16) | 0x8000,
]

# TABLES
EXP_TABLE = [math.floor(65536 * math.exp(-j / 4) + 0.5) for j in range(64)] + [0]
SEED_TABLE = [(2 * (1 << 24) + (257 + 2 * n)) // (2 * (257 + 2 * n)) for n in range(128)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# ARITHMETIC

def start_positions(settings):
    return [signed(settings[ZFIRST] + k * settings[ZSTEP], 16) for k in range(NUM_VERTICES)]


def passes_cuts(track, settings):
    z0, pt, _, quality = track
    z_min = signed(settings[ZWIN], 16)
    z_max = signed(settings[ZWIN] >> 16, 16)
    return pt >= settings[PTMIN] and quality >= settings[QMIN] and z_min <= z0 <= z_max


def shift_of(settings, track_class, iteration):
    return field(settings[CLASS], 4 * track_class + 3, 4 * track_class) + field(settings[TEMP], 4 * iteration + 3, 4 * iteration)


def argument(dz, shift):
    return min((dz * dz) >> shift, 4095)


def gaussian(a):
    j = a >> 6
    f = a & 63
    return EXP_TABLE[j] - (((EXP_TABLE[j] - EXP_TABLE[j + 1]) * f + 32) >> 6)


def reciprocal(z_sum):
    """Return (y, h) with 1/Z close to y * 2^-h for Z in 5.16."""
    if z_sum == 0:
        return 0, 0
    leading = 21 - z_sum.bit_length()
    m = z_sum << leading
    y0 = SEED_TABLE[(m >> 13) & 0x7F]
    t = (m * y0) >> 20
    y = (y0 * (131072 - t)) >> 16
    return y, 20 - leading


def weight(g, y, h):
    rounding = 1 << (h - 1) if h >= 1 else 0
    return min(65536, (g * y + rounding) >> h)


def divide_position(s_z, s_w):
    q = (2 * abs(s_z) + s_w) // (2 * s_w)
    z = -q if s_z < 0 else q
    return max(-32768, min(32767, z))


def stored_weight(w):
    return min((w + 128) >> 8, 255)


GAUSSIAN_OF = np.array([gaussian(a) for a in range(4096)], dtype=np.int64)


class FitResult:
    def __init__(self, positions, sum_w, sum_z, sum_pt, primary, weights):
        self.positions = positions
        self.sum_w = sum_w
        self.sum_z = sum_z
        self.sum_pt = sum_pt
        self.primary = primary
        self.weights = weights


def fit_event(tracks, settings):
    """Six annealing passes in fixed point. tracks holds (z0, pT, class, quality)."""
    positions = start_positions(settings)
    count = len(tracks)
    if count == 0:
        zeros = [0] * NUM_VERTICES
        return FitResult(positions, zeros, zeros, zeros, 0, [])

    z0 = np.array([t[0] for t in tracks], dtype=np.int64)
    pt = np.array([t[1] for t in tracks], dtype=np.int64)
    classes = [t[2] for t in tracks]
    passing = np.array([passes_cuts(t, settings) for t in tracks])

    for iteration in range(ITERATIONS):
        shifts = np.array([shift_of(settings, c, iteration) for c in classes], dtype=np.int64)
        dz = z0[:, None] - np.array(positions, dtype=np.int64)[None, :]
        a = np.minimum((dz * dz) >> shifts[:, None], 4095)
        g = GAUSSIAN_OF[a]
        g[~passing, :] = 0

        z_sums = g.sum(axis=1) + settings[RHO]
        w = np.zeros_like(g)
        for index in range(count):
            y, h = reciprocal(int(z_sums[index]))
            rounding = (1 << (h - 1)) if h >= 1 else 0
            w[index] = np.minimum(65536, (g[index] * y + rounding) >> h)

        sum_w = [int(v) for v in w.sum(axis=0)]
        sum_z = [int(v) for v in (w * z0[:, None]).sum(axis=0)]
        sum_pt = [int(v) for v in (w * pt[:, None]).sum(axis=0)]
        positions = [divide_position(sum_z[k], sum_w[k]) if sum_w[k] else positions[k] for k in range(NUM_VERTICES)]

    primary = max(range(NUM_VERTICES), key=lambda k: (sum_pt[k], -k))
    weights = [[stored_weight(int(v)) for v in row] for row in w]
    return FitResult(positions, sum_w, sum_z, sum_pt, primary, weights)


def fit_event_float(tracks, settings):
    """Same schedule with true Gaussians and exact division.

    Returns the positions, the primary vertex and the last iteration's sum(w).
    """
    positions = np.array(start_positions(settings), dtype=float)
    if not tracks:
        return positions, 0, np.zeros(NUM_VERTICES)
    z0 = np.array([t[0] for t in tracks], dtype=float)
    pt = np.array([t[1] for t in tracks], dtype=float)
    passing = np.array([passes_cuts(t, settings) for t in tracks])
    rho = settings[RHO] / 65536.0
    for iteration in range(ITERATIONS):
        scale = np.array([2.0 ** (shift_of(settings, t[2], iteration) + 8) for t in tracks])
        dz = z0[:, None] - positions[None, :]
        g = np.exp(-(dz * dz) / scale[:, None])
        g[~passing, :] = 0.0
        z_sums = g.sum(axis=1) + rho
        w = np.divide(g, z_sums[:, None], out=np.zeros_like(g), where=z_sums[:, None] > 0)
        sum_w = w.sum(axis=0)
        sum_z = (w * z0[:, None]).sum(axis=0)
        sum_pt = (w * pt[:, None]).sum(axis=0)
        # A vertex moves only on at least half an LSB of the fixed-point sum(w);
        # below that the fixed-point weights round to 0 and the vertex stays.
        moved = sum_w >= 0.5 / 65536
        positions = np.where(moved, sum_z / np.where(moved, sum_w, 1.0), positions)
    return positions, int(np.argmax(sum_pt)), sum_w


# WORD FORMATS

def header_word(number):
    return (IN_HEADER << 60) | (number & 0xFFFF)


def track_word(z0, pt, track_class, quality):
    return (IN_TRACK << 60) | (quality << 31) | (track_class << 28) | (pt << 16) | (z0 & 0xFFFF)


def end_word():
    return IN_END << 60


def config_word(address, tag, data):
    return (IN_CONFIG << 60) | (address << 48) | ((tag & 0xFFFF) << 32) | (data & 0xFFFFFFFF)


def decode_track(word):
    return (signed(word, 16), field(word, 27, 16), field(word, 30, 28), field(word, 33, 31))


def status_word(address, tag, value, error):
    return (OUT_STATUS << 60) | (error << 59) | (address << 48) | (tag << 32) | value


def fit_cycles(count):
    if count == 0:
        return 0, 0
    return min(6 * count + 5 * TURNAROUND_CYCLES - 5 + TAIL_CYCLES, 4095), min(TURNAROUND_CYCLES, 255)


def event_words(number, tracks, settings, status_count, dropped_events, dropped_tracks):
    """Header, vertex records, association words and trailer of one event."""
    fit = fit_event(tracks, settings)
    count = len(tracks)
    words = [(OUT_HEADER << 60) | (fit.primary << 56) | (count << 48) | (NUM_VERTICES << 40)
             | (status_count << 32) | (number & 0xFFFF)]
    for k in range(NUM_VERTICES):
        words.append((OUT_VERTEX << 60) | (k << 56) | ((fit.positions[k] & 0xFFFF) << 40)
                     | (field(fit.sum_w[k], 23, 8) << 24) | field(fit.sum_pt[k], 35, 12))
    for index, row in enumerate(fit.weights):
        for j in range(WORDS_PER_TRACK):
            packed = 0
            for i in range(6):
                vertex = 6 * j + i
                if vertex < NUM_VERTICES:
                    packed |= row[vertex] << (8 * i)
            words.append((OUT_ASSOCIATION << 60) | (j << 56) | (index << 48) | packed)
    cycles, turnaround = fit_cycles(count)
    words.append((OUT_TRAILER << 60) | (cycles << 44) | (turnaround << 36) | (min(dropped_events, 255) << 28)
                 | (min(dropped_tracks, 4095) << 16) | (number & 0xFFFF))
    return words


# STREAM MODEL

class Event:
    def __init__(self, number, settings, status):
        self.number = number
        self.settings = settings
        self.status = status
        self.tracks = []


class StreamModel:
    """Output words for an input word sequence, without resets.

    The model has no timing. An accepted event stays in the block until drain()
    is called, which stands for a pause long enough for every event to leave.
    Words lost in the FIFO are given to lost() in place of word().

    For the status queue's occupancy, the status words of a closed event count
    only while the output is stalled (stall(True)). While the output runs they
    are taken to have left.
    """

    def __init__(self):
        self.output = []
        self.closed = []
        self.alone_count = 0
        self.stalled = False
        self.reset_core()

    def reset_core(self):
        self.registers = list(RESET_VALUES)
        self.open = None
        self.waiting = []
        self.in_block = []              # status counts of closed events that have not left
        self.busy = False
        self.dropped_events = 0
        self.dropped_tracks = 0
        self.lost_words = 0
        self.lost_headers = 0

    def word(self, word):
        if self.lost_words:
            self._lost_before()
        kind = word >> 60
        if kind == IN_HEADER:
            self._header(field(word, 15, 0))
        elif kind == IN_TRACK:
            if self.open is None:
                return
            if len(self.open.tracks) < MAX_TRACKS:
                self.open.tracks.append(decode_track(word))
            else:
                self.dropped_tracks += 1
        elif kind == IN_END:
            if self.open is not None:
                self._close()
        elif kind == IN_CONFIG:
            self._config(field(word, 55, 48), field(word, 47, 32), field(word, 31, 0))

    def lost(self, word):
        self.lost_words += 1
        if word >> 60 == IN_HEADER:
            self.lost_headers = min(self.lost_headers + 1, 255)

    def stall(self, stalled):
        self.stalled = stalled
        if not stalled:
            self.in_block = []

    def drain(self):
        self.in_block = []
        if self.open is None:
            self._leave_alone()
            self.busy = False

    def queue_count(self):
        count = len(self.waiting) + sum(self.in_block)
        if self.open is not None:
            count += len(self.open.status)
        return count

    def _leave_alone(self):
        self.output.extend(self.waiting)
        self.alone_count += len(self.waiting)
        self.waiting = []

    def _drop(self):
        self.dropped_events += 1
        self.waiting = self.open.status + self.waiting
        self.open = None

    def _lost_before(self):
        # The first word stored after a loss drops the open event, and the
        # tracks and end words after it fall outside any event.
        if self.open is not None:
            self._drop()
        self.dropped_events += self.lost_headers
        self.lost_words = 0
        self.lost_headers = 0

    def _header(self, number):
        if self.open is not None:
            self._drop()
        self.open = Event(number, list(self.registers), self.waiting)
        self.waiting = []
        self.busy = True

    def _close(self):
        event = self.open
        self.open = None
        self.output.extend(event.status)
        self.output.extend(event_words(event.number, event.tracks, event.settings, len(event.status),
                                       self.dropped_events, self.dropped_tracks))
        self.closed.append(event)
        if self.stalled:
            self.in_block.append(len(event.status))
        self.dropped_events = 0
        self.dropped_tracks = 0

    def _blocked(self):
        # The packet waits until the queue has room. Words of closed events
        # leave without the open event, so it is kept while there are any.
        # Otherwise every word waits for the open event, which is dropped.
        # The caller keeps the words behind a waiting packet within the FIFO.
        if any(self.in_block):
            return
        if self.open is not None:
            self._drop()
        self.in_block = []
        self._leave_alone()
        self.busy = False

    def _config(self, address, tag, data):
        if self.open is not None and len(self.open.status) + len(self.waiting) >= OPEN_WORD_LIMIT:
            self._drop()
        if self.queue_count() >= STATUS_QUEUE_DEPTH:
            self._blocked()
        if address < len(REGISTER_BITS):
            self.registers[address] = data & ((1 << REGISTER_BITS[address]) - 1)
            echo = status_word(address, tag, self.registers[address], 0)
        else:
            echo = status_word(address, tag, 0, 1)
        if self.busy:
            self.waiting.append(echo)
        else:
            self.output.append(echo)
            self.alone_count += 1


def stream(words):
    """Output words for a word sequence followed by a pause."""
    model = StreamModel()
    for word in words:
        model.word(word)
    model.drain()
    return model.output
