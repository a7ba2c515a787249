import math

import numpy as np
import pytest

import events
import mvf_model as mvf


def settings_with(**changes):
    settings = list(mvf.RESET_VALUES)
    for name, value in changes.items():
        index = mvf.REGISTER_NAMES.index(name)
        settings[index] = value & ((1 << mvf.REGISTER_BITS[index]) - 1)
    return settings


# EXPONENTIAL AND ARGUMENT

def test_exponential_ends():
    assert mvf.EXP_TABLE[0] == 65536
    assert mvf.gaussian(0) == 65536
    assert all(value == 0 for value in mvf.EXP_TABLE[48:])
    assert mvf.gaussian(4095) == 0
    assert mvf.gaussian(64) == mvf.EXP_TABLE[1]


def test_exponential_error():
    # The 0.8% bound holds down to g = 3,700. Below it the table's rounding adds
    # up to one LSB.
    for a in range(4096):
        exact = 65536 * math.exp(-a / 256)
        error = abs(mvf.gaussian(a) - exact)
        if exact >= 3700:
            assert error <= 0.008 * exact
        assert error <= 0.008 * exact + 1


def test_argument_limits():
    assert mvf.argument(0, 7) == 0
    assert mvf.argument(65535, 0) == 4095
    assert mvf.argument(-65535, 0) == 4095
    assert mvf.argument(-65535, 30) == (65535 * 65535) >> 30
    assert mvf.argument(128, 7) == 128


def test_shift_fields():
    settings = list(mvf.RESET_VALUES)
    assert mvf.shift_of(settings, 0, 0) == 7 + 5
    assert mvf.shift_of(settings, 7, 5) == 14
    settings = settings_with(CLASS=0xFFFFFFFF, TEMP=0xFFFFFF)
    assert mvf.shift_of(settings, 7, 5) == 30


# RECIPROCAL AND WEIGHT

def test_reciprocal_zero():
    assert mvf.reciprocal(0) == (0, 0)
    assert mvf.weight(0, 0, 0) == 0


def test_reciprocal_accuracy():
    for z_sum in list(range(1, 5000)) + list(range(5000, 1 << 21, 997)) + [(1 << 21) - 1]:
        y, h = mvf.reciprocal(z_sum)
        assert y < 65536
        assert abs(y * 2.0 ** -h - 65536 / z_sum) <= 4e-5 * 65536 / z_sum


def test_full_weight():
    y, h = mvf.reciprocal(65536)
    assert mvf.weight(65536, y, h) == 65535
    for z_sum in range(1, 1 << 17, 7):
        y, h = mvf.reciprocal(z_sum)
        assert 65534 <= mvf.weight(z_sum, y, h) <= 65536


def test_stored_weight():
    assert mvf.stored_weight(65536) == 255
    assert mvf.stored_weight(65535) == 255
    assert mvf.stored_weight(0xFF80) == 255
    assert mvf.stored_weight(0xFF7F) == 255
    assert mvf.stored_weight(127) == 0
    assert mvf.stored_weight(128) == 1


def test_division_rounding():
    assert mvf.divide_position(3, 2) == 2
    assert mvf.divide_position(-3, 2) == -2
    assert mvf.divide_position(1, 2) == 1
    assert mvf.divide_position(-1, 2) == -1
    assert mvf.divide_position(1, 3) == 0
    assert mvf.divide_position(-32768 * 65536, 65536) == -32768
    assert mvf.divide_position(32767 * 65536, 65536) == 32767


# FIT

def test_start_positions_wrap():
    settings = settings_with(ZFIRST=32000, ZSTEP=1000)
    positions = mvf.start_positions(settings)
    assert positions[0] == 32000
    assert positions[1] == mvf.signed(33000, 16)


def test_track_on_vertex():
    settings = settings_with(ZFIRST=-30000, ZSTEP=5000, RHO=0)
    fit = mvf.fit_event([(0, 100, 0, 7)], settings)
    assert fit.positions[6] == 0
    assert fit.sum_w[6] == 65535
    assert fit.weights[0][6] == 255
    assert fit.primary == 6


def test_largest_distance():
    settings = settings_with(ZFIRST=-32768, ZSTEP=0, RHO=0)
    fit = mvf.fit_event([(32767, 100, 0, 7)], settings)
    assert fit.sum_w == [0] * mvf.NUM_VERTICES
    assert fit.positions == [-32768] * mvf.NUM_VERTICES
    assert fit.weights[0] == [0] * mvf.NUM_VERTICES


def test_all_cut_gives_zero_sum():
    settings = settings_with(RHO=0, PTMIN=4095)
    tracks = [(100 * i, 50, 0, 7) for i in range(10)]
    fit = mvf.fit_event(tracks, settings)
    assert fit.positions == mvf.start_positions(settings)
    assert fit.sum_w == [0] * mvf.NUM_VERTICES
    assert all(row == [0] * mvf.NUM_VERTICES for row in fit.weights)
    assert fit.primary == 0


def test_empty_vertex_keeps_position():
    settings = list(mvf.RESET_VALUES)
    fit = mvf.fit_event([(0, 200, 0, 7)] * 5, settings)
    start = mvf.start_positions(settings)
    assert fit.positions[0] == start[0]
    assert fit.sum_w[0] == 0


def test_cut_thresholds():
    settings = settings_with(PTMIN=100, QMIN=3, ZWIN=(1000 << 16) | (-1000 & 0xFFFF))
    assert mvf.passes_cuts((0, 100, 0, 3), settings)
    assert not mvf.passes_cuts((0, 99, 0, 3), settings)
    assert not mvf.passes_cuts((0, 100, 0, 2), settings)
    assert mvf.passes_cuts((-1000, 100, 0, 3), settings)
    assert not mvf.passes_cuts((-1001, 100, 0, 3), settings)
    assert mvf.passes_cuts((1000, 100, 0, 3), settings)
    assert not mvf.passes_cuts((1001, 100, 0, 3), settings)


def test_sums_fit_their_widths():
    settings = settings_with(ZFIRST=32767, ZSTEP=0, RHO=0)
    fit = mvf.fit_event([(32767, 4095, 0, 7)] * mvf.MAX_TRACKS, settings)
    assert fit.sum_w[0] < 1 << 24
    assert fit.sum_z[0] < 1 << 39
    assert fit.sum_pt[0] < 1 << 36


# STREAM

def test_status_alone_and_with_event():
    words = [mvf.config_word(mvf.RHO, 7, 0x1FFFF), mvf.config_word(0x20, 8, 5)]
    output = mvf.stream(words)
    assert output == [mvf.status_word(mvf.RHO, 7, 0x1FFFF, 0), mvf.status_word(0x20, 8, 0, 1)]

    model = mvf.StreamModel()
    model.word(mvf.header_word(1))
    model.word(mvf.config_word(mvf.PTMIN, 9, 0xFFFFF))
    model.word(mvf.end_word())
    model.word(mvf.header_word(2))
    model.word(mvf.end_word())
    model.drain()
    status = mvf.status_word(mvf.PTMIN, 9, 0xFFF, 0)
    first_trailer = 1 + mvf.NUM_VERTICES
    assert model.output[first_trailer + 1] == status
    assert mvf.field(model.output[first_trailer + 2], 39, 32) == 1
    assert model.closed[1].settings[mvf.PTMIN] == 0xFFF


def test_empty_event():
    output = mvf.stream([mvf.header_word(5), mvf.end_word()])
    assert len(output) == 2 + mvf.NUM_VERTICES
    assert output[0] == (0x9 << 60) | (mvf.NUM_VERTICES << 40) | 5
    assert output[-1] == (0xC << 60) | 5


def test_track_cap():
    words = [mvf.header_word(3)] + [mvf.track_word(0, 64, 0, 7)] * 200 + [mvf.end_word()]
    output = mvf.stream(words)
    assert mvf.field(output[0], 55, 48) == 192
    assert len(output) == 2 + mvf.NUM_VERTICES + 2 * 192
    assert mvf.field(output[-1], 27, 16) == 8


def test_header_inside_event():
    words = [mvf.header_word(1), mvf.config_word(0, 1, 0), mvf.header_word(2), mvf.track_word(0, 64, 0, 7),
             mvf.header_word(3), mvf.end_word()]
    output = mvf.stream(words)
    assert mvf.field(output[1], 15, 0) == 3
    assert mvf.field(output[1], 39, 32) == 1
    assert mvf.field(output[-1], 35, 28) == 2


def test_open_word_limit_drops_open_event():
    model = mvf.StreamModel()
    model.stall(True)
    model.word(mvf.header_word(1))
    model.word(mvf.end_word())
    model.word(mvf.config_word(mvf.RHO, 1, 100))
    model.word(mvf.config_word(mvf.RHO, 2, 200))
    model.word(mvf.header_word(2))
    model.word(mvf.track_word(0, 64, 0, 7))
    for tag in range(3, 3 + mvf.OPEN_WORD_LIMIT - 2):
        model.word(mvf.config_word(mvf.QMIN, tag, 1))
    assert model.open is not None
    model.word(mvf.config_word(mvf.QMIN, 3 + mvf.OPEN_WORD_LIMIT - 2, 1))
    assert model.open is None
    model.word(mvf.end_word())
    model.stall(False)
    model.word(mvf.header_word(3))
    model.word(mvf.end_word())
    model.drain()
    tags = [mvf.field(word, 47, 32) for word in model.output if word >> 60 == mvf.OUT_STATUS]
    assert tags == list(range(1, 3 + mvf.OPEN_WORD_LIMIT - 1))
    headers = [mvf.field(word, 15, 0) for word in model.output if word >> 60 == mvf.OUT_HEADER]
    assert headers == [1, 3]
    assert mvf.field(model.output[-1], 35, 28) == 1


def test_full_queue_behind_earlier_words_keeps_open_event():
    model = mvf.StreamModel()
    model.stall(True)
    model.word(mvf.header_word(1))
    model.word(mvf.end_word())
    for tag in range(1, 21):
        model.word(mvf.config_word(mvf.RHO, tag, 100))
    model.word(mvf.header_word(2))
    model.word(mvf.end_word())
    model.word(mvf.header_word(3))
    for tag in range(21, 21 + mvf.OPEN_WORD_LIMIT - 1):
        model.word(mvf.config_word(mvf.QMIN, tag, 1))
    assert model.queue_count() > mvf.STATUS_QUEUE_DEPTH
    assert model.open is not None
    model.word(mvf.end_word())
    model.stall(False)
    model.drain()
    headers = [mvf.field(word, 15, 0) for word in model.output if word >> 60 == mvf.OUT_HEADER]
    assert headers == [1, 2, 3]
    tags = [mvf.field(word, 47, 32) for word in model.output if word >> 60 == mvf.OUT_STATUS]
    assert tags == list(range(1, 21 + mvf.OPEN_WORD_LIMIT - 1))
    trailers = [word for word in model.output if word >> 60 == mvf.OUT_TRAILER]
    assert [mvf.field(word, 35, 28) for word in trailers] == [0, 0, 0]


def test_lost_words_mark_the_next():
    model = mvf.StreamModel()
    model.word(mvf.header_word(1))
    model.word(mvf.track_word(0, 64, 0, 7))
    model.lost(mvf.track_word(0, 64, 0, 7))
    model.lost(mvf.header_word(2))
    model.word(mvf.end_word())
    model.word(mvf.track_word(0, 64, 0, 7))
    model.word(mvf.header_word(3))
    model.word(mvf.end_word())
    model.drain()
    assert mvf.field(model.output[0], 15, 0) == 3
    assert mvf.field(model.output[-1], 35, 28) == 2


def test_stray_words():
    words = [mvf.track_word(0, 64, 0, 7), mvf.end_word(), 0x5 << 60, 0]
    assert mvf.stream(words) == []


# RESOLUTION

def test_fixed_against_float():
    figures = events.compare(60, seed=11)
    assert figures["median_um"] < 20
    assert figures["p95_um"] < 1000
    assert figures["primary_agreement"] >= 0.9


def test_event_generator_sizes():
    rng = np.random.default_rng(3)
    for _ in range(20):
        tracks, vertices = events.generate_event(rng)
        assert 0 < len(tracks) <= mvf.MAX_TRACKS
        assert all(-19200 <= v * events.UNITS_PER_MM <= 19200 for v in vertices)
